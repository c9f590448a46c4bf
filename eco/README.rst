Stepping B0
===========

Stepping B0 is a functional ECO on A0. It adds the aging rule of
doc/interface.rst: an update read or write-back that has waited 4 cycles takes
its bank's next slot ahead of the lanes, and the bank's round-robin pointer
holds. A0's RTL, testbench and flow stay as they are, because the A0 database
must still rebuild byte for byte. So B0 lives here as two patches, which make
applies to a copy of the sources in build/b0/src/.

Design
------

The sequencer of the update engine counts the cycles that its access waits in
a 3-bit register ``age``. The count is 0 while the engine asks for nothing,
goes up by one in every cycle that it asks without a grant, and stops at 4.
Because the engine sees a grant one cycle late, and a JOIN or LEAVE write-back
already waits in that cycle (r+1), a grant sets the count to 1 rather than 0.
With ``age`` at 4 the engine raises ``update_urgent``, and the switch of the
selected bank clears all eight won bits, unless its own grant register shows
that it granted the update in the cycle before. With no lane won, the switch
grants the update exactly as in a free cycle, and the pointer mask stays
because it moves only on a lane win.

================= ======================= ============================================
Signal            Where                   Function
================= ======================= ============================================
``age``           ``engine``, register    wait count, 0 to 4
``update_urgent`` ``engine`` output, to   ``age[2]``
                  every bank switch
``hold``          each ``bank_switch``    ``update_select & update_urgent &
                                          ~grant_update``, ANDed into every won bit
================= ======================= ============================================

The ``~grant_update`` term matters in the cycle after an urgent grant. The
count still reads 4 there while the engine asks for the access that it
already has, and without the term the bank would lose that cycle to nobody.
Each switch takes the term from its own grant register rather than from the
engine's OR of all sixteen, and ``age`` reaches 4 only while the engine asks,
so the hold is two gates from registers. That keeps the path into the issue
loop short enough to be patched into A0's layout.

With lookups asking the bank in every cycle, a JOIN whose start beat is taken
in cycle 0 (p = 1) asks for its read from cycle 2 and is read in 6. The
write-back waits from 7 to 10 and is granted in 11, the row is written at the
end of 12, and the acknowledge is presented in 14. A WRITE whose beats are
taken in 0, 2 and 4 is written back in 11 and also acknowledged in 14. A READ
is read in 6 and answered from 9.

Synthesis of the B0 copy adds exactly three registers to A0's, and every other
register keeps its name:

===================================== ============================
Instance in build/b0/synth            RTL register
===================================== ============================
``\engine.age[0]$_SDFFE_PP0P_``       ``engine.age[0]``
``\engine.age[1]$_SDFFE_PP0P_``       ``engine.age[1]``
``\engine.age[2]$_SDFFE_PP0P_``       ``engine.age[2]``
===================================== ============================

The netlist has 32,517 cells and 8,531 flops, against A0's 32,290 and 8,528
(``make b0-synth``). ``make b0-equiv`` proved it equal to the B0 RTL.

Patches
-------

Both patches are unified diffs for ``patch -p1`` from the project root, or
from a copy of it.

================== ================================ =====================================
Patch              Files                            Change
================== ================================ =====================================
``b0_rtl.patch``   ``rtl/update_engine.sv``,        the ``age`` counter and
                   ``rtl/bank_switch.sv``,          ``update_urgent`` in the engine, the
                   ``rtl/switch_cluster.sv``,       hold in each switch, and the wiring
                   ``rtl/multicast_table.sv``       between them
``b0_bench.patch`` ``tb/multicast_table_model.sv``, ``B0_AGING = 1`` in the reference
                   ``tb/multicast_table_tb.sv``,    model, update latency timed in every
                   ``design.json``                  run, the ``aging`` test, and
                                                    ``+test=aging`` as the twelfth run
================== ================================ =====================================

The reference model already carried the aging rule behind ``B0_AGING``, and
the A0 testbench already branched on it in the ``collide`` and ``backtoback``
tests, so the bench patch switches the rule on rather than adding it.

Build
-----

``eco/eco.mk`` is included from the Makefile. Its targets are:

================== ===================================================================
Target             What it does
================== ===================================================================
``b0-src``         copies ``rtl/``, ``tb/`` and ``design.json`` to build/b0/src/ and
                   applies both patches there
``b0-sim``         A0's ``sim`` target on the copy, with the ``aging`` run added, in
                   build/b0/sim/
``b0-synth``       A0's synthesis on the copy, into build/b0/synth/
``b0-equiv``       A0's equivalence check of that netlist against the B0 RTL, in
                   build/b0/equiv/
``b0-function``    sign-off's ``lock``, ``design`` and ``bench`` groups on
                   ``signoff/multicast_table_b0.toml``, into build/b0/signoff_function/
================== ===================================================================

``b0-src`` runs again only when the sum over ``eco/eco.mk``, the patches and
A0's sources changes. It patches a fresh copy with ``--fuzz=0``, so a hunk
whose context has moved stops the build with the patch's own message instead
of landing in the wrong place. It then rewrites ``rtl/rtl.f``, ``tb/bench.f``
and ``design.json`` in the copy to name the files under build/b0/src/, since
synthesis and sign-off look for a path from the project root first and would
otherwise read A0's files. The copy is synced by content, so files that did
not change keep their dates and the simulator and synthesis don't rerun for
them. The SDC and the SRAM model are not copied, because B0 uses A0's.

