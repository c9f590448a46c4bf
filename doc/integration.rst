Multicast group table: chip integration
=======================================

The multicast group table is a hard block of 428.76 x 145.80 um in the strip
between the eight ingress pipes (north) and the eight egress replication
engines (south). It takes up to one lookup per ingress pipe per cycle on its
north edge, returns each result as eight 16-bit slices at the egress pipes'
places on its south edge, and takes configuration packets from a source across
the die on its west edge. Nothing connects on the east edge. It runs at 900 MHz
on ``clk`` in ASAP7, with 16 SRAM macros (``fakeram_256x128``) in a row across
the middle.

The ports, packets and cycle timing are in :doc:`interface`, and how the block
is built is in :doc:`plan`. Stepping A0 is signed off (sign-off run 12).
Stepping B0 is a functional ECO of A0 with the same ports and outline, and is
signed off too (run 15). B0's 1.0 GHz grade, for the faster part, is signed
off at 1.0 ns in B0's outline and pins (run 21), and a new layout of B0's
function for lower power and area is signed off at 900 MHz in the same
outline and pins (run 40). B0's function in the derivative die, a strip 15%
shorter at the same height, is signed off at 900 MHz with B0's ports in
their order (run 54, and again with the release bars in release 1.3, run
59).

Outline and neighbours
----------------------

========================= =====================================================
Item                      Value
========================= =====================================================
Die                       428.76 x 145.80 um (62,513 um2), origin at the lower
                          left corner
Core                      424.44 x 141.48 um, 2.16 um inside the die on every
                          side
SRAM row                  16 macros of 16.72 x 84 um, banks 0 to 15 west to
                          east, bottom edge at y = 41.04 um
North neighbour           ingress pipes 0 to 7, west to east
South neighbour           egress replication engines 0 to 7, west to east
West neighbour            configuration source, reset and scan
East neighbour            none, and no pins
========================= =====================================================

The abstract LEF marks all of M1 to M9 as blocked over the whole die, so chip
wires must not cross the block. They end at the pins on the die edge, and the
chip's supply straps land on the block's M9 supply pins.

The pins lie on the block's own M4 and M5 tracks (pitch 0.048 um, counted from
its lower left corner), so the block must be placed with its origin on the
chip's track grid. In a probe top with openroad's router, 73 nets to the
block's pins (``lookup_valid``, ``config_in_valid`` and ``egress_valid``)
routed with no violation with the origin at (25.92, 27.648) um, and the router
found no access point for ``config_in_valid`` with the origin at
(25.92, 27.0) um.

.. image:: layout.png
   :alt: routed A0 layout, registers coloured by unit, clock trunk in red

The picture shows the routed layout of A0 (run 12) as ``make doc/layout.png``
draws it. The registers are coloured by the unit whose RTL name they keep, and
the other cells (gates and the buffers that repair added) are grey. The clock
trunk runs from the clock pin in the middle of the north edge down to the
centre line of the SRAM row, with the tap nets of the pair columns in light
red. Pin ticks outside the die take the colour of the unit behind them.

Pins
----

North and south pins are on M5 and west pins on M4. The north pins go in
ingress pipe order, west to east, each pipe's lookup before its credit, with
``clk`` between pipes 3 and 4. The south pins go by egress pipe in the egress
neighbour's order. Within egress pipe e they run slice by slice, for slices
8e to 8e+7, each slice's valid, tag and ports together (slice i = 8e + p
carries egress pipe e's part of the result of ingress lane p). The west pins
run north to south. The table lists each group with its bits in pin order
(``lookup_group[0:11]`` starts with bit 0) and the x (north and south) or y
(west) of its first and last pin, in um from the die's lower left corner.
The table is generated from A0's pin order by ``make handoff-pin-table``, and
``make handoff-a0`` and ``make handoff-b0`` fail while it differs from that
stepping's pins.

