Run 60: stepping C0 by ECO on B0's routed database
===================================================

Stepping C0 makes B0's aging threshold a register that the AGE command sets,
1 to 7 cycles and 4 after reset (doc/interface.rst, eco/C0.rst). The RTL change
is eco/c0_rtl.patch on B0's sources, and flow/eco_c0.tcl makes the same change
on B0's final database (run 15's layout, which make rebuilds to its digests in
runs/release.sha256). ``make c0-layout`` runs the patch, incremental detailed
routing and A0's final stage in about two minutes.

The patch
---------

The script finds what it changes by query and builds the change from cells:

* four scan flops, named as C0's synthesis names them: ``threshold[0..2]``
  and ``urgent``. They go on the clock leaf net of the engine's ``age``
  registers and start at the middle of that leaf's 23 registers, and each
  goes into a chain of its own that B0's age flops did not lengthen, after
  the nearest engine register that feeds a scan input directly (chains 7, 5,
  6 and 11);
* the AGE decode from the parser's registers (packet end, the held or the
  beat's opcode, the value's range), the threshold's next value, and a gate
  in front of each of the response register's bits 12 to 19;
* two gates that let ``age[0]`` and ``age[1]`` count on from 4 to 7, and three
  that restart the count at 0 after a grant unless a write-back follows, from
  B0's grant OR;
* the compare of the next count with the next threshold into ``urgent``;
* the flag to the banks: the script walks the tree of buffers and inverters
  that repair built from ``age[2]``'s output in B0 and finds the highest cell
  whose loads are the sixteen bank hold gates alone. That is one inverter
  (``rebuffer35724``), whose input moves to ``urgent``'s output with the same
  polarity, so the routed tree to the banks stays as it was.

That is 73 cells. They are legalized with every B0 cell locked, then repaired
(repair_design, repair_timing for setup and hold) with B0's cells and
untouched nets held. Nets whose pins changed lose their wires and get new
guides, and detailed routing finishes them.

A first trial placed the flops by their logic, like B0's patch, and the
``urgent`` flop landed 60 um from its leaf, beside the flag's subtree. The
leaf's extent grew from 16.7 x 9.7 um to 80.8 x 57.0 um. With the flops
started on their leaf, it stays at 16.7 x 9.7 um with 27 registers. A second
trial, on C0's first RTL, passed everything but C0's own testbench, which
found the count restarting at 1 after a command's last grant
(eco/C0.rst). The layout of run 60 is the third.

Results
-------

Run 60 is the whole sign-off of C0 with ``--record``, on the layout that
commit 46d28a2 builds (signoff/multicast_table_c0.toml)::

  PASS  frozen       6 of 6 items passed, 375 s
          note: clock_tree: frozen.except allows 4 changes
  PASS  equiv        6 of 6 items passed, 446 s
  PASS  coverage     3 of 3 items passed, 889 s
  PASS  gatesim      24 of 24 items passed, 1946 s
  PASS  power        3 of 3 items passed, 2253 s
          note: activity is counted from 0 to 12324.3 ns of the run's 35256.5
  PASS  mutants      2 of 2 items passed, 2929 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS multicast_table_c0: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

========================================= =============== ===============
Figure                                    B0 (run 15)     C0 (run 60)
========================================= =============== ===============
Setup slack, func, SS                     +73.1 ps        +72.9 ps
Issue loop slack, SS (sign-off)           +73.1 ps        +72.9 ps
Issue loop slack, own check               +59.0 ps        +58.9 ps
Hold slack, FF                            +13.3 ps        +13.2 ps
Port register skew (limit 55)             39.6 ps         39.6 ps
Clock latency / skew, SS                  312 / 72 ps     312 / 72 ps
Power at the workload                     80.96 mW        80.97 mW
Static IR drop                            1.13%           1.13%
Cell area                                 7,611.9 um2     7,619.5 um2
Wire length                               1.18 m          1.18 m
SLVT share                                1.5%            1.5%
Lookups per cycle, workload               5.593           5.593
Worst update latency at threshold 4       14              14
Mutants caught, all / control             29 of 30 /      30 of 30 /
                                          20 of 20 (run   20 of 20
                                          56)
========================================= =============== ===============

The own loop check's row is the check as it now runs, with the propagated
clock, extracted wires and every register that drives the bank switches, C0's
urgent flag among them (runs 81 and 85, runs/12_sram_check_loop.rst); as run
for this record it read +94.5 ps for both.

The worst setup path is B0's, from the engine's ``header_group`` registers
through the bank decode and the hold gates into a switch's pointer, and it is
the loop's worst too. The flag's own leg was timed by the flow's timer on
sign-off's parasitics (SS.spef and FF.spef of each run):

