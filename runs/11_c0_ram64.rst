Runs 67 to 71: C0 with two 256x64 SRAMs a bank
===============================================

The level ``multicast_table_c0_ram64`` is C0's RTL with each bank's table
SRAM built from two ``fakeram_256x64`` (rtl/table_sram_2x64.sv: bits 0 to 63
in ``low``, bits 64 to 127 in ``high``, enabled, addressed and written
together), synthesized at 900 MHz and laid out in full in build/c0_ram64
with B0's outline and pins (doc/plan.rst, C0 with two 256x64 SRAMs a bank).
``make r64-layout`` builds it with ``flow/settings_c0_ram64.tcl`` on top of
A0's settings. Synthesis gives 32,487 cells with 8,535 flops, 160 clock gates
and 32 SRAMs. The plan's estimates of both arrangements are in
runs/11_sram_arrangement_estimate.txt (scripts/sram_arrangement.py).

Trials at global route
----------------------

Both arrangements were laid out through global route with the level's
settings (the split one with ``flow/settings_c0_ram64_split.tcl``). Setup is
at SS and hold at FF on global-route estimates after repair, overflow is in
gcell edges over the adjusted capacity after repair (all with free tracks),
area is that of the standard cells, and the crossbar is every net from the
banks' read registers to the next registers (scripts/crossbar_wire.py, half
perimeter on the global-route DEF).

===== ================================ ======= ====== ======== ====== ======== ====== ========== ======
Run   Arrangement                      Setup   Hold   Overflow Cells  Area um2 Hold   Crossbar   Nets
                                                                                cells  HPWL mm    across
                                                                                                  centre
===== ================================ ======= ====== ======== ====== ======== ====== ========== ======
60    C0, one 256x128 a bank (final)   +72.9   +13.2  n/a      53,961 7,619.5  8,346  278.0      n/a
                                                                                      (routed)
67    (a) stacked in B0's columns      +32.8   +14.5  75       46,509 6,892.5  1,702  225.3      974
68    (b) split by bits, west and east +15.0   +20.5  8,275    48,083 7,255.4  5,383  110.9      119
69    (a) with the clock taps held on  +23.4   +20.4  105      46,821 6,942.0  1,960  225.8      974
      the centre line (adopted; cells,                                                (final)
      area, crossbar: final DEF)
===== ================================ ======= ====== ======== ====== ======== ====== ========== ======

What the trials showed:

* (b) halves the crossbar's wire (110.9 mm against 225.3) and takes it off
  the centre line (119 nets across it against 974), as the plan estimated,
  but it moves each bank's address, write data and read data to two columns
  half the die apart: 5,607 of its 5,898 overflowing horizontal edges sit
  between x 160 and 270 um, where every bank's request and the update
  engine's reads cross, and its hold repair put in 5,383 cells. It is not
  routable as it stands.
* (a) keeps B0's column per bank, so a bank's two SRAMs sit 0.288 um apart
  with their pins on the same edge, and it needs no new channel. Its
  overflow of 75 edges is local, with free tracks, and the detailed router
  cleared it (run 67 routed: +87.0 ps at SS, +19.7 ps at FF, no DRC).
* Run 67's clock tree check failed: legalization had put the taps of pairs
  2 and 3 a row above the centre line (y 73.17 um). Run 69 holds the taps on
  the centre line (``clock_taps_fixed 1``), and the check passes.

Run 69: the layout
------------------

Run 69 is run 67's settings with the taps held (``flow/settings_c0_ram64.tcl``
at commit 061aaba), routed in detail: +42.0 ps at SS and +14.6 ps at FF on
the flow's own routed timing, no DRC. It was built again from an empty build
folder with commit 061aaba's files and gave the same figures to the digit
(46,821 cells, the same slacks, crossbar and unit distances); the figures
below come from that build.

Run 71: sign-off
----------------

Run 71 is ``make r64-signoff SIGNOFF_ARGS=--record`` on run 69's layout
(signoff/multicast_table_c0_ram64.toml, 19 minutes)::

  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        4 of 4 items passed
  ERROR frozen       0 of 1 items passed
        error run: .../frozen/start.v holds no cell in multicast_table
  SIGNOFF FAIL multicast_table_c0_ram64 (not signed off): 28 passed;
  failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every check but the frozen one passed. The frozen check read its start DEF
with this level's views alone: C0's final DEF names ``fakeram_256x128``,
which this level does not have (ODB-0092 in a trial), and the frame of
that DEF without components, tried in run 71, gave a start netlist without
cells, which the check refuses. The item then stood in signoff/pending with
a reason starting ``tool:``, and ``make r64-frozen-pins`` stood in: it holds
the die and all 1,949 pins (net, direction, layer, shape and place) of run
69's DEF to C0's final DEF, PASS, and its bad case (one pin moved) fails.
runs/signoff.csv gained the level's 24 figures from run 71.

Run 72: sign-off with the frozen check
--------------------------------------