.. pin table begin

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Ports, in order
     - Pins
     - Layer
     - First (um)
     - Last (um)
   * - north
     - ingress pipe 0
     - ``lookup_valid[0]``, ``lookup_group[0:11]``, ``lookup_tag[0:7]``, ``lookup_credit[0]``
     - 22
     - M5
     - 3.372
     - 54.012
   * - north
     - ingress pipe 1
     - ``lookup_valid[1]``, ``lookup_group[12:23]``, ``lookup_tag[8:15]``, ``lookup_credit[1]``
     - 22
     - M5
     - 56.412
     - 107.052
   * - north
     - ingress pipe 2
     - ``lookup_valid[2]``, ``lookup_group[24:35]``, ``lookup_tag[16:23]``, ``lookup_credit[2]``
     - 22
     - M5
     - 109.452
     - 160.140
   * - north
     - ingress pipe 3
     - ``lookup_valid[3]``, ``lookup_group[36:47]``, ``lookup_tag[24:31]``, ``lookup_credit[3]``
     - 22
     - M5
     - 162.540
     - 213.180
   * - north
     - clk
     - ``clk``
     - 1
     - M5
     - 214.380
     - 214.380
   * - north
     - ingress pipe 4
     - ``lookup_valid[4]``, ``lookup_group[48:59]``, ``lookup_tag[32:39]``, ``lookup_credit[4]``
     - 22
     - M5
     - 215.580
     - 266.220
   * - north
     - ingress pipe 5
     - ``lookup_valid[5]``, ``lookup_group[60:71]``, ``lookup_tag[40:47]``, ``lookup_credit[5]``
     - 22
     - M5
     - 268.620
     - 319.308
   * - north
     - ingress pipe 6
     - ``lookup_valid[6]``, ``lookup_group[72:83]``, ``lookup_tag[48:55]``, ``lookup_credit[6]``
     - 22
     - M5
     - 321.708
     - 372.348
   * - north
     - ingress pipe 7
     - ``lookup_valid[7]``, ``lookup_group[84:95]``, ``lookup_tag[56:63]``, ``lookup_credit[7]``
     - 22
     - M5
     - 374.748
     - 425.388
   * - west
     - configuration in
     - ``config_in_data[0:63]``, ``config_in_last``, ``config_in_ready``, ``config_in_start``, ``config_in_valid``
     - 68
     - M4
     - 143.244
     - 87.468
   * - west
     - configuration out
     - ``config_out_data[0:63]``, ``config_out_last``, ``config_out_ready``, ``config_out_start``, ``config_out_valid``
     - 68
     - M4
     - 86.652
     - 30.876
   * - west
     - reset
     - ``rst_n``
     - 1
     - M4
     - 30.060
     - 30.060
   * - west
     - scan
     - ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - 33
     - M4
     - 29.196
     - 2.556
   * - south
     - egress pipe 0
     - ``egress_valid[0:7]``, ``egress_tag[0:63]``, ``egress_ports[0:127]``
     - 200
     - M5
     - 2.316
     - 55.068
   * - south
     - egress pipe 1
     - ``egress_valid[8:15]``, ``egress_tag[64:127]``, ``egress_ports[128:255]``
     - 200
     - M5
     - 55.356
     - 108.156
   * - south
     - egress pipe 2
     - ``egress_valid[16:23]``, ``egress_tag[128:191]``, ``egress_ports[256:383]``
     - 200
     - M5
     - 108.396
     - 161.196
   * - south
     - egress pipe 3
     - ``egress_valid[24:31]``, ``egress_tag[192:255]``, ``egress_ports[384:511]``
     - 200
     - M5
     - 161.436
     - 214.236
   * - south
     - egress pipe 4
     - ``egress_valid[32:39]``, ``egress_tag[256:319]``, ``egress_ports[512:639]``
     - 200
     - M5
     - 214.524
     - 267.324
   * - south
     - egress pipe 5
     - ``egress_valid[40:47]``, ``egress_tag[320:383]``, ``egress_ports[640:767]``
     - 200
     - M5
     - 267.564
     - 320.364
   * - south
     - egress pipe 6
     - ``egress_valid[48:55]``, ``egress_tag[384:447]``, ``egress_ports[768:895]``
     - 200
     - M5
     - 320.604
     - 373.404
   * - south
     - egress pipe 7
     - ``egress_valid[56:63]``, ``egress_tag[448:511]``, ``egress_ports[896:1023]``
     - 200
     - M5
     - 373.692
     - 426.444

.. pin table end

Metal and power grid
--------------------

Signals are routed on M2 to M7. The SRAMs block M1 to M4 over their own area,
so the response crossbar runs over them on M5 to M7. The power grid is built
as follows (flow/pdn.tcl).

======= ================================ ===================================
Layer   Power grid                       Signals
======= ================================ ===================================
M1      rails on every row, 0.018 um     inside the cells only
M2      rails on every row, 0.018 um     routing
M3      none                             routing
M4      none of its own, the SRAMs'      routing, west pins
        supply pins
M5      straps 0.12 um at 5.4 um, also   routing, north and south pins
        over every SRAM
M6      straps 0.288 um at 21.6 um       routing, clock trunk
M7      straps 0.544 um at 10.8 um       routing, clock trunk
M8      straps 1.6 um at 16.2 um         none
M9      straps 1.6 um at 16.2 um, the    none
        block's supply pins
======= ================================ ===================================

The supply pins are the M9 straps, each 1.6 um wide and running north to
south from y = 2.15 to 143.66 um. VSS has 27 of them, the first at
x = 4.36 um, and VDD has 26, the first at x = 12.46 um, every 16.2 um for each
net. The chip's grid must reach every one of them, because the block's IR
drop figure assumes it is fed over all its M9 pins.

Clock and port timing
---------------------

``clk`` enters at the middle of the north edge (x = 214.38 um). The block
runs mode ``func`` at 1.111 ns and mode ``shift`` (``scan_en`` high) at 10 ns.
Every port is registered at its pin, except ``config_out_ready``, and every
port has a budget for the path outside the block (:doc:`interface`, Ports),
with a minimum external delay of 0.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. So the chip's tree must deliver ``clk`` to the block's pin
earlier than to the neighbours' registers by the block's insertion, or take
the difference from the budgets. The insertion and the spread of the port
registers around it were measured by ``make handoff-a0`` on A0's routed
database, with the layout's own extraction:

====== ================= ============================ ==========================
Corner Insertion (mean)  Port registers (1,926)       Furthest from the mean
====== ================= ============================ ==========================
SS     314.0 ps          284.8 to 354.5 ps            40.5 ps late
TT     235.4 ps          220.8 to 274.3 ps            38.9 ps late
FF     191.7 ps          178.7 to 228.6 ps            36.9 ps late
====== ================= ============================ ==========================

The port registers must stay within 55 ps (5% of the period) of the mean at
every corner, which sign-off checks. Sign-off read 39.7 ps at SS in run 12.
The latest port register is the first flop of a scan chain, a bank's write
data register behind its bank leaf net (``bank[2].bank.pending_low[0]``).

