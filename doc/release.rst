Release 1.0
===========

Release 1.0 of the multicast group table hands over both steppings, A0 and
B0, with their views for chip integration. Both are signed off from a clean
checkout of commit 636b3c6 by ``make signoff SIGNOFF_ARGS=--release``, which
rebuilt A0 and B0 to GDS, ran each one's sign-off with the release bars,
proved B0's routed netlist equal to B0's RTL and ran the own checks on both
(runs 16 and 17, in 58 minutes). Every own check passed on both routed
designs, and ``make handoff`` wrote and read back both steppings' views. The
commits after 636b3c6 change only documents: the tool notes and this
release's notes and figures. The rebuilt layouts were the same files, byte
for byte, as those of runs 12 and 15.

======== ==================================== ================================
Stepping What it is                           Verdict
======== ==================================== ================================
A0       the first stepping, RTL frozen at    SIGNOFF PASS, 29 passed, with the
         e271ce3                              release bars (run 16)
B0       A0 with the bounded-update rule, by  SIGNOFF PASS, 30 passed, with the
         ECO on A0's routed database          release bars (run 17)
======== ==================================== ================================

What is handed over
-------------------

``make handoff`` writes each stepping's views into build/handoff/a0 and
build/handoff/b0 and reads them back: GDS, abstract LEF, Liberty at SS, TT
and FF, netlist, SPEF, one SDC for each mode and the pin order.
doc/integration.rst describes them, and doc/interface.rst is the reference
for the ports. The views are built, not committed.

What stays open
---------------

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
