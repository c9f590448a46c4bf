Runs 18 to 24: stepping B0 at 1.0 GHz, and release 1.1
======================================================

The 1.0 GHz grade is B0's RTL as released (A0's sources with
eco/b0_rtl.patch), implemented in full at a functional period of 1.0 ns in
build/b0_1ghz, in B0's outline and with B0's ports, pins and supply pins
(doc/plan.rst, The 1.0 GHz grade of stepping B0). ``make g1-layout`` builds
it: synthesis with ``FUNC_PERIOD_PS=1000``, then A0's layout stages with the
settings of flow/settings_b0_1ghz.tcl on top of A0's. No RTL was changed for
the grade, and the floorplan is B0's.

Synthesis at 1.0 ns gave 32,775 standard cells (32,791 instances with the 16
SRAMs), against 32,501 for B0 at 900 MHz. Its layout estimate met 1.0 ns by 2 ps, with
the latest path from the engine's ``header_group`` through B0's hold term to
a switch's ``pointer_mask``, the path class that ran short in run 15.

Runs
----

Each run reached global route in about three minutes, so each was judged
there before any detailed routing. Run 12 is A0 at 900 MHz, for comparison;
every other run is the grade at 1.0 ns. Setup is at SS, hold at FF, both on
global-route estimates after repair; overflow is in gcell edges over the
adjusted capacity (all with free tracks), before and after repair.

===== ========= =============================== ======== ======= ========= ======== ============
Run   Commit    Change                          Setup    Hold    Overflow  Cells    Hold cells
===== ========= =============================== ======== ======= ========= ======== ============
12    5746195   A0 at 900 MHz (1.111 ns)        +114.9   +25.8   28 / 104  53,315   8,326
18    edb2d69   B0 RTL at 1.0 ns, A0's density  +5.8     +25.0   25 / 63   52,388   6,834
                0.62, RVT delay cells for hold
19    edb2d69   as 18, placement density 0.52   +2.0     +18.0   6 / 83    52,727   6,376
20    none      as 18, the placer's area price  -79.5    n/a     n/a       45,118   n/a
                of speed halved (0.6 for 1.2)   (placed)                   (placed)
21    f2adff8   as 18, the trunk's drivers      -2.1     +23.3   25 / 77   52,564   6,998
                held on the centre line
===== ========= =============================== ======== ======= ========= ======== ============

Run 12's figures are from the release build of run 16, the same layout. Run 19 spread the logic further towards the die's ends, as the
plan proposed, but left setup, hold and the overflow after repair worse than
run 18 and saved no cells, so the grade keeps A0's density target. Run 20
was an uncommitted trial of one setting (``set_opt_config -area_per_period
0.6``): the timing-driven global placement added the same area (+13.65%
against +13.58%) at a worse slack (-79.5 ps against -47.3 ps at global
placement), so it was stopped there and the setting dropped. Run 18 was
routed and met timing (flow: setup +56.4 ps, hold +23.1 ps; a sign-off run
without ``--record`` passed every group but the record, with +48.3 ps and
+19.2 ps), but ``make check-tree`` failed it: legalization had put the east
trunk driver a row above the die's centre line (0.4 um off). Run 21 holds
both trunk drivers in the row on the line (``trunk_drivers_fixed``), which
changed the tree stage and everything after it; it was routed and signed off.
Placement up to the tree stage was the same, byte for byte, in runs 18 and 21.

Where the cells go
------------------

Counted by scripts/cell_mix.py on each stage's DEF (run 12 from the release
build of run 16, which is the same layout):

============================== ============ ============ ============
Stage                          Run 12 (A0)  Run 21       Change
============================== ============ ============ ============
After synthesis (floorplan)    32,290       32,775       +485
  of which buffers, inverters  6,389        6,709
After global placement         44,648       44,847
  of which buffers, inverters  18,740       18,777
Final                          53,315       52,564       -751
  buffers, inverters           18,338       18,703
  hold buffers, delay cells    8,326        6,998        -1,328
  clock tree buffers           734          738
  SLVT cells                   52           797
Added by layout                21,025       19,789       -1,236
============================== ============ ============ ============

* The buffers and inverters come from the timing-driven global placement,
  which repairs slew, load and fanout as it goes (about 12,000 of them in
  both runs: INVx1 to INVx3 pairs and small buffers on the broadcast and
  crossbar nets). Run 20 showed that they are not a price of speed that the
  placer's area setting trades away.