The hand-off SDCs give each delay as a ``-reference_pin`` on the clock pin of
the register nearest the mean at all three corners (within 0.2 ps of it in
A0). With the netlist they time the ports as sign-off's SDC does, and with the
Liberty model in place of the netlist the budgets count from the clock pin
plus the insertion above. The SDCs carry no driving cells. Sign-off drives
every input from ``BUFx2_ASAP7_75t_R``, and the insertion above includes that
driver on ``clk``.

Timers differ in the clock arrival that they take at a reference pin. Timed
once on A0's hand-off netlist, SPEF and SDC at TT, the worst output path (to
``scan_out[10]``) read +285.8 ps in openroad, which takes the reference
register's late arrival, and +252.6 ps in the router, which takes its early
one.

Hold into the block is thin. With the hand-off views, whose SDCs drive no
input, the worst hold slack at FF is about +4 ps in A0, B0 and the grade,
against 13 to 15 ps at sign-off, +13.0 ps in the new layout of B0, against
20.4 ps, and +9.6 ps in the derivative outline, against 20.2 ps (Parasitics
and hold in the views, below). So the chip's paths into the block must not
be faster than a ``BUFx2_ASAP7_75t_R`` on the pin with no external delay.

The Liberty models are written in mode ``func``, one corner a session, without
driving cells. ``scan_en`` is held constant in them and has no timing arc. The
shift paths are timed by the SDC of mode ``shift`` on the netlist. Note that
OpenSTA (openroad) leaves the registers behind clock gates untimed in mode
``shift`` (10,353 endpoints in A0), because a gate whose test enable is held
high passes no clock edge there. Sign-off times them.

Mode ``func`` times the scan paths as well. The constraints of A0, B0 and the
grade are left as they were signed off, with ``scan_en`` held low, but the
kit's scan flops (SDFH) check SI against the clock three times: twice under a
condition on SE, which the constant turns off, and once without a condition,
which stays. So every scan link (a flop's output into the next flop's SI) and
every ``scan_in`` port into the first flop of its chain is timed at the core
clock, the ports with the west budget of 600 ps. No flop takes SI while
``scan_en`` is low, so this is conservative. The links keep more than 340 ps
at SS, but the ``scan_in`` paths also carry the hold cells that the first
flops need at FF, and in A0 and the grade they are the worst setup paths of
the block:

===== ===================================================== ========= ================ ===
Level Worst ``scan_in`` path, mode ``func``, SS             Slack     Worst overall    Run
===== ===================================================== ========= ================ ===
A0    ``scan_in[8]`` to ``bank[0].bank.pending_high[54]``   +133.8 ps the same         12
B0    the same                                              +134.3 ps +73.1 ps, the    15
                                                                      loop's hold term
Grade ``scan_in[6]`` to ``bank[1].bank.pending_high[32]``   +26.2 ps  the same         21
===== ===================================================== ========= ================ ===

For integration, ``scan_in`` keeps its budget of 600 ps in mode ``func``. The
SDCs of that mode and the Liberty models, which are written in it, have setup
and hold on every ``scan_in`` pin, so the chip's functional timing times the
path from its scan source to the block at the core clock. The views carry no
exception for it, and a chip that does not want that path timed in its
functional mode must set its own.

Reset and credits
-----------------

``rst_n`` is a synchronous, active-low reset on the west edge, registered at
its pin. The table enters and leaves reset a fixed number of cycles after the
pin, and :doc:`interface` (Reset) gives every output's behaviour cycle by
cycle. In short, with ``rst_n`` low from cycle t to cycle u-1, lookups may be
sent again from cycle u+1 and ``config_in_ready`` is first high in cycle u+2.
A reset drops queued lookups and the command in progress, and keeps the
SRAM contents.

The ingress pipes' credit counters must be reset by the same ``rst_n``,
registered once as the table registers it, so that each counter is 8 at the
end of every cycle from t+1 to u. A counter that takes ``rst_n`` without that
register loses the credit of a lookup sent in cycle u (:doc:`interface`,
Credits).

Power and IR drop
-----------------

Sign-off run 12 gave these figures at the typical corner, with the activity of
the testbench's workload (0.7 lookups per pipe per cycle and one JOIN or
LEAVE every 32 cycles) and the block fed over its M9 pins.

=============================== ============ ==================================
Figure                          Run 12       Note
=============================== ============ ==================================
Power at the workload           80.9 mW      estimate: each SRAM counts 4 mW
Static IR drop, worst rail      1.11%        estimate: same SRAM power
                                (7.8 mV)     (limit 2.5% of 0.7 V)
=============================== ============ ==================================

The kit's SRAM has a typical view only, so several figures rest on it and
are estimates:

* the SRAM power, 2.55 mW from the view at 900 MHz plus 1.5 mW added at
  sign-off for each SRAM, about 65 mW of the 80.9 mW,
* the IR drop, which follows from that power,
* the SRAM delays and setup and hold checks at SS and FF, which are the
  typical ones with 10% derates (55 ps checks for the view's 50, in the SDC
  and in the hand-off SDC), and so every internal path into or out of an
  SRAM.

The port paths start and end at registers, so the port budgets and the port
arcs of the block's Liberty models do not depend on the SRAM view. The models'
minimum period (950 ps at SS) comes from the internal paths, the SRAMs' among
them, and so rests on it too. A chip-level drop adds to the block's own, so
the chip's share of the 2.5% is what remains.

Steppings A0 and B0
-------------------

