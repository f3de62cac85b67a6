Runs a20 and b8: the re-derived outline, from floorplan to sign-off
====================================================================

Runs a20 (revision A) and b8 (revision B) lay out the frozen netlist on the outline that the specification's utilization gives, 560 x 118.26 um (section Outline), from the floorplan to GDS, with the ECO stage in the flow, and end in ``make signoff``. The flow scripts are those of commit 324be4c, the ECO stage that of commit cad2f3a, and the netlist is byte-identical to run a18's. Both revisions ran side by side at 7 threads each, the detailed routers and ECO routers with jemalloc, and each stage with ``make -f flow/flow.mk``. The ECO stages ran as ``make ... eco`` as each route ended, and ``make signoff`` then took both revisions through finish, GDS, sign-off and the project's scripts.

.. image:: a20_route.png

Outline
-------

The floorplan database of the frozen netlist holds 11,567 um2 of cells and taps and 15,592 um2 of macros, so 42% needs a core of 64,665 um2. The length stays at 560 um and the height takes the rest (specification, section Outline). The utilization script now holds the floorplan to 42 +- 0.5% and rejects the old outline:

.. code-block:: text

   560 x 112.32 um, run a18's floorplan:
   cells and macros over the core                 44.2  42.0 (starting)
   utilization: FAIL: cells and macros over the core 44.2%, outside 42.0% +- 0.5
   560 x 118.26 um, run a20:
   core 64762.9 um2, macros 21 of 15587.7 um2, cells 90888 of 11575.4 um2
   cells and macros over the core                 41.9  42.0 (starting)
   utilization: PASS (within 42.0% +- 0.5)
   532 x 118.26 um, run b8:
   cells and macros over the core                 44.2  44.2 (42 / 0.95)
   utilization: PASS (within 44.2% +- 0.5)

The die areas, 66,226 and 62,914 um2, meet the locked goals of both revisions. The M8 straps and the bump rows follow the height (6.57 um and rows at 29.565 and 88.695 um), and ``scripts/power_sources.tcl`` writes sign-off's source points from each floorplan database: 136 for VDD and 140 for VSS in both revisions, each point wholly under a bump's 30 um pad. On run a18's floorplan the same script gives the 340 points that the configuration had held, and 5 more at revision A's east end that the old list left out for revision B's sake. Sign-off's floorplan step compares the committed points with the database and failed on the old list (621 lines of difference).

Stages
------

================================ ======================================= =======================================
stage                            a20 (revision A)                        b8 (revision B)
================================ ======================================= =======================================
global placement                 20.9 min                                25.2 min
after placement (SS, estimate)   -0.1 ps                                 +9.4 ps
clock tree                       25.9 min; 958 delay buffers to 687.4    18.9 min; 749 to 651.6 ps, 115 SRAM,
                                 ps, 143 ahead of the SRAM gates, 2 on   2 rp_clk; -3.3 ps setup, -13.7 ps hold
                                 rp_clk; -23.0 ps setup, -4.6 ps hold
port registers from the mean     14.1 / 16.7 / 21.4 ps at SS / TT / FF   14.7 / 9.5 / 9.1 ps
(tree stage, estimate)
global routing                   25.4 min; 0 overflow, 26.5% of tracks;  16.7 min; 0 overflow, 28.4%; 19 hold
                                 825 hold buffers; report -9.8 ps        buffers; report +6.9 ps
detailed routing, iterations     60,513; 18,443; 15,655; 665; 102; 5;    59,035; 16,809; 14,131; 761; 124; 28;
0 to 8                           4; 4; 0                                 17; 17; 0
detailed routing, time and peak  76.9 min, 21.8 GB                       78.0 min, 21.4 GB
ECO, before (own extraction)     setup -0.8 ps, hold -1.7 ps             setup +17.4 ps, hold +4.9 ps
ECO, repairs and rerouting       62 cells changed, 346 nets, 0 markers   37 cells, 290 nets, 0 markers
ECO, after (own extraction)      setup -3.9 ps, hold -4.6 ps             setup +20.6 ps, hold +5.5 ps, 1 slew
================================ ======================================= =======================================

The SRAM clock gates are ICGx4 from the clock-tree stage on, so the trim now adds delay ahead of them (143 and 115 buffers) to keep their 20 ps lead. At the clock-tree stage revision A read -23.0 ps against -3.1 ps in run a18. Global routing repaired it to -9.8 ps in its report, and extraction read -0.8 ps. Neither ECO stopped: the tile-edge cuts on the nets' own pins were routed again (231 and 227 nets), and each routing session ended with zero violations, its database read back without jemalloc. The machine's memory in use peaked at 38.7 GB with both detailed routers running (sampled every minute).

Sign-off
--------

``make signoff`` started with both ECO stages done, so it ran finish and GDS (11.7 minutes side by side), the two sign-off runs side by side (52 and 53 minutes) and the project's scripts, 1:16 in all. Its memory reading (48.1 GB in use at the peak) includes a trial ECO session that ran beside it and is not the flow's.

.. code-block:: text

   SIGNOFF FAIL mau (not signed off): 25 passed; failed: clocks, electrical; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mau-B (not signed off): 25 passed; failed: slack, clocks; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Three of the four failures are pending rows under which nothing fails any more: revision A's clocks (the clock slew of ``output_buffer.ready_registered`` is gone with 25 um leaf clusters; the worst clock pin reads 52.6 ps at TT) and electrical (no pin over a limit, with the SRAM gates sized in the tree stage), and revision B's slack. What fails is:

* Revision A, slack: setup -3.9 ps at SS on 1 of 24,244 endpoints, from ``pipeline.action[5].bank.macro/rd_out[17]`` to ``pipeline.container[21].alu.operand.operand_b[1]``; hold -6.8 ps at SS, -3.4 ps at TT and -4.6 ps at FF on the scan inputs of ``input_buffer.gen_entry[1].data[212]`` (from ``scan_in[7]``) and ``pipeline.xb_keys[46]``, in func and shift. The ECO's hold repair stopped at the first (RSZ-0064, -1.7 ps in its own extraction); the second and the setup endpoint moved when their neighbours' nets were routed again.
* Revision B, clocks: 97.2 ps of slew at TT on 6 clock pins of one leaf of ``pipeline.match[2].bank.read_clk`` (limit 60). The leaf's BUFx24 stands at x = 55 um beside its parent and drives flops from 33 to 59 um, so the leaf net spans about 26 um of low metal. Run b7's tree, with the builder's 50 um clusters, had no such leaf; the 25 um clusters of this run changed the tree below the SRAM bank's read gate, and the cause in the builder's placement of that level was not found.
* Revision B, electrical: one pin at FF, ``pipeline.crossbar.group[1].west.key_group/_5714_/A``, at 0.3214 ns against 0.32, after its net was routed again in the ECO.

Everything else passes in both revisions, among it setup and hold of revision B (+20.6 ps and +5.5 ps), routing, DRC (135 of 672 windows), LVS, equivalence, gate-level runs, power (168.0 and 168.6 mW) and IR drop (2.86% and 2.88% of the supply, from the 136 and 140 source points).

The project's scripts:

========================== ==================================================== ======================================================
script                     revision A                                           revision B
========================== ==================================================== ======================================================
scan shift                 PASS, 64 bits through all 16 chains, longest 737     PASS, the same
utilization (floorplan)    PASS, 41.9%                                          PASS, 44.2%
port-register skew         FAIL: clk 31.4 / 25.6 / 28.7 ps at SS / TT / FF;     PASS, within 22.5 ps
                           rp_clk 18.3 / 18.3 / 17.9 ps; against 30
SLVT share                 PASS, 16.3%                                          PASS, 15.2%
floorplan check            PASS                                                 PASS
power source points        PASS                                                 PASS
========================== ==================================================== ======================================================

``make check-pins`` passes and ``check-xprop`` passes. The scan shift first failed in both revisions because Icarus had no model of ICGx4, the SRAM gates' new cell; with a model that behaves as ICGx1 both pass, and the steps were run again by hand after the change.

The pending rows of revision A and B now narrow to each revision (configurations ``mau-A`` and ``mau-B``), and the rows above replace the stale ones. A sign-off run of the slack, clocks and electrical groups on the same databases with the new rows reads every miss as open, and every other group passed in the whole runs above, so both revisions stand at SIGNOFF OPEN:

.. code-block:: text

   signoff run signoff/mau.toml --only slack,clocks,electrical
   PASS  electrical   13 of 13 items passed
   OPEN  slack        29 of 36 items passed
   PASS  clocks       16 of 16 items passed
   signoff run build/signoff/mau-B.toml --only slack,clocks,electrical
   OPEN  electrical   11 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  clocks       14 of 16 items passed

Before and after:

======== ============= =============== ================= ================= ====================== =================
revision run           setup SS (ps)   hold (ps)         pins over slew    clock slew TT (ps)     port skew (ps)
======== ============= =============== ================= ================= ====================== =================
A        a18           -8.7 (2)        -4.7 (1, FF)      62 SS, 6 TT, 5 FF 61.1                   rp_clk 34.8
A        a20           -3.9 (1)        -6.8 (2, SS)      0                 52.6                   clk 31.4
B        b7            -19.0 (9)       -3.5 (5, FF)      110 SS            met                    clk 37.6
B        b8            +20.6           +5.5              1 FF              97.2                   22.5
======== ============= =============== ================= ================= ====================== =================

A second ECO round, not taken
-----------------------------

A trial repeated the ECO on a copy of run a20's final database, its extraction and its router's report, with a fallback that puts a buffer ahead of each hold endpoint that repair_timing leaves. Its first attempt stopped in repair_design:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'pipeline.match\[1\].bank.hash_key\[22\]$_DFF_P_/QN'
   and net '_08183_' at grid (276165, 26505): found route to 5 pins, expected 6

The routes restored from the database missed a pin that the first round had added to the net. With the nets that the repairs changed estimated from placement instead, the round changed 7 cells, the fallback mended the scan input of ``input_buffer.gen_entry[1].data[212]``, and 181 nets routed to zero violations, but its extraction read setup -65.0 ps (TNS -813.3 ps), hold +5.6 ps and 19 slew violations. The round was not taken and its scripts were not committed; the hold fallback alone went into the ECO stage (commit 0587493) and has not yet run in a whole ECO.

Not run or not checked
----------------------

* The run started from the floorplan with revision A's synthesis of the frozen netlist (``make`` rebuilt synthesis for an RTL change of assertions only, and the netlist came out byte-identical), not from a clean checkout.
* The cause of revision B's long clock leaf was not found, and a change to the spine (a buffer for each tap and shorter legs beyond the centre) and to the trim targets of the end regions, which a probe on runs a18 and b7 projected to bring the port registers within 17 to 22 ps, was not run.
* DRC ran on 135 of the 672 windows, as the sign-off command chooses.