The frozen check also takes its start as an OpenROAD database, which it
reads without loading LEF, so the masters must be inside it. A database
of C0's final layout written by the router's own tool was refused
(``incompatible database schema revision 0.139 > 0.129``: its databases
are newer than sign-off's reader), and one written by openroad from C0's
final DEF with the 256x128 SRAM's LEF (flow/def_to_db.tcl, 199,558
instances, 16 of them SRAMs, 1,949 ports) was read, and the check passed
its four items (ports, pins, pin_order and outline, 0 changes each). That
start is now the level's (``make`` writes build/c0_ram64/frozen_start.odb
from C0's final DEF), the pending row is gone, and ``make
r64-frozen-pins`` stays as an own check beside it.

Run 72 is ``make r64-signoff SIGNOFF_ARGS=--record`` at commit 286e052 on
the same layout, built again from an empty build folder (26 minutes with
the start's database)::

  PASS  frozen       4 of 4 items passed
  PASS  goals        4 of 4 items passed
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS multicast_table_c0_ram64: 29 passed; not applicable:
  antenna, rebuilt, levels, faults, record

runs/signoff.csv came out byte for byte as run 71 left it, so every figure
of run 71 below stands for run 72 too. The frozen check's own figures
(cells added 9,398, removed 16,522, resized 23,297, moved 37,452, nets
rerouted 64,319 against C0) count the new layout's differences from C0's
and judge nothing, since only ports, pins, pin order and outline are
kept.

Figures against C0 (run 60) and the new layout of B0 (run 40). Runs 40 and
60 are those runs' records (runs/08_b0_power_area.rst,
runs/10_eco_c0.rst); run 71's are sign-off's unless the row names a script.

============================================= ============= ============= =============
Figure                                        B0 new layout C0            Two 256x64
                                              (run 40)      (run 60)      (run 71)
============================================= ============= ============= =============
Setup slack, func, SS                         +84.5 ps      +72.9 ps      +54.2 ps
Issue loop, sign-off (worst path of block)    +84.5 ps      +72.9 ps      +54.2 ps
Issue loop, own check on the final database   +68.1 ps      +58.9 ps      +42.0 ps
Hold slack, FF                                +20.4 ps      +13.2 ps      +14.8 ps
Setup slack, shift, SS                        +4.55 ns      +4.62 ns      +4.59 ns
Port register skew (limit 55)                 44.0 ps       39.6 ps       39.1 ps
Power at the workload                         79.31 mW      80.97 mW      145.33 mW
  of which SRAMs                              65.83 mW      65.9 mW       131.04 mW
  of which standard cells                     13.48 mW      15.1 mW       14.30 mW
Static IR drop, worst rail                    1.01%         1.13%         1.71% (12.0 mV)
Standard cell area (goal 7,150)               6,940.6 um2   7,619.5 um2   6,942.0 um2
Placed cells                                  46,527        53,961        46,821
SLVT share                                    0.4%          1.5%          0.6%
Hold cells                                    1,746         8,346         1,960
Wire, all signal nets (routed)                1,175.8 mm    1,183.6 mm    1,167.3 mm
Wire, response crossbar (routed)              285.8 mm      278.0 mm      239.3 mm
Lookups per cycle, workload (goal 5.5)        5.593         5.593         5.593
Worst update latency at threshold 4 (goal 16) 14            14            14
============================================= ============= ============= =============

The own loop check's row is the check as it now runs, with the propagated
clock, extracted wires and every register that drives the bank switches, the
urgent flag among them (runs 83, 85 and 86, runs/12_sram_check_loop.rst); as
run for this record it read +96.8, +94.5 and +76.0 ps.

The worst path is the issue loop, as in C0::

  slack max setup  0.054172  lane[7].lane.queue_count[2]$_SDFFE_PP0P_/D
                             from engine.header_group[0]$_DFFE_PP_/QN

The loop is 18.7 ps tighter than C0's and 30.3 ps tighter than run 40's,
with 54 ps to spare. The update engine's registers sit 146.1 um (worst
205.4) from the banks they serve; that distance was not measured on runs 40
and 60, so the cause of the loss is not shown here.

