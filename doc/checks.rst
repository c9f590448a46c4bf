Multicast group table: checks
=============================

The multicast group table has seven signed-off designs: stepping A0, stepping
B0, three full layouts of B0's RTL, stepping C0, and C0 with two 256x64 SRAMs
a bank. Sign-off judges each of them on its
own configuration in signoff/ and leaves a few items to the project, which
checks them with its own scripts. CI runs the part of both that needs no
routed layout.

CI
--

CI runs ``.ci/run`` from a clean checkout. It stops if signoff, Verilator,
Yosys, OpenROAD, Python or make is missing, checks that the team's tools are
installed (``make tools-present``), and then runs ``make ci`` with 4 threads
and 6 sign-off jobs. That covers:

* sign-off's source checks (lock, design, testbench, coverage and mutants)
  on A0, and the lock, design and testbench groups on B0's patched sources,
  on the 1.0 GHz grade, on the new layout of B0, on the derivative
  outline and on C0's patched sources,
* synthesis and the layout flow through placement, with its floorplan and
  scan check (``pnr-check``) and that check's broken case,
* the equivalence of the placed netlist with the RTL, with the scan enable
  held low,
* the clock tree stage with ``check-tree`` and its broken case,
* the hand-off view checks' broken cases (``handoff-check-bad``),
* sign-off's early constraint and tap checks on the placed layout,
* the proofs of mutants 9 and 104 with their bad cases.

These are the times that CI took on this machine:

========== =========== ======================================================
Commit     Time        Conditions
========== =========== ======================================================
8cb3c07    21 minutes  clean checkout, empty HOME, with the SRAM check derate
                       and the new loop check, and with run 83's sign-off
                       running beside it
d6cde94    14 minutes  clean checkout, empty HOME, machine otherwise idle,
                       after release 1.5
2ace5b7    19 minutes  clean checkout, empty HOME, with the age-wrap proof by
                       induction and its bad case, and with release 1.5's
                       first two sign-offs running beside it
a8bcc03    9 minutes   clean checkout, empty HOME, with the two-SRAM level's
                       groups, C0's new bench runs and the dry-run check
46d28a2    18 minutes  clean checkout, empty HOME, with C0's groups, and with
                       release 1.4's layouts building beside it
6a053c4    14 minutes  clean checkout, machine otherwise idle, empty HOME
42dfada    21 minutes  empty HOME, with the derivative outline's groups
10f3f76    18 minutes  before the derivative outline's groups were added
a381eab    about 11    with a sign-off run beside it, before the grade's and
           minutes     the new layout's groups were added
========== =========== ======================================================

Own checks
----------

Each own check prints a short table and a PASS or FAIL line, and fails on a
missing or unreadable input. ``make checks`` runs them all, and ``make
checks-bad`` runs each on a broken input and passes only if every one fails
there with its own FAIL line. Results go to ``build/checks/``, or to the
``checks`` folder of the level for the layouts of B0's RTL.

=================== ========================================= =================================
Target              Check                                     Broken input
=================== ========================================= =================================
``check-scan``      shift through all 16 chains of the        two scan links swapped
                    layout netlist, against each chain's
                    traced length and inversion
``check-xreset``    no control output unknown from the        the response valid without its
                    second cycle of reset, four-state         reset
``check-latency``   lookups without a bank conflict leave     a limit of 5 cycles
                    within 7 cycles
``check-vt``        SLVT at most 25% of standard cells        ``tests/cases/vt_slvt_heavy.def``
``check-clock``     port registers within 55 ps of the mean   a limit of 1 ps
                    clock arrival, with insertion, skew and
                    utilization
``check-tree``      one root, the trunk's rule and layers,    ``tests/cases/bad_clock_tree.def``
                    one tap per pair channel on the centre
                    line, each SRAM on its gates' leaf net
                    below its own pair's tap