* Hold cells fell by 16% with the RVT delay cells, not by more, because
  scripts/hold_sinks.py on run 21's final DEF shows that 4,787 of the loads
  that the hold cells drive are flops' scan inputs (4,776 in run 12): each
  scan link needs only a few tens of ps, at 30 ps of margin at global route,
  and a delay cell gives that in one cell where a buffer gave it in one or
  two. The next 732 loads are output ports, and only 277 are functional D
  pins. Fewer hold cells need scan links that meet hold by themselves (for
  example chains stitched along the clock tree's leaves), which was not
  tried.

Sign-off
--------

Run 21 is the whole sign-off of the grade with ``--record`` on the layout of
commit f2adff8 (signoff/multicast_table_b0_1ghz.toml), in 31 minutes::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS multicast_table_b0_1ghz: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record

The frozen check holds the grade to B0's final DEF (build/b0/pnr/final.def):
ports, pins, pin order and outline unchanged. runs/signoff.csv gained the
grade's 14 figures.

========================================= ============= ============= =============
Figure                                    A0 (run 12)   B0 (run 15)   Grade (run 21)
========================================= ============= ============= =============
Clock period                              1.111 ns      1.111 ns      1.0 ns
Setup slack, func, SS                     +134 ps       +73.1 ps      +26.2 ps
Issue loop slack, SS                      +170.6 ps     +73.1 ps      +78.4 ps
Hold slack, FF                            +13.6 ps      +13.3 ps      +14.8 ps
Port register skew (limit 55)             39.7 ps       39.6 ps       25.7 ps
Clock latency / skew, SS                  312 / 71 ps   312 / 72 ps   314 / 61 ps
Power at the workload                     80.9 mW       81.0 mW       88.7 mW
Static IR drop                            1.11%         1.13%         1.28% (8.9 mV)
Placed cells                              53,315        53,883        52,564
Cell area                                 7,558 um2     7,612 um2     7,462 um2
SLVT share                                0.1%          1.5%          1.5%
Lookups per cycle, workload               5.593         5.593         5.593
Worst update latency, all runs            17 (no bound) 14            14
========================================= ============= ============= =============

The loop figure is the worst setup slack at the loop's registers (the lanes'
head and storage registers and the switches' pointers) in sign-off's SS
timing table. At 1.0 ns the grade's loop keeps more than B0's did at
1.111 ns, because the hold term is placed with the loop from the start
instead of patched in::

  Startpoint: engine.header_group[0]$_DFFE_PP_
  Endpoint: lane[4].lane.queue_count[2]$_SDFFE_PP0P_
                                        0.0784   slack (MET)

The worst setup path of the grade overall (+26.2 ps) is not on the loop: it
runs from the port ``scan_in[6]`` to a bank's scan input, timed in func mode
with the west budget of 600 ps. Power rises with the clock, 72.3 mW of the
88.7 mW in the SRAMs (the locked view's read power plus the limits' 1.62 mW
each), and the drop with it.

Checked outside sign-off on run 21's layout: the equivalence checker proved
the routed netlist equal to B0's RTL with the scan enable low
(``make g1-equiv-layout``, EQUIVALENT, 25 s), ``make g1-checks`` passed (scan
shift through all 16 chains, reset, latency, SLVT 1.5%, port register skew,
clock tree, and the issue loop at +123.1 ps on the final database with
placement estimates and an ideal clock; +61.0 ps with the propagated clock
and extracted wires, run 82), and ``make handoff-b0_1ghz`` wrote and read back the
grade's views (insertion 315.8, 235.3 and 190.5 ps at SS, TT and FF).

.. image:: 07_grade_1ghz.png
   :alt: run 21's routed layout, SRAM row, registers by unit, clock trunk on the centre line

The picture (scripts/layout_picture.py on run 21's final DEF) shows the same
cloud of logic under the middle of the row as A0's.

Runs 22 to 24: release 1.1
--------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
21bbdf8 rebuilt A0 and B0 and built the grade, ran the three sign-offs with
the release bars, proved B0's routed netlist equal to its RTL and ran the own
checks on all three, in 112 minutes::

  SIGNOFF PASS multicast_table: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults
  SIGNOFF PASS multicast_table_b0: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS multicast_table_b0_1ghz: 29 passed; not applicable: lock,
  antenna, rebuilt, levels, faults

The record check passed on each (16 of 16 figures within 2% of
runs/signoff.csv). The DEF and netlist files were the same, byte for byte, as
those of runs 16 (A0), 17 (B0) and 21 (the grade), so the changes to the SDC
and the flow since release 1.0 left A0 and B0 as they were; the GDS files
were equal but for the dates that their writer stamps (scripts/gds_compare.py).
Every own check passed on all three, with the loop check on each routed
database: +201.5 ps (A0), +94.5 ps (B0) and +123.1 ps (grade, at 1.0 ns),
with an ideal clock; runs/12_sram_check_loop.rst gives the check as it now
runs (+163.4, +59.0 and +61.0 ps, runs 80 to 82).
The checkout stood outside the project's folder, where sign-off finds no
locked copy, so its lock check was not applicable there.
