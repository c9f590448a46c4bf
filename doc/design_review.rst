Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each fault below was shown with a failing case and fixed in the plan or the
specification. The last column names the testbench run (``+test=NAME`` in
tb/multicast_table_tb.sv), the Murphi model or the flow run that covers it.
Rows D1 to D7 come from the review of the plan's section on the derivative
outline, which was written after that level's first two layout runs (45 and
46) and reviewed before the runs that followed. Rows C1 to C9 come from the
review of the plan's section on stepping C0 and of the specification's
changes for it, by a reviewer who had no part in them and worked from the
requirements, C0's list of functions and the plan alone, without the RTL or
the testbench. Rows R1 to R10 are the cases of that review that showed no
fault. For C0 the ``+test=NAME`` runs are those of C0's testbench
(eco/C0.rst). Rows M1 to M9 come from the review of the plan's section on C0
with two 256x64 SRAMs a bank, which was written after the trials at global
route (runs 67 and 68) and reviewed while run 67's layout was routed, before
its sign-off, by a reviewer who had no part in it and worked from the
requirements, the plan and the kit's views alone. Rows M10 to M20 are the
cases of that review that showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - READ granted in r, a lookup to the same bank in r+1 reloads the read register, so the second data beat carries the lookup's row
     - high
     - READ loads the pending row and sends both halves from there, held under back-pressure
     - ``readwrite`` (READ with same-bank lookups and ``config_out_ready`` low)
   * - O2
     - Forwarding window undefined. With valid cleared at the write-back's grant, lookups granted in w-2 and w-1 return the new row and then the old one
     - high
     - Valid from the end of r+2 to the end of w+1
     - ``window`` (lookups granted in r-1, r+1, w-1 and w+1), bank pipeline model
   * - O3
     - B0 bound with the sequencer at the west edge: a JOIN to a saturated bank takes 17 cycles
     - medium
     - Sequencer in the switch cluster, write-back asks from r+1 and is granted from r+2, counted 14
     - ``backtoback`` and ``aging`` on B0 (JOIN at a saturated bank: 14 cycles), run 15
   * - O4
     - A0 arbitration stated two ways (9-way round robin or update lowest), so model and RTL can differ
     - medium
     - Round robin over the 8 lanes, update fixed lowest in A0
     - ``collide`` (update waits while the bank is saturated)
   * - O5
     - Restructured head loses a cycle after an idle gap (lookups in t and t+1 leave in t+6 and t+8)
     - medium
     - Next head is the prefetched entry if valid, else the arriving lookup
     - ``burst`` on both RTL versions
   * - L1
     - Reset alone loses credits. A sender at 0 credits never sends again, and a lookup in the first cycle after reset is lost
     - high
     - Senders' counters share ``rst_n``, reset lag stated per port and edge
     - ``reset``, credit link model
   * - L2
     - With 14 or 15 banks, group 0x00E has no bank and its lane stops
     - high
     - Invalid group retired at the head with an empty bitmap, commands get an error acknowledge
     - Bank pipeline model. No bench run, because the design has 16 banks
   * - L3
     - Configuration packets unframed. After a reset in a WRITE, the next data beat is parsed as a header
     - high
     - Start and last bits on both streams, parser hunts for a start, bad packets are answered with an error and change nothing
     - ``malformed``, ``reset``, credit link model
   * - L4
     - Clock gates block the synchronous reset. Egress valids behind a gate whose enable is unknown stay unknown
     - medium
     - Valid and control flops never gated, reset in every gate enable
     - Four-state simulation after reset
   * - L5
     - B0 latency had no defined start or end (15 to 17 cycles)
     - medium
     - From start beat taken to response first presented, counted in the specification
     - every B0 bench run times each command this way and prints its worst (14 cycles over all runs), run 15
   * - B1
     - ``config_out_ready`` registered at its pin arrives a cycle late, so a beat is sent twice or lost
     - medium
     - ``config_out_ready`` unregistered, drives the output register's load enable
     - ``readwrite`` (ready toggling every cycle), sign-off timing of that path
   * - B2
     - Port hold with ``-min`` 0: input registers 14 ps short at the fast corner before skew
     - medium
     - Hold buffers on the inputs and early-clocked outputs, in the cell budget
     - Sign-off hold in both modes at the fast corner
   * - B3
     - SRAM input hold not budgeted: 63 ps needed against about 50 ps from a nearby flop, on 2,208 pins
     - medium
     - SRAM and its launching flops on one leaf buffer, RVT launch flops, hold buffers budgeted
     - Sign-off hold at the fast corner, cell count after repair; each level's SRAM inputs against the 63 ps with the SRAMs' check derate (runs 80 to 86, runs/12_sram_check_loop.rst)
   * - B4
     - Floorplan regions overfill the outline (a 20 um column plus 8 x 55 um places is 460 um in 440 um)
     - medium
     - West column only beside the SRAM row, bands sized after the margins
     - Floorplan script and its check
   * - B5
     - SRAM power counted twice (6.55 mW instead of 4 mW)
     - low
     - Sign-off adds 1.5 mW to the view's 2.55 mW
     - Sign-off power and IR
   * - R1
     - Two JOINs offered back to back to a saturated bank. The second is taken before the first is seen and waits behind it, 23 cycles against the bound of 16
     - high
     - Ready is high for one cycle at a time and stays low from a packet's last beat until its response has been taken
     - ``backtoback``, credit link model
   * - R2
     - WRITE after READ in one bank. The READ leaves the pending row valid, and WRITE's first data beat makes it half of each row for lookups of the READ's row
     - high
     - READ clears valid after its second half, WRITE sets valid only when both halves are in
     - ``readwrite`` (READ then WRITE under lookups), ``bits``, bank pipeline model
   * - R3
     - A0 may freeze with too little loop slack for the B0 gate. At +5 ps in A0, with 25 ps for the gate and its load, B0 lands at -20 ps with the database frozen
     - medium
     - A0's loop is held to a positive slack that covers the gate and its load, and the ECO is tried on A0's routed database before A0 is frozen
     - Loop slack +139 ps at the sign-off of run 09 (the layout before the clock trunk) and +170.6 ps in run 12. The ECO on run 12's routed database closed B0's loop at +73.1 ps at sign-off (run 15, runs/06_eco_b0.rst), with the hold term built from each switch's own grant register and 288 of A0's loop cells swapped to SLVT in place
   * - R4
     - An overlong packet is found only at the next start beat, after the command has changed the table
     - medium
     - ``config_in_last`` ends every packet, and a command starts only when last comes on the beat that its opcode needs
     - ``malformed`` (long JOIN)
   * - D1
     - Derivative outline: the egress clock buffers move the mean register arrival later with them (a fifth of all registers), so the config port registers, 44 ps early in run 40, could pass the 55.5 ps port-register limit at SS
     - high
     - Offset held at 30 ps (SS) and 18 ps (FF) against the mean before insertion, and the flow's clock report gives the worst port register on each side once the buffers are in
     - Clock reports of runs 49 to 54, sign-off's clocks check and the own port-skew check on run 54
   * - D2
     - Derivative outline: 2.5:1 and 54% at the start, against the 3:1 outline and 46% starting utilization of the specification
     - medium
     - The plan states that the derivative die fixes height and length, and the floorplan check holds the fixed core, the die height and the planned SRAM positions in place of utilization and aspect
     - ``make cp-check`` and ``make cp-check-bad``
   * - D3
     - Derivative outline: the loop was expected at run 40's slack or better, but seeding cost A0's loop 29.7 ps in run 13
     - medium
     - Expectation requoted at +75 to +90 ps at sign-off, with seeded and unseeded layouts compared at global route
     - Runs 49 and 50 (runs/09_b0_compact.rst), and run 54's sign-off
   * - D4
     - Derivative outline: the crossbar's share of horizontal tracks (42%, 80%, 58%) left out the capacity that global routing holds back, which gives 49%, 99% and 72%
     - medium
     - Shares requoted on usable tracks, and the crossbar's reliance on M6 over the row stated
     - Global-route overflow of runs 45 to 50
   * - D5
     - Derivative outline: SRAM signal pins are 267 (534 a channel), B0's row is 424.3 um as built, channel M3 tracks 2,150 against 3,800, run 15's utilization 50%, run 13's loss 66.6 ps, the die goal rounded up from 53,136 um2, and the Size table's 1,920 lane flops where both netlists have 1,992
     - low
     - Corrected in the plan
     - This document
   * - D6
     - Derivative outline: channel rows of 154 sites (8.32 um) by the arithmetic of a 15.17 um west column, not 155
     - low
     - None: the floorplan of run 46 has 155-site rows in all 2,488 channel rows
     - Floorplan DEF of run 46
   * - D7
     - Derivative outline: scan links into a delayed egress leaf lose about 33 ps of hold at FF, about 80 to 100 more hold cells
     - low
     - None: the scan chains are stitched along the leaves before the egress buffers go in, and all of a leaf's egress registers move together. Hold cells on scan inputs were 391 before the offset (run 46) and 389 to 395 with it (runs 47 to 49)
     - Runs 46 to 49
   * - C1
     - C0 bound table: thresholds 6 and 7 give 18 and 20 cycles (JOIN at 7: read 9, write-back 17, acknowledge 20; WRITE 17), over the requirement's 16, and the text only said that 4 and below stay within it, while 5 meets it exactly
     - medium
     - The specification states that 1 to 5 meet the 16-cycle limit and 6 and 7 do not, with their figures
     - ``aging`` (saturated JOIN, LEAVE, WRITE and READ at each threshold, latency against the table), bank pipeline model at each threshold
   * - C2
     - "Bound" meant both the 16-cycle limit and the worst latency, WRITE was "written back" at its grant, and the WRITE figure holds only for beats at the fastest rate (beats in 0, 2 and 10 give 20 at threshold 4)
     - low
     - Wording corrected, the write-back's grant named, and the full-rate condition stated
     - ``aging``, and the testbench times full-rate packets only (eco/README.rst)
   * - C3
     - A lane alone at a bank with lookups in 0, 1 and 2 and a JOIN taken in 0 sees the third lookup leave 8 cycles after it was presented at threshold 1 (the ninth of a stream at 4, the fifteenth at 7), and the specification did not say whether an update access is a bank conflict
     - medium
     - The specification describes the case and counts an update access as a bank conflict, and lists that reading as an open point, because the requirements do not say
     - Model comparison of lookup grants in ``workload`` at 1 and 7 and in ``aging``; no directed test of the three-lookup case
   * - C4
     - The plan's AGE loaded the register and selected the response gates on any AGE packet end, so a two-beat or cut-short AGE could set the threshold or answer status 0 or 1 where the specification gives 2
     - high
     - The plan names the wrong-length case: the response gates select on any AGE end and give status 2 when the parser was collecting, and the register loads only on a one-beat AGE with a good value
     - ``aging`` (AGE of two and three beats, AGE cut short by an AGE or a READ, WRITE cut short by an AGE), equivalence of the routed netlist with C0's RTL
   * - C5
     - The plan's goals left out the workload at the reset value (at least 5.5 lookups per cycle) and the figures at thresholds 1 and 7
     - medium
     - Goals added to the plan, with the reason why 1 and 7 carry no goal
     - ``workload`` (``lookups_per_cycle``, ``lookups_per_cycle_t1``, ``lookups_per_cycle_t7``)
   * - C6
     - "C0 after reset behaves as B0 in every cycle" fails at the scan ports: four chains are one flop longer
     - low
     - The claim is limited to functional mode, and the Scan section says which chains B0 and C0 lengthen
     - ``make c0-checks`` (scan shift through all 16 chains on the routed netlist)
   * - C7
     - A hold cell on the urgent flag's net would delay all sixteen branches and the loop at SS, and the plan gave no figure for that leg
     - medium
     - The run record lists every cell that the patch and its repair add with what each drives, and times the loop on the routed database and at sign-off
     - runs/10_eco_c0.rst, ``make check-loop`` on C0 (the urgent flag's paths in its start set, with the propagated clock, from run 85: +58.9 ps), sign-off of C0
   * - C8
     - The urgent register placed beside the flag's subtree would stretch its clock leaf and move the clock of every register on it
     - medium
     - The four new flops start at the middle of their leaf's registers and are only legalized (the first trial, placed by its logic, grew the leaf from 16.7 x 9.7 um to 80.8 x 57.0 um)
     - runs/10_eco_c0.rst (leaf extent), sign-off's frozen clock tree, ``make check-clock``
   * - C9
     - Editorial: the AGE status rows overlapped for a two-beat AGE with value 0, the threshold's reset was stated three times, a Reset bullet was unwrapped, the table of commands against lookups had no AGE row, and AGE was missing among the commands that can be repeated
     - low
     - Corrected in the specification
     - This document
   * - R1
     - AGE while a JOIN waits at a saturated bank (threshold 4): ready is low from 1 to 15, the AGE is taken in 16, applies from 18, and the JOIN ages against 4 throughout
     - none
     - None
     - ``aging`` (AGE sent while a saturated JOIN waits, 7 then 1 and 1 then 7)
   * - R2
     - Reset around an AGE at each position (beat in t-2, t-1, t): the value holds until t+1 and is 4 from t+2, an AGE checked in t+1 is dropped, and the first AGE after reset applies from u+4
     - none
     - None
     - ``aging`` (reset in a to a+5 around an AGE of 1 or 7, 12 cases)
   * - R3
     - Threshold 1, JOIN, LEAVE, WRITE and READ back to back on a saturated bank: 8, 8, 11 and 6 cycles, each cycle after an urgent grant going to a lane
     - none
     - None
     - ``aging`` (back to back at 1 and at 7)
   * - R4
     - Threshold 1, the stale flag in the cycle after a grant: a READ granted in a free cycle must leave the next cycle to a lane
     - none
     - None. The testbench later showed a different stale cycle, two cycles after the last grant (see below)
     - ``aging``, ``malformed``, ``workload`` at 1
   * - R5
     - Lookups of the row of a JOIN at threshold 1 (w = r+2): granted in r-1 the old row, in r+1 the forwarded new row, in r+3 the new row from the SRAM
     - none
     - None
     - ``workload`` at 1 (model comparison)
   * - R6
     - Threshold 7: the count stops at 7, the read is granted in p+8 and the write-back in r+8, and each JOIN or LEAVE takes two lane slots at any threshold
     - none
     - None
     - ``aging`` and ``workload`` at 7
   * - R7
     - The bound table: all 28 entries match 6+2T, 10+T and 5+T, and the worst is 11, 12, 13, 14, 16, 18 and 20
     - none
     - None
     - ``aging``, bank pipeline model
   * - R8
     - Logic depth: the compare ends at registers and the flag still starts at one, so the loop's logic is not lengthened
     - none
     - None
     - Loop slack on the routed database and at sign-off
   * - R9
     - ``urgent`` equals ``age >= threshold`` in every cycle, in the AGE cycle and in reset, and equals ``age[2]`` at threshold 4
     - none
     - None
     - Equivalence of C0's netlists with C0's RTL, ``aging``
   * - R10
     - C0 equals B0 in functional mode on every stimulus without opcode 5, and A0 and B0 still answer opcode 5 with status 1 whatever its length
     - none
     - None
     - B0's own testbench passes unchanged, and C0's reproduces B0's workload trace for its first 11,093 cycles
   * - M1
     - The plan called the issue loop unchanged with no slack of its own: run 67 read +32.8 ps of setup at global route against run 40's +84.5 ps at sign-off, the path was not named, and run 40 is B0's RTL, without C0's ``urgent`` register (79.2 ps at global route in C0's patch trial)
     - medium
     - The plan names run 67's worst path (the ``config_in_ready`` output at global route, not the loop) and times the loop on this level's own layout
     - ``check-loop`` on the routed database and sign-off's setup at SS (runs 67 and 69)
   * - M2
     - The grant register to SRAM hold margin was C0's +27.6 ps at FF, measured on A0's tree with a BUFx24 leaf for each SRAM and two gates; here each address net drives two SRAM pins and each SRAM has a BUFx8 leaf of its own
     - medium
     - The hold slack into every SRAM's address and enable pins is read on this level's tree
     - Sign-off's hold at FF (runs 71 and 72); every input of all 32 SRAMs timed at FF by ``make r64-sram-hold`` against 63 ps with the SRAM check derate (worst +29.0 ps, run 86, runs/11_c0_ram64.rst)
   * - M3
     - The read pins of bits 64 to 127 were said to move up 42 um; the upper SRAM's read pins sit at 83.4 to 101.5 um against B0's 59.5 to 77.7 um, 24 um higher
     - low
     - Corrected to 24 um
     - The plan's text, ``scripts/sram_arrangement.py``
   * - M4
     - Pin density was given as 6.6 pins per um on each edge; 139 pins on a 42 um edge are 3.3 per um
     - low
     - Corrected to 3.3 per um on each edge
     - The plan's text
   * - M5
     - Track counts at the centre line mixed the Power table's 21.6 um M6 pitch (594 tracks) with straps every 10.8 um (578); the 1,024 crossbar nets fill the band only with the lanes' 104 nets
     - low
     - The Power table says that the pitch is one net's, so a strap every 10.8 um; the section counts 578 and 1,128 and adds the lanes and the other nets over the row
     - ``runs/11_sram_arrangement_estimate.txt``, overflow at global route (run 67)
   * - M6
     - The block draws about 145 mW through B0's supply pins against 81 mW, so its own drop can reach about 2.3% and leave the chip little of the 2.5%
     - medium
     - The block's limit stays the specification's 2.5% per rail; doc/integration.rst gives the supply current, the SRAMs' share and the drop that sign-off read, so the chip can budget its share
     - Sign-off's ir check (run 69), doc/integration.rst
   * - M7
     - The IR fallback (M5 every 2.7 um over the SRAMs) helps only a drop over the SRAMs, while B0's worst drop is over the lanes at the north edge
     - low
     - The remedy is chosen from where sign-off puts the worst drop
     - Sign-off's ir check and its voltage map (run 69)
   * - M8
     - The plan said that (b) halves the crossbar wire as estimated; the estimate cut it by a third, global route by half
     - low
     - Corrected
     - Runs 67 and 68
   * - M9
     - The stack is 84.288 um, not exactly B0's 84 um, so the north band loses a row
     - low
     - Corrected
     - The floorplan check (``make r64-check``)
   * - M10
     - Centre-line crossings in (a): 1,024 crossbar nets and 104 lane nets, half of them over the row on M6
     - none
     - None
     - Overflow at global route (run 67)
   * - M11
     - Address path in (a): control pins 42.3 um apart, longest net 251 um against 211, 10 fF of SRAM pins against 5, within C0's +494.6 ps of setup
     - none
     - None
     - Sign-off's setup at SS (run 69)
   * - M12
     - Pin tracks and stack gap: the upper SRAM at 83.328 um is 1,736 M4 pitches up and its pins fall on M4 tracks; 0.288 um between the stacked macros is six pitches, inside both halos
     - none
     - None
     - The floorplan check (``make r64-check``), routing DRC (run 67)
   * - M13
     - Pins: 139 a SRAM, 556 on a channel's two edges against 534
     - none
     - None
     - Routing DRC (run 67)
   * - M14
     - SRAM power: the 256x64 view gives 2.55 mW at 900 MHz, as the 256x128's, so 32 take 128 mW and the block about 145 mW
     - none
     - None
     - Sign-off's power (run 69)
   * - M15
     - The drop in the macro grid doubles at most, which stays under the block's 2.5%
     - none
     - None
     - Sign-off's ir check (run 69)
   * - M16
     - Fallback feasibility: 0.12 um M5 straps every 2.7 um meet the kit's rules and leave about 276 of 348 M5 tracks over an SRAM
     - none
     - None
     - Not built (not needed)
   * - M17
     - The loop: lanes, pins and cluster do not move, and the grant registers end the loop at their inputs
     - none
     - None
     - ``check-loop`` (run 67's routed database)
   * - M18
     - Outline: bands of 18.31 and 38.88 um, SRAM area 22,472 um2, die 62,513 um2
     - none
     - None
     - The floorplan check, sign-off's frozen outline (run 69)
   * - M19
     - The estimate table matches its output file, and run 68 (overflow 8,275, 3.2 times the hold cells, 7,255.4 um2) supports (a)
     - none
     - None
     - Runs 67 and 68
   * - M20
     - Clock counts: 32 leaves, four to a tap, 64 gated and 11 ungated launching registers for each SRAM
     - none
     - None
     - ``make check-tree``, reports/cts.bank_leaf.rpt (run 67)

The testbench found one more fault of C0's plan after the review. When a
grant ends a command's last access in cycle g, the count still read 1 in g+2,
where the engine no longer asks, so at threshold 1 the flag held the bank's
lanes off in a cycle that nobody got (``aging``, ``malformed`` and
``workload`` failed on the lane grants). A grant now restarts the count at 1
only when a write-back follows, and at 0 otherwise (eco/C0.rst).
