Multicast group table: implementation plan
==========================================

The multicast group table turns a 12-bit group ID into the 128-port egress
bitmap of that group. It serves the eight ingress pipes of a 25.6 Tb/s switch
at up to one lookup per pipe per cycle and sits in the strip between the
ingress pipes (north) and the egress replication engines (south). The table is
split into 16 banks of 256 groups, one 256x128 SRAM each. A lookup's bank is
its group's low four bits, so random groups spread evenly over the banks.

The design is one flat level in ASAP7, clocked at 900 MHz (1.111 ns) at the SS
corner (0.63 V, 100 C). The ports, packet formats and every cycle count that
verification needs are in :doc:`interface`. This document covers how the
block is built.

Data flow
---------

A lookup enters its lane's port register under its north pin, waits in the
lane until it is at the head, and asks its bank. Each bank has a switch that
decodes which lane heads want it and grants one per cycle, round robin over
the lanes, with the update engine last. The winner's row goes to the bank's
SRAM, and the read data, possibly replaced by the bank's pending row, is held
in the bank's read register. From there the response crossbar takes 16 bits
for every egress pipe down to that pipe's place on the south edge, where the
output registers sit under their pins.

======= ================================ ================================================
Stage   Where                            What happens
======= ================================ ================================================
L0      lane port register, north edge   ``lookup_*`` registered under their pins
L1      lane storage                     written into the queue, or straight into the head
L2      lane head and bank switch        head asks, round robin, grant back to the head
L3      bank                             row address travels to the SRAM, SRAM samples
L4      bank channel                     read data, pending-row forwarding, read register
L5      egress place, south edge         slice select for every lane, output register
L6      south pins                       ``egress_*`` driven
======= ================================ ================================================

A lookup presented in cycle t leaves in t+6 without a conflict. The
requirement allows 7, so one cycle is in hand for later if placement needs a
register between the switches and the banks.

The issue loop
--------------

L2 can't be pipelined, because issue is single-cycle by architecture: a loser
asks again in the next cycle, and a winner's next lookup may win in the
following cycle. The path runs from a lane's head through the bank decode, the
round robin of the wanted bank (with any pending update access) and the grant
back to the head, which then selects its next entry. Across the 440 um outline
that is the block's critical path.

We build it twice, with the same behaviour at the ports.

The first version follows the reference crossbar literally ("DX-Gt: Memory
Management and Crossbar Switch Generator for Multiprocessor System-on-a-Chip",
Shalan, Shin and Mooney, SASIMI 2003, the section on the crossbar switch and
its round-robin arbiters). The lane storage is an 8-entry FIFO whose oldest
entry is the head, the head's group is decoded inside the loop, and each bank
switch is placed beside its bank. The worst loop runs from lane 0's head at the
west end to bank 15's switch at the east end and back.

The restructured version moves work out of the loop. The one-hot bank request
is decoded when a lookup enters the head, all sixteen switches are clustered
at the middle of the north band so that no loop wire is longer than half the
width, and each switch returns one ``won`` bit per lane. The next head is
chosen ahead of the loop (the prefetched entry if there is one, else the
arriving lookup), so a win only steers one 2:1 mux. The lane holds a head, a
prefetch register and a 6-entry queue, which is exactly the 8 lookups that its
credits allow. The queue pointers, count and prefetch valid are computed for
both outcomes ahead of the win, and each switch keeps its round-robin
priority as a registered mask, so the order between two lanes is one gate on
registers. An idle lane that receives lookups in two consecutive cycles is
the case where a careless prefetch loses a cycle, so the testbench has it.

After placement, the loop's worst slack at SS was +52.6 ps for the first
version (run 02) and +116.3 ps restructured (run 05), as ``make
pnr-loop-slack`` reads it (runs/02_issue_loop.rst). After routing, sign-off
read +139 ps in run 09, on the layout before the clock trunk
(runs/03_first_signoff.rst), and +170.6 ps in run 12, the layout that A0
was signed off on (runs/04_clock_trunk.rst).

Units
-----

====================== ====== ===========================================================
Unit                   Copies Contents
====================== ====== ===========================================================
``lookup_lane``        8      port registers, lane storage and head, credit return,
                              issue register, tag and bank delay line to L5
``bank_switch``        16     request decode, round robin over 8 lanes with the update
                              access last, pointer, grant register toward the bank
``table_bank``         16     ``table_sram``, pending row (128 bits, row, valid), bit
                              modify, forwarding mux, read register, update bus taps
``egress_slice``       8      16:1 slice select for 8 lanes, valid and tag, 200 output
                              registers
``update_engine``      1      configuration port registers, parser, command register,
                              sequencer, response builder
``table_sram``         16     wrapper of the kit's ``fakeram_256x128``
``clock_gate``         many   wrapper of the kit's ICG cell, test enable on ``scan_en``
``multicast_table``    1      top, wiring only
====================== ====== ===========================================================

Update engine
~~~~~~~~~~~~~

The configuration source sits across the die and is not reset with the table,
so packets are framed by start and last bits. The parser and the response
builder sit at the west edge beside the configuration pins. The sequencer
sits with the switches, so that its requests and the grants it waits for are
short wires.

JOIN and LEAVE read the row into the bank's pending row, set or clear one
port bit on the way in, and write the row back. The write-back asks from the
cycle after the read's grant and is granted no earlier than two cycles after
it, once the modified row is in the pending row. While the pending row is
valid, a lookup of that row whose read data reaches the bank gets the pending
row instead of the SRAM's stale word. The window is valid from the end of r+2
to the end of w+1 (read granted in r, write-back in w), which gives every
lookup granted after r the new row. WRITE streams its two data beats into the
pending row with valid clear and sets valid with the row address once both
halves are in. READ loads the pending row unchanged and sends both halves to
the engine from there over the 64-bit return bus, which is an OR chain through
the banks, and clears valid when the second half has gone. The pending row is
kept in every bank so that forwarding stays local and no 128-bit bus crosses
the die. This costs 2,192 mostly gated flops.

Stepping B0 adds one rule in the switches: an update access that has waited 4
cycles is granted ahead of the lanes, and the bank's pointer holds. It is a
3-bit age counter in the sequencer, whose top bit is the urgent flag, and a
hold in each switch that also takes the switch's own update grant register,
so that the cycle after an urgent grant goes back to the lanes. B0 is built
as an ECO on A0's routed database (eco/README.rst, flow/eco.tcl). Because
the won bits have no net of their own in the flat netlist, the ECO gates each
lane request's won-logic loads instead, with 256 two-input gates.

Reset
~~~~~

Resets are synchronous, because the kit's scan flops have no asynchronous
reset. ``rst_n`` is registered at the west edge, and that register's output
reaches every control register within the next cycle. So the table enters and
leaves reset a fixed number of cycles after the pin, as :doc:`interface`
states per port. Valid and control flops are never behind a clock gate, and
every gate's enable includes the reset.

Size
----

The customer's estimate is 50,000 standard cells plus the sixteen SRAMs, and
the locked ceiling is 100,000. The bank count may be 14 to 16 (at 256 groups a
bank), and it is the parameter that moves the size most. The first synthesis
gave 31,517 cells and 8,320 flops with 16 banks (run 01). Fewer banks only
take cells away, so ``BANKS = 16`` comes nearest to the estimate, and every
group has a bank. The restructured RTL has 32,306 cells, 8,528 flops and 160
clock gates, with 5,120 um2 of cell area after the scan swap (run 05).
Placement repair adds about 14,000 buffers and inverters, mostly on the
broadcast nets and the response crossbar, for 46,780 cells.