B0 has A0's ports, pin places, supply pins and outline, and
``make handoff-b0`` holds its pins to the table above. Its only change is in
the bank arbitration: an update access that has waited 4 cycles is granted
ahead of any lane, and the bank's round-robin pointer holds (:doc:`interface`,
Bank arbitration). A0 can hold an update back for as long as lookups ask its
bank in every cycle, and B0 must answer it within 16 cycles. The lookups at
that bank wait a cycle more when such an update takes the slot, and the credit
rule is unchanged.

B0's timing comes from its own sign-off run (run 15). The B0 views' SDC
headers give its insertion.

=============================== ================ ================
Figure                          A0 (run 12)      B0 (run 15)
=============================== ================ ================
Setup slack, func, SS           +134 ps          +73.1 ps
Hold slack, FF                  +13.6 ps         +13.3 ps
Port register skew, SS          39.7 ps          39.6 ps
Clock insertion, SS / TT / FF   314.0 / 235.4 /  314.3 / 235.6 /
                                191.7 ps         191.8 ps
Power at the workload           80.9 mW          81.0 mW
Static IR drop                  1.11%            1.13%
=============================== ================ ================

B0's worst setup path is new. It runs from the update engine's header
registers through the bank decode and the hold gates into the switches, and
on into the lanes, and the patch takes 208 ps of it (runs/06_eco_b0.rst). The
ports keep their budgets and their registers.

The insertion figures are ``make handoff-a0`` and ``make handoff-b0``'s
measurements, and the others are sign-off's.

Stepping C0
-----------

C0 changes nothing for integration. It has B0's ports, pin places and order,
supply pins and outline, and B0's clock tree but for four flops on one of
the engine's leaf nets, which sign-off's frozen check holds against B0's
final DEF (run 60). ``make handoff-c0`` holds its pins to the table above.
Its timing and power are B0's within 0.2 ps and 0.01 mW:

=============================== ================ ================
Figure                          B0 (run 15)      C0 (run 60)
=============================== ================ ================
Setup slack, func, SS           +73.1 ps         +72.9 ps
Hold slack, FF                  +13.3 ps         +13.2 ps
Port register skew, SS          39.6 ps          39.6 ps
Power at the workload           81.0 mW          81.0 mW
Static IR drop                  1.13%            1.13%
=============================== ================ ================

For software, C0 adds the AGE command (opcode 5), which sets the number of
cycles that an update access waits at a busy bank before it is served ahead
of the lookups (:doc:`interface`, Update age threshold). The threshold is 1
to 7, and reset sets it to 4, where C0 behaves as B0 in every cycle. It goes
in bits 19:16 of the command's header, and the one-beat response returns the
threshold in effect in the same bits, with status 0, or 4 for a value of 0 or
8 to 15, or 2 for a packet of the wrong length. A reset returns the threshold
to 4, so software sends AGE again after every reset. A lower threshold ends
updates sooner at a busy bank, and a higher one leaves the bank to lookups for
longer:

========= ===== ===== ===== ===== ===== ===== =====
Threshold 1     2     3     4     5     6     7
========= ===== ===== ===== ===== ===== ===== =====
Worst     11    12    13    14    16    18    20
update
latency
========= ===== ===== ===== ===== ===== ===== =====

The latency is in cycles from the command's start beat to its response, on a
bank that lookups ask in every cycle. Thresholds 6 and 7 go past the
16 cycles that the specification allows B0, and A0 and B0 answer AGE with
status 1 (unknown opcode).


C0 with two 256x64 SRAMs a bank
-------------------------------

