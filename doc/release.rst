Releases
========

A release of the multicast group table is a clean checkout of one commit
that gives SIGNOFF PASS with the release bars for every design in it.
Release 1.5 (commit 286e052, runs 73 to 79) holds all seven designs, release
1.4 (commit 46d28a2, runs 61 to 66) the first six, release
1.3 (commit 93b04fd, runs 55 to 59) the first five, release
1.2 (66dfc6f, runs 41 to 44) the first four, release 1.1 (21bbdf8, runs 22
to 24) A0, B0 and the grade, and release 1.0 (636b3c6, runs 16 and 17) A0
and B0.

Releases 1.0 to 1.5 timed the SRAMs' setup and hold checks without a derate
(58 ps of hold at an SRAM input), and their own issue loop check timed the
routed database with an ideal clock on placement estimates, from start
registers taken by name, which left out C0's urgent flag. Runs 80 to 86
timed the same layouts, byte for byte, again with the SRAM check derate (63
ps) and the loop check as it now runs (runs/12_sram_check_loop.rst), and
the own loop rows of the tables below give that check's figures; those runs
were sign-offs with ``--record``, not with the release bars.

Release 1.5
-----------

Release 1.5 adds C0 with each bank in two 256x64 SRAMs (level
``multicast_table_c0_ram64``) to release 1.4's six designs. It is C0's RTL
with a second wrapper of the table SRAM that holds two ``fakeram_256x64``,
one for bits 0 to 63 and one for bits 64 to 127, laid out in full in B0's
outline with B0's and C0's pins, the 32 SRAMs stacked two to a column in
B0's sixteen columns (doc/plan.rst, C0 with two 256x64 SRAMs a bank;
runs/11_c0_ram64.rst). It gave SIGNOFF PASS with ``--record`` on the layout
of commit 061aaba, rebuilt at 286e052, in the project's build (run 72)
before the release. C0's bench gained the AGE random runs and the directed
test of the 8-cycle lookup (eco/C0.rst), and its figures were recorded again
(run 70). No RTL, constraint or floorplan of the six earlier designs was
changed, and ``make signoff`` now runs the new layout of B0 in the first
lane, so that the lanes end closer together.

All seven were signed off from a clean checkout of commit 286e052 by ``make
-j2 signoff SIGNOFF_ARGS=--release``, which rebuilt A0 to GDS, B0 by its
patch on A0's database, C0 by its patch on B0's, and the grade, the new
layout, the derivative outline and the two-SRAM level by their own synthesis
and layout (12 minutes); compared the six released layouts' DEF and netlist
files with runs/release.sha256 (all twelve OK); ran the seven sign-offs with
the release bars in two lanes, A0, B0, the derivative outline and the new
layout in one and the grade, C0 and the two-SRAM level in the other; proved
the routed netlists of B0, the new layout and the derivative outline equal
to B0's RTL and those of C0 and the two-SRAM level equal to their RTL
(EQUIVALENT, with the scan enable low); and ran the own checks on all seven
routed designs (runs 73 to 79, 129 minutes from the checkout to the last
verdict, with CI running beside the first two sign-offs). The checkout stood
beside the locked copy, so sign-off's lock check ran and passed on each
level. Every own check passed on all seven, the derivative's floorplan check
with B0's pin order on each edge and the two-SRAM level's floorplan check
(33 items) with it too.

========== ==================================== ================================
Design     What it is                           Verdict
========== ==================================== ================================
A0         the first stepping, RTL frozen at    SIGNOFF PASS, 29 passed, with the
           e271ce3                              release bars (run 73)
B0         A0 with the bounded-update rule, by  SIGNOFF PASS, 30 passed, with the
           ECO on A0's routed database          release bars (run 74)
B0 1.0 GHz B0's RTL in full at 1.0 ns, dropped  SIGNOFF PASS, 30 passed, with the
           into B0's place                      release bars (run 75)
B0, new    B0's RTL in full at 900 MHz for      SIGNOFF PASS, 30 passed, with the
layout     power and area, dropped into B0's    release bars (run 76)
           place
B0,        B0's RTL in full at 900 MHz in the   SIGNOFF PASS, 30 passed, with the
derivative derivative die, 15% shorter          release bars (run 77)
outline
C0         B0 with a programmable age           SIGNOFF PASS, 30 passed, with the
           threshold, by ECO on B0's routed     release bars (run 78)
           database
C0, two    C0's RTL with each bank in two       SIGNOFF PASS, 30 passed, with the
256x64     256x64 SRAMs, in full in B0's place  release bars (run 79)
SRAMs
========== ==================================== ================================

