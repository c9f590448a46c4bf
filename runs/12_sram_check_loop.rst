Runs 80 to 86: the SRAM check derate and the issue loop check
==============================================================

Runs 80 to 86 are the seven levels' sign-offs with ``--record`` at commit
8cb3c07 (``make signoff SIGNOFF_ARGS=--record``, two lanes), on the layouts
of release 1.5 rebuilt byte for byte: ``make release-check`` passed all 14
digests of runs/release.sha256 in the same build, with the constraints and
flow scripts of that commit. Run 80 is A0, 81 B0, 82 the grade, 83 the new
layout of B0, 84 the derivative outline, 85 C0 and 86 C0 with two 256x64
SRAMs a bank.

The SRAMs' setup and hold checks
--------------------------------

Until 8cb3c07 the SDC derated the SRAMs with ``set_timing_derate
-cell_delay`` alone, which scales their clock-to-output arcs and not their
setup and hold checks. The SRAM inputs were therefore timed against the
typical view's 50 ps checks: 58 ps of hold with the 8 ps uncertainty, not
the 63 ps that doc/plan.rst counts. One path into
``fakeram_256x128/addr_in[0]`` of the new layout of B0 (run 40's layout),
timed once by hand outside the make targets, on the layout's own extraction
at FF with the SDC read both ways:

==================================== ================= ============ =======
SDC                                  Library hold time Setup time   Hold
                                                                    slack
==================================== ================= ============ =======
``-cell_delay`` derates only         50.0 ps           50.0 ps      +63.4
plus ``-early`` and ``-late``        55.0 ps           55.0 ps      +58.4
``-cell_check 1.10``
==================================== ================= ============ =======

The SDC now has both ``-cell_check`` lines. Sign-off, the hand-off views
(``make handoff`` wrote the two lines into every level's hand-off SDC and
passed every read-back) and the own timing checks read them. The layout
stages read the constraints through ``load_timing``, which sets
``::sram_check_derate`` to 0, as when the seven layouts were built, so the
layouts are those of release 1.5 and were repaired against 58 ps; the
digests above show it. Sign-off's worst SRAM input, from each run's
per-endpoint table (func mode, FF for hold and SS for setup, over all 2,208
SRAM inputs, 2,368 on the two-SRAM level):

============================ ===== ======== ====================================== =========
Level                        Run   Hold, FF Pin                                    Setup, SS
============================ ===== ======== ====================================== =========
A0                           80    +22.4    bank[3].bank.sram.macro/we_in          +411.4
B0                           81    +22.6    bank[3].bank.sram.macro/we_in          +411.4
Grade (1.0 ns)               82    +22.7    bank[5].bank.sram.macro/ce_in          +296.7
New layout of B0             83    +25.1    bank[4].bank.sram.macro/addr_in[4]     +375.3
Derivative outline           84    +24.3    bank[15].bank.sram.macro/wd_in[114]    +399.2
C0                           85    +22.6    bank[3].bank.sram.macro/we_in          +411.4
C0, two 256x64 SRAMs a bank  86    +29.0    bank[15].bank.sram.low/we_in           +317.3
============================ ===== ======== ====================================== =========

No level misses, so no ECO was needed. Every level's worst setup and hold
slack, and every other figure that sign-off records, came out as in
runs/signoff.csv before: the worst paths are not at the SRAMs, and the
file's rows for the seven levels are unchanged by these runs.

The issue loop check
--------------------

``make check-loop`` (flow/loop_slack.tcl) took the hold term's start
registers by name (the engine's ``age`` and ``header_group`` and each
switch's ``grant_update``). C0's switches hold the lanes on the register
``engine.urgent``, which no name matched, so on C0 and on the two-SRAM level
the check left out the flag's paths into all sixteen switches. It also read
the constraints without ``::clock_tree_built``, so a routed database was
timed with an ideal clock, on placement estimates.

The check now takes as start registers every register in the fan-in of the
switch registers' data inputs (and of the enables of any clock gate that
clocks them, of which there are none), walked net by net on the database,
beside the loop's own 1,616 registers: 31 on A0 (the engine's read and write
requests, the 12 header group bits, the reset register and the 16
``grant_update`` registers), 32 on the B0 layouts (and one age bit) and 32
on C0 and the two-SRAM level (and ``engine.urgent``). From the clock tree on
it times with the propagated clock, and a routed stage on extracted wires.
A driver missing from the start set fails the check; the bad case leaves out
the stepping's flag register (``LOOP_FLAG``) and fails on it on all seven
(``make check-loops-bad``: ``engine.urgent`` on C0 and the two-SRAM level,
``engine.age[2]`` on the B0 layouts, ``engine.asking_read`` on A0).

