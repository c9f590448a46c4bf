Runs 14 and 15: stepping B0 by ECO on A0's routed database
===========================================================

Stepping B0 adds the bounded-update rule: an update read or write-back that
has waited 4 cycles takes its bank's next slot ahead of the lanes, and the
bank's pointer holds. The RTL change is eco/b0_rtl.patch, and flow/eco.tcl
makes the same change on A0's final database (run 12's layout, which make
rebuilds byte for byte). ``make b0-layout`` runs the patch, detailed routing
and A0's final stage in about two minutes.

The patch
---------

We can't resynthesize and replace the netlist, so the script builds the
change by hand from cells and finds the A0 nets it needs by their registers'
names:

* three scan flops for ``age`` (named as B0's synthesis names them), on the
  leaf net of the engine's own registers, each put into a different scan
  chain after an engine register, so that the chains stay balanced
  (533 or 534 flops);
* the count logic from ``asking_read``, ``asking_write``, the reset register
  and the 16 ``grant_update`` registers (20 gates);
* per bank, a 5-input AND of ``age[2]`` with the bank decode of
  ``header_group[3:0]``, and a 2-input AND with that bank's own
  ``grant_update`` (32 gates and 4 inverters);
* for each of the 128 lane request registers, an OR (or NOR, behind an
  inverter) of the request with its bank's hold, which takes over every load
  of the request but the register's own hold mux and its scan link. A load is
  sorted by the registers that its logic reaches, so the won logic on the
  lane side is gated too. 775 pins moved to 256 gated nets, one of each
  polarity for each request.

That is 315 cells, more than the specification's "about 60 gates", because the
won bits have no net of their own in A0's flat netlist, so each request gets
its own gate.

New cells start at the middle of the cells that they drive and are legalized
with every A0 cell locked. The patch is then repaired (repair_design and
repair_timing, setup and hold) with every A0 cell and net held, and where the
loop still misses, A0's cells on the failing paths take the SLVT cell of the
same size and pins, which needs no new place or wire. Nets whose pins
changed lose their wires and get new guides, and detailed routing finishes
them.

How the loop closed
-------------------

The first version followed the rule as first written, with the urgent flag
``age[2] & update_request & ~granted`` made in the engine from the OR of all
16 grant registers. Patched but not repaired, it missed by 1,222 ps on
estimated wires::

  Startpoint: switches.bank[0].switch.grant_update$_SDFF_PP0_
  Endpoint: lane[4].lane.queue_count[2]$_SDFFE_PP0P_
    b0_granted_n_0/Y (AND4x1)  b0_granted_n/Y (AND4x1)  b0_granted/Y (INVx1)
    b0_update_urgent/Y (NOR3x1, fanout 16)  b0_hold_11/Y (AND5x1, fanout 16, slew 680 ps)
                              -1222.5   slack (VIOLATED)

The cause is the path: a grant register in the switch cluster, the OR tree,
the engine and back to every switch. Each switch holds its own grant
register, and ``age[2]`` is only ever set while the engine asks, so B0's RTL
was changed to ``update_urgent = age[2]`` and ``hold = update_select &
update_urgent & ~grant_update`` (eco/README.rst). The hold is then two gates
from registers.

A general repair_timing on placement estimates then left -104.6 ps, but
resized 4,892 of A0's cells, which is no ECO, so that try was dropped. With
the patch repaired and A0 held, it missed by 93.5 ps, now from the engine's
``header_group`` registers through the bank decode, because A0's loop logic
behind the gates is slow RVT logic that B0 must share. Swapping the cells of
the failing paths to SLVT closed it: +5.1 ps when aiming at 0, and +28.5 ps
with 263 cells when aiming at +30 ps.

A first layout put all three age flops into one chain. The project's scan
check failed it (536 flops against 533.2 a chain), so each flop now goes into
a chain of its own, and the check passes on all 16 chains.

Results
-------

Run 15 is the whole sign-off of B0 with ``--record`` on the layout of commit
5be2fcb (signoff/multicast_table_b0.toml)::

  PASS  frozen       6 of 6 items passed, 270 s
          note: clock_tree: frozen.except allows 3 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS multicast_table_b0: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

========================================= =============== ===============
Figure                                    A0 (run 12)     B0 (run 15)
========================================= =============== ===============
Setup slack, func, SS                     +134 ps         +73.1 ps
Issue loop slack, SS                      +170.6 ps       +73.1 ps
Hold slack, FF                            +13.6 ps        +13.3 ps
Port register skew (limit 55)             39.7 ps         39.6 ps
Clock latency / skew, SS                  312 / 71 ps     312 / 72 ps
Power at the workload                     80.9 mW         81.0 mW
Static IR drop                            1.11%           1.13%
Placed cells                              53,315          53,883
Cell area                                 7,558 um2       7,612 um2
SLVT share                                0.1%            1.5%
Lookups per cycle, workload               5.593           5.593
Worst update latency, all runs            17 (no bound)   14
========================================= =============== ===============

The loop figures are the worst setup slack at the loop's registers (the
lanes' head and storage registers and the switches' pointers) in sign-off's
SS timing table. In A0 that path starts at a lane's request register. In B0
every loop register's worst path now starts at the hold term's registers::

  Startpoint: engine.header_group[2]$_DFFE_PP_
  Endpoint: switches.bank[9].switch.pointer_mask[5]$_SDFFE_PP1P_
    engine.header_group[2]$_DFFE_PP_/QN     0.4192
    b0_urgent_9/Y (AND5x1_ASAP7_75t_SL)      0.5618
    b0_hold_9/Y (AND2x4_ASAP7_75t_SL)        0.5845
    b0_request_n_3_9/Y (OR2x2_ASAP7_75t_SL)  0.6275
                                        0.0731   slack (MET)