The record check passed on each level (16 of 16 figures on the first five,
26 of 26 on C0 and on the two-SRAM level), so the figures of runs 12, 15,
21, 40, 54, 70 (C0's bench) and 72 in runs/signoff.csv came out the same
to the digits recorded. The two-SRAM level's DEF and netlist files were
byte for byte those of run 72 in the project's build, and its GDS was equal
to run 72's but for the writer's dates (scripts/gds_compare.py). ``make
release-digests`` in the release checkout then added its two digests to
runs/release.sha256, and the other twelve lines are unchanged. The release
is tagged v1.5 at 286e052. Each sign-off with its proof and checks took 23
to 38 minutes in its lane (A0 37, B0 33, the derivative 23, the new layout
23, the grade 38, C0 32 and the two-SRAM level 27 minutes).

The two-SRAM level's views were written and read back in the project's
build on run 72's files (``make handoff-c0_ram64``, PASS: hold at FF +6.2
ps, at TT +12.3 ps and at SS +18.4 ps, setup at SS +42.0 ps on the views'
own SDC), not in the release checkout. The commits after 286e052 add the
proof of the age-wrap mutant by k-induction, the table of hold into every
SRAM input of the two-SRAM level, and documents; none of them is read by
the sign-offs.

The two-SRAM level's figures (run 72, the same in run 79) against C0's (run
60) and the new layout of B0's (run 40):

========================================= ============= ============= =============
Figure                                    New layout    C0            Two 256x64
                                          (run 40)      (run 60)      (run 72)
========================================= ============= ============= =============
Setup slack, func, SS                     +84.5 ps      +72.9 ps      +54.2 ps
Hold slack, FF                            +20.4 ps      +13.2 ps      +14.8 ps
Issue loop slack, own check (final)       +68.1 ps      +58.9 ps      +42.0 ps
Power at the workload                     79.3 mW       81.0 mW       145.3 mW
  of which SRAMs                          65.8 mW       65.9 mW       131.0 mW
Static IR drop, worst rail                1.01%         1.13%         1.71%
Standard cell area (goal 7,150)           6,940.6 um2   7,619.5 um2   6,942.0 um2
Placed cells                              46,527        53,961        46,821
Hold cells                                1,746         8,346         1,960
SLVT share                                0.4%          1.5%          0.6%
Wire, all signal nets                     1,175.8 mm    1,183.6 mm    1,167.3 mm
Wire, response crossbar                   285.8 mm      278.0 mm      239.3 mm
Lookups per cycle (goal 5.5)              5.593         5.593         5.593
Worst update latency, reset threshold     14            14            14
========================================= ============= ============= =============

What stays open in 1.5
~~~~~~~~~~~~~~~~~~~~~~

No limit of the specification is missed, no check is waived, and
signoff/pending and tb/pending list nothing. Release 1.4's points stand for
its six designs, but for those that this release answers: C0's random runs
now change the threshold under load (the AGE random runs), the lookup that
leaves 8 cycles after it was presented at threshold 1 has a directed test,
and the age-wrap mutant is proved unobservable by k-induction
(``make proof-agewrap-induct``; the equivalence checker's proof of it still
ends INCONCLUSIVE). Open:

* The two-SRAM level's power and IR drop take 4 mW for each of the 32
  SRAMs, the specification's figure for its SRAM, since none is given for
  the 256x64 one; its SRAM view is typical only, so both are estimates. A
  chip's IR budget must take this level's 1.71%, not C0's.
* Its issue loop has 54.2 ps of setup at sign-off, 18.7 ps less than C0's;
  the cause of the loss was not traced.
* A probe mutant of C0 that compares the urgent flag with the registered
  threshold instead of its next value passes every run, and its proof by
  induction did not close: it is unobservable by reasoning only
  (eco/C0.rst, Broken inputs).
* The hand-off SDC still drives no input, on purpose, so the views read less
  hold at FF than sign-off (+6.2 ps against +14.8 ps on the two-SRAM level).
* Thresholds 6 and 7 still take updates past 16 cycles (18 and 20), by
  design.

Release 1.4
-----------

Release 1.4 adds stepping C0 (level ``multicast_table_c0``) to release 1.3's
five designs. C0 makes B0's aging threshold a configuration register, 1 to 7
cycles and 4 after reset, which the new AGE command sets, and it is a
functional ECO on B0's routed database, which stays frozen (eco/C0.rst,
doc/plan.rst, Stepping C0). It gave SIGNOFF PASS with ``--record`` on the
layout of commit 46d28a2 in the project's build (run 60) before the release.
No RTL, constraint or floorplan of the five earlier designs was changed.

