Protocol models
===============

Two protocols of the table are checked in Murphi before the RTL exists: the
messages at its edges (the lookup credit link and the configuration stream) and
one bank's pipeline against the update engine. Both models advance one clock
cycle per rule firing, so every register of the specification is a state
variable and every cycle number in ``doc/interface.rst`` can be checked as
written. rumur turns each model into a C verifier, which is compiled with
``gcc -O2 -mcx16`` and explores every reachable state with 4 threads.

``make model`` installs rumur if it is missing, builds and runs every entry of
``MODEL_RUNS`` in ``model/model.mk``, and fails if a run that must pass finds an
error, if a run meant to fail passes or fails for another reason, or if any run
takes more than 300 s. Constants are set per run by rewriting their line in a
copy of the model under ``build/model/``, where the C file, the verifier and its
log (with the full trace of any error) are kept. Fields that carry nothing in a
state (an empty stage, an idle command, a queue slot beyond the fill level) are
undefined, so they don't split states.

Credit link and configuration stream
------------------------------------

``model/config_link.m`` has one rule, the clock, whose parameters are the inputs
of that cycle: ``rst_n``, a lookup sent, a lane head granted, a packet offered
by the source, the end of a command and ``config_out_ready``.

On the lookup side the ingress counter starts at 8, the lookup crosses the pin
register into a lane of at most 8 entries, and a grant returns a
``lookup_credit`` pulse in the next cycle. The table and the counter are reset
by the same ``rst_n``.

On the configuration side the source offers six kinds of packet, which between
them reach every framing rule:

========= ============ ==========================================================
Kind      Beats sent   Table's view
========= ============ ==========================================================
ONE       1            a one-beat command (JOIN, LEAVE), one-beat response
READ      1            READ, three-beat response
WRITE     3            WRITE, one-beat response
LONG      2            a one-beat opcode with a second beat, status 2
CUT       1            a WRITE header alone, ended by the next start beat or a
                       later last beat, status 2
STRAY     1            a last beat without start, discarded while hunting
========= ============ ==========================================================

The table side has the ready register with the specification's rule, the input
register (a beat is processed one cycle after it is taken), the parser with its
header and beat count, the held start beat, the command engine and the
``config_out`` register with the gap cycle between beats. A command runs for
any number of cycles, because the bank's timing is the other model's concern.
Only the table is reset by ``rst_n``. The source and the receiver carry on
through it.

The receiver keeps a scoreboard of the commands whose start beat was taken.
Every command that is open in a cycle from t to u is marked as droppable.

========================== ====================================================
Check                      How
========================== ====================================================
credits conserved          counter + pin register + lane + pulse in flight = 8
unexpected credit          a pulse reaching a counter at 8 is an error
unexpected lookup          a lookup written into a full lane is an error
no beat lost or repeated   beats taken less beats processed = input register
                           + held beat, and a processed beat must be owed
no beat while busy         ready is never high while the engine runs or a beat
                           is held, and a beat never arrives at a busy parser
one beat in two cycles     no beat is taken in the cycle after one was taken
responses                  each header must match the oldest open command,
                           after droppable ones, and a tail beat needs a header
answered once              a live command can't be skipped, cut or answered
                           twice
liveness                   from every state, all live commands can be answered
                           and the counter can get back to 8
deadlock                   rumur's stuttering check
========================== ====================================================

The model leaves out the data and opcode fields, the status codes 1 and 3 (they
behave like status 2 here), idle cycles inside a source packet, and the hold of
``config_out_start`` and ``_last`` while valid is low (they are don't care in
the model). Sequence numbers count modulo 4 and at most three commands can be
open at once.

Bank pipeline
-------------

``model/bank_pipeline.m`` is one bank with 2 lanes, 2 rows and 2 ports (a row
is a 2-bit bitmap). Each lane holds 2 lookups from presentation to grant, and
the two lanes together can still keep the bank asked in every cycle. Every cycle the
rule chooses a lookup (none, row 0 or row 1) per lane, a new command when the
engine is idle, and ``config_out_ready``.

The rule follows the pipeline stage by stage:

===== ===================================================================
Stage What it does in the model
===== ===================================================================
L2    round robin among the lane heads, the update access below them, and
      in B0 an update that has waited 4 cycles (in C0 ``AGE_LIMIT``
      cycles) ahead of them with ``ptr`` held
L3    SRAM address. The write-back writes the pending row at the end of
      this cycle (w+1) and clears its valid
L4    read data, replaced by the pending row when it is valid for the
      same row. An update read loads the pending row here (r+2)
L5    output register, then the egress slice in g+4
===== ===================================================================

The command timing is the specification's. JOIN and LEAVE ask for the read from
p+1, their write-back asks from r+1 and may be granted from r+2, and the
acknowledge comes in w+3. WRITE holds its row from the end of p+1 and asks from
p+2. READ puts the row it read into the pending row, presents the header in
r+3 and each data beat two cycles after the previous one was taken, and clears
the pending row's valid in the cycle its last beat is taken. The next command
ends its packet at the earliest three cycles after the last response beat was
taken.

A ghost copy of the table (``arch``) changes at each command's point of change
(r+1 for JOIN and LEAVE, p for WRITE), and every lookup carries the value of its
row at its grant down the pipeline.

============================ ===================================================
Check                        How
============================ ===================================================
lookup data                  the L4 result equals the row at the grant
lane order                   results leave each lane in the order presented
                             (2-bit tags)
one access per cycle         at most one grant per cycle
no lost cycle                a cycle in which a lane asks and nothing is
                             granted is an error (added for C0)
pending row ownership        a command never loads the pending row while it is
                             valid, the write-back always finds its own row
READ beats                   the data beats find the row still pending
SRAM                         outside a command's window the SRAM equals ``arch``
B0 latency                   from start beat to first response beat, with the
                             beats of a WRITE at full rate
A0 starvation                with the bank asked in every cycle (an ``assume``
                             after two cycles of warm-up), no update is granted
                             and a cover shows an update waiting 4 cycles
deadlock                     rumur's stuttering check
============================ ===================================================

Commands go to row 0 only. The rows are symmetric, so a command on row 1 with
lookups on both rows is the same case with the labels swapped. The model leaves
out reset, invalid groups, other banks, the credit loop (a lane simply has room
or not) and the response contents apart from their timing. Rumur's liveness
pass proved about 2,500 states a second out of 9.4 million and was stopped
after 5 minutes, so progress is shown by the B0 latency assertion and the
deadlock check instead.

Runs
----

All figures are from one ``make model`` run of the files before C0's runs were
added, on the 15-core machine with 4 threads. Stepping C0 gives those of the
run with them.

========================= =============================== ========= =========== ======
Run                       Constants                       Expected  States      Time
========================= =============================== ========= =========== ======
config_link                                               pass      61,508      6 s
config_link_async_sender  ``SENDER_SYNC_RESET=false``     credits   14          0 s
config_link_eager_ready   ``READY_WAITS=false``           busy      116         0 s
bank_b0                   ``AGING=true, UPDATE_BOUND=14`` pass      8,694,528   163 s
bank_b0_bound13           ``AGING=true, UPDATE_BOUND=13`` latency   4,848,272   67 s
bank_b0_no_forwarding     ``FORWARD=false``               wrong row 9,254       0 s
bank_a0                   ``AGING=false``                 pass      12,810,336  222 s
bank_a0_saturated         ``AGING=false, SATURATE=true``  pass      19,641      0 s
bank_b0_saturated         ``AGING=true, SATURATE=true``   starves   189         0 s
========================= =============================== ========= =========== ======

The runs that are expected to fail show that each kind of check can fire, and
their traces are testbench cases. Their state counts are those explored when
the first error stopped the threads, so they change from run to run. The whole
``make model`` took 8 minutes 5 seconds then. Setting ``MODEL_TIMEOUT=5`` on the
command line was seen to fail the target with a time-out, and so was a run that
expected an error and found none. ``bank_b0`` proves a bound of 14 cycles,
which meets the requirement of 16 with two cycles in hand, and
``bank_b0_bound13`` shows that 14 is reached.

Findings
--------