The level ``multicast_table_c0_ram64`` is C0 for software and for the
chip: the same ports, registers and cycle timing, with each bank's 256x128
SRAM built from two ``fakeram_256x64`` (32 SRAMs, stacked two to a column in
B0's sixteen columns). Its outline (428.76 x 145.80 um), its 1,947 signal
pins and its supply pins are B0's and C0's: ``make r64-frozen-pins`` holds
the outline and every pin, with its layer, shape and place, to C0's final
DEF (PASS on run 69's layout), sign-off's frozen check holds its ports,
pins, pin order and outline to C0's final layout (run 72, 0 changes), and
``make handoff-c0_ram64`` holds its pin order to the table above (PASS).
The clock tree, placement and routing are its own, so the
views are not C0's: swap all of them.

=============================== ================ ================
Figure                          C0 (run 60)      Two 256x64 (run 71)
=============================== ================ ================
Setup slack, func, SS           +72.9 ps         +54.2 ps
Hold slack, FF                  +13.2 ps         +14.8 ps
Port register skew, SS          39.6 ps          39.1 ps
Power at the workload           81.0 mW          145.3 mW
  of which SRAMs                65.9 mW          131.0 mW
Static IR drop, worst rail      1.13%            1.71% (12.0 mV)
=============================== ================ ================

The supply current doubles with the SRAMs, since each of the 32 counts the
4 mW that the specification gives for one read every cycle: about 145 mW at
0.7 V, 131 mW of it in the SRAMs. The worst drop is at the upper SRAMs of
the stack (VDD at ``bank[3].bank.sram.high``, x 113.3, y 104.5 um; VSS at
``bank[11].bank.sram.high``), within the 2.5% limit; a chip's IR budget must
take this level's figure, not C0's.

Its views carry the parasitics of run 69's layout in a SPEF file, as the
other levels' do. Read back on their own SDC
(``make handoff-c0_ram64``), they give hold at FF of +6.2 ps and setup at SS
of +42.0 ps, against +14.8 ps and +54.2 ps at sign-off (run 71), for the
reasons that "Which hold figure to expect" gives.

B0's 1.0 GHz grade
------------------

The faster part clocks the block at 1.0 GHz at SS. Its layout is B0's RTL
implemented in full at a 1.0 ns clock (runs/07_grade_1ghz.rst), and it drops
into B0's place unchanged: the same ports, pin places and order (the table
above), outline, M8/M9 grid and supply pins, which sign-off's frozen check
holds against B0's final DEF (run 21). Its function is B0's, cycle for cycle:
the same RTL, the same bench and the same lookup and update latencies.

What differs from B0 is inside the outline: its own cells, placement, clock
tree and wires, and so its timing views, its clock insertion and its power.
Use the grade's own views (build/handoff/b0_1ghz/) and SDC, whose clock is
1.0 ns; the port budgets in ps are B0's (north 450, south 500, west 600), so
the block keeps what the shorter period leaves.

=============================== ================ ================
Figure                          B0 (run 15)      Grade (run 21)
=============================== ================ ================
Clock period                    1.111 ns         1.0 ns
Setup slack, func, SS           +73.1 ps         +26.2 ps
Hold slack, FF                  +13.3 ps         +14.8 ps
Port register skew, SS          39.6 ps          25.7 ps
Clock insertion, SS / TT / FF   314.3 / 235.6 /  315.8 / 235.3 /
                                191.8 ps         190.5 ps
Power at the workload           81.0 mW          88.7 mW
Static IR drop                  1.13%            1.28%
=============================== ================ ================

The power is at 1.0 GHz, with each SRAM at the 4.44 mW of a read every cycle.
The supply pins are B0's, so the chip's grid meets the grade as it meets B0.
The grade's insertion figures are ``make handoff-b0_1ghz``'s measurements, and
the others are sign-off's.

B0 laid out again for power and area
------------------------------------

The level ``multicast_table_b0_lp`` is B0's RTL implemented again in full at
900 MHz, for a mask set that may take a new layout on every layer
(runs/08_b0_power_area.rst). It drops into B0's place unchanged: the same
ports, pin places and order, outline, M8/M9 grid and supply pins, which
sign-off's frozen check holds against B0's final DEF (run 40). Its function
and timing budgets are B0's, cycle for cycle, with B0's SDC at 1.111 ns.

What differs from B0 is inside the outline: fewer and smaller cells, its own
clock tree with smaller buffers, scan chains stitched in another order, and
so its views, its insertion and its power. The scan ports keep their pins,
but each chain's flops and length are the layout's own
(build/b0_lp/pnr/reports/cts.scan_leaf.rpt), so a chip-level scan pattern
set must be generated from this level's netlist, not B0's.

=============================== ================ ================
Figure                          B0 (run 15)      New (run 40)
=============================== ================ ================
Setup slack, func, SS           +73.1 ps         +84.5 ps
Hold slack, FF                  +13.3 ps         +20.4 ps
Port register skew, SS          39.6 ps          44.0 ps
Clock insertion, SS / TT / FF   314.3 / 235.6 /  316.2 / 233.7 /
                                191.8 ps         187.7 ps
Power at the workload           81.0 mW          79.3 mW
Static IR drop                  1.13%            1.01%
Standard cell area              7,611.9 um2      6,940.6 um2
=============================== ================ ================

The new level's insertion figures are ``make handoff-b0_lp``'s measurements,
and the others are sign-off's.

B0 in the derivative outline
----------------------------

The level ``multicast_table_b0_compact`` is B0's RTL implemented in full at
900 MHz for the derivative die, whose strip keeps the height of 145.80 um
and gives its east 15% to another block (runs/09_b0_compact.rst). Its
function, ports, SDC and budgets are B0's, cycle for cycle. Sign-off's
frozen check holds its ports and their order along each edge to B0's final
DEF, and the floorplan check (``make cp-check``) holds the die height, the
SRAM positions and the same pin order. The outline and the pin positions
are its own.

========================= =====================================================
Item                      Value
========================= =====================================================
Die                       364.446 x 145.80 um (53,136 um2), origin at the lower
                          left corner
Core                      360.126 x 141.48 um, 2.16 um inside the die on every
                          side
SRAM row                  16 macros, bottom edge at y = 41.04 um, in pairs
                          back to back 0.236 um apart, each pair facing a
                          9.47 um channel; bank 0 at x = 17.334 um, bank 15
                          ending at x = 362.266 um
North pins                M5 at y = 145.758 um, 22 for each ingress pipe over
                          its eighth of the core at a 2.05 um pitch (pipe 0
                          from x = 3.18 to 46.14 um, pipe 7 from 318.30 to
                          361.26 um), ``clk`` at x = 182.22 um
South pins                M5 at y = 0.042 um, 200 for each egress pipe over its
                          eighth at a 0.225 um pitch (egress pipe 0 from
                          x = 2.268 to 47.052 um, 7 from 317.388 to
                          362.172 um)
West pins                 M4 at x = 0.042 um, 170 from y = 2.556 to 143.244 um
East edge                 no pins
Supply pins               VDD and VSS on M9, as B0's grid at a 16.2 um pitch
========================= =====================================================

The pins keep B0's order along each edge, but every north and south pin
moves west with the shorter edge, so the neighbours' wiring must be drawn
again to the new positions. By group, in order along each edge (``make
handoff-b0_compact`` checks this table against the views' pin order):

.. pin table begin b0_compact

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Ports, in order
     - Pins
     - Layer
     - First (um)
     - Last (um)
   * - north
     - ingress pipe 0
     - ``lookup_valid[0]``, ``lookup_group[0:11]``, ``lookup_tag[0:7]``, ``lookup_credit[0]``
     - 22
     - M5
     - 3.180
     - 46.140
   * - north
     - ingress pipe 1
     - ``lookup_valid[1]``, ``lookup_group[12:23]``, ``lookup_tag[8:15]``, ``lookup_credit[1]``
     - 22
     - M5
     - 48.204
     - 91.164
   * - north
     - ingress pipe 2
     - ``lookup_valid[2]``, ``lookup_group[24:35]``, ``lookup_tag[16:23]``, ``lookup_credit[2]``
     - 22
     - M5
     - 93.228
     - 136.188
   * - north
     - ingress pipe 3
     - ``lookup_valid[3]``, ``lookup_group[36:47]``, ``lookup_tag[24:31]``, ``lookup_credit[3]``
     - 22
     - M5
     - 138.252
     - 181.212
   * - north
     - clk
     - ``clk``
     - 1
     - M5
     - 182.220
     - 182.220
   * - north
     - ingress pipe 4
     - ``lookup_valid[4]``, ``lookup_group[48:59]``, ``lookup_tag[32:39]``, ``lookup_credit[4]``
     - 22
     - M5
     - 183.228
     - 226.236
   * - north
     - ingress pipe 5
     - ``lookup_valid[5]``, ``lookup_group[60:71]``, ``lookup_tag[40:47]``, ``lookup_credit[5]``
     - 22
     - M5
     - 228.252
     - 271.212
   * - north
     - ingress pipe 6
     - ``lookup_valid[6]``, ``lookup_group[72:83]``, ``lookup_tag[48:55]``, ``lookup_credit[6]``
     - 22
     - M5
     - 273.276
     - 316.236
   * - north
     - ingress pipe 7
     - ``lookup_valid[7]``, ``lookup_group[84:95]``, ``lookup_tag[56:63]``, ``lookup_credit[7]``
     - 22
     - M5
     - 318.300
     - 361.260
   * - west
     - configuration in
     - ``config_in_data[0:63]``, ``config_in_last``, ``config_in_ready``, ``config_in_start``, ``config_in_valid``
     - 68
     - M4
     - 143.244
     - 87.468
   * - west
     - configuration out
     - ``config_out_data[0:63]``, ``config_out_last``, ``config_out_ready``, ``config_out_start``, ``config_out_valid``
     - 68
     - M4
     - 86.652
     - 30.876
   * - west
     - reset
     - ``rst_n``
     - 1
     - M4
     - 30.060
     - 30.060
   * - west
     - scan
     - ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - 33
     - M4
     - 29.196
     - 2.556
   * - south
     - egress pipe 0
     - ``egress_valid[0:7]``, ``egress_tag[0:63]``, ``egress_ports[0:127]``
     - 200
     - M5
     - 2.268
     - 47.052
   * - south
     - egress pipe 1
     - ``egress_valid[8:15]``, ``egress_tag[64:127]``, ``egress_ports[128:255]``
     - 200
     - M5
     - 47.292
     - 92.076
   * - south
     - egress pipe 2
     - ``egress_valid[16:23]``, ``egress_tag[128:191]``, ``egress_ports[256:383]``
     - 200
     - M5
     - 92.316
     - 137.100
   * - south
     - egress pipe 3
     - ``egress_valid[24:31]``, ``egress_tag[192:255]``, ``egress_ports[384:511]``
     - 200
     - M5
     - 137.340
     - 182.124
   * - south
     - egress pipe 4
     - ``egress_valid[32:39]``, ``egress_tag[256:319]``, ``egress_ports[512:639]``
     - 200
     - M5
     - 182.316
     - 227.148
   * - south
     - egress pipe 5
     - ``egress_valid[40:47]``, ``egress_tag[320:383]``, ``egress_ports[640:767]``
     - 200
     - M5
     - 227.340
     - 272.124
   * - south
     - egress pipe 6
     - ``egress_valid[48:55]``, ``egress_tag[384:447]``, ``egress_ports[768:895]``
     - 200
     - M5
     - 272.364
     - 317.148
   * - south
     - egress pipe 7
     - ``egress_valid[56:63]``, ``egress_tag[448:511]``, ``egress_ports[896:1023]``
     - 200
     - M5
     - 317.388
     - 362.172

.. pin table end b0_compact

The scan chains are the layout's own, as in the power and area layout.

=============================== ================ ================
Figure                          B0 (run 15)      Derivative (run 54)
=============================== ================ ================
Setup slack, func, SS           +73.1 ps         +97.9 ps
Hold slack, FF                  +13.3 ps         +20.2 ps
Port register skew, SS          39.6 ps          38.5 ps
Clock insertion, SS / TT / FF   314.3 / 235.6 /  277.4 / 205.6 /
                                191.8 ps         165.3 ps
Power at the workload           81.0 mW          79.2 mW
Static IR drop                  1.13%            1.44%
Standard cell area              7,611.9 um2      7,019.3 um2
=============================== ================ ================

The egress registers under the south pins are clocked a little after the
mean register arrival that the output budgets count from (about 8 ps at SS
and 2 ps at FF on average), by the size of their own leaf buffers, so only
73 outputs carry a hold cell, against 796 in run 40.
The new level's insertion figures are ``make handoff-b0_compact``'s
measurements, and the others are sign-off's.

Views and how to rebuild them
-----------------------------

``make handoff`` writes the views of all six designs: A0's into
build/handoff/a0/, B0's into build/handoff/b0/, the grade's into
build/handoff/b0_1ghz/, the new layout's into build/handoff/b0_lp/, the
derivative outline's into build/handoff/b0_compact/ and C0's into
build/handoff/c0/. Each level's views come from its routed database, DEF and
GDS (final.odb, final.def and final.gds in build/pnr, build/b0/pnr,
build/b0_1ghz/pnr, build/b0_lp/pnr, build/b0_compact/pnr and build/c0/pnr),
which are read and never rebuilt, and make stops if
one of them is missing. The views are not committed.

============================== ==================================================
File                           Contents
============================== ==================================================
``multicast_table.gds``        the routed layout, SRAMs as empty cells
``multicast_table.lef``        abstract: pins, supply pins, blocked M1 to M9
``multicast_table_SS.lib``     timing model at SS (0.63 V, 100 C), also ``_TT``
                               and ``_FF``
``multicast_table.v``          the routed netlist
``multicast_table.spef``       parasitics of the layout's extraction
``multicast_table.func.sdc``   stand-alone constraints, mode ``func``
``multicast_table.shift.sdc``  stand-alone constraints, mode ``shift``
``multicast_table.pins``       pin order: edge, index, pin, layer, x, y
============================== ==================================================

The SDCs are generated from the routed database by flow/handoff_sdc.tcl, which
reads sdc/multicast_table.sdc in each mode, writes the constraints back as
plain SDC and adds the insertion header. They need nothing of the sign-off
installation.

============================== =====================================================
Target                         What it does
============================== =====================================================
``make handoff``               the views and read-back checks of all six designs
``make handoff-a0``            A0's views and checks (``handoff-b0`` for B0,
                               ``handoff-b0_1ghz`` for the grade, ``handoff-b0_lp``,
                               ``handoff-b0_compact`` and ``handoff-c0`` for the
                               other three)
``make handoff-views-a0``      A0's views only (``handoff-views-b0`` and so on)
``make handoff-check-a0``      the read-back checks on A0's views (``-b0`` and so
                               on)
