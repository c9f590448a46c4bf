Releases
========

Release 1.1
-----------

Release 1.1 adds stepping B0's 1.0 GHz grade, for the faster part whose core
clock runs at 1.0 GHz at SS, to release 1.0's two steppings. The grade is B0's
RTL implemented in full at a 1.0 ns clock in B0's outline, with B0's ports,
pins, pin order and supply pins (runs/07_grade_1ghz.rst). All three are signed
off from a clean checkout of commit 21bbdf8 by ``make signoff
SIGNOFF_ARGS=--release``, which rebuilt A0 and B0 to GDS and built the grade
from its own synthesis, ran each one's sign-off with the release bars, proved
B0's routed netlist equal to B0's RTL and ran the own checks on all three
(runs 22, 23 and 24, in 112 minutes). Every own check passed on all three
routed designs, the record check passed on each (16 of 16 figures within 2% of
runs/signoff.csv), and ``make handoff`` then wrote and read back the views of
all three. The DEF and netlist files of A0, B0 and the grade were the same,
byte for byte, as those of runs 16, 17 and 21, and their GDS files were equal
to those runs' but for the writer's dates (scripts/gds_compare.py). The
checkout stood outside the project's folder, so sign-off's lock check had no
locked copy to compare and was not applicable there; in the project's folder
``signoff lock`` passes. The commits after 21bbdf8 add the proof of control
mutant 104 (tools/mutant_proof.*, in CI), scripts/gds_compare.py and
documents; none changes the RTL, the constraints, the flow or a layout.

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

* Hold at FF keeps 14.8 ps at sign-off; the hand-off read-back, which times
  the netlist on the layout's own extraction, reads 4.0 ps.
* 4,787 of the loads of the grade's 6,998 hold cells are scan inputs: the
  scan links pay for the 30 ps of hold margin kept at global route. Stitching
  chains along the clock tree was not tried.
* About 12,000 buffers and inverters come from the timing-driven global
  placement's repair of slew and load, in the grade as in A0; the placer's
  area setting did not trade them away (run 20).
* The logic still sits under the middle of the SRAM row; a lower density
  target (run 19) spread it without gain.
* The grade's worst setup path (+26.2 ps) is a scan input port timed in func
  mode; the grade's B0 function carries B0's open points (the aged update
  counted as a bank conflict, the 16-cycle bound measured on full-rate
  packets).
* The proof of mutant 104 pairs the engine's unreset registers between the two
  designs, and the proof of survivor 9 covers the drawn entry only; mutants 95
  and 106 are set aside by sign-off's rule.

Release 1.0
-----------

Release 1.0 of the multicast group table hands over both steppings, A0 and
B0, with their views for chip integration. Both are signed off from a clean
checkout of commit 636b3c6 by ``make signoff SIGNOFF_ARGS=--release``, which
rebuilt A0 and B0 to GDS, ran each one's sign-off with the release bars,
proved B0's routed netlist equal to B0's RTL and ran the own checks on both
(runs 16 and 17, in 58 minutes). Every own check passed on both routed
designs, and ``make handoff`` wrote and read back both steppings' views. The
commits after 636b3c6 change only documents: the tool notes and this
release's notes and figures. The rebuilt DEF and netlist files were the same,
byte for byte, as those of runs 12 and 15. (The GDS files were not: the GDS
writer stamps the time of writing into its library and cell headers.
Release 1.1 compares them with scripts/gds_compare.py, which leaves those
dates out; run 16's GDS is equal to run 12's there.)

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
* B0's issue loop keeps 73 ps at SS against A0's 171 ps, and rests on 288 of
  A0's loop cells swapped to SLVT by the ECO.
* Hold at FF has about 13 ps of margin in both steppings.
* Each bank's 11 grant registers, which launch into its SRAM, stay on the
  clock tree rather than on the SRAM's leaf net.
* The placer packs the logic into the middle of the die, and the one attempt
  to place it beside its pins (run 13) was worse on timing, so it was not
  adopted.
* Figures that rest on the SRAM's typical-only view (power, IR drop and
  paths through the SRAMs) are estimates.
