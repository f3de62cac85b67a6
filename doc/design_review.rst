Strawberry-MAU design review
============================

The design plan of Strawberry-MAU was checked against the requirements by working concrete cases through it, and a finding was kept only where its failing case could be shown. Findings R1 to R20 were raised on the plan before the RTL, C1 to C20 on the layout and sign-off runs after RTL freeze, and C21 and C22 at the ports of the released design. The table keeps every finding, the fix now in the Strawberry-MAU specification or the flow, and the bench run, model, script or flow run that covers it. Figures marked as estimates rest on pre-layout budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Tables T0 and T1 share pass 1, T0 hits with code 2 and T1 with code 9. With the instruction address taken from the first table that resolves, word 2 is read and the ALUs of T1's containers run T0's slots.
     - serious
     - The instruction address is the OR of the codes of every table that applies in the pass. Tables that share a pass take codes in disjoint address bits, and the word stored at each combination holds the slots of all of them.
     - Bench run ``test=tables``, with two and with four tables hitting and missing in one pass.
   * - R2
     - With ``hv_in_ready`` dropped only when the input buffer was full, accepted vectors waited behind returns. Traffic in which every vector chains gave latencies of 18 to 25 cycles, and mixed traffic gave 11 cycles for vectors that do not chain.
     - serious
     - Returns, register bubbles and configuration drains claim their XB slots in advance, and ``hv_in_ready`` is dropped for every claimed slot.
     - Bench runs ``test=workload`` and ``test=chaining`` (latency figures with chained and mixed traffic), and the Murphi model ``model/murphi/pipeline.m``.
   * - R3
     - The EX register served both as the output register and as the source of a return. A chained vector was offered north after its first pass and again after its second, and one cycle of backpressure sent a finished vector round a third time.
     - serious
     - A chained result goes into a return register that is never part of the output buffer, and ``hv_out_valid`` comes from the output head's registered valid.
     - Bench run ``test=backpressure`` (random downstream ready with chained traffic, every vector leaves exactly once), and ``model/murphi/pipeline.m``.
   * - R4
     - ``hv_in_ready`` was described as coming from a register but was planned as the output of the accept logic.
     - minor
     - ``hv_in_ready`` is a register beside the pin whose next value is decided a cycle earlier, and the input buffer has three entries so that a promise made before a stall is known still finds room.
     - Sign-off's port checks, and bench run ``test=backpressure``.
   * - R5
     - ``hv_in_ready`` is high in cycle e-1 and the core reset reaches the logic at edge e, so the vector promised for cycle e is lost although the link obliges the stage to take it.
     - serious
     - ``hv_in_ready`` falls from the second stage of the four-stage reset synchronizer, two cycles before the reset reaches the logic, so every promised vector is captured first.
     - Bench run ``test=core_reset`` (reset asserted in every cycle phase under full-rate traffic), and the Murphi model ``model/murphi/link.m``.
   * - R6
     - The accept decision left out the configuration drain. A configuration write that closed input with one entry buffered let a third vector overwrite a buffer entry.
     - serious
     - The drain claims XB slots in the same way as a return, and ``hv_in_ready`` is dropped for them.
     - Bench run ``test=register_traffic`` (configuration writes under full-rate traffic), and ``model/murphi/pipeline.m``.
   * - R7
     - With ``hv_out_ready`` held low every stage clock gate is off, so a synchronous core reset clears nothing and stale vectors leave after it.
     - serious
     - The logic reset is ORed into every clock-gate enable, and the minimum core reset length includes a cycle for the enable latch.
     - Bench run ``test=core_reset``, with the reset during a long downstream stall.
   * - R8
     - A core reset cleared the ``clk`` side acknowledge before it had crossed into ``rp_clk``, so the held request looked new and a 64-bit entry was written a second time as {0, high half}.
     - serious
     - The ``clk`` side of the handshake is reset by ``rp_rst_n`` through a synchronizer into ``clk``, not by ``rst_n``. A core reset holds the access and does it once afterwards.
     - Bench run ``test=reset_transfer`` (core reset in each cycle of a register write's handshake), and ``model/murphi/regport.m``.
   * - R9
     - A write stalled in the pipeline was acknowledged after a register port reset and a new read, and its acknowledge answered the read with stale data.
     - serious
     - A request that falls before its acknowledge completes without one. A new request is taken only when the ``clk`` side is idle, no register bubble is in the pipeline, and the acknowledge is low.
     - Bench run ``test=port_reset+port_reset_stall`` (register port reset during a long downstream stall with an access in flight, then a read), and ``model/murphi/regport.m``.
   * - R10
     - Container columns of 0.9 L / 32 recomputed from revision B's length move the pins of container 31 by 22.6 um, so revision B no longer abuts the neighboring stages.
     - minor
     - Every pin is placed at revision A's coordinates in both revisions, and the east pins move only in x.
     - Pin comparison script ``scripts/pin_compare.tcl`` on both revisions.
   * - R11
     - With the operand crossbar and the ALU both in EX, ALU 0 taking container 31 as operand B needs about 1,110 ps derated against 970 ps (estimate).
     - serious
     - Operand B is selected and registered beside each ALU in OP, while the action data is read, so EX holds only the ALU and write-back.
     - Run record of placed timing at SS under ``runs/``, with the far operand path reported.
   * - R12
     - The accept logic plus clock to output did not fit in the 520 ps left for ``hv_in_ready`` after its 450 ps output budget, and port registers far from the clock entry need a balanced tree for the port budgets to hold.
     - serious
     - ``hv_in_ready`` comes from a register beside the pin. Port budgets count from the mean clock arrival, every port register lies within the skew rule of that mean, and the clock runs along a spine the length of the block.
     - Skew script ``scripts/clock_skew.tcl``, and sign-off's port and clock checks.
   * - R13
     - Counting cells and macros over the core, revision B reaches 42 / 0.95 = 44.2% whatever the cell area. Only counting cells over the area outside the macros gives the specification's figure of about 47%, and that reading leaves a core too small for the macro row at 5:1.
     - serious
     - Utilization is cells and macros over the core area, as the flow and sign-off count it, and revision B is exactly 5% shorter. Both readings are reported for both revisions beside the specification's figures.
     - Utilization script ``scripts/utilization.tcl`` on both revisions.
   * - R14
     - Read literally, RS gathered the bank results and distributed the addresses across the length twice, about 1,150 ps (estimate).
     - minor
     - CM results are registered at the resolver, so RS crosses the length once, about 875 ps (estimate).
     - Run record of placed timing at SS under ``runs/``, with the RS paths reported.
   * - R15
     - The SRAM budgets left out the derates. Clock to output is about 252 ps with OCV, the inputs need about 65 ps of hold at every corner, and hold padding costs some 3,500 to 5,000 cells beyond the synthesized estimate.
     - minor
     - The budgets are corrected, the SRAM clocks may arrive slightly early to save hold cells, and hold cells are counted apart from the synthesized estimate.
     - Run record of hold at FF after the clock tree under ``runs/``, with the hold cells counted.
   * - R16
     - Columns of 0.9 L / 32 from revision A's length put the east-most north and south pins at 499.5 um, which is 93.9% of revision B's 532 um edge, against the requirement that these pins stay in the west 90% of the edge in both revisions. This was found in the implementation, after the review.
     - serious
     - The columns are 0.9 x 0.95 L / 32 wide, so every north and south pin lies in the west 90% of both edges.
     - Floorplan check ``scripts/floorplan_check.tcl`` on both revisions.
   * - R17
     - The plan let a register-port reset clear the handshake while the second half of a table write waited in a stalled pipeline. A read taken after the reset could then find the ``clk`` side idle, and the old bubble could write a half-cleared word and complete the new read with its data.
     - serious
     - Already held by R9: the bubble carries its full address and word, and no new request is taken while a register bubble is in the pipeline. The word is written whole and the read waits for it.
     - Bench run ``test=port_reset+port_reset_stall`` (54 trials: exact-match and action-data writes, resets of 4 and 9 ``rp_clk`` cycles, stalls starting 0 to 8 cycles after the slot claim, reads of the same word, another word and the ID register).
   * - R18
     - With the lane registers held by the stage clock gate, or reloaded in every cycle of a stall, one vector would report its bytes once for each stalled cycle.
     - serious
     - Already held: a lane reports only in the cycle in which its source stage advances, and each valid cycle of ``cntN_valid`` is one update.
     - Bench run ``test=backpressure``, counter rounds with stalls of 1 to 20 cycles and exact report counts against the model.
   * - R19
     - The hash ``fold(key) ^ fold(seed)`` only adds a constant to the row, so keys that collide in one bank collide in every bank whatever the seeds. A table of three banks could not hold 384 random keys (16 to 25 left over).
     - serious
     - Row bit ``i`` is the parity of the key bits selected by the seed rotated left by ``5i``, and the banks reset to distinct seeds whose rotations are independent in any one, two or three banks (``scripts/hash_seeds.py``).
     - Bench run ``test=table_fill+operand_crossbar`` (384 keys in three banks by cuckoo insertion, with the reset seeds and with random seeds, then 384 hits and 64 misses). It fails on the former hash.
   * - R20
     - A table that misses had no defined action-data row, so a miss action reading action data, or copying a container named there, read an unrelated row.
     - minor
     - Already held: each table has ``MISS_ROW`` (bits 15 to 8 of its ``MISS`` register), and its banks are read at that row on a miss.
     - Bench run ``test=tables``, miss-row rounds in the first and the second pass.
   * - C1
     - The outline took the 63,000 um2 that 42% gives as the die, not the core, and the frozen netlist's floorplan holds 11,567 um2 of cells and taps, so revision A started at 44.2% on 560 x 112.32 um and every later figure was made on an outline 5% smaller than the specification's.
     - serious
     - The core is re-derived from the floorplan database as (cells, taps and macros) / 0.42, and the height takes the extra area, since the tight cut lies across the length: 560 x 118.26 um, 41.9% (specification, section Outline).
     - Utilization script ``scripts/utilization.tcl`` on the floorplan of both revisions (41.9% and 44.2%), which rejects the old outline at 44.2%; locked die-area goals of both revisions in sign-off.
   * - C2
     - The utilization script allowed 42 +- 3 points at the floorplan stage, where no later cells exist yet, so it passed the 44.2% outline.
     - minor
     - The band is 0.5 points at the floorplan (42 and 42 / 0.95).
     - ``scripts/utilization.tcl``, shown to fail on the 560 x 112.32 um floorplan.
   * - C3
     - The ECO stage stopped with DRT-1231 on scan pins of untouched flops (revision A), and a database written under jemalloc could not be read (revision B, ORD-0054), so both final databases were finished by hand.
     - serious
     - The ECO stage follows the round of removing fillers, locking unchanged cells around legalization, destroying wires only on nets whose pins changed or moved and routing incrementally, and writes its database without jemalloc.
     - ECO stage run record under ``runs/`` and ``make gds`` through the ECO on both revisions.
   * - C4
     - The SRAM clock gates were sized from ICGx1 to ICGx4 only in the ECO, after the latency trim, which clocked the SRAMs about 80 ps early and took revision B's setup from -19.0 to -27.2 ps.
     - serious
     - Each SRAM's gate is sized in the clock-tree stage before the tree is built and trimmed.
     - Clock-tree stage of the runs on the re-derived outline, and ``scripts/clock_skew.tcl`` (SRAM clock pins against the register mean).
   * - C5
     - Revision A's worst path ran from a lane's container number through a 32-way AND-OR to the lane's byte count, and revision B's from the held request through the register read-back to the read register, both timed in one cycle.
     - serious
     - The container number changes only into a drained pipeline, so its paths to the byte counts take two cycles for setup, proven by the bench assertion ``lane_select_stable``. A direct register read loads the read register in the cycle after the request register, so that path is a true single-cycle path and is closed in the layout.
     - Bench assertion ``lane_select_stable`` in every RTL test, and sign-off's timing on both revisions.
   * - C6
     - An RTL run from random register values stopped at the scoreboard assertion before the reset had reached the logic, because the assertion was guarded only by the logic reset being low.
     - minor
     - The assertions are guarded on a completed reset, with no logic change, and the reset tests also run from a random start at the minimum reset lengths.
     - Bench runs of the core and register-port reset tests from random start values.
   * - C7
     - ``make signoff`` ran the two revisions' flows one after the other, about 6 to 7 hours in all, beyond a working session.
     - minor
     - Both flows run side by side after revision A's synthesis, 7 threads each, routers included, within the machine's 48 GB.
     - Wall time and peak memory of ``make signoff``, printed at its end and recorded in the run table.
   * - C8
     - The tree builder hung the registers of a small gated clock on the level buffers of its H-tree, and one leaf driver of ``pipeline.match[2].bank.read_clk`` drove six flops 60 to 88 um away over 24 fF of wire, so their clock slew read 97.2 ps at TT against 60 ps (revision B).
     - serious
     - In the clock-tree stage, before the trim, each register clock pin more than 45 um from its leaf driver moves onto a copy of that driver, fed from the driver's input net and placed among the far pins, so the pins keep their depth in the tree.
     - Clock-tree stage log of runs a21 and b9 (the copies made) and sign-off's clock slew on both revisions.
   * - C9
     - The ECO's repairs were timed on global routes of the nets that they changed, and the detailed routes of those nets and their neighbours moved slack after the repair: revision A went from +20.0 ps of setup at the repairs to -3.9 ps extracted, and two scan inputs to -6.8 ps of hold at SS.
     - serious
     - A fifth ECO session swaps threshold flavours, which share every pin and obstruction, on the extraction of the routed result, and stops if any cell moved, changed size or changed connections; hold is repaired with 10 ps of margin and slew to 10% inside the limit.
     - ECO logs of runs a21 and b9, the session tried on run a20's database (-3.9 to +5.2 ps), its guard shown to stop on a resized cell, and sign-off's slack and electrical groups.
   * - C10
     - The trim balanced the registers on placement-estimated clock wires, but extracted, the trees of the end regions arrived 8 to 18 ps earlier than estimated while the middle ones held, so revision A's ``clk`` port registers lay 31.4 ps from the mean at SS.
     - serious
     - The spine gives each arm and tap a buffer of its own, and the trim aims the end regions 10 ps past the target.
     - ``make check-skew`` on runs a21 and b9.
   * - C11
     - The ECO's sessions read the constraints before the extraction, so the SDC chose the register whose clock pin the port delays count from on clock nets without wires. In run b9 that register's clock came 11.7 ps later at FF than the one that sign-off, which reads the extraction first, chose, and the ECO read +4.8 ps of hold on ``scan_in[5]`` to ``pipeline.match[2].bank.read_key[4]/SI`` where sign-off read -6.9 ps (revision B).
     - serious
     - Every ECO session loads the database without constraints, reads or makes the extraction, and reads the SDC after it. On run b9's final database and SPEF the new order reads -7.4 ps with both corners loaded and -6.9 ps with FF alone, as sign-off does.
     - ECO log of run b10 (Runs a22, b10 and a23, section Changes since runs a21 and b9) and sign-off's hold on revision B in run b10: +8.4 ps at FF.
   * - C12
     - The resizer times every net that it touches from that net's global route, also where it takes its change back. On run b9's database, hold repair tried buffers on ``scan_in[5]`` and the net after it and removed them again, and the two nets' global routes (18.1 fF against 7.1 fF extracted) gave the endpoint above +10.5 ps, so the ECO's own endpoint buffers passed it by and it read -7.4 ps after routing.
     - serious
     - After each repair step the ECO reads the extraction again for every net whose pins the repairs left as they were; only changed nets keep the resizer's estimate. The ECO then read hold -9.7 ps after repair_timing and put its own buffers ahead of 19 endpoints, that pin among them.
     - ECO log of run b10 (the endpoint buffer ahead of ``pipeline.match[2].bank.read_key[4]/SI``) and sign-off's hold on revision B in run b10.
   * - C13
     - The ECO's flavour-swap session swapped cells with ``replace_cell`` while the global router was in incremental mode, and every wire of the nets on the swapped cells' pins was removed. Its guard compared cells, places and connections, not wires. In run a22 it swapped two AND2x2 cells (R to SL), and sign-off failed revision A on LVS (5 opens) and parasitics (revision A).
     - serious
     - The session writes its swaps as a list, and a sixth session applies them to the routed database by ``swapMaster`` alone and stops if any net's wire came or went; a probe that destroys one wire after the swaps stops at that guard.
     - Sign-off of run a22 (SIGNOFF FAIL: routing, lvs, parasitics) and of run a23 on the same routed database (SIGNOFF PASS, 28 passed); the guard probe in Runs a22, b10 and a23, section Changes since runs a21 and b9.
   * - C14
     - The Liberty view of each revision was optimistic against flat timing of the same database, corner, constraints and parasitics: on release 1.1's databases (runs a24 and b11), revision A's SS view by 49.7 ps on the setup of ``scan_in``, up to 47.4 ps on the functional inputs (``hv_out_ready``), 47.0 ps on the hold of ``hv_out_ready``, 29.4 ps on the output hold of the counter lanes and 666 ps on ``rst_n``, and no view of mode ``shift`` existed. A top level timed by these views passes paths that fail flat.
     - serious
     - Each model is written by the tool and then moved onto flat timing of the same database by a generator (``scripts/views_model.tcl``), which raises each check and late clock-to-output table and lowers each early one by the arc's difference, into a late and an early library for each corner and mode, ``func`` and ``shift``. The top level reads them with ``read_liberty -max`` and ``-min`` (Strawberry-MAU integration notes, section Timing model). ``make views-compare`` fails when a port group is optimistic by more than 1 ps or a functional group pessimistic by more than 10 ps.
     - ``make views-compare`` on the views of runs a25 and b12 (passed for both revisions, three corners and two modes, no group optimistic or pessimistic at its worst port), and on models written as in release 1.1 on run a25's database (failed, 60 group checks beyond their limits, up to 66.3 ps on a functional group).
   * - C15
     - The ECO's sessions loaded the database without the flow's list of cells not to use, so hold repair placed HB4xp67 delay cells that synthesis, placement, the tree and routing repair may not use: 93 in revision A and 50 in revision B (runs a24 and b11).
     - minor
     - Every ECO session applies the flow's list (``flow_dont_use``) after loading the database, and stops if the list is not given. Hold is repaired without the delay cells. ``make check-cells`` fails a final database that holds a cell of the list, except the clock gates of the wrappers and the tree and the fill cells, and runs in ``make signoff`` for each revision.
     - ``make check-cells`` on the final databases of runs a25 and b12 (no cell of the list outside the rules; the ECO's hold repair placed 31 and 13 buffers of the flow's usual cells), and ``make check-cells-bad``, which a copy of run b12's final database with one buffer swapped to HB4xp67 fails.
   * - C16
     - The block had no spare cells, so a functional fix found after the base layers are made, a wrong opcode decode say, would need a full new mask set.
     - serious
     - Spare groups of ten cells (inverter, buffer, NAND, NOR, AOI, OAI, XOR, AO22 as a multiplexer, a flop and a tie-low cell) are added after global placement, every input tied low and every output open, within 20 um of every row site (specification, section Spare cells). ``make check-spares`` checks count, mix, ties, open outputs, scan and reach in ``make signoff``.
     - ``make check-spares`` on runs a25 and b12 (159 and 156 groups, every row site within 19.60 and 17.93 um of a spare of each function), ``make check-spares-bad`` on copies of run b12's final database (a removed group fails on reach, an untied input on ties), and sign-off of run b12 with the groups in place.
   * - C17
     - Revision B's netlist with scan is frozen by construction, since both flows read revision A's synthesis, but no check showed it.
     - minor
     - Both revisions' sign-off configurations hold a frozen check against the netlist with scan, keeping ``logic``, with the spare groups excepted and the reason given.
     - Sign-off's frozen check on runs a25 and b12 (passed, the spare groups excepted).
   * - C18
     - Revision A's routed layout had 85 pins over the slew limit before the ECO (runs a21, a22 and a24), on two nets of placement buffers that reach nine loads 110 um away: 287 ps estimated after placement with the flow's wire values, 480 ps extracted. Revision B had 47 (run b11). No repair before the ECO changed them.
     - minor
     - Slew is repaired to 20% inside the Liberty limits in placement, after the tree and at global route. The ECO buffers each group of loads that is still far from its driver after its own repair_design, since in run a25 the global route stage left one long net at 307.9 ps (estimated) that extracted at 326 ps, and the ECO's long-wire buffer left it at 335 ps.
     - Revision B's ECO started with no slew violation (run b12). Revision A's started with four pins of one net over the limit (325.9 ps at worst, run a25), and sign-off failed it on slew. With the ECO's new step, runs a27 and b13 passed sign-off's slew check in both revisions.
   * - C19
     - A release run took 7:16:18 on a slower machine of the same kind, beyond a working session, and a stopped ``make signoff`` started again from the beginning.
     - minor
     - ``make signoff`` resumes a stopped run in the same clone: each flow keeps every stage whose inputs are unchanged, global and detailed routing have stamps of their own, and every other step keeps an earlier pass while the files that it reads keep their SHA-256 sums. The table names the steps taken over and the stages kept.
     - Run a25 and b12, stopped two minutes into revision A's detailed routing and resumed with both flows kept up to their global routes (Runs a25 and b12, section Starts and the resumed run), and the stub runs of the scheduler.
   * - C20
     - Detailed routing started from about 62,000 violations in revision A and 60,000 in revision B and took most of the flow's time, with the standard cells packed into the middle 60% of the length.
     - minor
     - None adopted. A trial placement of revision A at a target density of 0.45 in place of 0.62 spread the violations along the length and cut them by 10% after the first iteration and 24% after the second, for 6.6% more wire and 3,100 more cells; it was not carried to sign-off, so the flow keeps 0.62.
     - Runs a25 and b12, section Detailed routing and the placement density: the violations after the second iteration by position, layer and rule, and the trial's figures at global route and after two iterations.
   * - C21
     - After both resets, with every vector on two passes and ``hv_out_ready`` low for three cycles so that a configuration write was applied in a stall, the vectors offered after ``hv_in_ready`` rose again left after 18 cycles, and ``hv_in_ready`` was low four cycles after the stall by the credit bound. Without a stall, vectors in the input buffer at the apply were held three cycles.
     - serious
     - A configuration apply clears every drain claim in its own cycle, also in a stall. The claims are registered on the free-running clock and shift only in advancing cycles.
     - Bench run ``test=register_traffic+drain_stall``: a drain applied in a stall and drains under random backpressure and chaining, with the exact latency of each vector that the rule covers, the entry of vectors waiting at an apply, and the configuration that each vector near a drain's boundary sees, old before the apply's slot and new after it.
   * - C22
     - Scan shift with random inputs stopped the simulation on a design check (``lane_select_stable`` in a counter lane, and the input buffer's check) within a few thousand cycles, since the checks were armed once by a logic reset and then judged shifted register contents.
     - minor
     - Each check of the design rests while ``scan_en`` is high and starts again at the next logic reset. The checks are not synthesized.
     - Bench run ``test=core_reset+scan_shift``: scan shift at 100 MHz with every input random, both resets at their minimum length, three times, and then checked traffic.
   * - C23
     - One leaf BUFx24 of ``pipeline.cm_clk`` drove 30 registers in two clusters over 64 um, all within the tree step's 45 um distance, and its six farthest clock pins read 65.0 ps at TT against 60 ps (revision B). The distance alone does not bound a leaf's slew.
     - serious
     - The ECO stage times the routed extraction at TT. Each clock leaf with a register clock pin over 54 ps has its register clock pins cut in two where the parts spread least along their longer spread, and the part farther from the driver moves to a copy of the driver at its centre, routed with the ECO's other changes.
     - ECO logs of runs a28 and b14 (one leaf chosen in revision B, 12 of its 30 register clock pins on the copy; none in revision A) and sign-off's clock slew in both revisions: 42.4 ps at TT in revision B, against 65.0 ps in run b13.