``make handoff-check-bad``     each read-back check on a broken view, which must fail
``make handoff-pin-table``     the pin table above, from A0's pin order
``make doc/layout.png``        the picture above, from A0's routed DEF
============================== =====================================================

Parasitics and hold in the views
--------------------------------

Each level's views are timed on one extraction of its routed database, the
router's own, with the kit's rules (``rcx_patterns.rules``). It keeps no list
of couplings and counts each one in the net's capacitance to ground. ``make
handoff`` writes each corner's Liberty model in a session of its own, with
that corner's libraries alone, and extracts again there. The rules have one
corner, so the extraction is the same in each session, and the SPEF is
written once, from the SS session, for all three corners. Sign-off extracts
the same database in openroad with the same rules, with via resistances of
its own and every coupling above 0.1 fF kept, also once for all corners.

The read-back times the hand-off netlist, SPEF and SDC of mode ``func`` in
the router at each corner, and these are the hold margins that integration
sees with the views:

.. list-table::
   :header-rows: 1

   * - Level
     - Views
     - Parasitics
     - Hold, read-back, SS / TT / FF
     - Hold at FF, sign-off
     - Source
   * - A0
     - build/handoff/a0, from build/pnr/final.odb
     - the router's extraction, one session a corner, SPEF from SS
     - +26.3 / +13.7 / +4.4 ps
     - +13.6 ps (run 12)
     - ``make handoff-a0``
   * - B0
     - build/handoff/b0, from build/b0/pnr/final.odb
     - the router's extraction, one session a corner, SPEF from SS
     - +26.4 / +13.8 / +4.5 ps
     - +13.3 ps (run 15)
     - ``make handoff-b0``
   * - Grade
     - build/handoff/b0_1ghz, from build/b0_1ghz/pnr/final.odb
     - the router's extraction, one session a corner, SPEF from SS
     - +21.7 / +10.0 / +4.0 ps
     - +14.8 ps (run 21)
     - ``make handoff-b0_1ghz``
   * - New layout of B0
     - build/handoff/b0_lp, from build/b0_lp/pnr/final.odb
     - the router's extraction, one session a corner, SPEF from SS
     - +39.5 / +27.5 / +13.0 ps
     - +20.4 ps (run 40)
     - ``make handoff-b0_lp``
   * - Derivative outline
     - build/handoff/b0_compact, from build/b0_compact/pnr/final.odb
     - the router's extraction, one session a corner, SPEF from SS
     - +43.0 / +27.6 / +9.6 ps
     - +20.2 ps (run 54)
     - ``make handoff-b0_compact``