Neither model found an error in the specification's rules as written. Three
results need attention.

The ingress counters must be reset on the registered ``rst_n``. If a counter
takes ``rst_n`` directly, it leaves reset one cycle before the table. A lookup
sent in cycle u is then dropped by the table and its credit is lost for good
(``config_link_async_sender``, 14 states). By reasoning, a reset of one cycle
fails at the other edge too, because the pulse for a grant in t arrives in t+1
at a counter that is already back at 8. That trace was not produced, since the
verifier stops at the first error.

In A0 an update never completes while both lanes keep its bank asked
(``bank_a0_saturated``). The cover shows an update waiting 4 cycles, and a
one-off copy of that run with a cycle counter (not part of ``make model``)
covered a read waiting 30 cycles. The specification accepts this for A0. B0
ends it (``bank_b0_saturated``).

In B0 no command takes more than 14 cycles from its start beat to its first
response beat (``bank_b0``), and a full-rate WRITE reaches 14
(``bank_b0_bound13``). The READ figure of 9 cycles was not checked on its own.

Testbench cases
---------------

Cycle 0 is the cycle in which the command's start beat is taken, and lookups go
to one bank.

================= ==============================================================
Case              Scenario and expected result
================= ==============================================================
credit reset      Hold ``rst_n`` low in cycles 10 to 13 and present a lookup on
                  lane 0 in cycles 10 and 14. Both are dropped, and the ingress
                  counter reads 8 in cycle 15 with no ``lookup_credit`` pulse
                  after cycle 11. Repeat with ``rst_n`` low in cycle 10 only and
                  a lookup granted in cycle 10. The pulse in cycle 11 must not
                  raise the counter above 8.
eager ready       Send a one-beat JOIN taken in cycle 0. ``config_in_ready``
                  must stay low until the cycle after its acknowledge is taken,
                  and a beat offered meanwhile must wait.
B0 WRITE latency  WRITE beats taken in cycles 0, 2 and 4 (p = 5), lookups of the
                  same bank presented in cycles 5 to 8 so that a lane asks in
                  cycles 7 to 10. The write-back is granted in 11, the row is
                  written at the end of 12 and the acknowledge is presented in
                  14.
forwarding        JOIN of port 0 taken in cycle 0 (p = 1), lookups of the same
                  group presented on lanes 0 and 1 in cycle 1. The read is
                  granted in 2, lane 0 in 3 (r+1) and lane 1 in 4, the
                  write-back in 5. Both results (cycles 7 and 8) have port 0
                  set although the SRAM held the old row when they read it.
A0 starvation     In A0, both lanes present lookups of the JOIN's bank in every
                  cycle from cycle -2. No read is granted and ready stays low
                  while they last. Once the lanes go quiet, the read is granted
                  in the first free cycle f and the acknowledge is presented
                  in f+5.
B0 saturation     The same load in B0. The read is granted in 6, the write-back
                  in 11 and the acknowledge is presented in 14.
================= ==============================================================

Points the models had to settle
-------------------------------

=============================== ================================================
Specification                   Assumed by the model
=============================== ================================================
Credits, "the same ``rst_n``"   the counters register ``rst_n`` like the table,
                                so they are reset at the end of cycles t+1 to u
Ready, busy                     a packet that ends in cycle c makes c busy, and
                                the held beat counts as busy until processed,
                                that cycle included
Commands, B0 waiting            a wait counts every cycle asked and not
                                granted, r+1 included, and the update wins when
                                the count is 4
Commands, READ                  the row read by a READ stays in the pending row
                                until its last beat is taken
Update latency, WRITE           the start beat is taken 4 cycles before the
                                last beat
Bank arbitration, ``ptr``       with 2 lanes the pointer counts modulo 2
=============================== ================================================

The lookup latency requirement (7 cycles without a bank conflict) is not
modelled. In B0 an aged update takes the slot of a lane that is alone at its
bank, and a JOIN does it twice, 5 cycles apart. A lane presenting in every cycle
then has lookups of 8 cycles. Whether an update counts as a bank conflict is
not stated.

Stepping C0
-----------