============================ ====== ==============================================
Register group               Flops  Notes
============================ ====== ==============================================
Bank read registers          2,048  clock-gated, loaded by lookups only
Pending rows                 2,048  clock-gated, plus 16 x 9 for row and valid
Egress output registers      1,600  data clock-gated, valids never gated
Lanes                        1,992  960 in the clock-gated queue entries
Banks' read stage            160    row and kind of each SRAM read
Switches                     288    pointers and grant registers
Update engine                247
============================ ====== ==============================================


RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e271ce3 (stepping A0), with a die of
428.76 x 145.80 um, or 62,513 um2 (core 424.44 x 141.48 um, 60,050 um2).
Later RTL changes need a reason from a report, a review or a failing test,
and stepping B0 is applied as an ECO on A0's routed database.

Floorplan
---------

The outline is a 3:1 rectangle whose core gives 46% utilization, counting
cells and macros. The SRAMs take 16 x 16.72 x 84 = 22,472 um2. With the
synthesized cell area A (by the LEF sizes, after the scan swap), the core area
is (22,472 + A) / 0.46 and its width three times its height. The floorplan
script derives it from the netlist. With A = 5,125 um2 the core is
424.4 x 141.5 um (524 rows), 45.96% utilized, and the die adds 2.16 um on every
side for 428.8 x 145.8 um.

Across the width, the eight pairs take 8 x (2 x 16.72 um + channel) plus seven
2.02 um gaps. Channels come first, because rows narrower than 14 um get no
taps, and the west column gets what is left, up to 20 um. At this size that
is a 15.34 um channel and a 19.93 um west column. Down the height, the SRAM
row's y snaps down to a multiple of 2.16 um, which both the 0.27 um row height
and the 48 nm M4 pitch divide, so that the SRAM pins (on M4, 60 nm above a
multiple of 288 nm inside the macro) fall on M4 tracks. That gives a north
band of 18.60 um, the SRAM row of 84 um plus 1.08 um halos, and a south band of
38.88 um, with the row's bottom at y = 41.04 um.

============ ========================== ==============================================
Region       Size                       Contents
============ ========================== ==============================================
North band   full width, above the row  lane port registers under their pins in pipe
                                        order, switch cluster and sequencer at the centre
SRAM row     84 um high                 8 pairs, banks 0 to 15 west to east, the left
                                        SRAM of a pair flipped (FN), the right upright
                                        (N), pins facing a 14 um channel with both
                                        banks' logic, 2 um blocked gaps between pairs
West column  about 20 um wide           parser, response builder, configuration, reset
                                        and scan port registers
South band   full width, below the row  eight egress places of one eighth of the width
============ ========================== ==============================================

The SRAM's pins are all on one long edge, read data in the lower part, write
data above it and address and controls at the top. So addresses come down
from the north band and read data goes down to the south band, which is the
data flow. Channels are at least 14 um wide so that their rows get taps.

The response crossbar is the congested part. Each bank sends slice e of its
row to egress place e, so 2,048 wires fan out and about half of them cross the
die's vertical centre line. The SRAMs block M1 to M4 only, so the crossbar also
runs on M5 to M7 over the SRAM row, and the power grid keeps M6 sparse there.

North pins go in ingress pipe order, south pins are grouped by egress pipe in
the egress neighbour's order, and the configuration, reset and scan pins are
on the west edge. Nothing is on the east edge.

Clocks and test
---------------

There is one clock. Mode ``func`` runs it at 1.111 ns with 33 ps of setup and
8 ps of hold uncertainty, and mode ``shift`` at 10 ns with ``scan_en`` high.
Capture is timed in ``func``. Full scan uses the kit's SDFH flops in 16 chains
of about equal length, stitched by location after the first global placement,
with all chain ports on the west edge.

The clock enters at the middle of the north edge. Its tree is built in four
parts (flow/cts.tcl):

* Trunk. A BUFx24 root sits under the clock pin in the north band, midway
  between the outer pair channels. Its net drops on M7 to the die's
  horizontal centre line (y = 72.9 um), which crosses the SRAM row, and runs
  along it on M6 to two BUFx24 half drivers at the inner edges of the two
  middle channels. Each half driver carries the trunk on along the centre line
  to the taps of its four pair columns. The trunk nets keep to M6 and M7 with a
  non-default rule of double spacing there, and neither the builder nor repair
  may touch them or their cells. One driver for the whole row, the first
  version, left the outer taps about 50 ps behind the middle ones at SS,
  which is why each half has its own. A wide trunk (0.16 um, from ASAP7's
  width table) was also tried. Sign-off's extraction gave it the resistance
  of a minimum-width wire while the layout tool's did not, so the two timed
  the path to a far tap 50 ps apart at FF (run 10), and the width bought
  nothing that sign-off saw.
* Taps. Each pair column has one tap buffer in the channel between its two
  SRAMs, on the centre line. Every clock sink goes to the tap of its column,
  the columns being split halfway between taps.
* Bank leaf nets. Each SRAM shares one BUFx24 leaf buffer with the two clock
  gates of the registers that launch its write data (128 of its 139 launching
  registers), so that the SRAM is clocked on the very leaf of those registers,
  one gate and one branch ahead of them. That gives its inputs most of the
  63 ps of hold that they need (50 ps in the view, plus its 10% derate and the
  8 ps uncertainty). The SDC gives the SRAMs' setup and hold checks that
  derate, and sign-off, the hand-off views and the own timing checks read it.
  The layout stages leave it out, as when the seven layouts were built, so
  that they rebuild to their released digests, and so they repaired the SRAM
  inputs against 58 ps; sign-off then finds every SRAM input with +22.4 to
  +29.0 ps of hold to spare against 63 ps (runs 80 to 86,
  runs/12_sram_check_loop.rst). The other 11 launching registers, the bank's grant (row,
  valid and write), stay on the tree: they end the issue loop, and on the leaf
  net they would be clocked ahead of the registers they are timed against.
  SRAM clocks are never gated. The leaf buffer of a bank hangs below the tap of
  its own pair, wherever the placer put its registers.
* Below the taps, the tree builder builds each column and the branches behind
  the 160 clock gates from BUFx12f and BUFx16f, balancing them together. It
  balances the SRAM pins with the registers through buffers of its own on the
  bank leaf nets; those come out again afterwards, and the SRAMs and gates go
  back onto their leaf buffers. The builder does not balance the trunk's own
  delay between columns, so each tap is then sized (BUFx4 to BUFx16f, RVT or
  LVT) to bring its column's mean register arrival nearest the median
  column's at both corners. The write data registers behind the bank leaf
  nets are left out of that mean, and the column of pair 7, which has nothing
  else, keeps its BUFx16f.

.. image:: clock_tree.png
   :alt: clock nets of the routed layout (run 12), the trunk along the centre line

The picture shows the clock nets of the routed layout of run 12, drawn by
``make doc/clock_tree.png``.

flow/cts.tcl writes the leaf nets (reports/cts.bank_leaf.rpt), the columns
(cts.taps.rpt, with arrivals by kind of sink) and the tap sizing
(cts.tap_balance.rpt). ``make check-tree`` checks the shape on the DEF: one
root, the trunk's rule and layers, one tap per channel on the centre line, and
each SRAM on the leaf net of its gates below its own pair's tap.

The clock pins of the port registers on all three pin edges must lie within
55 ps (5% of the period) of the mean clock arrival. Sign-off read them within
39.7 ps of it in run 12, the latest being a bank's write data register behind
its leaf net.