All six were signed off from a clean checkout of commit 46d28a2 by ``make
signoff SIGNOFF_ARGS=--release``, which rebuilt A0 to GDS, B0 by its patch on
A0's database, C0 by its patch on B0's, and the grade, the new layout and the
derivative outline by their own synthesis and layout; compared the five
released layouts' DEF and netlist files with runs/release.sha256 (all ten
OK); ran the six sign-offs with the release bars in two lanes, A0, B0 and the
derivative outline in one and the grade, the new layout and C0 in the other;
proved the routed netlists of B0, the new layout and the derivative outline
equal to B0's RTL and C0's equal to C0's RTL (EQUIVALENT, with the scan
enable low); and ran the own checks on all six routed designs (runs 61 to
66, 195 minutes from the checkout to the last verdict, with CI running
beside the builds). The checkout stood beside the locked copy, so sign-off's
lock check ran and passed on each level.
Every own check passed on all six, and the derivative's floorplan check with
B0's pin order on each edge.

========== ==================================== ================================
Design     What it is                           Verdict
========== ==================================== ================================
A0         the first stepping, RTL frozen at    SIGNOFF PASS, 29 passed, with the
           e271ce3                              release bars (run 61)
B0         A0 with the bounded-update rule, by  SIGNOFF PASS, 30 passed, with the
           ECO on A0's routed database          release bars (run 62)
B0 1.0 GHz B0's RTL in full at 1.0 ns, dropped  SIGNOFF PASS, 30 passed, with the
           into B0's place                      release bars (run 63)
B0, new    B0's RTL in full at 900 MHz for      SIGNOFF PASS, 30 passed, with the
layout     power and area, dropped into B0's    release bars (run 64)
           place
B0,        B0's RTL in full at 900 MHz in the   SIGNOFF PASS, 30 passed, with the
derivative derivative die, 15% shorter          release bars (run 65)
outline
C0         B0 with a programmable age           SIGNOFF PASS, 30 passed, with the
           threshold, by ECO on B0's routed     release bars (run 66)
           database
========== ==================================== ================================

The record check passed on each level (16 of 16 figures on the first five,
25 of 25 on C0), so the figures of runs 12, 15, 21, 40, 54 and 60 in
runs/signoff.csv came out the same to the digits recorded. The DEF and
netlist files of the first five were those of runs/release.sha256 (all ten
OK before the sign-offs), and C0's were byte for byte run 60's in the
project's build. ``make release-digests`` in the release checkout then added
C0's two digests to runs/release.sha256, and the other ten lines are
unchanged. The release is tagged v1.4 at 46d28a2. The builds took 34 minutes,
and each sign-off with its proof and checks took 47 to 58 minutes in its
lane (A0 57, B0 50, the derivative 47, the grade 58, the new layout 49 and
C0 53 minutes).

C0's views were written and read back in the project's build on run 60's
files (``make handoff-c0``, PASS), not in the release checkout. They read
+4.4 ps of hold at FF on their own SDC against +13.2 ps at sign-off, the
same gap as B0's, and doc/integration.rst says which figure an integrator
timing from the views sees and why. The README cites commit 46d28a2 for
C0's verdict and runs 60 and 66.

The commits after 46d28a2 change documents, the Murphi model and the
tools' README: the model takes C0's threshold and proves its bounds
(doc/model_check.rst), and none of them is read by the sign-offs.

What stays open in 1.4
~~~~~~~~~~~~~~~~~~~~~~

No limit of the specification is missed at the reset threshold, no check is
waived, and signoff/pending and tb/pending list nothing. The points of
release 1.3 stand for its five designs. For C0:

* Thresholds 6 and 7 take an update past the 16 cycles that the
  specification sets for B0 (18 and 20 cycles on a saturated bank). The
  specification states it as the trade that software chooses, and the goal
  of 16 holds at the reset threshold (14).
* An update access delays lookups at its bank. At threshold 1 a lane alone
  at its bank sees a lookup leave 8 cycles after it was presented with only
  three lookups in a row. The specification counts an update access as a
  bank conflict, which the requirements do not settle, and the testbench
  checks such lookups against the model only.
* The random runs never change the threshold, so random traffic at
  thresholds other than 4 comes from the workload's phases at 1 and 7 alone,
  and 2, 3, 5 and 6 are seen on a saturated bank only.
* The model has no AGE command. That the threshold can't change while an
  update waits is read from the RTL, and the model fixes the threshold for
  a run.
* A mutant that lets ``age`` wrap from 7 to 0 can't be caught: by
  reasoning, the wrap falls in the cycle after an urgent grant, which the
  switch's grant register masks.
* The hand-off SDC still drives no input, on purpose, so the views read
  about 9 ps less hold at FF than sign-off on A0, B0 and C0.

Release 1.3
-----------