================================================ =============== ===============
Path                                             B0 (``age[2]``) C0 (``urgent``)
================================================ =============== ===============
Flag register to the switches, setup at SS       +111.9 ps       +114.4 ps
Flag register to the switches, hold at FF        +151.1 ps       +157.5 ps
Next count and threshold into ``urgent``, SS                     +230.1 ps
Response register bits 12 to 19, setup at SS                     +150.1 ps
================================================ =============== ===============

Power is counted over the part of the workload run that is B0's workload at
the reset threshold, which the bench marks with ``workload_end_ns``. Its
trace is B0's, cycle for cycle, and the 0.01 mW is the four flops and their
gates.

=============================== =========================================
ECO figure (sign-off's frozen)  C0
=============================== =========================================
Cells added                     78 (73 patch, 5 from its repair)
Cells resized                   0
Cells removed                   0
Cells moved                     0 (limit 538, 1% of B0's 53,883 cells)
Nets rerouted                   247 (the patch script dropped the wires of
                                119 nets and made the new ones)
=============================== =========================================

The repair added five buffers and no hold cell:

================== =============== =================================================
Cell               Type            Drives
================== =============== =================================================
``load_slew35798`` BUFx5 (SLVT)    ``rebuffer35724`` (the flag's tree) and the scan
                                   input of ``readback_data[57]``, from ``urgent``
``load_slew35799`` BUFx2           the patch's inverter of ``beat_data[8]``
``load_slew35800`` BUFx2           the patch's inverter of ``beat_data[16]``
``load_slew35801`` BUFx2           the patch's value check
``load_slew35802`` BUFx12f (SLVT)  B0's ``b0_keep_wait`` and the patch's restart
                                   gate, from B0's grant OR
================== =============== =================================================

The update bound at each threshold, from the bench (``aging``, saturated bank)
and the table of doc/interface.rst that the bench holds it to, and the
lookups per cycle of the workload at 1, 4 and 7:

========= ====== ====== ====== ====== ====== ====== ======
Threshold 1      2      3      4      5      6      7
========= ====== ====== ====== ====== ====== ====== ======
Bound     11     12     13     14     16     18     20
Bench     11     12     13     14     16     18     20
Model     11     12     13     14     16     18     20
Lookups   5.569                5.593                5.577
========= ====== ====== ====== ====== ====== ====== ======

The bench figures are ``update_latency_max_tT`` of ``aging`` in run 60 (and
14 for threshold 4 over all runs). The model's are the bounds that the bank
pipeline model proves at each threshold and fails one cycle below
(``make model``, doc/model_check.rst, Stepping C0). The later workload phases draw new random
numbers, so their lookups differ from 5.593 partly by chance.

Release 1.4 rebuilt the same DEF and netlist files from a clean checkout of
46d28a2 and gave SIGNOFF PASS with the release bars (run 66, 30 passed, the
record check 25 of 25).

Checked outside sign-off, on the same layout: the equivalence checker proved
the routed C0 netlist equal to C0's RTL with the scan enable low (``make
c0-equiv-layout``, EQUIVALENT), and the same netlist against B0's RTL was
NOT-EQUIVALENT, with the four new registers unpaired. ``make c0-checks``
passed on the routed design: scan shift through all 16 chains (8,535 flops,
the longest chain 534), reset from an unknown state, lookup latency, SLVT
1.5%, port register skew at both corners, the clock tree, and the loop on
the routed database (+94.5 ps with an ideal clock and start registers by
name, which left out C0's urgent flag; +58.9 ps as the check now runs, run
85, runs/12_sram_check_loop.rst). ``make handoff-c0`` wrote C0's views and read
them back (PASS): hold at FF +4.4 ps on the views' own SDC, against +13.2 ps
at sign-off, the same gap as B0's (doc/integration.rst).

.. image:: 10_eco_c0.png
   :alt: C0's routed layout with the patch's cells marked: 69 gates, 5 buffers and 4 flops by the engine's leaf, none resized or moved

The picture is ``make runs/10_eco_c0.png`` (scripts/eco_picture.py), which
marks each cell of C0's final DEF that B0's does not have, or has with
another cell type or place.

Not done: the random runs never change the threshold, so random traffic at
thresholds other than 4 comes from the workload's two later phases alone,
and thresholds 2, 3, 5 and 6 are seen on the saturated bank only. Coverage
misses the invalid-group status, as in B0, because every group has a bank.
The lookup that leaves 8 cycles after it was presented under update traffic
(doc/interface.rst, Update latency) is checked against the model only.
