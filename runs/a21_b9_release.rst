Runs a21 and b9: the clean make signoff of release 1.0
=======================================================

Runs a21 (revision A) and b9 (revision B) are one ``make signoff`` from a clean clone of the repository: synthesis, both revisions' flows side by side from the floorplan through the ECO stage to GDS, both sign-off runs side by side and the project's scripts, with no hand step. The clone was made from commit 40937c8 and the run started at 05:03:47 UTC. At 06:20:47, while revision A was in global routing and revision B in detailed routing, the clone was fast-forwarded to commit 318ab41, whose only change is ``flow/eco_swap.tcl``, the ECO stage's fifth session, which no earlier stage reads and which ran at 08:31 and 08:44: on run a20's database the session as committed in 40937c8 stopped with a segmentation fault at its first hold swap (see below). Every stage therefore ran on the files of commit 318ab41, and the stages before the ECO on files that are the same in both commits. The ECO stamp in that build holds the hash of the earlier script. Release 1.0 is commit 318ab41.

.. image:: a21_route.png

Changes since runs a20 and b8
-----------------------------

Each change answers one of runs a20 and b8's misses at its cause.

**Clock spine and end-region targets (A's clk port skew, 31.4 ps at SS).** The tree's register arrivals of run a20, estimated at the clock-tree stage and extracted after the ECO, per quarter of the length (slow corner, mean of early and late, ``scripts/clock_skew.tcl``'s arrival with the regions added in a scratch script):

===================== ======== ======== ======== ========
region mean (ps)         0        1        2        3
===================== ======== ======== ======== ========
a20, tree stage        648.0    644.4    646.3    648.7
a20, extracted         629.9    645.3    645.7    633.0
difference             -18.1     +0.9     -0.6    -15.7
b8, tree stage         608.9    614.1    609.1    612.1
b8, extracted          600.8    618.3    613.1    602.0
difference              -8.1     +4.2     +4.0    -10.1
===================== ======== ======== ======== ========

The end regions come out earlier than the estimate, the middle ones as estimated, so the registers at the ends lay early against a mean that the middle sets. The spine now gives each arm and each tap a buffer of its own (legs under 70 um), and the trim aims the end regions 10 ps past the target. On run a20's placement the tree stage then gave region means of 666.9, 656.4, 657.8 and 668.6 ps; with run a20's differences added, the port registers would lie within about 14 ps of the mean.

**Register clock pins far from their leaf driver (B's 97.2 ps clock slew).** The six pins were ``pipeline.match[2].bank.read_key[2..5, 38, 39]``, at x = 134 to 162 um, on the leaf ``clknet_2_3_0_pipeline.match[2].bank.read_clk``, whose BUFx24 stands at x = 221 um among the gate's other level buffers and its other sinks (221 to 258 um). The net carried 23.6 fF of wire for 10 loads, against 7.1 fF on its sibling leaf. In run b8's final database, read with its SPEF at the flow's corners, the six pins read 88 to 100 ps of slew and the leaf's four near pins 12 to 22 ps. The same search on run a20's tree found three pins of the same leaf beyond 45 um and four on two leaves of a spine tap, within the limit there. The clock-tree stage now copies such a leaf driver, feeds the copy from the driver's own input net and places it among the far pins, before the trim.

A first form hung the far pins on a new BUFx4 below the driver. On run b8's placement (tree stage, estimate) it put the lone far port register ``scoreboard.hv_in_ready`` 37 ps after the mean before the trim, and the trim then added five delay buffers ahead of it, to 135 ps after the mean at SS; it was replaced by the copy at the driver's depth before any run used it.

**ECO margins (A's hold on two scan inputs, B's pin at 0.3214 ns).** The ECO's hold margin is 10 ps (was 5): with 5 ps run a20 left ``input_buffer.gen_entry[1].data[212]/SI`` at -1.9 ps on the stage's own extraction, which sign-off read as -6.8 ps at SS, and the rerouted nets took ``pipeline.xb_keys[46]/SI`` to -4.6 ps on a path of R cells only. Slew is repaired to 10% inside the limit (was 5%).

**Threshold-voltage swaps after the ECO's routing (A's setup, -3.9 ps).** The ECO's repairs met setup with 20 ps to spare on global routes of the changed nets, and the routed, extracted result read -3.9 ps. A fifth ECO session reads the routed result with its extraction and moves cells between the kit's R, L and SL flavours, which share every pin and obstruction, so nothing is routed again; it stops if any cell moved, changed size or changed connections. On a copy of run a20's ECO database it gave:

.. code-block:: text

   eco: routed, before the swaps: setup -3.9 ps (TNS -3.9 ps), hold -4.6 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
       final |       0 |       9 |        0 |      0 |     0 |    +0.0% |    5.270 | ... | pipeline.container\[21\].alu.operand.operand_b\[1\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   eco: hold pass 1, 2 endpoints within 5 ps, 0 swaps
   eco: 9 cells changed flavour (0 for hold)
   eco: after the swaps: setup 5.2 ps (TNS 0.0 ps), hold -4.6 ps, 0 slew and 0 capacitance violations

Hold found no cell to slow: both endpoints' paths hold only R cells (``pipeline.xb_keys[45]`` SDFHx2_R, ``wire38609`` BUFx6f_R, ``hold37538`` BUFx2_R), so hold rests on the ECO's margin. The first attempt of the session stopped with a segmentation fault in ``grt::GlobalRouter::addDirtyNet`` on the first swap, with the global router not initialised; the session now routes globally first, as the repair session does.

Two more faults came from probes of the session on the same database with a hold margin of 25 ps, which gives it cells to swap. As first committed (40937c8) the hold step read paths that it had found before a swap, and stopped with a segmentation fault in ``sta::PathExpanded::expand``; reading a pin's setup slack between two paths of one list stopped it with an abort in ``sta::Path::prevArc``. It now lists the cells on the failing paths before it reads any slack, and finds the paths again after each swap (commit 318ab41). The probe then made 200 swaps without a fault, and the guard found no cell moved or resized. A second probe resized one cell on purpose before the guard (``clkload63`` to BUFx4), and the guard stopped the session:

.. code-block:: text

   guard probe: clkload63 to BUFx4_ASAP7_75t_R
   Error: swap_guard_probe.tcl, 120 eco: the swaps changed more than the flavour of clkload63

Stages
------

Both revisions ran side by side at 7 threads each, the detailed routers and the ECO's routing sessions with jemalloc. Times are from the stage logs and file times of the release clone.

================================ ======================================= =======================================
stage                            a21 (revision A)                        b9 (revision B)
================================ ======================================= =======================================
synthesis (revision A's, shared) 3.1 min
global placement                 19.3 min                                23.7 min
clock tree                       19.3 min; 4 leaf driver copies (3 pins  16.8 min; 2 copies (6 pins of
                                 of ``match[2].bank.read_clk``, 4 on     ``match[2].bank.read_clk``, 1 on a
                                 spine tap 2's leaves); 972 delay        tap 2 leaf); 755 delay buffers to
                                 buffers to 699.7 ps, 144 ahead of the   664.7 ps, 109 SRAM, 2 rp_clk
                                 SRAM gates, 2 on rp_clk
port registers from the mean     20.7 / 10.0 / 10.3 ps at SS / TT / FF   31.4 / 19.9 / 12.0 ps (the end regions
(tree stage, estimate)                                                   aim 10 ps late)
global routing                   25.8 min; 0 overflow, 26.5% of tracks   16.3 min; 0 overflow, 28.4%
detailed routing, iterations     61,980; 18,570; 15,927; 725; 87; 32;    59,683; 17,062; 13,848; 919; 98; 22;
0 to 9                           25; 25; 0                               12; 11; 11; 0
detailed routing, time and peak  96.6 min, 25.2 GB                       93.5 min, 21.6 GB
ECO, before (own extraction)     setup -67.4 ps (TNS -846.4 ps), hold    setup +21.3 ps, hold +3.4 ps, 47 slew
                                 -4.4 ps, 85 slew violations             violations
ECO, repairs                     116 buffers on 76 nets for slew; setup  67 buffers on 45 nets; setup +21.3 ps
                                 +20.2 ps with 31 resized; hold +10.0    with 1 resized; hold +10.0 ps with 3
                                 ps with 12 buffers; no endpoint left    buffers
                                 for the fallback
ECO, rerouting                   216 cells, 642 nets, 0 markers          119 cells, 451 nets, 0 markers
ECO, after (own extraction)      setup +5.1 ps, hold +7.7 ps, 0 slew     setup +21.3 ps, hold +4.8 ps, 0 slew
ECO, swaps                       none (setup above its 5 ps margin, no   none (one hold endpoint within 5 ps,
                                 hold endpoint within 5 ps)              no cell on it with a slower flavour)
ECO, time                        42.1 min                                42.0 min
finish and GDS                   13.2 min                                11.3 min
================================ ======================================= =======================================

Revision A's routed layout read -67.4 ps before the ECO, against -0.8 ps in run a20: 85 pins over the slew limit, among them the SRAM read data of ``pipeline.action[5]``, whose NOR2x2 took 277 ps in the global-route report (-132.2 ps there). The ECO's slew repair brought the start of its setup repair to +1.4 ps, and the routed result to +5.1 ps. The cause of the slew after routing, where run a20 had none on the same placement scripts, was not looked for. Both detailed routers took about 15 minutes longer than in runs a20 and b8 and needed one iteration more in revision B.

Sign-off
--------

``make signoff`` from the clone took 4:46:44. Its steps, with their verdicts, seconds and peak memory of each step's largest process:

.. code-block:: text

   wall time: 4:46:44
   peak memory: 25221128 kB (largest single process)
   peak memory in use: 47070 MB (machine, sampled every 10 s)
   step                     verdict    seconds   peak MB  summary
   signoff-synth            PASS           186       928
   signoff-flow-A           PASS         13825     24630
   signoff-flow-B           PASS         12961     21698
   signoff-run-A            PASS          2619     13058  SIGNOFF PASS mau-A: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff-run-B            FAIL          2531     14760  SIGNOFF FAIL mau-B (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff-scan-A           PASS            88      1353  scan: PASS: 64 bits through each of the 16 chains, longest 737 flops
   signoff-scan-B           PASS            87      1349  scan: PASS: 64 bits through each of the 16 chains, longest 737 flops
   signoff-xprop            PASS            13       246  xcheck: PASS: no control output unknown in 40 cycles after reset
   signoff-utilization-A    PASS             1       240  utilization: PASS (within 42.0% +- 0.5)
   signoff-skew-A           PASS           177      2057  clock_skew: PASS: port registers within 24.6 ps of the mean arrival at every corner (limit 30 ps)
   signoff-vt-A             PASS             3       665  vt_share: PASS (SLVT 16.0%, limit 32%)
   signoff-floorplan-A      PASS            12       733  floorplan_check: PASS
   signoff-utilization-B    PASS             1       239  utilization: PASS (within 44.2% +- 0.5)
   signoff-skew-B           PASS           175      2035  clock_skew: PASS: port registers within 22.4 ps of the mean arrival at every corner (limit 30 ps)
   signoff-vt-B             PASS             3       655  vt_share: PASS (SLVT 15.4%, limit 32%)
   signoff-floorplan-B      PASS            12       722  floorplan_check: PASS
   signoff-pins             PASS             3       851  pin_compare: PASS

Revision A is signed off: SIGNOFF PASS for ``mau-A``, with setup +5.1 ps at SS, hold +7.7 ps at FF, clock slew 52.3 ps at TT, no pin over a limit, DRC and LVS clean, IR drop 2.86% at 168.3 mW, and every project script passing. Its ``clk`` port registers lie within 24.6 ps of the mean at SS (31.4 ps in run a20), ``rp_clk``'s within 13.4 ps.

Revision B fails on one hold endpoint:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1046 s
         fail hold/func/FF: -0.006903 ns (at least 0), scan_in[5] to pipeline.match[2].bank.read_key[4]$_DFF_P_/SI; 1 of 24193 endpoints miss, by 0.006903 ns in all
         fail hold/shift/FF: -0.006903 ns (at least 0), scan_in[5] to pipeline.match[2].bank.read_key[4]$_DFF_P_/SI; 1 of 24193 endpoints miss, by 0.006903 ns in all

The capture flop is one of the six far pins that the clock-tree stage moved onto ``clock_far_2``, the copy of their leaf driver. Its clock arrives at 448.9 ps at FF, 62 ps after the reference register of the input delay (``pipeline.match[8].bank.hash_key[13]``, 386.8 ps), and the data path is an input buffer and a hold buffer, both of flavour R (``input1049`` BUFx4_R, ``hold37234`` BUFx2_R). The ECO's own extraction read +4.8 ps on this endpoint after its hold repair with 10 ps of margin, and the swap session found no cell on the path with a slower flavour. The copy ends the clock slew miss: revision B's worst clock pin reads 43.6 ps at TT (97.2 ps in run b8). Everything else passes, setup +21.3 ps among it, and the port registers lie within 22.4 ps of the mean. The miss stands in ``signoff/pending`` (row ``mau-B:slack``) with this figure and cause.

A sign-off run of revision B's slack group on the same database with that row, in the clone with the row added, reads the miss as open, and every other group passed in the whole run above, so revision B stands at SIGNOFF OPEN:

.. code-block:: text

   signoff run build/signoff/mau-B.toml --only slack -j 8 --out build/signoff/mau-B-slack
   figures: period_ns=1 setup_slack_ns=0.021317 hold_slack_ns=-0.006903
   SIGNOFF PARTIAL mau-B (not signed off): 0 passed; open: slack; not run: lock, design, ...

The machine's memory in use peaked at 47.1 GB at 09:06, while both sign-off runs and ``make -j2 views-A views-B`` (run in the clone outside ``make signoff`` from 08:58, once both GDS existed) ran together; during the flows it peaked at 37.1 GB (08:18, revision A's detailed router and revision B's ECO). The sign-off runs' own share of the 47.1 GB was not measured apart from the views.

Before and after:

======== ============= =============== ================= ================= ====================== =================
revision run           setup SS (ps)   hold (ps)         pins over slew    clock slew TT (ps)     port skew (ps)
======== ============= =============== ================= ================= ====================== =================
A        a20           -3.9 (1)        -6.8 (2, SS)      0                 52.6                   clk 31.4
A        a21           +5.1            +7.7              0                 52.3                   clk 24.6
B        b8            +20.6           +5.5              1 FF              97.2                   22.5
B        b9            +21.3           -6.9 (1, FF)      0                 43.6                   22.4
======== ============= =============== ================= ================= ====================== =================

Views, comparison and integration figures
-----------------------------------------

In the clone, after the flows: ``make -j2 views-A views-B`` wrote every view of both revisions in 11 minutes (08:58 to 09:09, beside the sign-off runs), ``make -j2 views-compare`` compared each Liberty view with flat timing in about 5 minutes, and ``make integration-report RUN="a21 and b9"`` wrote ``doc/integration_figures.rst`` from the final databases and sign-off's reports. The largest differences, view against flat timing (above 0 where the view is optimistic):

.. code-block:: text

   in setup       +49.6  A SS scan_in (flat 793.2, view 842.8)
   in hold        +46.9  A SS hv_out_ready (flat -487.4, view -440.5)
   out setup       +1.9  B SS scan_out (flat -566.6, view -564.7)
   out hold       +29.3  A SS counters (flat 730.4, view 759.7)
   reset setup   +664.9  A SS rst_n (flat 681.3, view 1346.2)

Not run or not checked
----------------------

* The clone was fast-forwarded once during the run, as stated at the top; no run has started from a clean clone of commit 318ab41 itself.
* Revision B's hold miss was not repaired. A fix needs routing (a buffer on the scan input's path, or the far pins' copy placed to arrive earlier), so another ECO and sign-off of revision B, about 1.7 hours, which did not fit in this run.
* The cause of revision A's 85 slew violations after detailed routing was not looked for; the ECO repaired them.
* DRC ran on the windows that the sign-off command chooses.
