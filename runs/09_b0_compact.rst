Runs 45 to 54: stepping B0 in the derivative outline
====================================================

The level ``multicast_table_b0_compact`` is B0's RTL as released, with the
same synthesized netlist as B0's (32,501 cells), laid out in full in
``build/b0_compact`` in the derivative die of 364.446 x 145.80 um
(doc/plan.rst, B0 in the derivative outline). ``make cp-layout`` builds it,
with the settings of ``flow/settings_b0_compact.tcl`` on top of A0's. Its
goals are a die of at most 53,140 um2, at most 7,150 um2 of standard cells
and 79.5 mW at the workload, which run 40 met, and B0's 5.5 lookups per
cycle and 16-cycle update bound. Runs 45 and 46 were made before the plan's
section was written, to try the SRAM row and the channel rows. The section
was then written and reviewed (rows D1 to D7 of doc/design_review.rst)
before runs 47 to 50.

Trials at global route
----------------------

Each trial reached global route in four to six minutes, at 6 threads up to
placement and 8 after, and was judged there. Setup is at SS and hold at FF
on global-route estimates after repair, overflow is in gcell edges over the
adjusted capacity (all with free tracks), hold cells are delay cells and
hold buffers, and the port registers' worst deviation from the mean clock
arrival is from the flow's clock report. Every trial seeds the registers
unless the row says otherwise. The loop is ``flow/loop_slack.tcl`` on the
global-route database, and the unit distances are the means of
``scripts/unit_distance.py`` over each kind's registers. Runs 45 to 48 ran
in the level's own build folder, each over the one before, so only the
figures below were kept of them. Run 49 was made twice, in a scratch
folder and in the level's own, and its global-route DEF was the same byte
for byte. Run 50 ran in a scratch folder.

===== =========================================== ====== ====== ======== ====== ====== ====== ============
Run   Change                                      Setup  Hold   Overflow Cells  Hold   Output Port reg.
                                                                                cells  port   worst dev
                                                                                       holds  SS / FF
===== =========================================== ====== ====== ======== ====== ====== ====== ============
45    SRAM pairs 0.02 um apart, seeds, run 40's   +46.8  +15.3  15       49,851 2,140  1,002  -31.0 / -11.0
      settings                                                                                (final)
46    pairs 0.236 um apart, egress registers      +38.6  +20.1  12       49,249 1,856  1,003  -26.9 / +12.0
      offset 15 / 8 ps
47    offset 40 / 25 ps                           +18.1  +19.9  10       47,991 1,075  0      +46.9 / +19.9
48    offset 36 / 22 ps                           +51.5  +19.3  7        48,196 1,063  0      +42.3 / +18.2
49    offset 30 / 18 ps (adopted)                 +33.3  +20.3  18       48,193 1,015  0      +33.4 / +16.3
50    49 without seeds                            +39.1  +20.2  11       46,309 1,033  32     +56.9 / -28.5
===== =========================================== ====== ====== ======== ====== ====== ====== ============

============================== ============ ============ ============
Figure (global route)          Run 45       Run 49       Run 50
============================== ============ ============ ============
Wire length (um)               1,308,588    1,262,793    1,335,684
Issue loop (ps)                +149.3       +124.8       +110.5
Banks, mean distance (um)      1.5          1.5          27.6
Lanes, mean distance (um)      16.2         16.0         43.3
Egress, mean distance (um)     3.8          3.8          7.5
Buffers and inverters          21,043       20,580       18,565
Standard-cell area (um2)       n/a          6,902.4      6,914.0
============================== ============ ============ ============

Run 45 routed with seven violations, all of one kind::

  violation type: Metal Spacing
  srcs: inst:bank\[1\].bank.sram.macro inst:bank\[2\].bank.sram.macro
  bbox = (61.0000, 41.0400) - (61.0200, 125.0400) on Layer M4

The SRAMs of two pairs stood back to back 0.02 um apart, because the site
grid does not divide their width, and their M4 blockages broke the wide
metal spacing. Run 46 puts them 0.236 um apart (``pair_gap`` 0.216 plus the
site rounding) and takes the width from the west column.

Run 45 also padded 1,002 outputs with hold cells, as run 40 had padded 796.
Its egress registers were clocked 31 ps ahead of the mean arrival at SS and
11 ps at FF, and their outputs read about 15 ps of hold slack at FF before
repair against the 30 ps margin that repair keeps at global route. That
margin is needed for outputs: on run 40, ``flow/output_hold.tcl`` read the
output hold slack at FF up to 34 ps lower with sign-off's parasitics than on
the global-route estimate (median 6 ps). So runs 46 to 49 clock the egress
registers later, by a buffer on each leaf net's egress registers after the
tree is built (80 buffers). At 15 / 8 ps the outputs still needed padding,
at 40 / 25 ps none did, but the egress registers stood 46.9 ps after the
mean at SS against the 55.5 ps that sign-off allows. Run 49 keeps 22 ps of
that in hand and pads no output, and its earliest port register (a
configuration register) is 27.9 ps before the mean at SS. The total hold cells fell from 2,140 to
1,015, those on scan inputs stayed at 389 to 395, and setup moved within
the spread that the placer gives between runs.

