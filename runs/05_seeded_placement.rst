Run 13: bank and egress registers seeded beside their pins
==========================================================

The placer packs A0's logic into the middle of the die (doc/layout_placed.png).
Bank 15's write data registers sat about 100 um west of its SRAM, egress
places 0 and 7 were 55 to 60 um inside their pins, and the die's ends were
nearly empty. Run 13 was the one attempt to place the logic where the
floorplan draws it, made on commit 3938fe5 from the same netlist, floorplan
and scan swap as run 12.

The attempt follows the data. Each bank's 128 pending row registers were put
in the rows of the SRAM's write data pins they drive, and its 128 read data
registers in the rows of the read data pins they take, in a column against the
SRAM's channel edge. Its row, control and clock gate cells went beside the
address pins. Each egress register was put in one of the eight bottom rows
under its own output pin. All 6,048 of them were held in place through both
global placements and set free for repair and legalization. The congestion
map of run 12 showed nothing near overflow in the channels or the south band
(28 gcell edges over their adjusted capacity, all with free tracks), so
there was room for this.

The placement came out as drawn (runs/05_seeded_placement.png), with logic in
every channel and the egress registers along the south edge.

Results at global route, run 12's layout against run 13's:

========================================= ============= =============
Figure (global route, estimated wires)    Run 12        Run 13
========================================= ============= =============
Wire length (um)                          1,332,097     1,342,350
Longest bank leaf net, HPWL (um)          192.9         39.0
Mean bank leaf net, HPWL (um)             99.6          37.8
Port register arrival, worst from mean    -31.0 SS      -25.7 SS
                                          +19.6 FF      -13.2 FF
Clock skew, all sinks (ps, SS)            193.6         141.5
Hold buffers added                        5,809         5,159
Gcell edges over capacity                 28            16
Setup WNS, SS (ps)                        +114.9        +48.3
Hold WNS, FF (ps)                         +25.8         +12.3
Issue loop, worst slack (ps)              +201.5        +171.8
Cells                                     53,315        53,545
Design area (um2)                         30,261        30,148
========================================= ============= =============

The clock side gained what we hoped: leaf nets a fifth as long, less skew and
650 fewer hold buffers. Timing got worse, though. The worst path is now::

  Startpoint: lane[4].lane.result_bank[1]$_DFF_P_
  Endpoint: egress[0].slice.lane[4].ports[5]$_DFF_P_
                                48.3   slack (MET)

Each lane's bank select drives the 16-way select of all eight egress places.
Spread under their pins, those places are up to 370 um apart instead of 260,
and the select nets carry most of the setup loss. The read-back chain through
the banks' pending rows (engine.readback_data, +48.8 ps) lost too, because the
pending rows now sit in all eight channels. The issue loop lost 29.7 ps and
fast-corner hold 13.5 ps.

The rule for this attempt was to adopt it only if it were no worse on timing
and overflow. Overflow was better, but setup, hold and the loop were not, so
A0 keeps run 12's placement and its signed-off database. The seeds were taken
out again in commit eff988d, and A0's flow is the one of run 12. The issue
loop figures here come from flow/loop_slack.tcl on each global-route database
(placement parasitics). Nothing after global route was run for this layout.