Release 1.3 adds stepping B0 in the derivative outline (level
``multicast_table_b0_compact``) to release 1.2's four designs. It is B0's
RTL as released, implemented again in full at 900 MHz for the derivative
die, whose strip keeps B0's height of 145.80 um and is 15% shorter
(364.446 x 145.80 um), with B0's ports in their order on each edge and
nothing on the east edge. Its SRAM row is designed again, with the pairs
back to back and 9.47 um channels, and the bank, lane and egress registers
are seeded beside their SRAMs and under their pins, so that each bank's
registers sit within 5 um of its SRAM and each egress place's under its
pins (doc/plan.rst, B0 in the derivative outline; runs/09_b0_compact.rst).
It gave SIGNOFF PASS on the layout of commit 7124e5c in the project's build
(run 54) before the release. No RTL, constraint or floorplan of the four
earlier designs was changed.

All five were signed off from a clean checkout of commit 93b04fd by ``make
signoff SIGNOFF_ARGS=--release``, which rebuilt A0 to GDS, B0 by its patch
on A0's database, and the grade, the new layout and the derivative outline
by their own synthesis and layout; compared the four released layouts' DEF
and netlist files with runs/release.sha256 (all eight OK); ran the five
sign-offs with the release bars in two lanes; proved the routed netlists of
B0, the new layout and the derivative outline equal to B0's RTL
(EQUIVALENT, with the scan enable low); and ran the own checks on all five
routed designs (runs 55 to 59, 173 minutes from the checkout to the last
verdict, with ``make handoff`` for four of the designs running beside the
sign-offs of B0 and the derivative). The
checkout stood beside the locked copy, so sign-off's lock check ran and
passed on each level. Every own check passed on all five, the derivative's
floorplan check with B0's pin order on each edge, and ``make handoff`` then
wrote and read back the views of all five (``handoff-check`` PASS for a0,
b0, b0_1ghz, b0_lp and b0_compact).

========== ==================================== ================================
Design     What it is                           Verdict
========== ==================================== ================================
A0         the first stepping, RTL frozen at    SIGNOFF PASS, 29 passed, with the
           e271ce3                              release bars (run 55)
B0         A0 with the bounded-update rule, by  SIGNOFF PASS, 30 passed, with the
           ECO on A0's routed database          release bars (run 56)
B0 1.0 GHz B0's RTL in full at 1.0 ns, dropped  SIGNOFF PASS, 30 passed, with the
           into B0's place                      release bars (run 57)
B0, new    B0's RTL in full at 900 MHz for      SIGNOFF PASS, 30 passed, with the
layout     power and area, dropped into B0's    release bars (run 58)
           place
B0,        B0's RTL in full at 900 MHz in the   SIGNOFF PASS, 30 passed, with the
derivative derivative die, 15% shorter           release bars (run 59)
outline
========== ==================================== ================================

The record check passed on each level (16 of 16 figures), and the 14
figures of each level in runs/signoff.csv (runs 12, 15, 21, 40 and 54) came
out the same to the digits recorded. The DEF and netlist files of the
first four were those of runs/release.sha256, written by release 1.2's
checkout. The derivative's DEF and netlist files were the same, byte for
byte, as run 54's in the project's build, and its GDS was equal to run
54's but for the writer's dates (scripts/gds_compare.py). ``make
release-digests`` in the release checkout then added the derivative's two
digests to runs/release.sha256; the other eight lines are unchanged.

A first attempt, from a clean checkout of commit 3d29f90, ran the
derivative's sign-off in a third lane beside the other two. A0's sign-off
was stopped by the kernel's out-of-memory killer after its grid group
(three sign-offs held 6 to 9 GB each on the 47 GB machine), and the attempt
was stopped with no verdict. Commit 93b04fd moves the derivative's sign-off
behind B0's in the first lane; with two lanes the memory in use peaked at
36 GB. Before that, release 1.3 had been started once from commit 7124e5c
with ``--record`` as well, which sign-off refuses together with
``--release``; the record was then made in the project's build (run 54).

The commits after 93b04fd change documents and one make rule: B0's patch
routing stage is now judged by the database that it saves, so that ``make``
no longer reruns it when nothing changed. The project's build printed
"inputs unchanged" for every stage of A0 and B0 with the new rule.

The derivative outline's figures (run 54, the same in run 59), against B0's
(run 15) and the new layout's (run 40):

========================================= ============= ============= =============
Figure                                    B0            New layout    Derivative
========================================= ============= ============= =============
Die (um)                                  428.76 x      428.76 x      364.446 x
                                          145.80        145.80        145.80
