Run a17: clock rules changed, revision A routed clean, the whole sign-off run
=============================================================================

Run a17 is the release flow of revision A on run a16's netlist (commit f9a295d) and placement, with the clock-tree stage and detailed routing of commit dd28beb: the clock-tree builder puts no non-default rule on the tree's nets (``-apply_ndr none``), the spine's rule keeps double spacing at the layers' own widths, and the detailed router stops after 14 iterations at most. The clock tree, routing, finish and GDS ran with ``make`` (8 threads, 14 for routing, with jemalloc); ``make signoff`` then ran the whole sign-off command and the project's scripts on the final database. Run b6 took revision B of the same netlist through the same stages.

.. image:: a17_route.png

Why the rules changed
---------------------

Run a16's detailed router held 60 violations after iteration 11 and was still in its first stubborn-tile iteration after 30 minutes when it was stopped. Its report after iteration 10 (``5_route_drc.rpt-10.rpt``, read with ``scripts/route_markers.py``) put 51 of the 60 on clock nets:

* 30 on the spine's nets, which carried a double-width rule on M4 to M7: all 24 rect-only markers (M4 and M5, where a wide wire meets a via) and 6 spacing markers. After iteration 5 the spine had held 58.
* 21 on nets with the tree builder's default rule (double spacing on every layer, M2 and M3 included; 445 nets), mostly spacing and shorts on M2 where the region roots meet the cells' pins beside the spine.

The spine keeps a rule, since without one the global router ran the centre net on M2 and M3 (run a13), but at the layers' own widths; the tree is sized for M5 at its own width anyway (``set_wire_rc -clock -layer M5``).

Clock tree
----------

