Runs 06 and 07: clock tree, routing and the first sign-off runs
===============================================================

Run 06 took the placed design of run 05 (commit e271ce3) through the clock
tree, global and detailed routing, the final stage and the GDS, and ran
``signoff`` in full on it, in every mode and corner. The flow met timing on
the first pass: global routing left 50 tracks of overflow on 50 gcell edges
(every edge with free tracks beside it), and detailed routing ended with no
violations. Sign-off said FAIL on three checks.

::

  fail   drc         rule/M4.S.2 | 608 of 'Min. horizontal spacing between M4 : 40nm'
                     at (191.20, 95.78) ... stock blocks have none
  fail   electrical  slew/func/SS | 111 pins over; worst rebuffer84/A 0.4332 ns (at most 0.32)
  fail   electrical  port_buffers | 5 ports meet logic with no buffer or pad between:
                     lookup_valid[2], lookup_valid[3], ...
  error  record      runs/signoff.csv has no row for multicast_table

The DRC markers all sit on the SRAMs' pin edges. The GDS merge had drawn the
SRAM's LEF pins as metal, and in that LEF each signal pin on M4 stands 24 nm
from the end of the SRAM's own M4 supply pin. The kit has no layout for the
SRAM, so the merge now leaves it an empty cell, as the stock flow does, and
LVS takes it as its LEF pins. The slew misses were all on the ``scan_en``
buffer tree, which timing repair skips while case analysis holds it constant.
The clock tree and global route stages now repair that tree with the case
analysis lifted. The five ``lookup_valid`` ports drove AND gates straight from
their pins, so the clock tree stage now buffers every input port that drives
logic. A rerun of drc, lvs, electrical, slack and clocks passed.

The floorplan put the SRAM row at y = 41.58 um, a multiple of the row height
but not of the 48 nm M4 pitch, so every SRAM pin was 12 nm off the M4 tracks
and the router could not reach it. For runs 06 and 07 the global route stage
shifted the M4 tracks and the west M4 ports by 12 nm as a workaround. Run 08
fixes it at the cause (see below).

Figures of run 06 (sign-off, extracted parasitics, 5% derates):

================================ ===================
Figure                           Value
================================ ===================
Setup slack, func, SS / TT / FF  +166 / +271 / +328 ps
Hold slack, FF                   +6.2 ps
Clock latency / skew             289 / 42 ps
Port register skew               17 ps (limit 55)
Clock pin slew                   27 ps
Static IR drop                   1.01% (7.1 mV)
Power (workload)                 79.9 mW, 65.9 in the SRAMs
Placed cells                     47,861
Utilization                      49.7%
Wire length                      1.18 m
================================ ===================

Hold is the thinnest margin. Hold repair at global route with a 20 ps margin
added 2,337 buffers and left +6 ps at FF in sign-off's timing.

Run 07 is the whole sign-off run again on the rebuilt layout, with
``--record``, which wrote runs/signoff.csv. It ends in SIGNOFF PASS, with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable (the kit has no antenna rules, and the record was written, not
compared)::

  PASS  drc          3 of 3 items passed, 1787 s
  PASS  lvs          7 of 7 items passed, 270 s
  PASS  electrical   13 of 13 items passed, 636 s
  PASS  slack        36 of 36 items passed, 637 s
  PASS  clocks       10 of 10 items passed, 1253 s
  PASS  ir           2 of 2 items passed, 1110 s
  SIGNOFF PASS multicast_table: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

=================================== =============== ===============
Figure                              Run 06          Run 07
=================================== =============== ===============
Setup slack, func, SS               +166 ps         +159 ps
Setup slack, func, TT / FF          +271 / +328 ps  +269 / +323 ps
Setup slack, shift, SS              not read        +4.63 ns
Hold slack, FF (both modes)         +6.2 ps         +7.2 ps
Clock latency / skew                289 / 42 ps     290 / 44 ps
Port register skew (limit 55)       17 ps           18 ps
Static IR drop (limit 2.5%)         1.01%           1.02% (7.1 mV)
Power (workload)                    79.9 mW         79.9 mW
Placed cells                        47,861          47,853
DRC markers beyond stock            608             0
Electrical misses                   116             0
=================================== =============== ===============

The worst setup path at sign-off is the issue loop, from a lane head's bank
request through the 16-input OR of ``won`` bits into another lane's prefetch
register::

  Startpoint: lane[0].lane.head_request[7]$_SDFFE_PP0P_
  Endpoint: lane[5].lane.prefetch_group[7]$_DFFE_PP_
     1.1679   data arrival time
     1.3272   data required time
     0.1593   slack (MET)

So the A0 loop keeps 159 ps at SS after routing, with extracted parasitics and
the built clock tree, against the roughly 25 ps that B0's extra gate will
take. The worst hold paths are an input port into its port register
(``lookup_tag[54]`` to ``lane[6].lane.arrival_tag[6]``, +7.2 ps) and a pending
row bit into its SRAM's write data (+7.7 ps).

Not checked here: antenna rules (the kit has none), and the DRC deck looked at
129 of the 645 windows of 10 um, as sign-off does for a die of this size.

Run 08: the SRAM row on the M4 pitch
------------------------------------

The floorplan now snaps the SRAM row's y to a multiple of 2.16 um (41.04 um),
so the pins fall on the kit's M4 tracks and the global route stage no longer
moves tracks or ports. A whole sign-off run on that layout with the same
configuration (paths aside) passed every check but record, which compares the
figures with run 07's::

  FAIL  record       15 of 16 items passed, 0 s
          fail setup_slack_ns: 0.1272, recorded as 0.15934 (within 0.0222)

================================ =========== ===========
Figure                           Run 07      Run 08
================================ =========== ===========
Setup slack, func, SS            +159 ps     +127 ps
Hold slack, FF                   +7.2 ps     +9.4 ps
Port register skew               18 ps       30 ps
Clock skew                       44 ps       62 ps
Static IR drop                   1.02%       1.02%
Placed cells                     47,853      48,471
Power (workload)                 79.9 mW     79.6 mW
================================ =========== ===========

Run 09 is the whole sign-off run on the committed layout (commit c8d1cc4)
with ``--record``, which renewed runs/signoff.csv. It ends in SIGNOFF PASS,
with 28 checks passed and the same figures as run 08. Its worst setup path is
now the raw ``rst_n`` pin into the ``config_in_ready`` register (+127 ps,
with the 600 ps input budget), and the issue loop follows at +139 ps::

  Startpoint: lane[0].lane.head_request[9]$_SDFFE_PP0P_
  Endpoint: lane[3].lane.queue_count[2]$_SDFFE_PP0P_
     0.1389   slack (MET)

The worst hold path is an input port into its port register
(``lookup_group[88]`` to ``lane[7].lane.arrival_group[4]``, +9.4 ps).