The four columns below are the same routed databases timed four ways. The
first is the previous script (flow/loop_slack.tcl of 3af3d1d), which gives
the figures that the README and the run records showed to the digit; the
next two are the new start set with the old timing, and with the propagated
clock on placement estimates (both by a copy of the new script with those
lines changed, outside the tree); the last is the check as committed, which
each level's sign-off ran after it (runs 80 to 86):

============================ ========== ============ ============= ===========
Level                        Previous   New start    and the       and extracted
                             check      set          propagated    wires (the
                                                     clock         check)
============================ ========== ============ ============= ===========
A0                           +201.5     +201.5       +159.7        +163.4
B0                           +94.5      +94.5        +61.6         +59.0
Grade (1.0 ns)               +123.1     +123.1       +82.3         +61.0
New layout of B0             +96.8      +96.8        +55.1         +68.1
Derivative outline           +177.4     +177.4       +151.0        +121.1
C0                           +94.5      +92.6        +55.6         +58.9
C0, two 256x64 SRAMs a bank  +76.0      +76.0        +36.2         +42.0
============================ ========== ============ ============= ===========

With the ideal clock the flag's paths are C0's worst, from
``engine.urgent`` into bank 14's switch pointer, 1.9 ps below the header
group's path that the previous check reported; with the tree propagated the
header group's path into bank 9's pointer is worst again (+58.9 ps), and
``engine.urgent``'s paths are timed with it. On the two-SRAM level the worst
path is the header group's into lane 7's queue count in all four columns.
The clock tree is
most of the change: on B0 the header register is clocked at 332.3 ps and the
pointer at 286.3 ps, 46 ps of skew against the path, of which clock
reconvergence pessimism gives back 14.5 ps. Every level stays above the
check's +30 ps. The check reads less than sign-off's worst loop path on the
levels where that is the block's worst setup path (B0 +73.1 ps at sign-off,
C0 +72.9, the two-SRAM level +54.2), because its extraction is the router's
and sign-off's is its own; the check is a floor, not sign-off's figure.

Sign-off
--------

All seven gave SIGNOFF PASS, 28 checks passed on A0 and 29 on each of the
others; not applicable were antenna, rebuilt, levels, faults and record, and
on A0 the frozen check. After each
sign-off, ``make signoff`` proved the routed netlists of B0, the new layout,
the derivative outline, C0 and the two-SRAM level equal to their RTL and ran
the own checks on all seven, the loop check as above among them; every one
passed, and the make ended with exit 0 after 203 minutes, about 9 of them
for the layouts' rebuild. Each sign-off with its proof and checks took 44 to
54 minutes in its lane (A0 47, B0 47, derivative 44, new layout 46; grade 49,
C0 46, two-SRAM level 54), ``make handoff`` and a CI run having shared the
machine with them for part of the time.

``make r64-sram-hold`` rewrote runs/11_c0_ram64_sram_hold.txt from run 86's
FF parasitics: every SRAM's figure is 5.0 ps below the table of run 72, the
worst +29.0 ps, and all 32 equal sign-off's per-endpoint table of run 86 to
0.1 ps. ``make handoff`` wrote and read back the views of all seven levels
(PASS on each), their hand-off SDCs carrying the two check derate lines.

Not run: the release bars. Runs 80 to 86 are sign-offs with ``--record``;
no clean checkout of 8cb3c07 was signed off with ``--release``, so release
1.5's verdicts stand for the constraints without the check derate.
