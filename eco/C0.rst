Stepping C0
===========

Stepping C0 makes B0's aging threshold a configuration register. An update
access is served ahead of the lanes once it has waited ``threshold`` cycles,
1 to 7, which the AGE command sets and reset returns to 4 (doc/interface.rst,
Update age threshold). It is a functional ECO on B0's routed database, which
stays frozen, so C0 lives here as two more patches, applied after B0's to a
copy of A0's sources in build/c0/src/.

Design
------

The engine gets two new registers, the 3-bit threshold and the urgent flag,
and a changed count. doc/plan.rst (Stepping C0) explains the choices.

===================== ======================= ==============================================
Signal                Where                   Function
===================== ======================= ==============================================
``threshold``         ``engine``, register    aging threshold, 4 after reset, set by AGE
``urgent``            ``engine``, register    ``age_next >= threshold_next``, so it equals
                                              ``age >= threshold`` in every cycle
``age``               ``engine``, register    wait count, now 0 to 7 (B0 stopped at 4),
                                              restarted at 1 by a grant only when a
                                              write-back follows, else at 0
``update_urgent``     ``engine`` output       ``urgent``, to every bank switch
``threshold_set``     ``engine``              an AGE packet with status 0 ends
===================== ======================= ==============================================

AGE is checked like any packet and answered through the error path, so it
starts no sequencer access. The response's bits 19:16 carry
``threshold_next``, which is the new value after a good AGE and the old one
after a bad one.

Synthesis of the C0 copy adds exactly four registers to B0's, and every other
register keeps its name:

====================================== =========================
Instance in build/c0/synth             RTL register
====================================== =========================
``\engine.threshold[0]$_SDFF_PP0_``    ``engine.threshold[0]``
``\engine.threshold[1]$_SDFF_PP0_``    ``engine.threshold[1]``
``\engine.threshold[2]$_SDFF_PP1_``    ``engine.threshold[2]``
``\engine.urgent$_SDFF_PP0_``          ``engine.urgent``
====================================== =========================

The netlist has 32,760 cells and 8,535 flops, against B0's 32,517 and 8,531
(``make c0-synth``), and ``make c0-equiv`` proved it equal to C0's RTL.

Patches
-------

The patches are unified diffs for ``patch -p1``, made against A0's sources
with B0's two patches applied.

================== ================================ =====================================
Patch              Files                            Change
================== ================================ =====================================
``c0_rtl.patch``   ``rtl/update_engine.sv``         the threshold register, AGE's check
                                                    and response, the count up to 7 and
                                                    its restart, and the urgent register
``c0_bench.patch`` ``tb/multicast_table_model.sv``, the threshold and AGE in the reference
                   ``tb/multicast_table_tb.sv``     model, the bound per threshold, the
                                                    workload at 1 and 7, and the tests in
                                                    ``aging``
================== ================================ =====================================

Build
-----

``eco/c0.mk`` is included from the Makefile. ``c0-src`` copies A0's
``rtl/``, ``tb/`` and ``design.json`` to build/c0/src/ and applies B0's two
patches and then C0's two, each with ``--fuzz=0``, whenever the sum over the
patches and A0's sources changes. ``c0-sim``, ``c0-synth``, ``c0-equiv``,
``c0-function`` and ``c0-equiv-layout`` are B0's targets on that copy, in
build/c0/. ``C0_PATCHES`` names the patches, so that a variant can be built,
but a variant shares build/c0/src/ with the real copy and must be built with
its own ``BUILD`` folder.

Testbench
---------

C0's testbench is a third patch, ``eco/c0_bench.patch``, which ``c0-src``
applies after B0's two patches and ``eco/c0_rtl.patch``. It changes
``tb/multicast_table_model.sv`` and ``tb/multicast_table_tb.sv`` as B0 left
them. ``design.json`` keeps B0's twelve runs, which is sign-off's maximum, so
the C0 tests sit inside runs that chain two tests: the threshold phases in
``workload``, the AGE random run after each ``random`` run
(``random+agerandom``, seeds 1 and 2), and the lookup test after ``aging``
(``aging+lookup8``).