C0 makes B0's aging threshold a register of the engine, 1 to 7 and 4 after
reset, which the AGE command sets (eco/C0.rst). The bank model takes it as the
constant ``AGE_LIMIT``: an update access that asks is granted ahead of the
lanes, with ``ptr`` held, in the cycle in which its wait count reaches
``AGE_LIMIT``. B0 is C0 at 4. B0's count stopped at 4 and its flag was
``age[2]``, C0's count stops at 7 and its flag is ``age >= threshold``, and the
two give the same flag at 4.

The model's ``waited`` was held against C0's RTL as ``make c0-src`` patches it
(``update_engine.sv`` and ``bank_switch.sv`` in build/c0/src/rtl/, the RTL of
commit 46d28a2), cycle by cycle and for any threshold t, with p, r and w as in
Bank pipeline:

========= ================================================= ================================
Cycles    RTL                                               Model
========= ================================================= ================================
p+1 to r  ``age`` is 0 in p+1 and counts each cycle not     ``READ_ASK``, ``waited`` from 0,
          granted, and the switch holds its lanes while     and the update wins when it is
          ``age >= t``                                      ``AGE_LIMIT``, where it stops
r+1       the engine sees the grant and still asks, and     ``WB_FIRST`` (JOIN, LEAVE) or
          ``~grant_update`` masks both the hold and the     ``SEND`` (READ): no update asks
          update's grant                                    and the lanes arbitrate
r+2 to w  JOIN and LEAVE: ``age`` restarts at 1 in r+2,     ``WB_ASK``, ``waited`` 1,
          because a write-back follows the grant            counted in ``WB_FIRST``
p+2 to w  WRITE: ``age`` is 0 in p+2 (``commit`` in p+1)    ``WB_ASK`` after ``HOLD``,
                                                            ``waited`` 0
w+1       as r+1                                            ``WB_DONE``, no update asks
r+2, w+2  after a READ's read or a write-back: ``age``      no hold
          restarted at 0 by the grant, so the flag is off
others    no request in the cycle before, ``age`` 0         no hold
========= ================================================= ================================

The RTL's count goes on to 7 and the model's stops at ``AGE_LIMIT``, which gives
the same flag. The threshold can't change while an update asks: an AGE is a
packet like any other, no beat is taken from a command's packet end until its
last response beat is taken, so ``threshold_set`` falls in a cycle with no
request and a count of 0, and the new value holds for the whole of the next
command. Each run therefore fixes the threshold. This is read from the RTL and
not checked by the model, which has no AGE command.

The model needed no change for that RTL beyond the threshold. C0's first RTL
restarted the count at 1 on every grant, so at threshold 1 the flag still
stood in r+2 of a READ and in w+2 of a write-back, where nothing asks, and the
switch's hold, which does not look at the request, kept the bank's lanes off in
a cycle that nobody got. The model found it with the new check ``no lost
cycle``, on that RTL, as C0's testbench did (eco/C0.rst, Results). The RTL now
restarts the count at 0 when no write-back follows. ``STALE_AGE=true`` puts
the first RTL back in the model for ``bank_c0_t1_stale_age``, whose trace is:
a JOIN taken in 0 on a free bank is read in 2 and written back in 4, the first
cycle it may be, a lane asks the bank from 6, and nothing is granted in 6
(w+2). A Verilator probe of C0's RTL with all eight lanes on the bank (a
one-off testbench, not kept) showed the same cycle on the first RTL for each
kind (JOIN and LEAVE w+2 = 7, WRITE w+2 = 10, READ r+2 = 5) and none on the
present RTL at any threshold.

``KEEP_LATENCY=false``, set in every C0 run, forgets the latency count once
the first response beat has been checked. Only that check reads it,
so states that differ in the count alone are merged and no result changes:
``bank_c0_t4`` is ``bank_b0`` with it, and explores 5,410,624 states against
8,694,528. Without it ``bank_c0_t7`` explored 14,868,096 states in a one-off
run, 1.7 times ``bank_b0``'s, which would leave little of the 300 s. B0's and A0's runs keep the count, and explore
the same states as before. The ``no lost cycle`` check is made in every run of
the bank model, and holds in A0, B0 and C0.