Every port is budgeted against the mean clock arrival with a minimum external
delay of 0, so the input registers need hold buffers at the fast corner. That
is in the cell budget.

Power
-----

Rails run on M1 and M2, straps on M5, M6 (sparse) and M7, and a top grid on
M8 and M9 carries the block's supply pins on M9. Signals stay on M2 to M7.
Static IR drop must stay within 2.5% of 0.7 V (17.5 mV) on each rail at the
typical corner, with each SRAM at 4 mW (the view's 2.55 mW at 900 MHz plus
1.5 mW added at sign-off). SLVT cells stay at or under 25% of all cells for the
chip's leakage budget, and LVT is free.

============ ========= ========= =============================================
Layer        Width     Pitch     Use
============ ========= ========= =============================================
M1, M2       0.018 um  rows      rails on every row
M5           0.12 um   5.4 um    straps over the core, and over each SRAM to
                                 reach its M4 supply pins
M6           0.288 um  21.6 um   sparse, to leave tracks for the crossbar
M7           0.544 um  10.8 um   straps
M8, M9       1.6 um    16.2 um   top grid, supply pins on M9
============ ========= ========= =============================================

The pitch is that of one supply net's straps. VDD and VSS straps alternate,
so on M6, for example, a strap stands every 10.8 um.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, to meet the via spacing rules. Sign-off read a static
drop of 1.02% (7.2 mV) at the typical corner with the block fed over its M9
pins, and 79.6 mW in all, 65.9 mW of it in the SRAMs (run 09). Note that a
chip-level drop adds to this, so the chip's share of the 2.5% is what remains.

Verification
------------

The specification and a cycle-exact reference model come before the RTL. The
self-checking testbench drives all ports, compares every output in every
cycle with the model, and has one sustained run that measures the throughput
(0.7 lookups per pipe per cycle on uniformly random groups plus one JOIN or
LEAVE every 32 cycles, at least 5.5 lookups per cycle over 10,000 measured
cycles) and gives the activity for power. The credit link, the configuration
stream and the bank pipeline with forwarding are model-checked in Murphi
(:doc:`model_check`).

The 1.0 GHz grade of stepping B0
--------------------------------

The faster part runs the core clock at 1.0 GHz at SS (0.63 V, 100 C). The
grade is B0's RTL as released, implemented in full in a build folder of its
own (``build/b0_1ghz``), in B0's outline with B0's ports, pin placement and
order, M8/M9 grid and supply pins, so that it drops into B0's place. Every
other target stays as written; the limits are in
``signoff/multicast_table_b0_1ghz.limits.toml``.

What falls short at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

A path with less than 111 ps of slack at 1.111 ns fails at 1.0 ns, since the
port budgets are fixed in ps and the uncertainty stays at 33 ps. Slack at SS,
func mode, from sign-off's timing of run 12 (A0) and run 15 (B0), every
register and port endpoint (the figures were classified from the timing
reports of those runs, by start and end register):

======================= ============= ============= ======================
Class                   Worst, run 12 Worst, run 15 Endpoints under 111 ps
======================= ============= ============= ======================
Issue loop, B0 hold     n/a           +73.1 ps      10 (run 15): engine
term                                                ``header_group`` to the
                                                    switches' ``pointer_mask``
                                                    and ``grant_*``
Issue loop, lanes and   +170.6 ps     above +200 ps 0
switches
Update engine           +173.9 ps     +100.7 ps     1 (run 15):
(``header_*`` to bank                               ``header_group`` to
pending registers and                               ``bank[11].high_gate``
gates)                                              enable
Response crossbar       +196.7 ps     +183.5 ps     0
(bank read data and
``result_bank`` to the
egress registers)
SRAM read into the      +230.9 ps     +230.5 ps     0
bank stage
Port paths (functional  +186.1 ps     +186.1 ps     0
ports)
======================= ============= ============= ======================

So A0's layout would meet 1.0 ns everywhere (+22.8 ps at its worst endpoint,
a scan input timed in func mode), and B0's misses by 38 ps on the hold term
only, which the ECO added to a frozen placement: the bank decode of
``header_group`` runs from the engine at the west end through the new gates
to switch registers up to 300 um away. A full implementation of B0's RTL lets
synthesis and placement see that path from the start; synthesis of the grade
at 1.0 ns already names it as the latest path of its estimate.

What the port budgets leave inside the block at 1.0 ns, after the 33 ps of
uncertainty, counted from the registers' mean clock arrival:

========================== ======== ======== ==================================
Ports                      Budget   Left     Worst slack at 1.111 ns (run 12)
========================== ======== ======== ==================================
``lookup_*`` in (north)    450 ps   517 ps   +330.6 ps, into ``arrival_tag``
``lookup_credit`` out      450 ps   517 ps   +375.8 ps
``egress_*`` out (south)   500 ps   467 ps   +276.9 ps, from the ``ports``
                                             registers of egress 6
``config_in_*`` in (west)  600 ps   367 ps   +191.0 ps, into ``beat_data``
``config_out_ready`` in    600 ps   367 ps   +205.2 ps, into the engine's
                                             ``in_progress`` and the
                                             ``config_out`` load enable
``config_out_*`` out       600 ps   367 ps   +214.9 ps
``rst_n`` in               600 ps   367 ps   +187.3 ps
========================== ======== ======== ==================================

Each keeps at least 76 ps at 1.0 ns with run 12's placement, so the ports
need no change of RTL or pins; the west ones are the tightest and stay
watched.

What costs most, and the plan for it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 12 grew from 32,290 cells after synthesis to 53,315 placed. Its logs
count 5,809 hold buffers at global route and about 14,000 buffers and
inverters from slew, setup and placement repair, most of them on the
engine's broadcast of ``header_*`` and ``beat_data`` to the 16 banks and on
the response crossbar. The placed picture (``doc/layout_placed.png``) shows
the logic as one cloud under the middle of the SRAM row, with the ends of the
die nearly empty.

- Hold. Most hold endpoints are short paths that need tens of ps at FF: the
  SRAMs' inputs (about 50 ps each) and the scan links. The repair pads them
  with the smallest buffers, 3 to 5 a pin. The kit's delay cells (HB1 to HB4,
  which the platform bars with the other xp sizes) give the same delay in one
  cell, so the grade lets hold repair alone use the RVT ones
  (``hold_extra_cells`` in ``flow/settings_b0_1ghz.tcl``); setup repair and
  synthesis still may not.
- Broadcast and crossbar buffering follows the distance from the engine to
  the banks and from the banks to the egress places, which the outline and
  pins fix. Synthesis at 1.0 ns and placement see the same nets; no RTL
  change is planned for them, since run 12 left them 100 to 200 ps above
  the new bar.
- Placement. The cloud in the middle is the timing-driven placer's answer to
  a crossbar in which every lane reaches every bank and every egress place.
  Run 13 seeded the bank registers at their SRAMs and lost 66 ps of setup
  and 30 ps of loop slack against run 12 at global route, so the grade does
  not seed. Its one placement question is the density target (0.62 in A0):
  a lower target spreads the cloud towards the ends, with room for hold and
  repair buffers next to their loads, at the cost of longer crossbar wires.
  The grade is run at A0's 0.62 and at 0.52 side by side, and the one with
  the better setup and overflow at global route goes on.
- Vt. Synthesis maps to LVT first, then RVT, as in A0; repair may swap to
  SLVT, whose share the checks hold to 25%.
- Clock tree. A0's trunk, taps and bank leaf nets stay as they are: the port
  budgets count from the registers' mean arrival, so insertion delay costs
  the ports nothing, and the tree met the skew bar with 15 ps to spare.