Run 50 is run 49 without seeds, to price them (review row D3). The seeds
cost 1,900 more cells, nearly all buffers on the banks' read data, which now
start beside their SRAMs and reach all eight egress places, but no area
(the buffers are smaller), and they shorten the wire by 73 mm and improve
the loop by 14 ps. Without seeds the egress offset overshoots (+56.9 ps at
SS), because the registers that it moves are no longer under their pins.
Run 49 went on to detailed routing with no violation.

Runs 49, 51 and 52: the taps on the centre line
-----------------------------------------------

Run 49 gave SIGNOFF PASS with ``--record`` (29 passed): setup +122.1 ps,
hold +18.5 ps, 6,902.4 um2 of cells and 79.408 mW at the workload. The own
tree check failed on it, though::

  FAIL tap_place: clock_tap_326134 at (168.21, 73.17) lies in no pair's channel on the centre line y = 72.90
  FAIL taps: no tap in the channel of pairs [3]

The channel rows are 8.37 um wide. On the centre line, pair 3's channel
holds the trunk's west driver (1.62 um, held in place), the tap and the
read data registers of banks 6 and 7 seeded from both edges, and
legalization moved the tap a row up. Run 51 left the four channel rows
around the centre line free of seeds, and then pair 6's tap moved a row up.
Run 52 also holds each tap in the row that starts on the centre line, at
its channel's middle (``clock_taps_fixed``), as the trunk's drivers are
held. All eight taps then sit on the line, and every own check passed.

================================ ========= ========= =========
Figure                           Run 49    Run 51    Run 52
================================ ========= ========= =========
Setup, global route (ps)         +33.3     +46.2     +42.5
Hold, global route (ps)          +20.3     +20.2     +20.0
Overflow, global route           18        17        13
Setup, routed database (ps)      +78.7     +95.3     +75.9
Hold, routed database (ps)       +17.5     +16.1     +20.5
Routing violations               0         0         0
Cells                            48,193    48,314    48,328
Standard-cell area (um2)         6,902.4   6,964.6   6,982.6
Hold cells                       1,015     1,235     1,259
Taps off the centre line         1         1         0
================================ ========= ========= =========

Runs 51 and 52 have about 240 more hold cells than run 49, nearly all on
logic inputs of the crossbar paths into the egress registers and of the
engine's beat and read-back data. The tree below the taps differs between
the runs, and we did not trace further why these ends came out shorter.

Run 52's sign-off and the power goal
------------------------------------

Run 52's sign-off (``--record``) passed every check but the goals::

  power_mw fail 79.639 (at most 79.5)
  SIGNOFF FAIL multicast_table_b0_compact (not signed off): 28 passed; failed: goals

By group (``scripts/power_groups.py``), against run 49 and run 40:

=========================== ========= ========= =========
Group (mW)                  Run 40    Run 49    Run 52
=========================== ========= ========= =========
SRAMs                       65.833    65.750    65.795
Clock tree                  3.595     2.944     2.925
Clock gates                 0.161     0.159     0.160
Registers                   5.579     5.481     5.529
Hold cells                  0.202     0.168     0.175
Other buffers and inverters 2.225     2.828     2.870
Combinational logic         1.720     2.078     2.185
Total                       79.315    79.408    79.639
=========================== ========= ========= =========

The shorter trunk and fewer clock buffers saved 0.65 mW against run 40,
but the buffers and the logic spend 1.0 to 1.1 mW more. Of that, 0.399 mW
is the 78 buffers that clock the egress registers late (BUFx2 to BUFx8, one
on each egress leaf net), which the power table counts with the other
buffers. In 69 of the 78 leaf nets the egress registers were the only
loads, so the leaf buffer drove nothing but the new buffer. The rest is the
spread of the data flow placement: each lane's result tag and the engine's
beat data now reach egress places and pending rows across the whole row
(0.10 and 0.05 mW more in their buffers), and the logic in front of the
bank registers spends 0.28 mW more.

Run 53 sizes the leaf buffer itself where it drives egress registers alone
(69 of them, 72 became BUFx2 in all), and keeps a buffer only on the nine
shared leaf nets. The egress registers then stand 19 ps (SS) and 7 ps (FF)
after the mean on average, against the 30 and 18 asked, and still no output
needs a hold cell at global route.