Testbench
---------

Every run times each command from its start beat to its first response beat
and prints ``FIGURE update_latency_max`` with the worst, which sign-off turns
into ``bench_update_latency_max`` (workload) and
``bench_max_update_latency_max`` (all runs). A command counts only if its
beats were taken at full rate and no other response came between its start
beat and its header. The other ones, such as a WRITE slowed down by the
source or a start beat held behind an error response, are counted as not
timed, because the delay is outside the table. The run fails if a timed
command takes more than 16 cycles, or if one has no response 17 cycles after
its start beat. A command still waiting when the run ends counts with the
cycles it has waited.

The ``aging`` test checks these cases cycle by cycle, besides the model
comparison. Cycle a is the one in which the start beat is taken.

=============================== ========================================== =======
Case                            Expected                                   Latency
=============================== ========================================== =======
JOIN, LEAVE, bank saturated     read in a+6, write-back in a+11, a lane    14
by all eight lanes              in every other cycle, and the lane after
                                each update slot the one it passed over
WRITE, saturated                write-back in a+11 (p = a+5)               14
READ, saturated                 read in a+6                                9
JOIN, LEAVE, WRITE, READ, JOIN  each start beat taken two cycles after     14, 14,
back to back, saturated         the previous response was taken            14, 9, 14
JOIN and LEAVE read at once,    read in a+2, write-back aged in a+7        10
then eight lanes on the bank
JOIN read after two waits,      read in a+4, write-back aged in a+9, so    12
then six lanes on the bank      the count restarts after the read
LEAVE behind five lanes         read aged in a+6, fifth lane in a+7,       11
                                write-back in the free cycle a+8
READ behind three lanes         read in the free cycle a+5, not aged       8
WRITE behind three lanes        write-back in the free cycle a+10          13
JOIN with its bank and another  both banks' lanes granted in every cycle   14
saturated                       but the update's slots on its own bank
=============================== ========================================== =======

These results are from ``make b0-sim`` on this tree. Every run passed.

=================== =================================== ===================
Run                 ``FIGURE update_latency_max``       Other figure
=================== =================================== ===================
workload            14                                  5.593 lookups per
                                                        cycle
collide             14
window              14
readwrite           11
reset               10
malformed           10
backtoback          14
burst               10
bits                10
random, seed 1      14
random, seed 2      14
aging               14
=================== =================================== ===================

The workload offers 0.7 lookups per pipe per cycle, and its 5.593 lookups per
cycle are the same as A0's. A0's own workload run gives 17 for the same
figure, because A0 has no bound.

These broken inputs were run by hand, and each failed as it should:

==================================================== ====================================================
Input                                                Result
==================================================== ====================================================
B0 testbench and model on A0's RTL                   ``aging`` fails: 836,827 mismatches, the first JOIN
                                                     has no response after 17 cycles, and the watchdog
                                                     ends the run with it waiting 7,706 cycles
the grant setting ``age`` to 0 instead of 1          ``aging`` fails with 5,080 mismatches
RTL and model both aging after 7 cycles              ``aging``, ``collide`` and ``backtoback`` fail on the
                                                     16-cycle bound alone, with no mismatch (JOIN takes 20)
B0's RTL against A0's netlist, in the equivalence    not equivalent
job of ``b0-equiv``
a bench patch whose context no longer matches        ``b0-src`` stops: "does not apply to A0's sources"
==================================================== ====================================================

Layout
------

flow/eco.tcl makes the same change on A0's final database, and
``make b0-layout`` runs it, detailed routing and A0's final stage into
build/b0/pnr/. runs/06_eco_b0.rst records what the patch added and moved,
its timing and sign-off, and ``make b0-equiv-layout`` proves the routed B0
netlist equal to the B0 RTL with the scan enable held low.

Sign-off
--------

``signoff/multicast_table_b0.toml`` takes A0's limits, B0's copy of
``design.json`` as written by ``b0-src``, and B0's own netlist and layout
files. It adds two goals for the ECO (at most 533 cells moved, and a worst
update latency of 16 cycles over all runs) and a ``[frozen]`` table against
A0's routed layout, keeping the ports, pins, pin order, outline and clock
tree. The clock tree's only exception is the three age registers, which join
an existing leaf net.

Known weaknesses
----------------

* The hold term joins the issue loop, A0's critical path. In the ECO layout
  its worst path runs from the engine's ``header_group`` registers (through
  the bank decode) into the switches, and the loop's cells on failing paths
  were swapped to a faster threshold flavour to close it (runs/06_eco_b0.rst).
* An aged update takes the slot of a lane even when that lane is alone at the
  bank, and a JOIN or LEAVE does it twice, 5 cycles apart. A lane that
  presents in every cycle then sees lookups of 8 cycles, past the 7 of the
  lookup latency requirement. doc/model_check.rst notes that the
  specification does not say whether an update counts as a bank conflict.
  The testbench checks these lookups against the model only.
* The 16-cycle bound is checked on full-rate packets only. Commands slowed
  down by their source or held behind an error response are outside it, as
  doc/interface.rst (Update latency) says, and the testbench does not time
  them.
* The testbench now has twelve runs, sign-off's maximum, so a new test must
  go into an existing run.