The reference model holds the threshold as a control register, 4 after reset
and set back to 4 at the end of every cycle from t+1 to u. Opcode 5 is AGE. Its
status is chosen in the order unknown opcode, wrong length, invalid threshold,
and its one-beat response is presented from p+1 like an error response, with
the threshold in effect after the command in bits 19:16. A valid AGE loads the
register at the end of p, and an update access is granted ahead of the lanes
once it has waited as many cycles as the register holds. Without AGE the model
is B0's, and the first 11,093 cycles of the ``workload`` run, which are B0's
whole run, give the same port trace (``+trace``) with B0's testbench and with
C0's.

B0's ``malformed`` run sends opcode 5 with the group field ``0x1e1`` and
expects status 1. In C0 that packet is a valid AGE with threshold 1, so the
expected status is 0, and the rest of that run ages at 1. B0's ``random`` test
sends opcode 5 as before and has its answers checked by the model alone; the
AGE random run below follows it in the same run.

Update latency
~~~~~~~~~~~~~~

Every timed command is held to the bound of the threshold that was in effect
when its start beat was taken, and fails if it has no response one cycle after
that bound. The bounds are those of the update latency table in
doc/interface.rst (11, 12, 13, 14, 16, 18 and 20 cycles for thresholds 1 to
7). ``FIGURE update_latency_max`` counts commands at threshold 4 only, so
sign-off's ``bench_max_update_latency_max`` keeps B0's meaning. A run with
timed commands at another threshold T also prints
``FIGURE update_latency_max_tT``.

Workload
~~~~~~~~

The ``workload`` run first plays B0's workload unchanged and prints
``FIGURE lookups_per_cycle`` and then ``FIGURE workload_end_ns``, the time at
which B0's run ends. An AGE then sets the threshold to 1 and the same load
runs again (0.7 lookups per pipe per cycle, a JOIN or LEAVE every 32 cycles,
300 cycles of warm-up and 10,000 measured), printing
``FIGURE lookups_per_cycle_t1``. The same follows at threshold 7. Nothing else
runs at 1 or 7 in this run, so ``update_latency_max_t1`` and
``update_latency_max_t7`` are the worst update latencies of those two phases.
The later phases draw new random numbers, so their figures differ from the
first phase by sampling as well as by threshold.

AGE random run
~~~~~~~~~~~~~~

``agerandom`` follows B0's ``random`` test in both random runs and changes the
threshold under load for 6,000 cycles. It writes 24 groups on four random
banks, then plays phases of 100 to 300 cycles, each drawing anew the lookup
load (uniform, on the 24 groups, or all lanes on one of the four banks, which
makes updates there age), the offered rate per pipe, the egress sink's
back-pressure, gaps in the configuration source and junk on idle inputs.
Among them it sends random commands: JOIN, LEAVE, WRITE and READ on the
24 groups, and AGE with a random value (1 to 7 in six draws of ten, else 0
or 8 to 15) in one beat, in two or three beats, or cut short by the next
command, and some AGE commands queued right behind an update, so that they
are offered while its accesses wait. Two short resets fall at random
points. Every cycle is checked against the reference model, and every
timed command against the bound of the threshold in effect when its start
beat was taken.

The run fails unless it timed commands at each threshold from 1 to 7, set
a threshold, answered an AGE of 0, an AGE of 8 to 15 and an AGE of the
wrong length, set a threshold with lookups in the lanes, and set one by an
AGE offered behind an update. Its worst update latency over all thresholds
prints as ``FIGURE update_latency_max_agerandom``, and commands timed in it
stay out of ``update_latency_max`` and ``update_latency_max_tT``, so that the
goal at the reset threshold still reads the reset threshold alone.

Lookup that leaves 8 cycles after it was presented
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lookup8`` follows ``aging`` in its run. It writes 16 groups in bank 10 and
sends a JOIN to one of them; lane 5, alone at the bank, presents a lookup in
every cycle from a, the cycle in which the JOIN's start beat is taken. The
test holds the JOIN's read grant to a+2+T, its write-back grant to a+3+2T
and its latency to the table's, and measures each lookup's cycles from
being presented to leaving. At threshold 4 the ninth
lookup of the stream and at threshold 7 the fifteenth leave 8 cycles after
they were presented, and those before them 7 or fewer. At threshold 1,
lookups presented in cycles a, a+1 and a+2 behind the JOIN leave after 6,
7 and 8 cycles (doc/interface.rst, Update latency), and the test holds each
of the three to that count. ``make c0-lookup8-bad`` runs the test expecting
9 for the third and must fail on that count.