The grade changes no RTL unless a path report shows that layout can't close
a path; runs/ records each run with its table. The outcome is in
runs/07_grade_1ghz.rst: no RTL change was needed, A0's density stayed, and
the delay cells cut the hold cells by 16%.

B0 laid out again for power and area
------------------------------------

The next mask set of the 900 MHz part may take a new layout of B0's function
on every layer. The level is ``multicast_table_b0_lp``, built in
``build/b0_lp`` from B0's RTL as released, in B0's outline with B0's ports,
pin placement and order, M8/M9 grid and supply pins. Every target of the
specification at 900 MHz stays as written. Two goals are added in
``signoff/multicast_table_b0_lp.limits.toml``: at most 7,150 um2 of standard
cells (B0 has 7,612) and at most 79.5 mW at the workload (B0 draws 80.96).

Where B0's cells and power go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By kind, from run 15's sign-off (``scripts/power_groups.py`` on its power
table, with the 1.5 mW that sign-off adds to each SRAM counted with the
SRAMs):

=================================== ======= ========= ========
Group                               Cells   Area um2  Power mW
=================================== ======= ========= ========
SRAMs                               16      n/a       65.92
Clock tree buffers                  734     205.2     4.53
Clock gates                         160     42.0      0.16
Registers                           8,531   3,139.2   5.53
Hold buffers                        8,346   678.0     0.61
Other buffers and inverters         18,580  1,185.8   2.41
  of which from placement repair    11,624  803.2     1.65
Combinational logic                 17,532  2,361.8   1.80
Standard cells in all               53,883  7,611.9   15.04
=================================== ======= ========= ========

The registers' power is mostly the clock at their pins, and the clock tree's
is half its buffers' own (2.13 mW) and half the leaf nets' switching
(2.40 mW). So the clock takes about 9 mW of the 15 mW of logic.

The hold buffers drive, by ``scripts/hold_sinks.py`` on run 15's DEF, 4,794
scan inputs, 787 other logic pins, 394 output ports, 310 scan enables, 259
functional D pins and 26 SRAM inputs. The other buffers and inverters sit,
by ``scripts/buffer_sources.py`` (each traced back to the cell that drives
its tree), on the banks' read data into the egress places (4,751 cells,
285 um2), the pending rows into their SRAMs and forwarding (4,017 cells,
222 um2), the egress registers to their pins (1,633), ``scan_en`` (491),
the engine's ``beat_data`` (406) and the rest spread thin. 11,624 of them
were put in by the timing-driven global placement, in its repair passes at
overflows of 0.34 and 0.18, while the cells were still heaped in the middle
of the die: in the first pass of run 15's placement they added 705 um2 at
once (+12%).

What the layout can avoid
~~~~~~~~~~~~~~~~~~~~~~~~~

- Delay cells for hold. The grade let hold repair alone use the kit's RVT
  delay cells and needed 6,998 hold cells (452 um2) where A0 needed 8,326
  (677 um2). About 220 um2 and 0.1 mW.
- Scan links within one leaf. The chains are stitched in horizontal bands
  before the tree exists, so consecutive flops are clocked from different
  leaf buffers. Stitched again once the tree is built, leaf by leaf, a link
  sees no skew beyond its wire and no on-chip variation on a clock path of
  its own. Such a link still reads about 25 ps of hold slack at FF on
  global-route estimates, below the 30 ps that hold repair keeps there, so
  the scan inputs get a margin of their own, 20 ps. Sign-off reads the scan
  links 6 to 9 ps below global route (run 21: its worst link at sign-off
  was 21.2 ps after repair to 30), so they should keep 11 ps or more, while
  every other end keeps 30 ps at global route. Most of the 4,794 hold
  buffers on scan inputs go: about 300 um2 and 0.3 mW.
- The placer's buffer trees. The trees that the timing-driven global
  placement built in its heaped state are taken out once the incremental
  placement has spread the cells, and repair buffers the nets from their
  final pins. Not keeping them at all was not an option: without their area
  the placer packs the logic tighter, and the first try of that overflowed
  global routing on a fifth of the die. Half of the 11,624 cells would be
  about 400 um2 and 0.8 mW.
- Clock buffers. The builder is given only BUFx12f and BUFx16f (LVT) below
  the taps, so each leaf buffer, with 16 registers on average, is a BUFx12f.
  Smaller cells at the leaves cut the buffers' own power; they spread the
  arrivals a little, which costs hold cells. About 0.5 to 1 mW.
- Broadcast and crossbar nets. Each bank's read data bit has eight loads in
  one egress place, 0 to 400 um away, and each pending-row bit goes to its
  SRAM's pin edge, to the forwarding mux and into the read-back chain. Their
  buffering follows from those distances, which the outline and pins fix.
  Register copies near the banks would change the RTL and add flops at 0.37
  um2 each, more than the buffers that they would replace, so the plan keeps
  the registers and buffers these nets from the final placement (above).
- Sizing. Setup had 73 ps (B0) to 134 ps (A0) of slack at sign-off. Repair
  keeps the 33 ps of setup and 8 ps of hold uncertainty of the SDC; only the
  layout's own margins move.

Together that is about 900 um2 and 1.5 to 2 mW, against the 462 um2 and
1.46 mW that the goals ask for, so the area goal should hold with about
400 um2 in hand and the power goal is the tight one. Each fix is judged at
global route against the level's first layout with A0's settings and
delay cells, with a table in ``runs/08_b0_power_area.rst``.

The outcome is in runs/08_b0_power_area.rst. The delay cells and the scan
restitch did what was planned (hold cells 8,346 to 1,746, of which 269 on
scan inputs), and the smaller tree cells saved 0.94 mW. The placer's trees
did not come out: the later repair put nearly all of them back, so the
buffers and inverters stayed at about 18,000 and the area saved was 671 um2,
not 900. Setup slack given back for area and power (``-spend_slack``) made
up part of that. Run 40 signed off at 6,940.6 um2 and 79.31 mW, so the power
goal holds by 0.19 mW only. No RTL and no floorplan were changed, so no
review rows were needed.

B0 in the derivative outline
----------------------------

The derivative die keeps the ingress pipes north of the table and the egress
replication engines south of it at their heights, and gives the east 15% of
the strip to another block. The level is ``multicast_table_b0_compact``,
built in ``build/b0_compact`` from B0's RTL as released, at 900 MHz and every
limit of the specification. Its goals in
``signoff/multicast_table_b0_compact.limits.toml`` are a die of at most
53,140 um2 (85% of B0's 62,513 um2, rounded up), at most 7,150 um2 of
standard cells and at
most 79.5 mW at the workload, which are the goals that the layout of B0 for
power and area met (run 40), and B0's 5.5 lookups per cycle and 16-cycle
update bound. Ports and their order along each edge stay B0's. Pin
positions and the outline change.

Outline
~~~~~~~

The height stays 145.80 um. The die is 364.446 um wide, which gives
53,136 um2. The core keeps B0's margin of 2.16 um (eight rows) on every side,
so it is 360.126 x 141.48 um, 6,669 sites by 524 rows. The cells that
synthesis gives (5,140 um2) and the SRAMs (22,472 um2) fill 54.2% of it at
the start. With run 40's 6,941 um2 of cells after layout that becomes
57.7%, against 50% in B0's outline. The specification's 3:1 outline and
46% starting utilization belong to B0's strip. The derivative die fixes the
height and the length instead, so this level is 2.5:1 and starts at 54%,
and its floorplan check holds the fixed core size in place of the
utilization and aspect.

============================= ================ ==================
Figure                        B0 (run 15)      Derivative
============================= ================ ==================
Die (um)                      428.76 x 145.80  364.446 x 145.80
Core (sites x rows)           7,860 x 524      6,669 x 524
SRAM row, share of core width 63%              74%
Utilization after layout      50%              about 58%
============================= ================ ==================

SRAM row
~~~~~~~~

B0's row takes 424.3 um of core: 16 SRAMs of 16.72 um (267.5 um), eight
channels of 15.34 um, seven blocked gaps of 2.02 um and a west column of
19.9 um. Even at its minimums (14 um of rows in each channel, 2 um gaps, a
15 um west column) it needs 417 um. Here 360.1 um is left, so the row is
designed again.

- The SRAMs stay in one row at B0's height (bottom at 41.04 um, a multiple
  of 2.16 um so that the pins at 0.288 um pitch fall on M4 tracks). Two
  rows would need 168 um of height. Turned by 90 degrees, the pin edge
  would lie along M4's own direction, so the pins could not be reached.