IR drop (sign-off's ir group, typical, 4 mW for each of the 32 SRAMs): VDD
drops 11.95 mV (1.71%) at worst, at ``bank[3].bank.sram.high`` (x 113.3, y
104.5 um), and VSS rises 11.65 mV (1.66%) at ``bank[11].bank.sram.high`` (x
316.6, y 104.1 um), both at upper SRAMs of the stack, as in run 67's trial
sign-off. Both are within the 2.5% limit with the straps of the plan's Power
table.

Power and area by group (``scripts/power_groups.py`` on run 71's folder and
run 69's DEF):

======================== ======= ========= =========
Group                    Cells   um2       mW
======================== ======= ========= =========
SRAMs                    32      n/a       131.037
Clock tree buffers       916     171.9     4.322
Clock gates              160     42.0      0.161
Registers                8,535   3,140.6   5.584
Hold cells               1,960   129.1     0.177
Other buffers, inverters 17,875  1,106.1   2.420
  of which repair        11,315  742.7     1.720
  buffers (rebuffer*)
Combinational logic      17,375  2,352.4   1.633
Standard cells in all    46,821  6,942.0   14.296
======================== ======= ========= =========

Cells by kind (``scripts/cell_mix.py``): C0's run 60 DEF has 8,535 flops,
160 clock gates, 17,575 logic cells, 18,611 other buffers and inverters,
8,346 hold buffers and 734 clock buffers; run 69 has 8,535, 160, 17,375,
17,875, 1,960 (37 hold buffers and 1,923 delay cells) and 916. The hold
cells (``scripts/hold_sinks.py``) drive 754 output ports, 364 scan inputs,
254 functional D pins, 162 other logic pins, 156 scan enables and 6 SRAM
inputs, against C0's 8,346 that mostly pad scan links. The clock tree has
182 more buffers than C0's for its 32 SRAM clock pins, each on its own leaf
buffer.

Hold at the SRAMs' inputs (review row M2): ``make r64-sram-hold``
(scripts/sram_hold.tcl, OpenSTA at FF in func mode on run 69's routed
netlist with the FF parasitics of run 72's sign-off folder) times all 74
inputs but the clock of each of the 32 SRAMs and writes the worst of each
SRAM to runs/11_c0_ram64_sram_hold.txt. Against the 63 ps that the SDC now
requires (the SRAM check derate, runs/12_sram_check_loop.rst; the table was
rewritten from run 86's sign-off folder) the worst is +29.0 ps, at
``bank[15].bank.sram.low/we_in`` from the switch's ``grant_write``, then
+29.5 ps at ``bank[4].bank.sram.high/addr_in[6]`` from ``grant_row[6]``;
the best SRAM's worst is +69.3 ps and the median +53.4 ps, each 5.0 ps below
the figure against the 58 ps of runs 71 and 72. The worst pin is
an address pin in 14 SRAMs, a write enable in 8, a write data pin in 8 and
the chip enable in 2. Each of the 32 figures equals, to 0.1 ps, the worst
SRAM-input hold slack in sign-off's own per-endpoint table of run 86
(timing/func/FF/sta.tsv), and C0's worst is +22.6 ps (run 85; +27.6 ps
against 58 ps in run 60). An earlier
version of this record quoted +127.1 ps from sign-off's report of its worst
paths, which lists only 14 of the SRAMs; that figure was not the worst.
``make r64-sram-hold-bad`` names the 256x128 SRAM, of which the netlist has
none, and fails.

Unit distances (``scripts/unit_distance.py --macro fakeram_256x64`` on run
69's DEF, as in run 54: each register's distance to the nearer of its bank's
two SRAMs' pin edge, its lane's ingress pins or its egress place's pins, in
um, mean / worst):

========== ================ ================
Unit       C0 (run 60)      Run 69
========== ================ ================
Banks      42.0 / 172.2     54.8 / 192.9
Lanes      43.5 / 259.6     53.2 / 239.1
Egress     13.6 / 65.8      24.2 / 124.0
Engine     n/a              146.1 / 205.4
Switches   n/a              13.0 / 38.9
========== ================ ================

The banks' registers are 12.8 um farther from their SRAMs on average, as a
bank's 128 read registers now serve two pin edges 42 um apart in height, and
the egress places' registers 10.6 um farther from their pins: egress 0 and 7
(57.0 and 72.0 um) are the outliers, at the corners where the crossbar
enters from the outer columns.

Checked outside sign-off on run 69's files: ``make r64-equiv-layout``
proved the routed netlist equal to the level's RTL with the scan enable low
(EQUIVALENT); ``make r64-checks`` passed (scan shift through all 16 chains,
8,535 flops, the longest chain 534; reset from an unknown state; lookup
latency; SLVT 0.6%; every port register within 55 ps of the mean at both
corners; the clock tree with 8 taps on the centre line and every SRAM on its
gates' leaf buffer below its pair's tap; the loop at +76.0 ps with an ideal
clock and start registers by name, +42.0 ps as the check now runs, run 86);
``make
r64-check`` (the floorplan, 33 items) passed and ``make r64-check-bad``
failed on its bad input as it should; ``make handoff-c0_ram64`` wrote the
views and read them back (PASS: hold at FF +6.2 ps and at TT +12.3 ps on the
views' own SDC).

.. image:: 11_c0_ram64.png
   :alt: routed layout with two 256x64 SRAMs a bank, stacked in the sixteen columns, registers coloured by unit

The picture is ``make runs/11_c0_ram64.png`` (scripts/layout_picture.py on
run 69's final DEF).

Release 1.5 rebuilt all seven layouts from a clean checkout of 286e052 and
signed them off with the release bars (doc/release.rst): this level's layout
came out byte for byte as run 72's, and run 79 gave SIGNOFF PASS, 30
passed, its record check holding all 26 figures of run 72, with its
equivalence proof and own checks passing.