Die area (derivative's goal 53,140 um2)   62,513 um2    62,513 um2    53,136 um2
Utilization after layout                  50.1%         49.4%         57.9%
Setup slack, func, SS                     +73.1 ps      +84.5 ps      +97.9 ps
Hold slack, FF                            +13.3 ps      +20.4 ps      +20.2 ps
Issue loop slack, SS, sign-off            +73.1 ps      +84.5 ps      +130.0 ps
Issue loop slack, own check (final)       +59.0 ps      +68.1 ps      +121.1 ps
Port register skew, SS (limit 55 ps)      39.6 ps       44.0 ps       38.5 ps
Power at the workload (goal 79.5)         80.96 mW      79.31 mW      79.24 mW
Standard cell area (goal 7,150)           7,611.9 um2   6,940.6 um2   7,019.3 um2
Placed cells                              53,883        46,527        48,942
Hold cells                                8,346         1,746         1,130
Hold cells on output ports                394           796           73
Static IR drop                            1.13%         1.01%         1.44%
SLVT share                                1.5%          0.4%          1.1%
Wire length                               1.18 m        1.18 m        1.13 m
========================================= ============= ============= =============

The derivative's core is 360.13 x 141.48 um; its cells and SRAMs fill
54.2% of it at the start (``make cp-check``, core_size, on run 59's
layout) and 57.9% after layout (runs/09_b0_compact.rst). Power by group
in run 54 (``scripts/power_groups.py``): SRAMs 65.79 mW, clock tree 2.94, clock gates 0.13, registers 5.52, hold
cells 0.17, other buffers and inverters 2.54, combinational logic 2.17.
The unit distances (``make unit-distances``, mean / worst of each unit's
registers from its SRAM or pins) are 1.6 / 4.6 um for the banks, 15.7 /
199.4 um for the lanes and 3.8 / 5.3 um for the egress places, against
38.5 / 173.2, 53.4 / 236.7 and 14.6 / 98.1 um in run 40. The hand-off
read-back of the release checkout's derivative views reads hold of +43.0,
+27.6 and +9.6 ps at SS, TT and FF (doc/integration.rst).

What stays open in 1.3
~~~~~~~~~~~~~~~~~~~~~~

No limit of the specification is missed, no check is waived, and
signoff/pending and tb/pending list nothing. Release 1.2's points stand for
its four designs. For the derivative outline:

* Its goals hold by small margins: power by 0.26 mW (79.24 of 79.5 mW, 65.8
  mW of it the SRAMs' on their typical-only view), cell area by 131 um2 and
  die area by 4 um2. Its buffers, inverters and logic draw about 0.75 mW
  more than run 40's, because the banks and egress places sit where the
  data flow puts them and the crossbar and broadcast nets cross the row;
  its shorter clock tree pays for that. Buffer trees planned from the data
  flow and register copies near the banks were not built.
* 73 output ports keep a hold cell: the egress registers are clocked only
  about 8 ps (SS) and 2 ps (FF) after the mean, since their leaf buffers keep
  at least a BUFx3 for clock slew. A buffer on every egress leaf net took
  them to none but cost 0.40 mW (run 52).
* The update engine's registers sit 93 um from the configuration pins on
  average, because its sequencer stays beside the switches.
* Hold cells on logic inputs came out between 73 and 667 in runs 49 to 54,
  with no traced cause.
* The hand-off read-back keeps +9.6 ps of hold at FF, against +20.2 ps at
  sign-off, mostly because the hand-off SDC drives no input
  (doc/integration.rst, Parasitics and hold in the views).
* B0's open points carry over, since the function is B0's.


Release 1.2
-----------

Release 1.2 adds the new layout of stepping B0 for power and area (level
``multicast_table_b0_lp``) to release 1.1's three designs. It is B0's RTL as
released, implemented again in full at 900 MHz in B0's outline, with B0's
ports, pins, pin order, M8/M9 grid and supply pins, its scan chains
restitched along the clock tree's leaves, smaller clock tree cells and setup
slack given back for area and power (doc/plan.rst,
runs/08_b0_power_area.rst). It gave SIGNOFF PASS on the layout of commit
b64a178 (run 40) before the release. No RTL, constraint or floorplan of A0,
B0 or the grade was changed.

All four were signed off from a clean checkout of commit 66dfc6f by ``make
signoff SIGNOFF_ARGS=--release``, which rebuilt A0 to GDS, B0 by its patch on
A0's database and the grade and the new layout by their own synthesis and
layout, ran the four sign-offs with the release bars in two lanes, proved B0's
and the new layout's routed netlists equal to B0's RTL (EQUIVALENT, with the
scan enable low) and ran the own checks on all four routed designs (runs 41 to
44, in 147 minutes, with CI and ``make handoff`` running beside it for part of
the time). Each sign-off took about 50 to 58 minutes there. The checkout stood
beside the locked copy, so sign-off's lock check ran and passed on each level.
Every own check passed on all four, and ``make handoff`` then wrote and read
back the views of all four (``handoff-check`` PASS for a0, b0, b0_1ghz and
b0_lp).

========== ==================================== ================================
Design     What it is                           Verdict
========== ==================================== ================================
A0         the first stepping, RTL frozen at    SIGNOFF PASS, 29 passed, with the
           e271ce3                              release bars (run 41)
B0         A0 with the bounded-update rule, by  SIGNOFF PASS, 30 passed, with the
           ECO on A0's routed database          release bars (run 42)
B0 1.0 GHz B0's RTL in full at 1.0 ns, dropped  SIGNOFF PASS, 30 passed, with the
           into B0's place                      release bars (run 43)
B0, new    B0's RTL in full at 900 MHz for      SIGNOFF PASS, 30 passed, with the
layout     power and area, dropped into B0's    release bars (run 44)
           place
========== ==================================== ================================

The counts are one higher than in release 1.1 because the lock check, not
applicable in that release's checkout, ran here. The record check passed on
each level (16 of 16 figures), and the 14 figures of each level in
runs/signoff.csv (runs 12, 15, 21 and 40) came out the same to the last
digit.

The DEF and netlist files of A0, B0 and the grade were the same, byte for
byte, as those that a clean checkout of release 1.1's commit 21bbdf8 built on
the same machine the same day (the files of runs 22 to 24 themselves were
not kept), and their GDS files were equal but for the writer's dates
(scripts/gds_compare.py). The new layout's files of run 40 were not kept
either; its release run gave the same 16 recorded figures. From this release
on, ``runs/release.sha256`` holds the sha256 of the four layouts' DEF and
netlist files as built by run 41 to 44's checkout (``make release-digests``),
and ``make release-check`` compares a rebuild with them; ``make
release-check-bad`` shows a wrong digest failing.

The new layout's figures (run 40, the same in run 44), against B0's (run 15):

========================================= ============= =============
Figure                                    B0            New layout
========================================= ============= =============
Setup slack, func, SS                     +73.1 ps      +84.5 ps
Issue loop slack, SS, sign-off            +73.1 ps      +84.5 ps
Issue loop slack, own check (final)       +59.0 ps      +68.1 ps
Hold slack, FF                            +13.3 ps      +20.4 ps
Power at the workload (goal 79.5)         80.96 mW      79.31 mW
Standard cell area (goal 7,150)           7,611.9 um2   6,940.6 um2
Placed cells                              53,883        46,527
Hold cells                                8,346         1,746
Hold cells on scan inputs                 4,794         269
Static IR drop                            1.13%         1.01%
SLVT share                                1.5%          0.4%
========================================= ============= =============

Power by group in the new layout (``scripts/power_groups.py``, run 40): SRAMs
65.83 mW, clock tree 3.60, registers 5.58, clock gates 0.16, hold cells
0.20, other buffers and inverters 2.23, combinational logic 1.72; B0's are
65.92, 4.53, 5.53, 0.16, 0.61, 2.41 and 1.80. Cells by kind and the hold
cells' loads are in runs/08_b0_power_area.rst.

What stays open in 1.2
~~~~~~~~~~~~~~~~~~~~~~

No limit of the specification is missed, no check is waived, and
signoff/pending and tb/pending list nothing. Release 1.1's points stand for
A0, B0 and the grade. For the new layout:

* The power goal holds by 0.19 mW (79.31 against 79.5), and 65.8 mW of the
  total is the SRAMs', which rest on their typical-only view and the 1.5 mW
  that sign-off adds to each, and are an estimate.
* The broadcast and crossbar nets were not given planned buffer trees along
  the SRAM row, nor register copies near the banks. Leaving the placer's
  repair out packed the cells until global routing overflowed (runs 26 and
  27b), and rebuilding the buffers after the placement had spread (run 31)
  gave back nearly as many. So about 18,000 buffers and inverters remain,
  12,152 of them from the placer's repair. An explicit tree built from the
  data flow was not tried.
* The logic still sits under the middle of the SRAM row, as in A0, B0 and
  the grade.
* Clock skew at SS is 91 ps against B0's 72 ps, with the smaller tree cells;
  every port register stays within 55 ps of the mean (worst 44.0 ps).
* The worst hold at FF (+20.4 ps) is a scan link. Where a link's two flops
  share a leaf net, the layout repairs it to only 20 ps at global route. The
  hand-off read-back on the layout's own extraction reads +13.0 ps at FF
  (doc/integration.rst).
* The first routed try of the scan restitch moved a chain's tail off a
  repair buffer that also fed functional loads. Sign-off's workload on the
  routed netlist (its power group, run alone on that trial) and the
  equivalence checker caught it before the level's sign-off, and the
  restitch now stops at the first shared net. The restitched chains are
  checked by the scan shift through all 16 chains, and ``make
  lp-equiv-layout`` and sign-off's equiv and rtl groups prove the routed
  netlist. The restitch itself has no check of its own beyond its link
  count.
* B0's open points carry over, since the function is B0's: the aged update
  counted as a bank conflict, and the 16-cycle update bound measured on
  full-rate packets. Mutants 95 and 106 stay set aside by sign-off's rule.

Release 1.1
-----------

Release 1.1 adds stepping B0's 1.0 GHz grade, for the faster part whose core
clock runs at 1.0 GHz at SS, to release 1.0's two steppings. The grade is B0's
RTL implemented in full at a 1.0 ns clock in B0's outline, with B0's ports,
pins, pin order and supply pins (runs/07_grade_1ghz.rst). It gave SIGNOFF PASS
on the layout of commit f2adff8 (run 21) before the release, and no RTL was
changed for it. All three are signed off from a clean checkout of commit
21bbdf8 by ``make signoff SIGNOFF_ARGS=--release``, which rebuilt A0 and B0 to
GDS and built the grade from its own synthesis, ran each one's sign-off with
the release bars, proved B0's routed netlist equal to B0's RTL and ran the own
checks on all three (runs 22, 23 and 24, in 112 minutes). Every own check
passed on all three routed designs, the record check passed on each (16 of 16
figures within 2% of runs/signoff.csv), and ``make handoff`` then wrote and
read back the views of all three. The DEF and netlist files of A0, B0 and the
grade were the same, byte for byte, as those of runs 16, 17 and 21, and their
GDS files were equal to those runs' but for the writer's dates
(scripts/gds_compare.py). The checkout stood outside the project's folder, so
sign-off's lock check had no locked copy to compare and was not applicable
there; in the project's folder ``signoff lock`` passes. The commits after
21bbdf8 add the proof of control mutant 104 (tools/mutant_proof.*, in CI),
scripts/gds_compare.py and documents; none changes the RTL, the constraints,
the flow or a layout.

========== ==================================== ================================
Design     What it is                           Verdict
========== ==================================== ================================
A0         the first stepping, RTL frozen at    SIGNOFF PASS, 28 passed, with the
           e271ce3                              release bars (run 22)
B0         A0 with the bounded-update rule, by  SIGNOFF PASS, 29 passed, with the
           ECO on A0's routed database          release bars (run 23)
B0 1.0 GHz B0's RTL in full at 1.0 ns, dropped  SIGNOFF PASS, 29 passed, with the
           into B0's place                      release bars (run 24)
========== ==================================== ================================

The grade's figures (run 21, the same in the release run): setup +26.2 ps at
SS and hold +14.8 ps at FF at 1.0 ns, the issue loop +78.4 ps (B0 +73.1 ps
and A0 +170.6 ps at 1.111 ns), power 88.7 mW at the workload, static IR drop
1.28%, SLVT 1.5% of cells, and 19,789 cells added by layout to the 32,775 of
synthesis, against 21,025 in A0's run 12.

Besides the grade, release 1.1 fixes three points of release 1.0: the mutant
survivors of the draws are listed and proved unobservable (survivor 9 and
control mutant 104, runs/06_eco_b0.rst), A0's loop check runs on its routed
database as B0's does, and each of B0's layout targets has one make recipe.

What stays open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

No limit of the specification is missed, no check is waived, and
signoff/pending and tb/pending list nothing. Release 1.0's points below stand
for A0 and B0. For the grade:

* Hold at FF keeps 14.8 ps at sign-off. The hand-off read-back, which times
  the netlist on the layout's own extraction, reads 4.0 ps, mostly because
  the hand-off constraints drive the inputs from no cell (doc/integration.rst,
  Parasitics and hold in the views).
* The grade's 6,998 hold cells are fewer than A0's 8,326, with the kit's
  delay cells, but 4,787 of their loads are scan inputs. The scan links pay
  for the 30 ps of hold margin kept at global route. Stitching chains along
  the clock tree was not tried for the grade.
* About 12,000 buffers and inverters come from the timing-driven global
  placement's repair of slew and load, in the grade as in A0; the placer's
  area setting did not trade them away (run 20).
* The logic still sits under the middle of the SRAM row; a lower density
  target (run 19) spread it without gain.
* The grade's worst setup path (+26.2 ps) is a scan input port timed in func
  mode; the grade's B0 function carries B0's open points (the aged update
  counted as a bank conflict, the 16-cycle bound measured on full-rate
  packets).
* Sign-off caught 29 of the 30 mutants of the main draw on A0, B0 and the
  grade. The one left, survivor 9 (the ``| reset`` term of a queue entry's
  gate enable held at 0), is proved unobservable at the lane's outputs by
  ``make proof-survivor9`` (EQUIVALENT from 5 cycles of reset,
  runs/06_eco_b0.rst), for the drawn entry only. In the control draw, mutant
  104 (``was_taken`` without its reset), which sign-off also lists as
  equivalent, is proved by ``make proof-control104`` (and ``-a0``), with the
  engine's unreset registers paired between the two designs rather than
  free. Mutants 95 and 106 are set aside by sign-off's rule without a proof
  of ours.

Release 1.0
-----------

Release 1.0 of the multicast group table hands over both steppings, A0 and
B0, with their views for chip integration. A0 gave SIGNOFF PASS first on the
routed layout of commit 5746195 (RTL of e271ce3, run 12). B0's RTL and bench
changes are patches in eco/, and flow/eco.tcl makes the change on A0's
routed database, which stays frozen. B0 gave SIGNOFF PASS first on the
layout of commit 5be2fcb (run 15), with 32 of A0's cells moved. The die is
428.76 x 145.80 um (62,513 um2) for both.

Both are signed off from a clean checkout of commit 636b3c6 by ``make signoff
SIGNOFF_ARGS=--release``, which rebuilt A0 and B0 to GDS, ran each one's
sign-off with the release bars, proved B0's routed netlist equal to B0's RTL
and ran the own checks on both (runs 16 and 17, in 58 minutes). Every own
check passed on both routed designs, and ``make handoff`` wrote and read back
both steppings' views. The commits after 636b3c6 change only documents: the
tool notes and this release's notes and figures. The rebuilt DEF and netlist
files were the same, byte for byte, as those of runs 12 and 15. (The GDS files
were not: the GDS writer stamps the time of writing into its library and cell
headers. Release 1.1 compares them with scripts/gds_compare.py, which leaves
those dates out; run 16's GDS is equal to run 12's there.)

======== ==================================== ================================
Stepping What it is                           Verdict
======== ==================================== ================================
A0       the first stepping, RTL frozen at    SIGNOFF PASS, 29 passed, with the
         e271ce3                              release bars (run 16)
B0       A0 with the bounded-update rule, by  SIGNOFF PASS, 30 passed, with the
         ECO on A0's routed database          release bars (run 17)
======== ==================================== ================================

What is handed over
~~~~~~~~~~~~~~~~~~~

``make handoff`` writes each stepping's views into build/handoff/a0 and
build/handoff/b0 and reads them back: GDS, abstract LEF, Liberty at SS, TT
and FF, netlist, SPEF, one SDC for each mode and the pin order.
doc/integration.rst describes them, and doc/interface.rst is the reference
for the ports. The views are built, not committed.

What stays open
~~~~~~~~~~~~~~~

No limit of the specification is missed, no check is waived and
signoff/pending lists nothing. These points are known and are not hidden by
any figure:

* In B0 an aged update takes its bank's slot even from a lane that is alone at
  the bank, so a lane that presents in every cycle can see lookups of 8
  cycles (doc/model_check.rst). We count the update as a bank conflict, to
  which the 7-cycle lookup limit does not apply. The specification does not
  settle this.
* B0's 16-cycle update bound is measured on commands whose beats come at
  full rate. Commands slowed by their source or held behind an error
  response are outside the bound, as doc/interface.rst (Update latency) says.
* B0's issue loop keeps 73 ps at SS (run 15) against A0's 171 ps (run 12),
  and rests on 288 of A0's loop cells swapped to SLVT by the ECO. Its worst
  path starts at the engine's header registers, whose bank decode changes
  only between commands, but it is timed as a single-cycle path like any
  other.
* Hold at FF has about 13 ps of margin in both steppings (+13.6 and
  +13.3 ps), bought with hold repair to 30 ps at global route.
* Each SRAM shares its leaf buffer with the clock gates of its 128 write
  data registers, but the bank's 11 grant registers, which also launch into
  it, stay on the clock tree (doc/plan.rst gives the reason).
* The tree builder does not balance the trunk between columns, so the taps
  are sized to do it, on estimated wires. The write data registers behind
  the bank leaf nets arrive up to 40 ps after the mean clock (port register
  skew 39.7 ps of the 55 allowed).
* Sign-off's extraction gave a wide trunk wire the resistance of a narrow
  one (run 10), so the trunk is drawn at minimum width with double spacing.
* The placer packs the logic into the middle of the die, so the outer
  pairs' bank logic and egress places 0 and 7 are not under their channels
  and pins, and the outer banks' leaf nets are long (up to 193 um). Seeding
  the bank and egress registers beside their pins (run 13) cut the longest
  leaf net to 39 um, but lost 67 ps of setup and 30 ps on the issue loop
  against run 12 at global route, so A0 keeps run 12's placement.
* Figures that rest on the SRAM's typical-only view (power, IR drop and
  paths through the SRAMs) are estimates.
* The invalid-group path (``BANKS`` below 16) is switched off at 16 banks,
  and is tested only in the Murphi model and by random RTL runs at 14 and
  15 banks that are not part of the testbench.