A0's, B0's and the grade's read-back figures are those of release 1.1's
build, and ``make handoff`` on the project's build prints the same; the new
layout's are ``make handoff-b0_lp``'s on run 40's layout. ``make handoff`` in
release 1.2's checkout (commit 66dfc6f, after runs 41 to 44) printed the same
figures for all four. The derivative outline's are ``make
handoff-b0_compact``'s on run 54's layout, and ``make handoff`` in release
1.3's checkout (commit 93b04fd, after runs 55 to 59) printed the same
figures for all five. The layout session's own figure at FF is within 0.1 ps
of each.

Which hold figure to expect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the block is timed from its views with their own SDC, the worst hold
slack at FF is the read-back figure, not sign-off's:

================== ====================== ======================
Level              Read-back at FF        Sign-off at FF
================== ====================== ======================
A0                 +4.4 ps                +13.6 ps (run 12)
B0                 +4.5 ps                +13.3 ps (run 15)
Grade              +4.0 ps                +14.8 ps (run 21)
New layout of B0   +13.0 ps               +20.4 ps (run 40)
Derivative outline +9.6 ps                +20.2 ps (run 54)
C0                 +4.4 ps                +13.2 ps (run 60)
================== ====================== ======================

The read-back figures are ``make handoff``'s on those runs' layouts, and
every release checkout since release 1.1 printed the same for the designs
that it held (above). Stepping C0's views read back +4.4 ps at FF against
+13.2 ps at sign-off (run 60), the same gap as B0's.

