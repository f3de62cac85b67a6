# Strawberry-MAU

Strawberry-MAU is one match-action stage of a switch pipeline, built in ASAP7 for a 1.0 GHz clock. Each cycle it can accept a 512-bit header vector of 32 16-bit containers, look it up in up to four logical tables held in twelve exact-match SRAM banks, read action data from eight more banks and one VLIW instruction word, and let 24 ALUs rewrite the containers. A table keyed on another table's result is looked up in a second pass. The block is implemented flat in two outlines: revision A, and revision B, which is 5% shorter.

![Revision A after detailed routing (run a18)](runs/a18_route.png)

The block is **not signed off**. The RTL was frozen at commit c06f844 (see the specification, section RTL freeze). Three changes since, each with its reason from the crossing report, keep the gathers from collecting the whole vector in one place: commit 01815bb rebuilt the key crossbar (runs a10 and a11), commit 0ad5daa selects the register read word where it lies, and commit f9a295d keeps each operand gather group and each read-back group a module of its own (run a15). The sign-off run of record is run a18 (scripts of commit f18a814 on run a17's placement): with the repairs after the clock tree seeing the wire capacitance that extraction gives, revision A routes to zero violations and its whole sign-off run is OPEN, everything that fails being listed: setup misses by 8.7 ps on 2 endpoints at SS, hold by 4.7 ps on one scan input at FF, 62 pins exceed the slew limit at SS (21 of them the SRAM clock gates' outputs), and one clock pin has 61.1 ps of slew at TT against 60. The flow's ECO stage, which repairs exactly these on extracted parasitics, is in the chain to GDS but did not run through on either revision (DRT-1231 on A, an unreadable database on B), so both final databases of run a18 and b7 come from the route stage. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock `clk`, setup | 1.0 ns at SS, 0.63 V, 100 C, OCV 5%, 30 ps uncertainty | -8.7 ps at SS after detailed routing, on 2 of 24,245 endpoints, TNS -14.5 ps (sign-off); +167.8 ps at TT; -15.5 ps at global route with the corrected wire estimates (run a17: -144.2 ps extracted against -1.9 ps at global route) | a18, f18a814 |
| hold | met at FF and SS with 10 ps uncertainty | -4.7 ps at FF on one scan input (`scan_in[6]` to `pipeline.em_data[165]`), +20.8 ps at SS (sign-off) | a18, f18a814 |
| port-register skew | within 30 ps of the mean arrival at every corner | `clk`: 27.2, 23.5 and 25.6 ps at SS, TT and FF; `rp_clk`: 34.8, 29.0 and 25.6 ps, with routed parasitics (`make check-skew`) | a18, f18a814 |
| register port `rp_clk` | 10 ns, asynchronous | met after detailed routing (sign-off) | a18, f18a814 |
| latency, one pass | at most 10 cycles | 9 cycles | bench `test=workload`, c06f844 |
| latency, two passes | at most 17 cycles | 17 cycles | bench `test=workload`, c06f844 |
| throughput, no chaining | 999 vectors per 1000 cycles or more | 1000 | bench `test=workload`, c06f844 |
| throughput, every vector chains | 499 vectors per 1000 cycles or more | 500 | bench `test=workload`, c06f844 |
| cells | about 50,000 (planned size 100,000 in sign-off) | 83,341 after synthesis; 103,664 placed in the final database, with taps, 692 hold buffers from the tree stage and 1,879 from global routing | a18, f18a814 |
| utilization, revision A | 42% starting | 44.2% at floorplan, cells, taps and macros over the core (`make check-utilization`) | a18, f18a814 |
| utilization, revision B | about 47% | 46.5% at floorplan by the same reading | b5, fbea162 |
| revision B pins | north, south and west pins unchanged | 514, 514 and 120 unchanged and 62 east pins in order, on the final databases (`make check-pins`) | a17 and b6, dd28beb |
| SLVT share | at most 32% of cells | 16.1% in the final database | a18, f18a814 |
| scan | full scan, 16 chains, chain 15 on `rp_clk` | shift simulation passes 64 bits through all 16 chains of the final netlist, longest 737 flops | a18, f18a814 |
| static IR drop | 3% per rail | 2.80% VDD, 1.96% VSS (sign-off, at the workload's 169.7 mW) | a18, f18a814 |
| routing layers | signals M1 to M7, power on M8 and M9 | zero overflow at global route (29.5% of the tracks), zero violations after detailed routing iteration 8; sign-off's routing, DRC and LVS items pass | a18, f18a814 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, 01815bb |
| mutants | 85% and 70% caught | 30 of 30 and 17 of 20 caught, one proved equivalent; three control survivors that no output shows, listed below | sign-off mutants run, 1c557c4 (not the whole run) |

Slack figures before routing use placement parasitics. SRAM timing and power rest on the kit's typical-only views, so every figure that involves them is an estimate.

## Open items and known weaknesses

* Setup misses by 8.7 ps at SS on 2 endpoints and hold by 4.7 ps at FF on one scan input (run a18, on the route stage's database). Run a17 had read -1.9 ps at global route and -144.2 ps extracted: the signal wires' extracted capacitance was 1.26 times the estimate, so the repairs after the clock tree now see 1.25 times the capacitance and 1.10 times the resistance (`flow/parasitics.tcl`). The resistance factor was not measured.
* 62 pins exceed the slew limit at SS (6 at TT, 5 at FF). 21 of them are the outputs of the SRAM clock gates: an ICGx1 drives each SRAM's 25 fF clock pin with 384 ps of slew at SS against 320. One clock pin (`output_buffer.ready_registered`) has 61.1 ps of slew at TT against 60.
* The ECO stage (extraction, repairs on extracted parasitics, routing of the changed nets) is in the chain to GDS, but did not run through in run a18 or b7, so the finish stage of both was run by hand on the route stage's database. On revision A its routing session stopped with DRT-1231 in three attempts, each on a scan pin of an untouched flop (one of them, `pipeline.rs_data[268]`, also in run a17), although the nets of every cell beside a changed one were routed again as well; the session now routes the whole layout again after the first such stop, which has not yet run on the full design. On revision B it routed to zero violations, but the database that its routing session wrote under jemalloc could not be read (ORD-0054), as the repair session's database could not in run a17. Its repairs on extracted parasitics reached, in estimate, +18.5 ps setup and +3.6 ps hold on revision A and +11.0 ps and +5.1 ps on revision B; after B's routing the extraction read -27.2 ps setup and +2.1 ps hold, worse than before the ECO (-19.0 ps), since sizing the SRAM clock gates up clocks the SRAMs about 80 ps earlier. The gates are better sized in the clock-tree stage, before the latency trim.
* The port registers of `rp_clk` lie up to 34.8 ps from their mean arrival at SS in revision A, against 30 ps; the tree stage trims only `clk`'s latency. Those of `clk` lie within 27.2 ps at every corner.
* Revision B (run b7, on the route stage's database) reads -19.0 ps setup at SS on 9 endpoints and -3.5 ps hold at FF on 5, and 110 pins over the slew limit at SS; its sign-off run, the variant mau-B of the same configuration, reads the pending rows, and its gate-level runs now pass. Its port registers lie up to 37.6 ps (clk) and 33.5 ps (rp_clk) from their mean at SS, against 30.
* `make signoff` took 35 minutes on revision A's built flow (run a17), before revision B joined it; B's sign-off run adds about 22 minutes (run b6). From a clean checkout the flow stages add about 2.5 hours a revision: 30 minutes to placement (run a16), 19 for the clock tree, 29 for global routing and 57 to 81 for detailed routing (runs a17 and a18, the latter sharing the machine with run b7), then the ECO stage and finish. In runs a18 and b7 the sign-off command and the project's checks were run step by step (`make signoff-run-A` and the other steps of `make signoff`), since their flow did not run through the ECO stage.
* Three mutant survivors change nothing that an output shows within the specification: a load of the held request during a register-port reset (needs a master that breaks the protocol), the AD stage's clock-gate enable, and the XB valid bit in the first cycle of a core reset (needs a reset shorter than its minimum). A fourth, a stuck bit in one operand gather group, is caught by the bench run `test=table_fill+operand_crossbar`.
* An RTL simulation started from random register values (Verilator's `+verilator+rand+reset+2`, seeds 5 and 11 of 16 tried) stops at the assertion in `rtl/mau_scoreboard.sv` (a claimed bubble slot never meets a return) within 2 ns, before any reset has reached the scoreboard: the assertion is guarded only by the logic reset being low, which it is before the reset synchronizer has filled. Sign-off's RTL runs start from zero and are not affected; the netlists carry no assertion. A guard on a reset having been seen is an RTL change, left for a reason that needs it.
* The bench judged outputs from the third clock edge after the reset's fall until commit 6a01790, two edges before the logic reset acts. From random start values, revision B's final netlist of run b6 and the RTL (seeds 1 and 2) then reported valid lanes in cycle 3. It now judges from the sixth edge; this was found on the gate-level run `test=reset_start` of run b6.
* The Murphi pipeline model checks register bubbles and configuration drains in separate runs and leaves both out of its order and latency runs, to stay under five minutes each.
* The SRAMs have typical-only timing views and no layout, so every figure that involves them is an estimate, and the GDS holds them as empty cells.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mau` |
| `model/` | reference model for the testbench, SRAM behavioural models, Murphi protocol models |
| `tb/` | self-checking testbench (twelve runs) |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, pin, tap and power-grid scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface specification, integration notes, review table, protocol models |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which makes every check of the sign-off), OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, OpenROAD and its static timing analyzer `sta` (for `make views-compare`), Yosys with `read_slang`, Verilator, rumur for `make model`, and jemalloc (Debian package `libjemalloc2`) for the route stage, whose detailed router runs with it preloaded. The detailed router peaks at 48.4 GB on revision A, so a machine of 48 GB needs swap space for that stage. `.ci/run` installs the Debian packages that CI uses.

## Commands

The test command, run by CI:

    make ci

It runs `signoff run signoff/mau.toml --only lock,design,bench,coverage,mutants`, checks the documents, takes the full design through synthesis with scan, floorplan and placement, runs `signoff run signoff/mau.toml --early` on the placed database, and then the floorplan check (with its two faulty inputs, which it must reject) and the four-state reset check.

CI places revision A in its own work folder, `build/flow/ci`, rebuilt from synthesis on every run, with a faster placement than the release flow's. Synthesis with scan and the floorplan are those of the release flow, and so are the hooks for pins, macros, taps, grid and vector columns. CI differs from the release flow in these settings:

| setting | release flow | CI |
|---|---|---|
| `GPL_ROUTABILITY_DRIVEN` | 1 | 0 |
| `GPL_TIMING_DRIVEN` | 1, with the synthesized buffers removed and the design repaired during global placement | 0, the buffers stay |
| resizing (`repair_design`, then `flow/place_repair.tcl`) | run | left out, so detailed placement legalizes the global placement as it stands |
| `SKIP_REPORT_METRICS` | 0 | 1, no stage writes its timing reports |

The CI database is therefore held to constraints, taps, macros, pins and chains, never to slack, slew or congestion, which are judged on the release flow's databases under `build/flow/A` and `build/flow/B`. On a clean checkout with 8 threads CI takes about 12 minutes, of which sign-off's bench, coverage and mutants take 4, synthesis, floorplan and the CI placement 6, and the early sign-off run and the checks 2.

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | the Murphi models (outside CI, about ten minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds` | the flow of revision A (`FLOW_REVISION=B` for revision B), each stage saving its database under `build/flow/A`; `eco` repairs timing on the extracted routed layout and feeds `finish` |
| `make signoff` | for revisions A and B: the flow from a clean checkout to GDS, the whole sign-off run with `--record` (revision B's configuration is generated from revision A's), and the project's own checks, with wall time and peak memory |
| `make views` | hand-off views of both revisions (`make -j2 views` writes them at once): GDS, LEF, netlists, SPEF, a Liberty view for each corner, each written in its own session, and the SDC of each mode, under `build/views` |
| `make views-compare` | each Liberty view against flat timing of the same database, corner, constraints and parasitics, worst slack for each port group (Strawberry-MAU integration notes, section Timing model) |
| `make integration-report RUN="a20 and b8"` | the figures of the integration notes (insertion delays, worst paths, port groups against their budgets, Vt mix, pin counts, and sign-off's power and drop) from both revisions' final databases, written into `doc/integration_figures.rst` with the runs named |
| `make image` | the layout picture of a database |
| `make check-floorplan`, `check-floorplan-bad`, `check-utilization`, `check-pins`, `check-skew`, `check-vt`, `check-xprop`, `check-scan`, `check-scan-bad` | the project's own checks |

`build/` is made by the flow and is never committed.