The patch takes 208 ps of that path, from the header register's output to
the gated request. So B0 closes the loop within the 1% budget with 73 ps to
spare, and A0's loop margin (+139 ps at the sign-off of run 09, the layout
before the clock trunk, and +171 ps in run 12) was what let it.

=============================== =========================================
ECO figure (sign-off's frozen)  B0
=============================== =========================================
Cells added                     568 (315 patch, 253 from its repair)
Cells resized                   288 (all to SLVT, same size)
Cells removed                   0
Cells moved                     32 (limit 533, 1% of 53,315 cells and 16
                                SRAMs)
Nets rerouted                   1,516
=============================== =========================================

The 32 moved cells are A0 cells next to the new gates in the switch cluster,
28 of them inverters, shifted by 0.22 um on average and 0.54 um at most. The
patch's setup repair moved them, although A0's cells were held against any
change: the layout tool's repair also shifts cells by a few sites, three of
them here away from the supply rails with the most drop. Legalization moved
none of A0's cells. The flow's own timing on its extraction read +59.0 ps setup
and +19.1 ps hold for B0, against +122.5 and +19.0 for A0, and global
routing estimates read -722.6 ps for the patch before its repair and +42.8 ps
after it.

Checked outside sign-off, on the same layout: the equivalence checker proved
the routed B0 netlist equal to B0's RTL with the scan enable low
(``make b0-equiv-layout``, EQUIVALENT), and ``make checks`` passed on B0's
routed design, the scan shift through all 16 chains among them. Its loop check now starts paths at the hold
term's registers too (the age, the header's bank bits and the grant
registers), and read +94.5 ps for B0 on the final database with placement
estimates, where A0's placed layout reads +125.9 ps as before. That check
timed the final database with an ideal clock and took its start registers by
name; as it now runs (propagated clock, extracted wires, every register that
drives the switches) it reads +59.0 ps for B0 (run 81, runs/12_sram_check_loop.rst). A first proof run compared the routed B0
netlist against A0's sources, because the make call had left the RTL list at
its default, and so failed. ``b0-equiv-layout`` now sets it.

Not done: the age flops hang on the leaf net of the engine's registers, which
was not rebalanced. Setup in B0 rests on 288 SLVT cells on the loop, and the
bank decode from ``header_group``, which changes only between commands, is
timed as a single-cycle path like any other.

Mutant survivor 9
-----------------

