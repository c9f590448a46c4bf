Runs 25 to 40: stepping B0 laid out again for power and area
=============================================================

The level ``multicast_table_b0_lp`` is B0's RTL as released, synthesized
again at 900 MHz (the same netlist as B0's synthesis, 32,501 cells) and laid
out in full in ``build/b0_lp`` with B0's outline, pins and SRAM row (doc/plan.rst,
B0 laid out again for power and area). ``make lp-layout`` builds it, with the
settings of ``flow/settings_b0_lp.tcl`` on top of A0's. Its goals are at most
7,150 um2 of standard cells and 79.5 mW at the workload, against B0's 7,612
um2 and 80.96 mW (run 15). The plan's section for this level was written
after the first trials at global route (runs 25 to 31) and before the first
routed layout; its figures for B0 come from run 15.

Trials at global route
----------------------

Each trial reached global route in about three minutes and was judged there.
The trial settings were one or two lines over the committed settings of the
time, in a scratch file, and the flow ran at 4 to 6 threads; only the
adopted settings were committed. Setup is at SS and hold at FF on
global-route estimates after repair, overflow is in gcell edges over the
adjusted capacity after repair (all with free tracks), and area is that of
the standard cells (``scripts/cell_mix.py --lef``). Clock is the power of the
clock tree's cells at TT on placement estimates with the timer's default
activity, which is only good for comparing trees: it read 7.11 mW on B0's
final database, where sign-off gives 4.53 mW.

===== ============================================ ======= ====== ======== ====== ======== ====== ======
Run   Change                                       Setup   Hold   Overflow Cells  Area um2 Hold   Clock
                                                                                           cells  mW