Each threshold has a run that proves the bound at it and a run with a bound one
lower that must fail on the latency assertion. The figures are from one ``make model`` run on 22
December 2026 from 02:05 UTC, of the working tree of commit aaf85e7 with the
model files of this section, on the 15-core machine with 4 threads, while other
jobs kept it loaded (load average 8 to 10):

===================== ============= ============ ========= =========== ======
Run                   ``AGE_LIMIT`` Bound        Expected  States      Time
===================== ============= ============ ========= =========== ======
bank_c0_t1            1             11           pass      2,828,224   50 s
bank_c0_t1_bound10    1             10           latency   957,168     9 s
bank_c0_t1_stale_age  1             11           lost      2,178       0 s
bank_c0_t2            2             12           pass      3,607,104   71 s
bank_c0_t2_bound11    2             11           latency   201,025     2 s
bank_c0_t3            3             13           pass      4,490,432   78 s
bank_c0_t3_bound12    3             12           latency   1,965,236   22 s
bank_c0_t4            4             14           pass      5,410,624   97 s
bank_c0_t4_bound13    4             13           latency   3,540,540   51 s
bank_c0_t5            5             16           pass      6,450,624   112 s
bank_c0_t5_bound15    5             15           latency   5,364,076   87 s
bank_c0_t6            6             18           pass      7,610,432   134 s
bank_c0_t6_bound17    6             17           latency   3,115,232   43 s
bank_c0_t7            7             20           pass      8,890,048   159 s
bank_c0_t7_bound19    7             19           latency   6,433,408   103 s
===================== ============= ============ ========= =========== ======

The same run repeated the runs of the table in Runs with the same verdicts,
and the runs that pass with the same state counts, ``bank_b0`` in 188 s and
``bank_a0`` in 245 s. The whole ``make model`` took 26 minutes 21 seconds.

The bound at each threshold, with the worst case of each kind of command:

========= =========== ===== ==== ======= ====================================
Threshold JOIN, LEAVE WRITE READ Bound   Trace of the run at bound - 1
========= =========== ===== ==== ======= ====================================
1         8           11    6    11      WRITE, 11 cycles
2         10          12    7    12      WRITE, 12 cycles
3         12          13    8    13      WRITE, 13 cycles
4         14          14    9    14      WRITE, 14 cycles (a JOIN in an
                                         earlier run)
5         16          15    10   16      JOIN, 16 cycles
6         18          16    11   18      JOIN, 18 cycles
7         20          17    12   20      JOIN, 20 cycles
========= =========== ===== ==== ======= ====================================

The bounds are 6+2t for JOIN and LEAVE, 10+t for WRITE and 5+t for READ, so a
WRITE is the worst case below 4, both are at 4, and JOIN and LEAVE are above
it. The runs of ``make model`` prove the bound column and show it reached. The
columns per kind come from one-off copies of the model with a bound per kind
(not part of ``make model``): one run per threshold proved all three, and one
run per kind and threshold with that kind's bound one lower failed on that
kind at that figure. The Verilator probe gave the same figures with all eight
lanes on the bank. The read of a JOIN at the bound is granted in 2+t, its
write-back in 3+2t and the acknowledge is presented in 6+2t; a WRITE's
write-back is granted in 7+t and a READ's read in 2+t.

Two results need attention. At threshold 1 a JOIN's write-back is urgent in
the first cycle in which it may be granted (r+2), so under load a JOIN takes
r and r+2 and the lanes get r+1 between them. And the bound is reached
whenever a lane asks the bank in each cycle that an access waits: one lookup
at a lane head in each of those cycles is enough, and every failing trace has
two lanes taking turns with one lookup each, not a saturated bank.

The C0 runs leave out, besides what the bank model leaves out for B0, the AGE
command itself (its check, status 4 and response, which the configuration
stream model does not know either), a change of threshold between the
commands of a run, and reset's return to 4. The bounds per kind are from
one-off runs. The model shows the bound per command and not the lookup
latency, which the threshold changes too (the design review's rows for C0).