Tests in the aging run
~~~~~~~~~~~~~~~~~~~~~~

The ``aging`` run keeps all of B0's checks at threshold 4 and then checks the
cases below, besides the model comparison. Cycle a is the one in which the
start beat is taken. The saturated cases use a bank that all eight lanes keep
asking.

====================================== ==================================================
Case                                   Expected
====================================== ==================================================
AGE with 1 to 7                        status 0, header in a+2 returning the value,
                                       bits 27:20 and 38:32 echoed, all other bits zero
                                       although the command's ignored bits are random
AGE with 0 and 8 to 15, each after a   status 4, the old value, and an AGE of 0 that
valid AGE of 1 to 7                    follows returns the old value too
AGE of two or three beats, with a      status 2 and the old value, the header in p+1
valid or an invalid value
AGE cut short by an AGE or a READ      status 2 and the old value, then the held beat is
                                       processed (an AGE held this way sets the register)
WRITE cut short by an AGE              WRITE status 2, and the held AGE sets the register
JOIN, LEAVE, WRITE, READ, saturated,   read in a+2+T, write-back in a+3+2T (WRITE in
at each threshold T from 1 to 7        a+7+T), latency as in the table, a lane in every
                                       other cycle and the round robin held
JOIN, LEAVE, WRITE, READ, JOIN back    8, 8, 11, 6, 8 cycles at 1 and 20, 20, 17, 12, 20
to back, saturated, at 1 and at 7      at 7, each start beat two cycles after the previous
                                       acknowledge was taken
AGE sent while a saturated JOIN waits  AGE taken two cycles after the JOIN's acknowledge
(7 then 1, and 1 then 7)               and no beat taken in between, the JOIN at the old
                                       threshold (20 or 8 cycles), the next JOIN at the
                                       new one (8 or 20 cycles)
reset in a to a+5 for 1 to 3 cycles,   no response to a beat taken in t, otherwise the
around an AGE of 1 or 7, the response  response returning the new value, then an AGE of 0
taken or left waiting                  returns 4 and a saturated JOIN takes 14 cycles
                                       (12 cases)
reset long after an AGE of 1 or 7      the first JOIN after reset takes 14 cycles
====================================== ==================================================

Results
~~~~~~~

These results are from ``make c0-sim`` on this tree (the bench of commit
061aaba, the same as that of run 70, which recorded the figures through
sign-off's bench group), with C0's RTL as ``eco/c0_rtl.patch`` has it. Every
run passed.

=================== ===================== ===============================================
Run                 update_latency_max    Other figures
=================== ===================== ===============================================
workload            14                    lookups_per_cycle 5.593, workload_end_ns
                                          12324.323, lookups_per_cycle_t1 5.569,
                                          lookups_per_cycle_t7 5.577,
                                          update_latency_max_t1 8, update_latency_max_t7 14
collide             14
window              14
readwrite           11
reset               10
malformed           10                    update_latency_max_t1 7
backtoback          14
burst               10
bits                10
random+agerandom,   14                    update_latency_max_agerandom 18; 235 AGE
seed 1                                    answered (106 status 0, 41 status 2, 88 status
                                          4, 38 of them for 0), 2 resets, 106 thresholds
                                          set with lookups in the lanes, 55 by an AGE
                                          offered behind an update; commands timed at
                                          thresholds 1 to 7: 40, 10, 42, 61, 32, 27, 33,
                                          worst 11, 10, 13, 14, 16, 18, 11
random+agerandom,   14                    update_latency_max_agerandom 20; 190 AGE
seed 2                                    answered (98 status 0, 27 status 2, 65 status
                                          4, 35 of them for 0), 2 resets, 98 and 50 set;
                                          timed at 1 to 7: 37, 9, 31, 33, 37, 31, 32,
                                          worst 11, 11, 13, 14, 16, 18, 20
aging+lookup8       14                    update_latency_max_t1 11, _t2 12, _t3 13,
                                          _t5 16, _t6 18, _t7 20; lookup 9 at threshold
                                          4 and lookup 15 at 7 left after 8 cycles, and
                                          at 1 the three lookups after 6, 7 and 8
=================== ===================== ===============================================

Each worst latency of the AGE random runs equals or stays under the bound of
its threshold (11, 12, 13, 14, 16, 18 and 20 cycles). Sign-off keeps the
first value that the runs print under a figure's name, so run 70 recorded
``bench_update_latency_max_agerandom`` as 18 (seed 1) and
``bench_update_latency_max_t1`` and ``_t7`` as the ``workload`` run's 8 and
14; seed 2's 20 and the ``aging`` run's 11 and 20 are in the table above.

The twelve runs took 32 s together with the testbench built at ``-O0`` by
``c0-sim`` (``time make c0-sim``).

The first run of this testbench, on the first version of C0's RTL, failed
``workload``, ``malformed`` and ``aging``, all at threshold 1 and all on lane
grants, while every update latency matched the table. When a grant ended a
command's last access (a READ's read or any write-back) in cycle g, ``age``
still read 1 in g+2, where the engine no longer asks, so at threshold 1
``update_urgent`` held the bank's lanes off in a cycle that nobody got. In
``aging`` the first mismatch was in cycle 1161: a saturated JOIN had its start
beat taken in 1153, its read granted in 1156 and its write-back in 1158, and
its acknowledge came in 1161 (8 cycles, as the table says), but no lane was
granted in 1160. The RTL was changed so that a grant loads ``age`` with 1 only
when a JOIN or LEAVE write-back follows, and with 0 otherwise, and the runs
above are from that RTL. The same three runs stay in as the test of it.