===== ============================================ ======= ====== ======== ====== ======== ====== ======
15    B0 as released (final, for comparison)       +73.1   +13.3  n/a      53,883 7,611.9  8,346  7.11
25    A0's settings, B0's core, RVT delay cells    +123.6  +26.8  58       52,118 7,359.8  7,106  n/a
      for hold (the grade's)
26    25, the placer's repair not kept, scan       -4.2    +19.2  2,772    46,828 7,071.4  4,713  n/a
      chains restitched along the leaves
27a   25 with the restitch alone                   +102.5  +29.5  78       49,414 7,145.7  4,626  n/a
27b   25 with the placer's repair not kept alone   +50.5   +13.7  1,973    50,447 7,503.1  8,601  n/a
28    27a, scan links within a leaf repaired to    +102.0  +20.1  77       46,377 6,968.2  1,589  7.09
      20 ps instead of 30
28r   28 and repair_timing -recover_power 100      +85.7   +20.1  129      46,320 6,960.4  1,588  n/a
29a   28, tree cells BUFx4f to BUFx12f (LVT)       +71.6   +14.1  125      47,759 7,005.5  2,997  5.70
      instead of BUFx12f and BUFx16f
29b   28, sink clusters of 30 within 50 um         +75.0   +15.9  57       47,643 7,054.0  n/a    6.88
30a   28, leaf cell BUFx6f                         +73.7   +13.0  52       46,599 6,956.4  1,462  6.66
30b   28, leaf cell BUFx4f                         +88.3   +16.8  111      49,311 7,156.1  3,418  7.22
31a   29a, the placer's trees rebuilt after the    +28.2   +19.8  22       46,012 6,941.7  2,070  6.13
      incremental placement
31b   28, the same                                 +73.4   +8.8   124      47,094 7,097.9  3,476  6.90
33a   29a, placement weighting for clock power     +71.6   +14.1  125      47,759 7,005.5  2,997  5.70
33b   29a, set_opt_config -area_per_power 1        +7.4    +12.0  124      45,859 6,943.1  1,284  5.85
34a   29a, set_opt_config -spend_slack 1           +26.6   +16.7  244      45,732 6,856.4  1,384  5.94
34b   28, tree cells BUFx3 to BUFx8                +88.2   -3.2   40       48,505 7,039.5  3,298  5.70
34c   29a, tree skew limit 60 ps                   +103.8  +14.3  79       47,811 7,001.0  3,065  5.70
35a   29a, sink clusters of 40 within 80 um        +111.6  +5.0   104      47,958 7,094.6  2,659  5.81
35b   28, tree cells BUFx6f to BUFx12f             +98.4   +14.0  112      46,532 6,929.4  1,620  5.82
37a   34a with RVT tree cells                      +8.4    +12.7  55       46,495 6,930.5  1,618  6.22
37b   35b and -spend_slack 1                       +20.3   +18.0  223      47,279 6,949.8  2,519  5.72
38a   37b, root of each gated branch BUFx8         +43.0   +17.5  137      46,196 6,876.6  1,476  5.93
38b   37b, root of each gated branch BUFx6f        +30.3   +8.0   109      49,179 7,094.8  4,296  5.84
===== ============================================ ======= ====== ======== ====== ======== ====== ======

What the trials showed:

* The restitch along the leaves (27a) took 2,480 hold cells off the scan
  links by itself, but a link within one leaf still reads about 25 ps of hold
  at FF on global-route estimates (a probe on 27a: ``bank[0].bank.pending_low[42]``
  to ``pending_low[4]``, 42.3 ps with its one HB1 delay cell of 17.3 ps), so
  repair to 30 ps still padded 3,321 of them. Repaired to 20 ps (28), only
  a few hundred scan inputs keep a hold cell (170 in 29a). Runs 28 to 34 gave the lower margin
  to every scan input; from run 36 on it goes only to links whose two flops
  share a leaf net (7,968 of the 8,515), since a link between leaves, at 20 ps on
  global route in run 34a, read 7.7 ps on the routed layout.
* Not keeping the placer's repair (26, 27b) left the cells packed so tightly
  that global routing overflowed on a fifth of the die, and repair after the
  incremental placement put 4,965 buffers back anyway. Rebuilding the
  placer's trees once the placement has spread (31, an uncommitted hook that
  took 12,562 cells out and put 2,084 inverters in) gave back nearly the same
  count: the later repair and setup repair rebuffered the crossbar, so the
  buffering follows the distances between the banks and the egress places,
  not the heaped state of the placer. Neither was adopted.
* The clock tree is where the power goes. The builder's leaves with BUFx12f
  drive 16 registers on average; allowing BUFx4f to BUFx12f (29a) cut the
  tree's own power by a fifth. Naming the leaf cell alone (30a, 30b) or
  bigger clusters (29b, 35a) made the builder add more leaves and did not
  help, nor did RVT cells (37a) or a smaller root behind each gate (38a, 38b),
  where it added buffers to balance. A looser skew limit (34c) changed
  nothing, nor did the placer's clock weighting (33a).
* ``-spend_slack 1`` (34a) gives setup slack beyond the target back for area
  and power: 145 um2 less at global route, with setup at +26.6 ps there.
  ``-area_per_power 1`` (33b) lined registers up for their clock (clock wire
  28,210 um against 31,504) but stretched the data nets and left setup at
  +7.4 ps; ``-recover_power`` (28r) resized cells up as often as down and
  rebuilt 189 cones of logic. Neither was adopted.

Routed trials and the adopted settings
--------------------------------------