Sign-off's mutant draw on B0 (runs 15 and 17) caught 29 of its 30 mutants.
The one left, number 9 of the draw, holds ``reset_register.reset`` at 0 in
the enable of a queue entry's clock gate, the ``| reset`` term of
``entry[i].gate`` in rtl/lookup_lane.sv (lane 6, entry 0 in the draw). The
draw listed it as equivalent, not caught. The term only keeps the gate's
enable known during reset: an entry is written before it is read after every
reset, so dropping it should not show at the ports.

``make proof-survivor9`` proves that. The equivalence checker compares the
module ``lookup_lane`` as written with a copy in which entry 0's term is
removed (the other five entries keep theirs), at all 38 outputs, in its reset
mode: from any two power-ups, with every register that has no reset free in
both designs, after 5 cycles of ``reset`` and with ``scan_en`` held at 0; the
inputs are free after that, later resets of any length included. Five cycles
are the fewest after which every register of the original lane is set by
reset or by the inputs (with four, ``result_bank`` still shows its power-up and
the original fails against itself). Both designs use the kit's clock gate
cell from its Liberty. Outcome: EQUIVALENT, in 12 s. Its bad case,
``make proof-survivor9-bad``, inverts the same term in entry 0 (as the
bench's caught mutant 97 does) and must get a difference: NOT-EQUIVALENT,
at one of the lane's ``head_request`` outputs (which one varies from run to
run).

Limits of the proof: the original is read by synthesis's reference reader and
the mutant by Yosys, since the checker takes word-level cells only on its
golden side; a first reset shorter than 5 cycles is not covered; and the
wider change, the term dropped from all six entries, was left INCONCLUSIVE by
the checker after 5 minutes (no relation between the registers found), so
only the drawn mutant is proved. The design and the draw stay as they are.

Control mutant 104
------------------

The draws' second set, of control logic, lists one more mutant as equivalent
on A0, B0 and the grade: number 104, ``reset_register.reset`` held at 0 as the
condition of the engine's reset branch for ``was_taken`` alone, so that the
register follows ``taken`` (``out_valid & config_out_ready``) through reset.
``out_valid`` is 0 from the first reset edge, so the two can differ for one
cycle at most, and in that cycle ``read_step`` is 0, so ``load_low`` and
``load_high``, the only readers of ``was_taken``, stay 0.

``make proof-control104`` (B0's engine) and ``make proof-control104-a0``
(A0's) prove it: EQUIVALENT at every output of ``update_engine`` after one
cycle of ``reset``, the fewest the checker takes (every reset of the engine
is synchronous and one stage deep, and the original matches itself from one).
The proof is weaker than survivor 9's in one way: the engine holds
``config_out_data``, the header registers and ``beat_data`` through reset by
design and shows them at its ports, so with every unreset register free in
each design the original fails even against itself; the job therefore pairs
the unreset registers' power-up values between the two designs
(``unset_registers: coupled``). The reference's unused x defaults are taken as
free and the mutant's are tied to 0, which can only make the proof fail, not
pass. Its bad case, ``make proof-control104-bad``, drops ``read_step``'s
reset in the same way, and gets NOT-EQUIVALENT at ``config_out_data``. Mutants
95 and 106 of the same set are set aside by sign-off's own rule (they change
only an SRAM's idle pins or unused reads), without a proof of ours.

Runs 16 and 17: the release
---------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
636b3c6 rebuilt both steppings (A0's final DEF and netlist and B0's were the
same files, byte for byte, as those of runs 12 and 15) and ran both
sign-offs with the release bars, the proof of B0's layout and the own checks
on both, in 58 minutes::

  SIGNOFF PASS multicast_table: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS multicast_table_b0: 30 passed; not applicable: antenna,
  rebuilt, levels, faults
  equivalence of B0's layout with its RTL: EQUIVALENT (exit 0)

The record check passed on both (16 of 16 figures within 2% of
runs/signoff.csv), and every own check passed on both routed designs.
``make handoff`` then wrote and read back the views of both steppings
(handoff-check-a0 and handoff-check-b0: PASS).