Run 53's sign-off (``--record``) met the power goal with room, 79.148 mW,
and failed one check::

  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 67.555 ps (at most 60), egress[2].slice.lane[6].tag[1]$_DFF_P_/CLK; 1536 of 8531 pins over

A BUFx2 drives a whole leaf net of about 20 egress registers too slowly.
The layout of commit 7124e5c keeps at least a BUFx3 on such a leaf net. In
its flow run its egress registers stand 7.7 ps (SS) and 2.1 ps (FF) after
the mean on average (the egress offset below, the mean over their leaf
nets), 73 outputs need a hold cell, and its hold cells are
1,130 in all, with 7,019.3 um2 of cells. It was signed off as run 54
(below).

================================ ========= ========= =========
Figure                           Run 52    Run 53    Run 54
================================ ========= ========= =========
Egress clock cells               78        9 added,  9 added,
                                 added     69 sized  69 sized
Egress offset, SS / FF (ps)      n/a       +19 / +7  +8 / +2
Hold cells on output ports       3         0         73
Hold cells                       1,259     1,042     1,130
Standard-cell area (um2)         6,982.6   6,920.5   7,019.3
Power at the workload (mW)       79.639    79.148    79.244
Clock slew at TT, worst          passed    67.6 ps   46.9 ps
================================ ========= ========= =========

Run 54: the layout that was signed off
--------------------------------------

The layout of commit 7124e5c was built first in a scratch folder and then
by the clean checkout that was to make release 1.3, byte for byte the same
(DEF sha256 9ac5cb19...). That release run stopped at once, because
sign-off refuses ``--release`` together with ``--record`` and the level had
no recorded figures yet. The same files were then signed off in the
project's build with ``make cp-signoff SIGNOFF_ARGS=--record``::

  SIGNOFF PASS multicast_table_b0_compact: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record

================================== ============= ============= =============
Figure                             B0 (run 15)   Run 40        Run 54
================================== ============= ============= =============
Die (um)                           428.76 x      428.76 x      364.446 x
                                   145.80        145.80        145.80
Die area (um2, goal 53,140)        62,513        62,513        53,136
Utilization, cells and SRAMs       50.1%         49.4%         57.9%
Setup slack, func, SS              +73.1 ps      +84.5 ps      +97.9 ps
Hold slack, FF                     +13.3 ps      +20.4 ps      +20.2 ps
Issue loop, sign-off, SS           +73.1 ps      +84.5 ps      +130.0 ps
Issue loop, own check (final)      +59.0 ps      +68.1 ps      +121.1 ps
Port register skew, SS             39.6 ps       44.0 ps       38.5 ps
Power at the workload (goal 79.5)  80.96 mW      79.31 mW      79.24 mW
Cell area (goal 7,150 um2)         7,611.9 um2   6,940.6 um2   7,019.3 um2
Static IR drop                     1.13%         1.01%         1.44%
SLVT share                         1.5%          0.4%          1.1%
Wire length (sign-off)             1.18 m        1.18 m        1.13 m
================================== ============= ============= =============

The own loop check's row is the check as it now runs, with the propagated
clock, extracted wires and every register that drives the bank switches (runs
81, 83 and 84, runs/12_sram_check_loop.rst); as run for this record it read
+94.5, +96.8 and +177.4 ps.

Power by group (``scripts/power_groups.py``), in mW:

=========================== ========= ========= =========
Group                       B0        Run 40    Run 54
=========================== ========= ========= =========
SRAMs                       65.92     65.833    65.788
Clock tree                  4.53      3.595     2.935
Clock gates                 0.16      0.161     0.127
Registers                   5.53      5.579     5.517
Hold cells                  0.61      0.202     0.168
Other buffers and inverters 2.41      2.225     2.539
Combinational logic         1.80      1.720     2.170
Total                       80.96     79.315    79.244
=========================== ========= ========= =========

Cells by kind (``scripts/cell_mix.py`` on each final DEF), and what the
last hold cell of each chain drives (``scripts/hold_sinks.py``):

=============================== ========= ========= =========
Kind                            B0        Run 40    Run 54
=============================== ========= ========= =========
Cells                           53,883    46,527    48,942
Registers                       8,531     8,531     8,531
Clock gates                     160       160       160
Clock buffers                   734       721       525
Hold cells                      8,346     1,746     1,130
Other buffers and inverters     18,580    18,048    21,218
Combinational logic             17,532    17,321    17,378
Hold cells on scan inputs       4,794     269       396
Hold cells on output ports      394       796       73
Hold cells on functional D      259       278       261
Hold cells on scan enables      310       340       77
Hold cells on other logic       787       91        90
Hold cells on SRAM inputs       26        36        2
=============================== ========= ========= =========

The unit distances (``make unit-distances``), mean over each kind's
registers and the worst register, in um:

=============== =============== =============== ===============
Kind            B0              Run 40          Run 54
=============== =============== =============== ===============
Banks           42.0 / 172.2    38.5 / 173.2    1.6 / 4.6
Lanes           43.5 / 259.6    53.4 / 236.7    15.7 / 199.4
Egress places   13.6 / 65.8     14.6 / 98.1     3.8 / 5.3
Update engine   133.4 / 279.6   136.4 / 232.3   93.4 / 192.2
Switches        18.6 / 66.1     22.3 / 73.7     27.1 / 114.9
=============== =============== =============== ===============

Every bank's registers sit within 5 um of its SRAM's pin edge, and every
egress place's under its pins (the worst bank and egress place means are
1.7 and 3.8 um). A lane's worst register is one of its result bank or tag
registers, which feed all eight egress places and stay free of seeds, as
do the lane heads. The update engine's port registers sit at the west pins,
and its sequencer with the switches in the middle, 93 um from the pins on
average.

.. image:: 09_b0_compact.png
   :alt: run 54's routed layout, SRAM pairs back to back, bank registers in the channels, egress registers under the south pins, lanes under the north pins

Checked outside sign-off on run 54: ``make cp-equiv-layout`` proved the
routed netlist equal to B0's RTL with the scan enable low (EQUIVALENT),
``make cp-checks`` passed (scan shift through all 16 chains, reset,
latency, SLVT 1.1%, every port register within 55 ps of the mean, the
clock tree with all eight taps on the centre line, and the issue loop at
+177.4 ps on the final database with placement estimates and an ideal clock;
+121.1 ps with the propagated clock and extracted wires, run 84), ``make
cp-check`` passed every floorplan item with B0's pin order on each edge and
``make cp-check-bad`` failed on its broken floorplan as it should, and
``make handoff-b0_compact`` wrote and read back the views (insertion 277.4,
205.6 and 165.3 ps at SS, TT and FF; read-back hold +43.0, +27.6 and
+9.6 ps).

The worst setup path at sign-off is B0's hold term into a switch's grant
register, and the worst path into the loop's own registers keeps
+130.0 ps::

  Startpoint: engine.header_group[3]$_DFFE_PP_
  Endpoint: switches.bank[3].switch.grant_valid$_SDFF_PP0_
                                        0.0979   slack (MET)
  Startpoint: engine.header_group[0]$_DFFE_PP_
  Endpoint: lane[2].lane.queue_count[1]$_SDFFE_PP0P_
                                        0.1300   slack (MET)

The worst hold end is a scan link inside lane 7's arrival register
(+20.2 ps at FF), and the worst drop is 10.1 mV at the trunk's west driver
on the centre line (VDD, 1.44%). Clock skew at sign-off is 65.8 ps and the
worst clock-pin slew 46.9 ps at TT, on an egress register behind a BUFx3.

Goals and margins. Die area 53,136 of 53,140 um2 (4 um2, set by the site
grid at the height kept). Cell area 7,019.3 of 7,150 um2 (131 um2), and
power 79.24 of 79.5 mW (0.26 mW). Both margins are set by the buffers on
the crossbar and broadcast nets that the data flow placement stretches
across the row (21,218 buffers and inverters, 14,922 of them from the
placer's repair), against the clock tree's 0.66 mW saving over run 40.
Lookups per cycle 5.593 (at least 5.5), worst update latency 14 cycles (at
most 16).


Run 59: release 1.3
-------------------

A clean checkout of commit 93b04fd, beside the locked copy, ran ``make
signoff SIGNOFF_ARGS=--release``. It built this level's DEF and netlist
byte for byte the same as run 54's (DEF sha256 9ac5cb19..., netlist
c599b4d0...), and its GDS equal to run 54's but for the writer's dates
(``scripts/gds_compare.py``)::

  SIGNOFF PASS multicast_table_b0_compact: 30 passed; not applicable: antenna,
  rebuilt, levels, faults

The count is one higher than run 54's because the record check, not
applicable while the level had no recorded figures, ran here and passed
(16 of 16); the 14 recorded figures came out the same to the digits that
runs/signoff.csv holds. In the same lane the routed netlist was proved equal
to B0's RTL (EQUIVALENT), and the own checks passed: every floorplan item
with B0's pin order on each edge, scan shift through all 16 chains, reset,
latency, SLVT 1.1%, port register skew, the tree with all eight taps on the
centre line, and the loop at +177.4 ps (ideal clock; +121.1 ps as the check
now runs). ``make handoff-b0_compact`` in that
checkout read back hold of +43.0, +27.6 and +9.6 ps at SS, TT and FF, as on
run 54. ``make release-digests`` there added the level's two digests to
runs/release.sha256 (doc/release.rst, Release 1.3).