Four candidates were routed and timed for power by sign-off's power group
alone (``signoff run --only power`` on a copy of the level's configuration
that points at the trial's DEF). Power is at the workload, in mW; setup and
hold are the flow's own on the routed database (SS and FF).

===== ============================================== ======== ======= ======== ========
Run   Settings                                       Setup    Hold    Area um2 Power mW
===== ============================================== ======== ======= ======== ========
32a   29a (BUFx4f to BUFx12f below the taps)         +138.4   +13.3   7,001.0  79.511
32b   28 (A0's tree cells)                           +89.9    +15.6   7,005.3  80.448
34a   29a and -spend_slack 1                         +56.8    +7.7    6,856.4  79.361
36    35b, hold margin only on links within a leaf   +121.8   +14.4   6,934.5  79.516
37b   35b and -spend_slack 1                         +44.5    +14.6   6,949.8  79.292
39    37b, each SRAM's leaf buffer a BUFx8           +68.1    +20.7   6,940.6  79.315
===== ============================================== ======== ======= ======== ========

The smaller tree cells took 0.94 mW (32a against 32b), and giving setup slack
back for area and power another 0.15 to 0.2 mW. Run 39 is adopted: the same
power as 37b within 0.03 mW, with 23 ps more setup and 6 ps more hold, since
the BUFx8 on each bank leaf net (in place of A0's BUFx24, which drives one SRAM
and two clock gates) comes with less skew at the SRAMs. Its settings are
``flow/settings_b0_lp.tcl`` at commit b64a178, and ``make lp-layout`` there,
at the default thread counts, gave the same DEF byte for byte as the trial.

A first routed try of runs 32a and 32b failed sign-off's workload on the
routed netlist (the power group runs the testbench on it), and the
equivalence checker named the engine's registers: the restitch had moved a
chain's tail from a repair buffer that also drove the last flop's functional
loads. The tail now stops at the first net that carries more than the chain
(commit 4184b61), the restitched netlist is proved equal to the RTL, and
``make lp-equiv-layout`` proves the routed one.

Run 40: sign-off
----------------

Run 40 is the whole sign-off of the level with ``--record`` on the layout of
commit b64a178 (signoff/multicast_table_b0_lp.toml), in 19 minutes::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS multicast_table_b0_lp: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record

The frozen check holds the layout to B0's final DEF: ports, pins, pin order
and outline unchanged. runs/signoff.csv gained the level's 14 figures.

========================================= ============= =============
Figure                                    B0 (run 15)   New (run 40)
========================================= ============= =============
Setup slack, func, SS                     +73.1 ps      +84.5 ps
Issue loop slack, SS                      +73.1 ps      +84.5 ps
Hold slack, FF                            +13.3 ps      +20.4 ps
Setup slack, shift, SS                    +4.62 ns      +4.55 ns
Port register skew (limit 55)             39.6 ps       44.0 ps
Clock latency / skew, SS                  312 / 72 ps   315 / 91 ps
Power at the workload (goal 79.5)         80.96 mW      79.31 mW
Static IR drop                            1.13%         1.01% (7.1 mV)
Standard cell area (goal 7,150)           7,611.9 um2   6,940.6 um2
Placed cells                              53,883        46,527
SLVT share                                1.5%          0.4%
Lookups per cycle, workload               5.593         5.593
Worst update latency, all runs            14            14
========================================= ============= =============

The loop figure is the worst setup slack at the loop's registers in
sign-off's SS timing table, and it is also the worst path of the block::

  Startpoint: engine.header_group[1]$_DFFE_PP_
  Endpoint: lane[6].lane.queue_count[2]$_SDFFE_PP0P_
                                        0.0845   slack (MET)

Power and area by group (``scripts/power_groups.py`` on each run's sign-off
folder and final DEF):

======================== ======== ========= ========= ======== ========= =========
Group                    Cells B0 um2 B0    mW B0     Cells    um2       mW
                                                      run 40   run 40    run 40
======================== ======== ========= ========= ======== ========= =========
SRAMs                    16       n/a       65.92     16       n/a       65.83
Clock tree buffers       734      205.2     4.53      721      144.5     3.60
Clock gates              160      42.0      0.16      160      42.0      0.16
Registers                8,531    3,139.2   5.53      8,531    3,144.5   5.58
Hold cells               8,346    678.0     0.61      1,746    113.3     0.20
Other buffers, inverters 18,580   1,185.8   2.41      18,048   1,150.9   2.23
Combinational logic      17,532   2,361.8   1.80      17,321   2,345.5   1.72
Standard cells in all    53,883   7,611.9   15.04     46,527   6,940.6   13.48
======================== ======== ========= ========= ======== ========= =========

B0's figures are run 15's.

Layout added 14,026 cells to the 32,501 of synthesis, against 21,382 in B0
(run 15, with the ECO's). The hold cells fell from 8,346 to 1,746, and their
loads (``scripts/hold_sinks.py``) from 4,794 scan inputs to 269; the rest now
drive 796 output ports, 340 scan enables, 278 functional D pins, 91 other
logic pins and 36 SRAM inputs. The other buffers and inverters barely moved
(18,580 to 18,048): the placer's repair put 12,152 in during global placement
(44,653 cells after it, against 32,501), and runs 26, 27b and 31 showed that
the crossbar needs them. Most of the power saved is the clock tree's
(0.93 mW) and the hold cells' (0.41 mW).

Checked outside sign-off on run 40's layout: ``make lp-equiv-layout`` proved
the routed netlist equal to B0's RTL with the scan enable low (EQUIVALENT),
``make lp-checks`` passed (scan shift through all 16 chains, reset, latency,
SLVT 0.4%, every port register within 55 ps of the mean, worst 44.3 ps at SS,
the clock tree, and the issue loop at +96.8 ps on the final database with
placement estimates and an ideal clock; +68.1 ps with the propagated clock
and extracted wires, run 83), and ``make handoff-b0_lp`` wrote and read back the
views (insertion 316.2, 233.7 and 187.7 ps at SS, TT and FF; read-back hold
+39.5, +27.5 and +13.0 ps).

.. image:: 08_b0_power_area.png
   :alt: run 40's routed layout, SRAM row, registers by unit, clock trunk on the centre line

The picture (scripts/layout_picture.py on run 40's final DEF) shows the logic
under the middle of the row as in A0, B0 and the grade: the placement was not
a lever here.

Runs 41 to 44: release 1.2
--------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
66dfc6f rebuilt A0 and B0, built the grade and the new layout, ran the four
sign-offs with the release bars in two lanes, proved B0's and the new
layout's routed netlists equal to B0's RTL and ran the own checks on all
four, in 147 minutes (with CI and ``make handoff`` beside it for part of the
time)::

  SIGNOFF PASS multicast_table: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS multicast_table_b0: 30 passed; not applicable: antenna,
  rebuilt, levels, faults
  SIGNOFF PASS multicast_table_b0_1ghz: 30 passed; not applicable: antenna,
  rebuilt, levels, faults
  SIGNOFF PASS multicast_table_b0_lp: 30 passed; not applicable: antenna,
  rebuilt, levels, faults

The checkout stood beside the locked copy, so the lock check ran and passed
on each level. The record check passed on each (16 of 16), and each level's
14 figures in runs/signoff.csv came out the same to the last digit. A0's,
B0's and the grade's DEF and netlist files were the same, byte for byte, as
those that a clean checkout of release 1.1's commit 21bbdf8 built on this
machine the same day, and their GDS files equal but for their dates
(scripts/gds_compare.py); run 40's own files were not kept, so the new
layout is compared by its figures only. ``runs/release.sha256`` (``make
release-digests``) now holds the digests of all four layouts' DEF and netlist
files from this checkout. Both equivalence proofs gave EQUIVALENT with the
scan enable low, and the own checks passed on all four (loop on the routed
database, with an ideal clock: A0 +201.5 ps, B0 +94.5 ps, grade +123.1 ps at
1.0 ns, new layout +96.8 ps; runs/12_sram_check_loop.rst gives the check as
it now runs). ``make handoff`` in the same checkout then wrote and read back
the views of all four; the new layout's read-back hold was +39.5, +27.5 and
+13.0 ps at SS, TT and FF, as on run 40.