``check-loop``      issue loop slack at least +30 ps, from    a margin of +1000 ps; the
                    the loop's registers and every register   stepping's flag register
                    that drives the bank switches (the fan-   (``LOOP_FLAG``: C0's urgent
                    in of their registers, so B0's age and    flag, B0's age, A0's read
                    C0's urgent flag included), with the      request) left out of the
                    propagated clock from the tree on and     start set, which the check must
                    extracted wires on a routed stage         name
=================== ========================================= =================================

The checks use the layout as it is built and never start the flow, so ``make
pnr`` and ``make build/pnr/place.v`` must come first. The scan check reads
``build/pnr/place.v`` unless ``SCAN_NETLIST`` names another netlist, such as
the routed one.

``make signoff`` runs the checks on all seven routed designs, and the loop
check runs on each routed database (``LOOP_STAGE=final``); ``make
check-loops`` runs the loop check alone on all seven, and ``make
check-loops-bad`` its two bad cases on each:

================== ============================ ======================================
Design             Inputs                       Target
================== ============================ ======================================
A0                 the routed netlist, DEF and  ``make checks`` with the routed files,
                   database in build/pnr        from ``make signoff-a0``
B0                 ``B0_CHECKS`` (Makefile),    ``make checks $(B0_CHECKS)``, from
                   B0's RTL and folders         ``make signoff-b0``
1.0 GHz grade      ``G1_CHECKS``                ``make g1-checks``
                   (tools/grade.mk), B0's RTL
                   in build/b0_1ghz
New layout of B0   ``LP_CHECKS`` (tools/lp.mk)  ``make lp-checks``
                   in build/b0_lp
Derivative outline ``CP_CHECKS``                ``make cp-checks``, and ``make
                   (tools/compact.mk) in        cp-check`` with B0's pin order
                   build/b0_compact
C0                 ``C0_CHECKS`` (Makefile),    ``make c0-checks``, from ``make
                   C0's RTL and folders         signoff-c0``
C0, two 256x64     ``R64_CHECKS``               ``make r64-checks``
SRAMs a bank       (tools/ram64.mk) in
                   build/c0_ram64
================== ============================ ======================================

Other checks and proofs
-----------------------

Each of these has a broken case that must fail.

============================ ================================================
Target                       What it checks
============================ ================================================
``make pnr-check``           A0's floorplan and placement (``pnr-check-bad``:
                             a broken layout fails)
``make cp-check``            the derivative outline's floorplan, with B0's pin
                             order along each edge (``cp-check-bad``: a broken
                             copy of its floorplan fails)
``make unit-distances``      the distance of each bank's, lane's and egress
                             place's registers from its SRAM or pins, on B0,
                             the new layout and the derivative outline
                             (``unit-distance-bad``: a broken layout fails)
``make proof-survivor9``     the proof that mutant survivor 9 cannot be seen
                             at the lane's outputs (``-bad``: its broken case)
``make proof-control104``    the same for control mutant 104 in B0's engine
                             (``-a0`` for A0's, ``-bad`` its broken case)
``make release-check``       the released layouts' DEF and netlist files
                             against runs/release.sha256, written from the
                             release build by ``make release-digests``
                             (``release-check-bad``: a wrong digest fails)
``make b0-equiv-layout``     B0's routed netlist against B0's RTL, and
                             ``g1-``, ``lp-`` and ``cp-equiv-layout`` for the
                             other layouts of B0's RTL
``make equiv``               the synthesized netlist against the RTL
``make pnr-loop-slack``      the worst slack of the issue loop after placement
``make r64-check``           the floorplan of C0 with two 256x64 SRAMs a bank:
                             die, every pin on its edge and in its order, the
                             32 SRAMs where the plan puts them (33 items,
                             PASS on run 69; ``r64-check-bad`` fails on 6)
``make r64-sram-hold``       hold at FF into every input of that level's 32
                             SRAMs, against the SDC's 63 ps (the view's
                             50 ps check with its 10% derate, and the 8 ps
                             uncertainty), from the routed netlist and
                             sign-off's FF parasitics, written to
                             runs/11_c0_ram64_sram_hold.txt (``-bad``: a
                             netlist without the named SRAM fails)
``make r64-frozen-pins``     that level's outline and all 1,949 pins against
                             C0's final DEF, as text, beside sign-off's
                             frozen check (``-bad``: one pin moved fails)
``make dry-run-check``       ``make -n`` of the heavy targets (sign-off,
                             layouts, hand-off) prints without running any
                             flow or sign-off: in CI at a8bcc03, 48 targets
                             and 5,197 lines printed, nothing run;
                             ``dry-run-check-bad``: a sub-make on a mixed
                             recipe line is caught
``make c0-lookup8-bad``      C0's directed test of the lookup that leaves 8
                             cycles after it was presented at threshold 1,
                             run with an expected count of 9, must fail on
                             that count
``make proof-agewrap``       the proof by the equivalence checker that the
                             age count's wrap from 7 to 0 cannot be seen at
                             the table's ports. It ends INCONCLUSIVE after
                             about 28 minutes, so the target fails; ``-bad``
                             (a count in steps of two) is NOT-EQUIVALENT, as
                             it must be. Not in CI
``proof-agewrap-induct``     the same mutant by k-induction in SymbiYosys
                             (tests/agewrap_miter.sv): C0's engine and bank
                             switches against the mutant's, every other
                             input free, with three invariants (registers
                             equal but the age; the ages equal, or 7 against
                             0 in a cycle that sees a grant; the urgent flag
                             equal to age >= threshold). PASS by k-induction
                             at depth 6, and its cover reaches the wrap (step
                             18); ``-bad`` (the copy counting in steps of
                             two, the outputs alone asserted) fails on the
                             outputs at step 9. Both in CI, 2 minutes
============================ ================================================

The read-back checks of the hand-off views are in :doc:`integration`
(Read-back checks).
