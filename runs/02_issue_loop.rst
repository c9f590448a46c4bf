Runs 02 to 04: the issue loop before and after restructuring
============================================================

The issue loop runs from a lane's head through the bank switch's round robin
and back to the lane's next-head state in one cycle. ``make pnr-loop-slack``
times every path that starts and ends at a lane's storage or head register or
a switch pointer, after placement at SS with 5% derates and 33 ps of setup
uncertainty, and writes build/pnr/reports/loop_slack.txt.

=== ========== ============================ ============ =====================
Run Commit     RTL                          Loop slack   Worst placed WNS
=== ========== ============================ ============ =====================
02  0844ead    first version, literal       +52.6 ps     +4.9 ps
03  744195d    restructured                 +37.7 ps     +6.0 ps
04  1c513c8    restructured, refill select  +25.0 ps     +4.0 ps
05  e271ce3    loop logic shortened         +116.3 ps    +85.5 ps
=== ========== ============================ ============ =====================

Both versions pass the same ten testbench runs against the same model, and a
random comparison of their ports, cycle by cycle, found no difference.

Run 02 (first version)::

  Startpoint: lane[7].lane.read_pointer[1]
  Endpoint: lane[2].lane.occupancy[3]
    985.0   data arrival time
     52.6   slack (MET)

The path is 24 gates deep: the FIFO's read mux, the bank decode in the switch,
the round robin, the grant OR and the occupancy adder. Its wires are short,
because the placer packs the whole logic (5,100 um2 of cells in a 60,000 um2
core) into the middle of the die at a density of 0.62. So the lanes and the
switches sit together whether the RTL places the switch beside its bank or
not, and the loop is limited by gate depth, not by the width of the die.

.. image:: ../doc/layout_placed.png
   :alt: placement density of run 05

Run 03 (restructured) moves the bank decode ahead of the loop and clusters the
switches, but its worst loop path is longer in gates::

  Startpoint: switches.bank[9].switch.pointer[2]
  Endpoint: lane[0].lane.queue_count[0]
    1012.2   data arrival time
      25.0   slack (MET)

It runs from a switch pointer through six levels of round robin to the lane's
16-input OR of ``won`` bits (four levels) and on into the queue count. The
2:1 head mux is off the critical path, but the queue pointers still wait for
the win. Run 03 also showed that the lane indexed its 6-entry queue with a
3-bit pointer, which left indices 6 and 7 as unknown values in synthesis. The
equivalence check of the placed netlist could not settle them within an hour
(INCONCLUSIVE). Run 04 selects the entry explicitly, which proves equal in
25 s, and the placer's different start gives +25.0 ps on the loop.

Both versions meet the placement target (WNS no worse than -55 ps) with
positive slack, but run 04's loop was not faster than the literal one,
because its limit is logic depth. Run 05 takes that depth out, still
cycle-exact at the ports:

* each switch keeps its round-robin priority as a registered 7-bit mask,
  updated from ``won``, so the order between two lanes is one gate on
  registers and the winner encoder is gone;
* the lane registers its missing-bank flag with the next head, and computes
  its queue pointers, count and prefetch valid for both outcomes before the
  win.

Its worst loop path is 14 gates::

  Startpoint: lane[0].lane.head_request[9]
  Endpoint: lane[3].lane.queue_count[2]
    925.0   data arrival time
    116.3   slack (MET)

Synthesis stops improving a path once it meets its own target, so the
remaining depth is the cheap OR chain over the 16 ``won`` bits. The placed WNS
rose to +85.5 ps, and the worst path is now the engine's data beat broadcast
to the banks' pending rows. A variant that kept every lane register twice,
with a registered select, cost 552 flops and was worse (+98.1 ps on the loop,
-13.2 ps overall), so it was dropped.

Stepping B0 will add one gate to every switch's ``won`` logic, about 25 ps,
so the A0 loop keeps about 90 ps of margin after that at placement. The
figure after the clock tree and routing is still to be measured.