The layout is the same in both figures. What differs is the SDC. The views'
SDC of mode ``func`` holds what sdc/multicast_table.sdc sets in the layout
session, less the driving cells, and the read-back's sdc check holds it to
that. It contains:

================== =========================================================
Constraint         In ``multicast_table.func.sdc``
================== =========================================================
Clock              ``clk`` at 1111 ps (1000 ps for the grade), propagated,
                   with 33 ps of setup and 8 ps of hold uncertainty
Case analysis      ``scan_en`` at 0
On-chip variation  0.95 early and 1.05 late on cell and net delays, 0.9 and
                   1.1 on the SRAMs' cell delays
Loads              10 fF on the configuration outputs (``config_in_ready``
                   and ``config_out_*``), 4 fF on every other output
Port delays        max 450 ps north, 500 ps south and 600 ps west, min 0,
                   each from the clock pin of the register nearest the mean
                   clock arrival (``-reference_pin``)
================== =========================================================

The SDC of mode ``shift`` differs only in the period (10 ns), ``scan_en`` at
1 and port delays of half the period. Neither sets a driving cell, an input
transition or any load besides those above, so in the views every input,
``clk`` among them, switches at its pin with an ideal edge. The read-back
figure is the margin of such an input at the minimum external delay of 0.
Sign-off's figure holds for inputs driven as at sign-off, each from a
``BUFx2_ASAP7_75t_R`` with no external delay, which is why the chip's paths
into the block must not be faster than that (Clock and port timing, above).

We leave the drivers out of the views' SDC on purpose. The script
flow/handoff.tcl writes each corner's Liberty model in a session of its own,
with that corner's libraries alone, and every session reads this same SDC. The
timing-model writer counts the driving cell of ``clk`` into every arc of the
model, so a driver in the SDC would stay inside every arc, in series with the
chip's own clock driver. The chip's drivers take the place of sign-off's, and
the SDC's header names the cell that sign-off used.

The gap between the two figures is 7 to 11 ps. Sign-off's
``BUFx2_ASAP7_75t_R`` delays an input's data by about 10 ps at FF, while the
driver on ``clk`` delays launch and capture alike. The extraction moves the
figure by 1 to 2 ps, either way. Timed once in openroad at FF on the routed
DEF of A0, B0 and the grade (the new layout and the derivative outline were
not timed this way):

===== ============= ============= ============= ============= ===========
Level Sign-off SDC, Sign-off SDC  Hand-off SDC, Hand-off SDC, Read-back
      sign-off      without its   sign-off      hand-off      (router)
      SPEF          drivers,      SPEF          SPEF
                    sign-off SPEF
===== ============= ============= ============= ============= ===========
A0    +13.6 ps      +3.2 ps       +2.6 ps       +4.3 ps       +4.4 ps
B0    +13.3 ps      +2.7 ps       +3.1 ps       +4.4 ps       +4.5 ps
Grade +14.8 ps      +4.6 ps       +5.5 ps       +4.0 ps       +4.0 ps
===== ============= ============= ============= ============= ===========

The first column reproduces runs 12, 15 and 21. The second and third differ
by less than 1 ps, through the reference register, which the hand-off SDCs
choose over all three corners on the router's extraction. With the views
(fourth column), the worst hold ends are input ports into their first
registers: ``scan_in[7]`` into ``lane[0].lane.issue_tag[0]``, the first flop
of its chain, in A0 and B0, and ``lookup_valid[7]`` into
``lane[7].lane.arrival_valid`` in the grade. The same read-back gives setup
at SS of +158.1, +59.0 and +45.4 ps, against sign-off's +134, +73.1 and
+26.2 ps.

Read-back checks
----------------

After writing a stepping's views, make reads them back. Each check prints a
PASS or FAIL line, and ``make handoff-check-bad`` runs each on the broken
views in tests/cases/bad_view.* and passes only if every one fails there.

======================= ================ ============================================== =========================
Check                   Tool             What passes                                    Broken input
======================= ================ ============================================== =========================
view pins               Python           LEF, each Liberty, pin order and netlist       ``bad_view.lef``,
                                         name the same ports, LEF shapes on the pin     ``.lib``, ``.pins``, on
                                         order's edge, layer and place, the same        the items in
                                         directions, every port but ``scan_en`` timed   ``bad_view.expect``
                                         against ``clk`` in each Liberty
abstract                openroad         the LEF and each corner's Liberty read         ``bad_view.lef`` and
                                         without a warning and name the same pins, and  ``.lib``
                                         a wrapper links the block with every pin
                                         connected
netlist                 openroad         the netlist links on the kit's LEFs, with no   ``bad_view.v``
                                         cell missing
sdc                     openroad         each mode's SDC reads on the netlist and SPEF  ``bad_view.sdc``
                                         without a warning, and the constraints read
                                         are those that sdc/multicast_table.sdc set in
                                         the layout session, less the driving cells;
                                         in mode ``func`` no endpoint is unconstrained
timing                  the router       the netlist, SPEF and SDC of mode ``func`` at  ``bad_view.slack``
                                         each corner give the layout's own slack
                                         within 0.5 ps
pin table               Python           this document's pin table is the stepping's    ``bad_view.pins``
======================= ================ ============================================== =========================