Broken inputs
~~~~~~~~~~~~~

Each of these inputs failed as it should.

===================================================== ==================================================
Input                                                 Result
===================================================== ==================================================
C0 testbench and model on B0's RTL, by the command    ``workload``, ``malformed``, ``random`` seed 1 and
below                                                 ``aging`` fail. AGE is answered with status 1
                                                      (first mismatch on ``config_out_data`` in cycle
                                                      872 of ``aging``), and saturated commands take
                                                      B0's 14 and 9 cycles at every threshold
``urgent`` set on ``>`` in place of ``>=``, in a      10 of 12 runs fail (``burst`` and ``bits`` pass).
copy of the C0 RTL                                    Every saturated command takes the figure of the
                                                      next threshold up (JOIN 16 at 4), and at 7 the JOIN
                                                      never ages and the watchdog ends ``aging`` with it
                                                      waiting 6,226 cycles
C0's first RTL, where a grant always restarts the     ``workload``, ``malformed`` and ``aging`` fail on
count at 1                                            lane grants at threshold 1 (see Results)
threshold 5 after reset, in a copy of the C0 RTL      ``aging`` and both ``random`` runs fail
threshold register without reset, same copy           ``aging`` and both ``random`` runs fail
thresholds 9 to 15 accepted, same copy                ``aging`` fails
``age`` stopping at 6, same copy                      ``aging`` fails, the JOIN at 7 never ages
AGE response without its last flag, same copy         ``malformed`` and ``aging`` fail
the threshold's next value ignoring the AGE that sets ``random+agerandom`` seeds 1 and 2 and
it (the compare and the response see the old value    ``aging+lookup8`` fail (1,268, 1,561 and 657
for a cycle), in a copy of this tree's C0 RTL         mismatches); ``random`` seed 1 alone passes
the urgent compare on the registered threshold in     passes ``random+agerandom`` seeds 1 and 2,
place of its next value, same copy                    ``aging+lookup8``, ``workload`` and ``malformed``
lookup test expecting 9 cycles for the third lookup   fails on that count (``make c0-lookup8-bad``)
at threshold 1
===================================================== ==================================================

The urgent compare on the registered threshold differs from C0's only in
the cycle in which an AGE sets the register. The engine takes an AGE only
when no command is in progress, so no update access is asked in that cycle
and the count's next value is 0, which is under every threshold either way.
By that reasoning the mutant cannot be seen; it was not proved. A trial of
the age-wrap proof's harness (tests/agewrap_miter.sv) on this mutant, with
both copies starting in reset and the added invariant that an AGE never
sets the register while the engine asks, passed the base case to depth 10
but its induction step did not close (UNKNOWN): it needs an invariant on the
engine's command state, which was not written.

The first input was run in a build folder of its own::

    make c0-sim BUILD=<folder> C0_PATCHES="eco/b0_rtl.patch eco/b0_bench.patch eco/c0_bench.patch"

The copies of the RTL were built and run by hand with the flags of the
``sim`` target. The four inputs from the threshold after reset to the
response's last flag were run on ``malformed``, ``aging`` and both ``random``
runs only, before the AGE random run and the lookup test were added; the two
threshold compares were run on the runs that their row names.

Known weaknesses
~~~~~~~~~~~~~~~~

* The bound is checked against the threshold that the model holds when the
  start beat is taken. The saturated cases check the model's threshold
  against fixed numbers, but a command timed elsewhere relies on it.
* The AGE random runs time commands at every threshold, but only 10 and 9
  at threshold 2, whose worst (10 and 11 cycles) never reached its bound of
  12, and seed 1's worst at threshold 7 is 11 cycles against a bound of 20.
  A command at the bound at those thresholds is held by the saturated cases
  of ``aging`` alone.
* ``age`` stops at 7 only where the urgent grant is already made. A count
  that wrapped to 0 there changes no output, so no test can catch it.
  ``make proof-agewrap`` tries to prove that with the equivalence checker on
  the whole table, as mutants 9 and 104 are proved, and ends INCONCLUSIVE
  after about 28 minutes, so that target fails; its bad case (the count in
  steps of two) is NOT-EQUIVALENT, as it must be. ``make
  proof-agewrap-induct`` proves it instead by k-induction in SymbiYosys on
  C0's engine and bank switches against the mutant's, with the rest of the
  table's inputs to them free (tests/agewrap_miter.sv): in the cycle in
  which C0's count stays at 7 and the mutant's wraps, no grant is seen and
  the flag is up, so the bank's switch grants the update and both counts
  load the same value in the next cycle. The proof passes with three
  invariants that it proves too, its cover reaches the wrap, and its bad
  case (steps of two, only the outputs asserted) fails on the outputs.
* The AGE response is checked with the sink always ready, and with it never
  ready around a reset. Other back-pressure is left to the model comparison.
* Thresholds 6 and 7 take updates past the 16 cycles that the specification
  allows B0 (18 and 20 cycles). That is the trade that software chooses.
* At threshold 1 an update takes a lane's slot sooner, so a lane alone at its
  bank can see a lookup leave 8 cycles after it was presented with only three
  lookups in a row (doc/interface.rst, Update latency). The ``lookup8`` test
  holds that case and the streams at 4 and 7 to their counts; other lookups
  are checked against the model.

Layout
------

flow/eco_c0.tcl makes the change on B0's final database, and ``make
c0-layout`` runs it, the incremental detailed routing of flow/eco_route.tcl
and A0's final stage into build/c0/pnr/. The patch finds what it changes by
query: the registers by their names, B0's grant OR and bank hold gates by the
names that B0's patch gave them, and the inverter that feeds the flag's tree
to the sixteen hold gates by walking that tree from ``age[2]``'s output.
runs/10_eco_c0.rst records the run, and ``make c0-equiv-layout`` proves the
routed netlist equal to C0's RTL with the scan enable held low. The same
proof of the routed netlist against B0's RTL fails (not equivalent, with the
four new registers unpaired), as it should.

Sign-off
--------

``signoff/multicast_table_c0.toml`` takes the specification's limits, C0's
copy of ``design.json`` as ``c0-src`` writes it, and C0's netlist and layout
files. It measures power over the first part of the workload run, which is
B0's workload at the reset threshold (up to ``workload_end_ns``). It adds two
goals for the ECO: at most 538 cells moved (1% of B0's 53,883 cells) and a
worst update latency at the reset threshold of 16 cycles over all runs. Its
``[frozen]`` table keeps B0's ports, pins, pin order, outline and clock tree,
with the four new registers as the only change to the tree. Run 60 gave
SIGNOFF PASS on the layout of commit 46d28a2 with ``--record``
(runs/10_eco_c0.rst).