- Pairs keep facing each other across a shared channel (left SRAM flipped,
  FN, pins east; right upright, N, pins west), so that eight channels serve
  the 16 pin edges.
- Pairs stand back to back. Their backs carry no pins, and the SRAM blocks
  M1 to M4 over its whole area, so the 2 um gap of B0 bought nothing but
  rows that were blocked anyway. The backs are 0.236 um apart: abutting at
  0.02 um, the two M4 blockages broke the wide-metal spacing (seven
  violations in run 45, this level's first routed layout).
- What is left goes to the channels and the west column: channels of
  9.47 um between the SRAM edges, 8.37 um of rows (155 sites) between the
  0.54 um halos, and a west column of 15.17 um.

The 267 signal pins of each SRAM sit on its pin edge on M4 at 0.288 um
pitch, one pin every sixth M4 track: read data in the bottom 36.6 um,
write data from 39.2 to 75.8 um, then address, write and chip enables and
the clock at the top. A channel takes 534 of them. Every pin is left on M4
into the channel, where a via takes it up to M5 or down to the channel's
cells. A channel has 263 M3 tracks, 197 M5 tracks (before the 0.12 um straps
every 5.4 um) and 147 M7 tracks, and M5 and M7 over the SRAMs are free of the
SRAM's blockage, so the read data and the write data need not leave along
the channel itself.

The channel rows are 8.37 um wide. The tap command drops rows under its
minimum width, which is set to 8 um here (B0 uses the 14 um channel
minimum), and puts a tap cell at both ends of every row it keeps, so no
cell in a channel is more than 4.2 um from a tap against the 25 um tap
distance.

Where the logic goes
~~~~~~~~~~~~~~~~~~~~

The placer heaps the logic under the middle of the row. Run 40's picture
(runs/08_b0_power_area.rst) shows no registers beside banks 0 to 2 and 13
to 15, and the egress registers only between about banks 2 and 12. By
``scripts/unit_distance.py``, the mean and worst distance of a unit's
registers from its SRAM's pin edge or from its own pins were:

=============== ========================== ==========================
Unit            B0 (run 15), mean / worst  Run 40, mean / worst
=============== ========================== ==========================
All banks       42.0 / 172.2 um            38.5 / 173.2 um
Bank 0          75.8 / 136.3               71.8 / 107.1
Bank 7          13.2 / 58.7                8.4 / 34.0
Bank 15         115.8 / 172.2              114.0 / 173.2
All lanes       43.5 / 259.6               53.4 / 236.7
Lane 0          77.7 / 259.6               93.5 / 222.4
Lane 7          100.9 / 235.1              115.7 / 236.7
All egress      13.6 / 65.8                14.6 / 98.1
Egress place 0  35.5 / 53.5                36.6 / 67.8
Egress place 7  39.8 / 65.8                43.9 / 98.1
=============== ========================== ==========================

A bank is measured to its SRAM's pin edge, a lane to the span of its
pipe's north pins, an egress place to the span of its slices' south pins.
The full tables, and this layout's, are in the run record.

The plan places each unit from the data flow:

- Each bank's read data register bit in the channel row of the SRAM's read
  data pin that feeds it, its pending row bits in the rows of the write data
  pins that they drive, and its row and control registers beside the
  address pins. The read register and the forwarding mux (stage L4) are
  the bank's own, so they go beside its SRAM. Two banks share a channel
  and stack one register column each, about 2.7 um of the 8.37 um rows.
- Each lane's arrival and queue registers (141 of its 249) in the top six
  rows under its pipe's pins. Its head, prefetch and queue pointers close
  the issue loop through the switches, so they are left to the placer.
- Each egress register in the bottom 12 rows under its own pin, in pin
  order (200 a place over 45 um).
- The switches stay clustered at the middle of the north band. Each bank's
  arbiter is its switch, and the issue loop runs from every lane head
  through every switch and back in one cycle. Beside its bank, bank 15's
  switch would be 290 um from lane 0's head and the loop would cross the
  die twice. The update engine's parser and response builder stay at the
  west edge and its sequencer with the switches, as in B0.

OpenROAD's placer takes a region as a fence, and a fence also keeps every
other cell out, which the crossbar logic between the banks and the egress
places needs. So the registers are seeded: ``flow/seed.tcl`` puts them at
the sites above before the first global placement, holds them there
through both global placements, and frees them for repair and
legalization. A0 tried this seeding once (run 13, runs/05) and kept its
first placement, because the lane selects then fanned out over egress
places 370 um apart, setup lost 66.6 ps and the loop 29.7 ps at global
route. Here the places span 315 um and run 40 had 85 ps of setup in hand,
so the same cost is affordable. Seeded and unseeded layouts are compared
at global route.

Response crossbar
~~~~~~~~~~~~~~~~~

Each bank sends slice e of its read register (16 bits) to egress place e,
with eight loads there, one for each lane's 16:1 select. 512 of these nets
run from the west banks to the east places and 512 the other way, so 1,024
cross the die's vertical centre line. Each lane's result bank, tag and
valid (13 nets) reach all eight places, and the four lanes on each side add
104 crossings. The south band (38.88 um) has 810 M4 and about 595 M6
tracks across that line, the row above it about 1,290 M6 tracks (M4 is
blocked there). Global routing holds back 25% of M4 and 10% of M6 for pin
access, which leaves 1,143 usable tracks in the south band and 2,304 with
the row. The 1,128 crossings take 49% of those, and 99% if they kept to the
south band alone, so the crossbar relies on M6 over the row, which the
update buses and the clock trunk also use.

The shorter length changes none of these counts, because the band heights
and the split at the centre line stay. The crossbar's wires get about 15%
shorter. What shrinks is the vertical room in the row: the channels and
gaps are 77.4 um in all against 136.7 um in B0, so 2,150 M3 tracks there
against 3,800, while M5 and M7 over the SRAMs are unchanged. The
2,048 read data nets go down from the channels to the south band on M3 in
the channel and on M5 and M7 over the SRAMs (about 335 M5 and 245 M7 tracks
over each SRAM). Global routing is the judge, and a run goes on to detailed
routing only with no overflow.

Request side
~~~~~~~~~~~~

In the north band (18.6 um: 387 M4 and about 285 M6 tracks) each lane sends
its 16 request bits and row to the cluster, which returns 16 ``won`` bits,
about 41 nets a lane, or 164 from each side. The switches send each bank
its row, valid, write and update grant (11 nets), 88 to each side, and the
engine's two 64-bit update buses and their controls (about 140 nets) run
from the west column past every bank. About 390 nets cross a cut beside the
cluster, 72% of the band's 546 usable horizontal tracks, so the update
buses are expected on M6 over the row. The outer lanes come about 28 um closer to the cluster.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The tree keeps B0's structure and run 40's cells (``flow/cts.tcl``). The
root sits under the clock pin in the north band, the net drops to the die's
horizontal centre line and runs along it on M6 to the two half drivers in
the channels beside the middle, which drive one tap in each channel. Each
half of the trunk is now about 135 um long against about 160 um in B0, so
the outer taps come closer to the middle ones. Below the taps the tree
builder uses BUFx6f, BUFx8 and BUFx12f, each SRAM and its two write data
gates hang on a BUFx8 leaf, and the scan chains are stitched again along
the leaf nets once the tree is built, as in run 40. The 16 chains start and
end at the west scan ports, which stay on the west edge in B0's order.

The output budgets count from the mean register arrival. In this level's
first routed layout (run 45) the egress registers under the south pins were
clocked 31 ps ahead of that mean at SS and 11 ps at FF, so hold repair
padded 1,002 outputs (796 in run 40). Lowering the hold margin for outputs is no way
out: on run 40, the output hold slack at FF fell by up to 34 ps from the
global-route estimate to sign-off's extraction (median 6 ps, by
``flow/output_hold.tcl`` on its global-route database and on its routed
database with sign-off's FF parasitics), because the
launching register and the register that the budgets count from share
little of the tree and the 5% derates act on the rest. So the egress
registers are clocked later instead. Once the tree is built, each leaf
net's egress registers get a buffer of their own, the cell that brings
their mean arrival nearest to 30 ps (SS) and 18 ps (FF) after the mean of
all registers as it stood before. The 1,600 egress registers are a fifth
of all registers, so the buffers move that mean about 6 ps (SS) later
themselves, and every other port register moves the same amount earlier
against it. Sign-off allows a port register 55.5 ps either side of the
mean at each corner. The config registers sat 44 ps early in run 40 at
sign-off, so the offset is held to what keeps both sides inside the limit
with about 10 ps to spare, and the flow's clock report gives the worst
port register on each side after the buffers go in. Scan links within an
egress leaf stay within one leaf net, because all of a leaf's egress
registers move together. The later clock also gives the crossbar paths into
the egress registers that time. The hold cells on output ports are counted
before and after.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is B0's: M5 straps every 5.4 um, M6 every 21.6 um, M7 every
10.8 um, M8 and M9 every 16.2 um, with the supply pins on M9. Run 40 read
1.01% (7.1 mV) of drop at 79.3 mW over 62,513 um2. The same power over
53,136 um2 is 18% more current per strap, so we expect about 1.2% against
the 2.5% limit. The straps keep their pitch, since the SRAMs' share of the
current is local to each SRAM.

Issue loop
~~~~~~~~~~

The loop runs from a lane head through the switch cluster and back. Run 40
read +84.5 ps at sign-off, and its routed database reads +68.1 ps in
``make check-loop`` with the propagated clock and extracted wires (run
83). The cluster stays in the middle and the longest lane to cluster
distance falls from about 190 um to about 160 um, which is worth
about 17 to 25 ps over both ways of the loop at SS. Seeding cost A0's loop
29.7 ps at global route in run 13, even with the lane heads free, so we
expect +75 to +90 ps at sign-off, and the seeded and unseeded layouts are
compared at global route.

Goals and margins
~~~~~~~~~~~~~~~~~

Run 40 met cell area with 209 um2 and power with 0.19 mW in hand. Seeded
registers lengthen the crossbar nets from the banks to the places, which
the placer's repair buffers, and the clock offset adds about 80 leaf
buffers. Against that, the crossbar's wires are 15% shorter and the
output padding should go. Power is the tight goal again, and it is
judged on each run's cell mix at global route before the sign-off run.

The outcome is in runs/09_b0_compact.rst. The row, the channel rows and the
seeds came out as planned: every bank's registers sit within 5 um of its
SRAM's pin edge, every egress place's under its pins, and the lanes' stored
lookups under their pipes' pins (run 54). Two things went otherwise. The
taps had no room on the centre line in the narrow channels once the seeds
and the trunk's drivers were in, so they are held there as the drivers are.
And a buffer on every egress leaf net cost 0.40 mW, which took run 52 over
the power goal, so the egress registers' own leaf buffers are sized
instead. No smaller than BUFx3 (clock slew), they clock the egress
registers only about 8 ps (SS) and 2 ps (FF) after the mean, and 73 outputs
keep a hold cell, against 796 in run 40.


Stepping C0: a programmable age threshold
-----------------------------------------

C0 lets software set B0's aging threshold. The customers want it both ways:
one wants joins to finish sooner, another wants a hot bank to keep more of
its slots for lookups. C0 is a functional ECO on B0's routed database, made
the same way as B0 on A0's, and B0's database stays frozen, so B0 still
rebuilds to its digests. C0's sources are B0's with two more patches
(eco/c0_rtl.patch and eco/c0_bench.patch), built in ``build/c0``.

The register and the command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine gets a 3-bit ``threshold`` register, 4 after reset, so C0 after
reset is B0 in every cycle. The one-beat AGE command (opcode 5) carries the
new value in bits 19:16 of its header, in the place of the group's low
nibble. The parser checks it like any packet, and AGE is then done in the
cycle that its packet ends. It starts no sequencer access and is answered at
once, in the same way as an error, with status 0 and the threshold in bits
19:16. A value of 0 or 8 to 15 gets status 4 and leaves the register alone,
and the response then carries the old threshold. An AGE of more than one
beat, or one cut short by a start beat, gets status 2 (wrong length ranks
ahead of a bad value) and changes nothing either. A0 and B0 answer opcode 5
with status 1, whatever its length. doc/interface.rst has the fields, the cycle from which a new
value applies and the reset behaviour.

Because the engine takes no beat while a command is in progress, no update
access can be waiting when an AGE is checked. The threshold therefore never
changes under a waiting access, and the count of that access is never
compared with two different values.

Where the compare sits
~~~~~~~~~~~~~~~~~~~~~~

In B0 the top bit of ``age`` is the urgent flag, so the hold in each switch
is two gates from a register. A comparator between ``age`` and
``threshold`` in front of the switches would put three more gates on the
issue loop, which has only B0's 73.1 ps at sign-off (run 15). We make the
compare one cycle early instead. A new register ``urgent`` is loaded with
``age_next >= threshold_next``, the values that both registers are about to
take, so ``urgent`` equals ``age >= threshold`` in every cycle and the flag
still comes straight from a register. ``age`` now counts up to 7 instead of
stopping at 4. A grant restarts it at 1 only when a write-back follows (the
read of a JOIN or LEAVE), and at 0 after the last access. In B0 a count of 1
after the last grant did no harm, because the engine stops asking in the next
cycle and the flag needs 4, but at threshold 1 it would hold the bank's lanes
off for a cycle that nobody gets. The testbench found this (doc/design_review.rst). In reset ``age_next`` is 0 and ``threshold_next`` is 4, so
``urgent`` needs no reset term of its own.

The compare sits on the ``age`` register's next-state logic, which already
ends the long path from the sixteen switches' grant registers through the
16-input OR of the grants. The compare adds about four gates to it, and in
the trial below the inputs of ``age[0]`` and ``urgent`` kept 100.8 ps and
79.2 ps at SS at global route.

Reaching the sixteen switches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In B0's routed database the flag goes from the ``age[2]`` register through a
tree of buffers and inverters that repair built, and the same tree also
feeds the age logic and a scan link. The patch walks that tree from the
register's output and finds the highest cells whose loads, through buffers
and inverters, are the sixteen bank hold gates alone (``b0_urgent_*``). In
B0's database that is one inverter, which drives all sixteen through three
buffers. Its input moves to the ``urgent`` register with the same polarity,
so the routed tree to the banks stays as it is. The register is placed with
the other registers of its clock leaf, where ``age[2]`` sits, and its output
runs to the subtree's inverter as ``age[2]``'s did. The path to the switches
then starts at a register just as in B0, with the four inverters in front of
the subtree gone. The loop's
worst path in B0 is the hold term from the engine's group registers through
the bank decode, which C0 does not touch.

The new flops' hold into the switches at FF is the one new risk, because the
path is now shorter. The patch's hold repair runs on it with the same margin
as B0's (30 ps), and the switch side of the path is held, so any hold cell
lands between the register and the subtree. Such a cell would delay all
sixteen branches and eat into the loop at SS, so the run record lists every
hold cell that the patch adds with what it drives, and the loop is timed on
the routed database (``make check-loop``) and at sign-off against run 15.

The new flops join a clock leaf that is already routed. Placed anywhere else,
a new flop would stretch the leaf's wire and move the clock of every register
on it, so all four start at the middle of the leaf's registers and are only
legalized from there. In a first trial that placed them by their logic
instead, the leaf's extent grew from 16.7 x 9.7 um to 80.8 x 57.0 um. The
run record gives the leaf's registers and the port register skew before and
after.

Response and count
~~~~~~~~~~~~~~~~~~

An AGE's response goes out through B0's error path, whose response register
bits 12 to 19 now take the status and the threshold. The patch puts a gate in
front of each of those eight register inputs, selected when an AGE packet
ends outside reset, whatever its length. The status bits then read 2 if the
parser was collecting (a second beat or a start beat ended the packet), else
4 for a bad value and 0 for a good one. The threshold register's input takes
the command's value only when a one-beat AGE with a good value ends outside
reset. ``age[0]`` and ``age[1]`` get a gate in
front of their inputs that lets the count go on from 4 to 7 where B0's logic
holds it. ``age[2]`` needs none, because B0's next bit 2 is already right.
``age[0]`` gets one more gate, from B0's grant OR, that clears it after a
grant unless a write-back follows.

Clock, scan and size
~~~~~~~~~~~~~~~~~~~~

The four new flops hang on the clock leaf net of the ``age`` registers, an
existing leaf of the engine, and the clock tree is otherwise untouched. Each
goes into a scan chain of its own after the nearest engine register that
feeds a scan input directly, leaving out the three chains that B0's age
registers lengthened, so seven of the 16 chains end one flop longer than the
rest. Full scan stays full.

The patch is 4 flops and about 65 gates (decode of the AGE packet, the
threshold's next value, eight response gates, the count's two gates and the
compare). Repair adds a few buffers on the new nets, which run from the
engine's leaf to the response register and the subtree. With the flops on
their leaf, a trial of the patch stage on B0's database gave 69 patch cells
and 16 repair cells, no hold cell, no start cell moved or resized, and 124
nets to route, with +42.8 ps of setup at SS and +26.0 ps of hold at FF at
global route (B0's own patch stage read +42.8 and +25.9). The goals for C0
are at most 538 cells moved (1% of B0's 53,883 cells) and an update latency
of at most 16 cycles at the reset threshold, with 14 at 4 as in B0, and at
least 5.5 lookups per cycle in the workload at the reset threshold. The bench
runs the workload at thresholds 1 and 7 too and prints those figures under
their own names, which carry no goal: at 1 an update takes fewer of the
bank's cycles in waiting but holds off the lanes sooner, and at 7 the
reverse, and each JOIN or LEAVE takes two lookup slots at any threshold.

C0 with two 256x64 SRAMs a bank
-------------------------------

A derivative of the block builds each bank from two of the kit's
``fakeram_256x64`` instead of one ``fakeram_256x128``, and drops into B0's
place with C0's function. The level is ``multicast_table_c0_ram64``, built in
``build/c0_ram64``. Its RTL is C0's, with one file changed: the level's file
list takes ``rtl/table_sram_2x64.sv`` in place of ``table_sram.sv``. That
second wrapper of the table SRAM holds two macros, ``low`` with bits 0 to 63
(ports 0 to 63, egress pipes 0 to 3) and ``high`` with bits 64 to 127, which
are enabled, addressed and written together, so every port and register
behaves as in C0, cycle for cycle. Outline and pins are B0's and C0's
(428.76 x 145.80 um), and sign-off's frozen check holds ports, pins, pin
order and outline against C0's final DEF. The clock tree, placement and
routing are the level's own. Its limits are the specification's at 900 MHz,
with goals of at least 5.5 lookups per cycle, an update latency of at most 16
cycles at the reset threshold, a die of at most 62,514 um2 and at most 7,150
um2 of standard cells (``signoff/multicast_table_c0_ram64.limits.toml``).

The narrower SRAM
~~~~~~~~~~~~~~~~~

The 256x64 macro is 16.72 x 42.00 um, exactly half of the 256x128's height,
with its 139 signal pins on M4 along one 42 um edge at the same 0.288 um
pitch (one pin every sixth M4 track). From the bottom, read data takes 0.05
to 18.2 um, write data 19.1 to 37.2 um, then the address, write and chip
enables and the clock up to 41.7 um. M1 to M4 are blocked over the macro,
and its supply pins are M4 stripes across its width, like the wider one's.
The specification takes 4 mW for an SRAM at one read every cycle and gives
no figure for the narrower one, so each of the 32 is taken at 4 mW too (its
view's 2.55 mW at 900 MHz plus the 1.5 mW that sign-off adds). The SRAMs
then draw about 130 mW against B0's 65, and the supply current nearly
doubles (about 145 mW against 81 mW in all).

Two arrangements
~~~~~~~~~~~~~~~~

Two of the new SRAMs are as high as B0's one, so both arrangements keep
B0's 16 columns, pairs, channels and blocked gaps, and put two macros in
each column, one above the other with 0.288 um (six M4 pitches) between
them, 84.288 um in all. The lower stands at B0's y of 41.04 um and the upper
at 83.328 um, both on the M4 track grid. The north band shrinks from 18.60
to 18.31 um and loses one of its 68 rows.

(a) Stacked. Column c holds bank c, bits 0 to 63 below and 64 to 127 above.
This is B0's floorplan with the SRAM cut in two.

(b) Split by bits. The eight west columns hold the SRAMs of bits 0 to 63 and
the eight east columns those of bits 64 to 127, bank b's two in columns b/2
and 8 + b/2 (rounded down), the even bank below. Each half of the response
crossbar then spans only its half of the south edge.

``scripts/sram_arrangement.py`` estimates both from the LEFs and the column
positions, with C0's sign-off slacks of release 1.4 (run 66, on run 60's
layout) for the paths that the arrangement changes. Its output is in
``runs/11_sram_arrangement_estimate.txt``:

================================================ ============ ============ ============
Estimate                                         B0 and C0    (a) stacked  (b) split
================================================ ============ ============ ============
Crossbar wire, read pins to egress places        387.3 mm     411.7 mm     268.4 mm
Crossbar bits across the vertical centre line    1,024        1,024        0
Same, with the lanes' 104 result nets            1,128        1,128        104
Share of the south band's free tracks there      100%         100%         9%
Share of south band and M6 over the row          50%          50%          5%
A bank's two address pin groups apart            n/a          42.3 um      203.3 um
Address and enables, all banks (Steiner)         18.5 mm      25.0 mm      37.8 mm
Longest address net from the switch cluster      211 um       251 um       259 um
Read-back chain and forwarding nets across the   64           64           1,072
centre line
Signal pins on a channel's two pin edges         534          556          556
================================================ ============ ============ ============

Crossbar wire counts each bit from its SRAM's read pins to its egress place
in the bottom rows. The M6 straps of the two supply nets alternate, one
every 10.8 um, so the south band keeps 578 of its 607 M6 tracks, and with
25% of M4 and 10% of M6 held back for pin access 1,128 horizontal tracks
are usable across the centre line. The crossbar's 1,024 nets there and the
lanes' 104 result nets fill them, so in B0 and in (a) about half of these
nets must go over the SRAM row on M6 (1,259 tracks there), as in B0 today.
The read-back chain and the update buses add about 200 more nets over the
row. (b) empties
the centre of crossbar wires, but C0's RTL keeps one 64-bit read-back chain
through the banks, in which each bank picks its pending row's low or high
half, and a forwarding mux whose select serves all 128 bits of the read
register. With the halves 203 um apart those put 67 nets of every bank
across the centre line, 1,072 in all, about as many as the crossbar took
away, and 218 mm of wire against the 119 mm that the crossbar saves. Only an
RTL change (a chain through each half, joined at the engine) would keep
them local. The address and enables of a bank reach two SRAMs in both
arrangements, 42 um apart in one channel in (a) and across half the die in
(b). They start at the switch's grant registers, which C0 times with
+494.6 ps of setup at SS and +27.6 ps of hold at FF, so either length is
affordable. The pending row's halves sit beside their own SRAM's write data
pins, 42 um apart in one channel in (a), 203 um apart in (b).

A channel's two pin edges carry 556 pins against B0's 534, 3.3 pins per um
on each edge, as in B0. As in B0, every pin leaves on M4 into the channel,
where a via takes it to M5 or to the cells, and M5 and M7 over the macros
are free.

The issue loop runs from the lane heads through the switch cluster at the
north band's centre and back, and touches no SRAM. Neither arrangement moves
the lanes, their pins or the cluster, and the grant registers that now drive
two SRAMs end the loop at their inputs, so the loop's length and load stay
C0's. The new layout of B0 (run 40) is the nearest full layout in this
outline. It is B0's RTL, without C0's ``urgent`` register, whose input
ended the loop with 79.2 ps at global route in C0's patch trial. The loop is
timed on this level's own layouts, as below.

Both were tried to global route with the settings of the new layout of B0
(run 40) on this level's netlist (32,519 cells after synthesis, 8,535 flops,
32 SRAMs), at the same seed and thread count:

========================================== ================ ================
Global route                               Run 67, (a)      Run 68, (b)
========================================== ================ ================
Setup at SS, worst                         +32.8 ps         +15.0 ps
Hold at FF, worst                          +14.5 ps         +20.5 ps
Overflow, gcell edges (all with free       75               8,275
tracks)
Cells / of them hold buffers and delay     46,509 / 1,702   48,083 / 5,383
cells
Standard cell area                         6,892.5 um2      7,255.4 um2
Crossbar nets / half-perimeter wire        15,093 / 225.3   12,172 / 110.9
                                           mm               mm
Crossbar nets across the centre line       974              119
Bank registers to their SRAMs, mean /      54.8 / 192.9 um  72.4 / 174.0 um
worst
========================================== ================ ================

(b) cuts the crossbar's wire by a third in the estimate and by half at
global route, but its overflow sits in a
band from x = 160 to 270 um around the die's centre, from the south edge up
through the SRAM row (5,607 of its 5,898 congested gcells horizontal), which is
where every bank's read-back and forwarding nets cross. It also needs three
times the hold cells and misses the cell area goal. We build (a). Crossbar
wire is counted by ``scripts/crossbar_wire.py`` over every net from the
banks' read registers forward to the next registers, and the rest by
``scripts/grt_figures.sh``.

Where the logic sits
~~~~~~~~~~~~~~~~~~~~

The floorplan is B0's, so the units sit as in the new layout of B0, with no
seeds and no fences: the switches and the sequencer in the north band's
centre, the lanes' port registers under their pins, the parser and response
builder in the west column, and each bank's read register, pending row and
read stage in the channel beside its SRAMs or in the south band under them.
In (a) the lower SRAM's read pins are at 41 to 59 um and the upper's at 83
to 102 um, so the read pins of bits 64 to 127 sit 24 um higher than B0's
(60 to 78 um), and their crossbar wires come down the channel or over the
lower SRAM on M5 and M7. The pending row's low half sits beside the lower SRAM's write
data pins (60 to 78 um) and its high half beside the upper's (102 to 121
um). The distances, by ``scripts/unit_distance.py`` (a bank measured to the
nearer of its SRAMs' pin edges):

=============== ============================ ============================
Unit            C0 (run 60), mean / worst    Run 67 (a, global route)
=============== ============================ ============================
All banks       42.0 / 172.2 um              54.8 / 192.9 um
Bank 15         115.8 / 172.2                134.4 / 192.9
All lanes       43.5 / 259.6                 53.2 / 241.1
Lane 7          100.9 / 235.1                118.4 / 241.1
All egress      13.6 / 65.8                  24.2 / 124.0
Egress place 7  39.8 / 65.8                  72.0 / 124.0
=============== ============================ ============================

The routed layout's table is in its run record.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The tree keeps C0's structure (``flow/cts.tcl``): the root under the clock
pin, the trunk along the die's horizontal centre line on M6 and M7 with its
two half drivers, and one tap in each of the eight channels. There are 32
SRAM clock pins instead of 16. Each SRAM gets a bank leaf net of its own,
whose BUFx8 drives its clock pin and the clock gate of exactly the pending
row half that writes it (``low_gate`` for the lower SRAM, ``high_gate`` for
the upper), so that each SRAM is clocked on the leaf of 64 of its 75
launching registers. The other 11, the bank's grant (row, valid and
write), stay on the tree as in B0, since they end the issue loop. The 32 leaf
buffers hang below the tap of their pair, four to a tap. ``make check-tree``
finds the columns from the SRAMs' x, and holds each SRAM to the leaf net of
its own half's gate.

The 16 scan chains are stitched by location after the first global
placement and again along the leaf nets after the tree, as in the new
layout of B0, with all chain ports on the west edge.

Power grid and channels
~~~~~~~~~~~~~~~~~~~~~~~

The grid is B0's: rails on M1 and M2, M5 straps every 5.4 um over the core
and over every SRAM (the macro grid, which reaches the SRAMs' M4 supply
stripes), sparse M6, M7 every 10.8 um, and the M8 and M9 top grid with the
supply pins on M9. Each SRAM's current now enters over half the area, so the
drop in the macro grid over an SRAM doubles against B0 while the top grid
carries about 1.8 times B0's current. Sign-off put B0's and C0's worst drop
at 1.13% (7.9 mV, run 60), on VDD at the north edge over the lanes, with the
SRAM columns' share small. We keep the pitches and read the drop and its
place at sign-off against the 2.5% limit. Should it pass 2%, the macro grid's
M5 pitch over the SRAMs halves to 2.7 um, which needs a new floorplan only.

The channels are B0's 15.34 um with 14.26 um of rows between the halos,
taps at both ends of every row, and no row in the 0.288 um between two
stacked SRAMs, which lies inside both halos.