The stage took 14.9 minutes (beside run b6's). ``cts_repair.tcl`` added 794 delay buffers for a target of 661.7 ps and 2 ahead of the SRAM clock gates. Repair ended at -3.9 ps setup at SS and +10.8 ps hold at FF after 5,556 hold buffers, the same count as run a16. The stage's own report (-547.6 ps) is taken before the SDC is sourced on the built tree.

Global routing
--------------

Zero overflow after 4 extra iterations in 2.0 minutes; the stage took 20 minutes with its repair (720 hold buffers, 778 s). Its report shows -1.9 ps at SS (TNS -1.9 ps).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1164578        511975           43.96%             0 /  0 /  0
   M3             1595450        540175           33.86%             0 /  0 /  0
   M4             1411522        661501           46.86%             0 /  0 /  0
   M5             1501824        210219           14.00%             0 /  0 /  0
   M6             1610591        580985           36.07%             0 /  0 /  0
   M7             1265628         18825            1.49%             0 /  0 /  0
   Total          8549593       2523680           29.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1663456 um

Detailed routing
----------------

The router reached zero violations in iteration 9, after 56 minutes with a peak of 23.8 GB (run a16: 60 violations after 11 iterations and over four hours, 43.8 GB):

========= ============ =========
iteration violations   minutes
========= ============ =========
0         62,288       17.0
1         18,407       16.1
2         15,929       13.4
3         831          5.3
4         78           1.0
5         27           0.3
6         20           0.4
7         18           0.2
8         18           0.2
9         0            2.1
========= ============ =========

The route stage took 58 minutes in all; finish and GDS 7.5 minutes. Wire length after detailed routing is 1.48 m.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/mau.toml --record`` on the final database in 21.5 minutes (peak 10.5 GB for one process), and the project's scripts after it. The command's verdict:

.. code-block:: text

   SIGNOFF FAIL mau (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, drc and lvs fail only on their pending rows, under which nothing fails any more: every other item of the three passes. The deck ran on 135 of the die's 672 windows and found no marker in a judged rule (173,477 markers lie in 16 rules that stock blocks break too, which it does not judge); lvs traced the metal and vias to the cells' pins, since the kit has no LVS deck, with the SRAMs taken as their LEF pins. The rows were removed with this record. What stays open:

* slack: -144.2 ps at SS in func on 375 of 24,245 endpoints (TNS -13.1 ns). The worst path runs from ``configuration.lanes[0].lane_register.data_out[4]`` to ``pipeline.lane0.bytes[9]``; its launching register is clocked at 704.7 ps and the capturing one at 588.2 ps, so the path loses 116 ps to skew (38 ps come back as reconvergence pessimism), and its data path has 124 ps and 166 ps stages on long nets. TT meets setup (+116.5 ps) and FF meets hold (+2.2 ps). Global routing had read -1.9 ps; the extracted layout is the first to show this.
* clocks: clock slew 66.4 ps at TT on ``output_buffer.ready_registered`` against 60, in func and shift. The port registers' skew items pass.
* electrical: 302 pins over the slew limit at SS (55 at TT, 59 at FF), worst ``place22151/A`` at 0.470 ns against 0.32.

The mutants check keeps its three control survivors (98, 106, 108), which the README lists.

ECO stage
---------

The flow's ECO stage (``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``) was run on this routed database and is not yet part of the chain to GDS:

* The extraction session reads -144.2 ps setup and -4.5 ps hold, the same setup figure as sign-off.
* The repair session resized or added 568 cells and marked 1,564 nets to route again. In three runs with 14 threads, the database that it wrote could not be read by the routing session (ORD-0054); with 4 threads the same session's database could be read, and so could a copy written again under jemalloc with 14 threads. The cause is not found.
* The routing session on that readable database stopped in iteration 0 with DRT-1231 (no access point for ``pipeline.xb_data[68]$_DFF_P_/SE``, on a net that was not to be routed again). Run again without jemalloc, the repair session's database read back. The routing session now removes the wires of each such pin's net and routes again: its second attempt stopped on three other scan-enable pins (``pipeline.cm_action_owner[27]``, ``pipeline.ad_data[452]``, ``output_buffer.spare_data[460]``) and its third, at 60% of iteration 0, on ``pipeline.rs_data[268]``. Every pin so far is a scan flop's SE pin.

On a small test block the three sessions ran through: repairs, detailed routing to zero violations, and the closing summary.

Revision B (run b6)
-------------------

Run b6 took revision B of the same netlist from its placement through the new clock tree (14.5 minutes: 810 delay buffers, 162 hold buffers, RSZ-0064), global routing (zero overflow, -36.6 ps at SS in the stage's report, 284 hold buffers) and detailed routing: zero violations after iteration 9, 47 minutes for the route stage, peak 21.7 GB. Finish and GDS followed.

Its sign-off run (``make signoff-run-B``, on ``build/signoff/mau_b.toml``, which ``make`` writes from revision A's configuration with B's layout files) took 22 minutes:

.. code-block:: text

   SIGNOFF FAIL mau_b (not signed off): 25 passed; failed: gatesim, slack, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

* slack: -190.5 ps at SS in func on 283 endpoints (TNS -10.4 ns), worst from ``pipeline.op_data[452]`` to ``pipeline.access_rdata[4]``; hold -1.8 ps at FF on 6 endpoints, worst at the scan input of ``input_buffer.gen_entry[1].data[287]``.
* electrical: 347 pins over the slew limit at SS (57 at TT, 59 at FF), worst ``place21968/A`` at 0.471 ns.
* gatesim: ``test=reset_start`` from seed1 on the final netlist reports an unexpected counter report of lane 1 in cycle 3, and the other 23 runs pass. Revision A's final netlist passes the same run, and the rtl check finds B's netlist equal to the RTL with scan_en = 0 (192 of 35,815 compare points by random simulation). The cause is not found; the run stays in as a listed miss.
* record: runs/signoff.csv had no rows for revision B. The run was made again with ``--record``, which ``make signoff-run-B`` now passes as well; that run wrote the rows of mau_b and gave the same verdict on the other checks. The rows ``mau_b:slack``, ``mau_b:electrical`` and ``mau_b:gatesim`` of signoff/pending were in place for it, yet it reported those checks as failed, not open: the generated configuration (``build/signoff/mau_b.toml``) is not tied to the pending list. A variant name of the configuration beside revision A's is to be tried.

Routing, DRC, LVS, clocks, power and IR drop pass for revision B. Of the project's scripts, run one by one on revision B's final database, scan shift, utilization, SLVT share (14.6%) and the floorplan check pass, and ``make check-skew`` fails: the port registers of clk lie up to 32.7 ps from their mean at SS (26.2 at TT, 24.8 at FF) and those of rp_clk up to 33.1 ps, against 30. ``make check-pins`` on the two final databases finds the 514 north, 514 south and 120 west pins unchanged and the 62 east pins in order.

