Runs 10 to 12: the clock trunk as the plan draws it
===================================================

Until run 09 the tree builder built the whole clock tree. Runs 10 to 12 put
in the plan's own structure (doc/plan.rst, Clocks and test): a root under the
clock pin, a trunk on M6 and M7 along the die's centre line with a tap in
each SRAM pair's channel, each SRAM on the leaf buffer of its write data
gates, and the tree builder below the taps. Placement is the same as in
run 09 in all three.

Run 10: one trunk driver, wide trunk
------------------------------------

The first version drove the whole trunk from the root and drew it 0.16 um
wide (a width from the kit's width table) with 0.072 um spacing. The flow
met timing with +13.7 ps of hold at FF, but sign-off failed on hold at the
input ports of the east lanes, and on record, because the cell area had
grown::

  FAIL  slack   hold/func/FF: -0.007144 ns (at least 0), lookup_tag[59] to
                lane[7].lane.arrival_tag[3]$_DFF_P_/D; 6 of 19416 endpoints miss
  FAIL  record  cell_area_um2: 7323.3, recorded as 7137.1 (within 143)

The capture register hangs below tap 6, whose path from the root took
110 ps at FF in sign-off's timing and 59 ps in the flow's. Sign-off's
extraction gave the wide trunk about 12 ohm per um, the resistance of a
minimum-width wire, and 75 fF, while the layout tool's extraction used the
drawn width. The tree and the hold repair had been balanced on the faster
figure. This run was made on a working copy before commit 06a96d6, and its
layout is not kept.

Run 11: two half drivers, taps sized
------------------------------------

The trunk is now minimum width with double spacing, so that both
extractions agree, and each half of the row has its own BUFx24 driver on the
centre line, next to the middle (one driver for the whole row had left the
outer columns about 50 ps behind at SS). Even so, the outer columns came out
about 35 ps behind the middle ones at SS, because the tree builder balances below
each tap but not the trunk between them. Each tap is therefore sized after
the tree is built, so that its column's mean register arrival comes nearest
the median column's. Four of the seven rows of reports/cts.tap_balance.rpt
(estimated wires, ps)::

  tap                cell before               slow      fast cell after                slow      fast
  clock_tap_022372   BUFx16f_ASAP7_75t_L      329.6     213.8 BUFx12f_ASAP7_75t_L      324.8     209.5
  clock_tap_322375   BUFx16f_ASAP7_75t_L      294.6     181.4 BUFx10_ASAP7_75t_R       314.4     188.0
  clock_tap_522377   BUFx16f_ASAP7_75t_L      300.8     190.6 BUFx4f_ASAP7_75t_L       310.7     191.7
  clock_tap_622378   BUFx16f_ASAP7_75t_L      328.0     211.3 BUFx12f_ASAP7_75t_L      323.4     207.1

Sign-off on the layout of commit 06a96d6 passed every check except record
(cell area 7318.3 um2 against the recorded 7137.1), with +6.0 ps of hold at
FF. The flow's own final timing had read +12.2 ps, so hold repair at global
route now aims at 30 ps instead of 20 (commit 5746195), which added 3,051
buffers.

Run 12: sign-off with the record
--------------------------------

Run 12 is the whole sign-off run on the layout of commit 5746195 with
``--record``, which renewed runs/signoff.csv::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS multicast_table: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The worst setup paths at SS are the scan inputs into their first flops,
which carry hold buffers (+134 ps), and then the issue loop::

  Startpoint: lane[5].lane.head_request[7]$_SDFFE_PP0P_
  Endpoint: lane[7].lane.queue_write[1]$_SDFFE_PP0P_
     0.1706   slack (MET)

The worst hold path is a configuration data bit into its register
(``config_in_data[45]`` to ``engine.beat_data[45]``, +13.6 ps), and the port
register furthest from the mean clock arrival is a bank's write data
register, behind its bank leaf net (``bank[2].bank.pending_low[0]``, 39.7 ps
late at SS).

=================================== ========== ========== ==========
Figure                              Run 09     Run 11     Run 12
=================================== ========== ========== ==========
Setup slack, func, SS               +127 ps    +144 ps    +134 ps
Setup slack, func, TT / FF          +250 /     +264 /     +260 /
                                    +316 ps    +329 ps    +325 ps
Issue loop slack, SS                +139 ps    +172 ps    +171 ps
Hold slack, FF (both modes)         +9.4 ps    +6.0 ps    +13.6 ps
Clock latency / skew, SS            287 / 62   312 / 70   312 / 71 ps
Port register skew (limit 55)       29.8 ps    39.4 ps    39.7 ps
Clock pin slew, TT                  32.3 ps    25.6 ps    25.7 ps
Static IR drop (limit 2.5%)         1.02%      1.09%      1.11%
Power (workload)                    79.6 mW    80.7 mW    80.9 mW
Placed cells                        48,471     50,264     53,315
Cell area                           7,137 um2  7,318 um2  7,558 um2
=================================== ========== ========== ==========

A rebuild of the layout from commit cfe671a,
whose flow differs from 5746195 only in comments, gave the same final DEF and
netlist byte for byte. The own checks (``make checks`` with the routed
netlist and DEF) pass on the layout of run 12, ``check-tree`` among them, and
``make checks-bad`` fails each check on its broken input as it should.

Not done here: the grant registers of each bank (row, valid and write), 11 of
the 139 registers that launch into its SRAM, stay on the tree rather than on
the SRAM's leaf net (doc/plan.rst gives the reason), and the trunk's width
was not tried again between the two extractions' figures.
