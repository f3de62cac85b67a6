# Strawberry-MAU

Strawberry-MAU is one match-action stage of a switch pipeline, built in ASAP7 for a 1.0 GHz clock. Each cycle it can accept a 512-bit header vector of 32 16-bit containers, look it up in up to four logical tables held in twelve exact-match SRAM banks, read action data from eight more banks and one VLIW instruction word, and let 24 ALUs rewrite the containers. A table keyed on another table's result is looked up in a second pass. The block is implemented flat in two outlines: revision A, and revision B, which is 5% shorter.

![Revision A after detailed routing (run a14)](runs/a14_route.png)

The block is **not signed off**. The RTL was frozen at commit c06f844 (see the specification, section RTL freeze). Three changes since, each with its reason from the crossing report, keep the gathers from collecting the whole vector in one place: commit 01815bb rebuilt the key crossbar (runs a10 and a11), commit 0ad5daa selects the register read word where it lies, and commit f9a295d keeps each operand gather group and each read-back group a module of its own (run a15). With them the nets across the middle fell by a quarter, global routing converges in two minutes, and the detailed router of run a16 went from 68,224 violations after iteration 0 to 60 after iteration 11 and was still running when this was written. The whole sign-off run of record is still run a14's, on the earlier netlist, whose route stopped after iteration 0 with 252,186 violations. Revision B of the new netlist is placed and globally routed (run b5). Every open item stands in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock `clk`, setup | 1.0 ns at SS, 0.63 V, 100 C, OCV 5%, 30 ps uncertainty | -286.8 ps at SS after detailed routing, on 963 endpoints (sign-off); -51.4 ps at global route; -5.7 ps after the tree with placement parasitics | a14, 840f8e0 |
| hold | met at FF and SS with 10 ps uncertainty | -0.9 ps at FF on 2 endpoints after detailed routing (sign-off) | a14, 840f8e0 |
| port-register skew | within 30 ps of the mean arrival at every corner | 57.6, 58.2 and 57.5 ps at SS, TT and FF with routed parasitics (`make check-skew`); 16.9, 14.9 and 15.4 ps with placement parasitics | a14, 840f8e0 |
| register port `rp_clk` | 10 ns, asynchronous | met after detailed routing (sign-off) | a14, 840f8e0 |
| latency, one pass | at most 10 cycles | 9 cycles | bench `test=workload`, c06f844 |
| latency, two passes | at most 17 cycles | 17 cycles | bench `test=workload`, c06f844 |
| throughput, no chaining | 999 vectors per 1000 cycles or more | 1000 | bench `test=workload`, c06f844 |
| throughput, every vector chains | 499 vectors per 1000 cycles or more | 500 | bench `test=workload`, c06f844 |
| cells | about 50,000 (planned size 100,000 in sign-off) | 86,087 after synthesis with the kept key groups; 112,503 after the tree, with taps and 670 hold buffers | a14, 840f8e0 |
| utilization, revision A | 42% starting | 44.7% at floorplan, cells, taps and macros over the core (`make check-utilization`) | a14, 840f8e0 |
| utilization, revision B | about 47% | 47.1% at floorplan by the same reading, 27.8% of the area outside the macros | b3, 6c8cced |
| revision B pins | north, south and west pins unchanged | 514, 514 and 120 unchanged and 62 east pins in order on the clock-tree databases; no final database of revision B yet | b3, 6c8cced |
| SLVT share | at most 32% of cells | 10.0% in the final database | a14, 840f8e0 |
| scan | full scan, 16 chains, chain 15 on `rp_clk` | 11,364 scan flops; shift simulation passes through all 16 chains of the final netlist | a14, 840f8e0 |
| static IR drop | 3% per rail | 2.80% VDD, 1.97% VSS (sign-off, at the workload's 180.9 mW) | a14, 840f8e0 |
| routing layers | signals M1 to M7, power on M8 and M9 | no net above M7 (sign-off); global routing converges with zero overflow, 33.7% of the tracks used; the detailed router leaves 252,186 violations after iteration 0 | a14, 840f8e0 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, 01815bb |
| mutants | 85% and 70% caught | 30 of 30 and 17 of 20 caught, one proved equivalent; three control survivors that no output shows, listed below | sign-off mutants run, 1c557c4 (not the whole run) |

Slack figures before routing use placement parasitics. SRAM timing and power rest on the kit's typical-only views, so every figure that involves them is an estimate.

## Open items and known weaknesses

* The sign-off figures below are run a14's, whose route stopped after iteration 0 with 252,186 violations: sign-off read 64,569 shorts and 142,140 rule markers in the routing, 13,351 DRC markers and 2,600 LVS shorts in the GDS. Run a16, on the netlist with kept gather groups, routed to 60 violations in twelve iterations and was still working on its stubborn tiles; its finished database and sign-off run are next. Holding each ALU's operand cells in its own column raised the global-route overflow fifteenfold (run a15), so the operand logic stays where the placer puts it.
* The flow has no ECO stage yet for timing, slew and skew on the routed layout. Run a16's final timing is not known, since its route has not finished.
* Setup misses by 286.8 ps at SS on 963 endpoints after routing, through wires that the router detoured in that band (630 ps of slew on the worst path), and by 51.4 ps at global route, on paths from configuration registers (key selects and counter-lane settings) that run along the length. Hold misses by 0.9 ps at FF on two endpoints.
* With placement parasitics the port registers lie within 16.9 ps of the mean arrival, and with the routed parasitics within 59.3 ps, against 30 ps in the specification and 50 ps in sign-off. The tree must be balanced on routed parasitics, once the route is clean.
* The detailed router needs 48.4 GB at its peak, more than the machine's 48 GB, and ran with a swap file of 32 GB (run a14).
* Revision B is placed and globally routed (run b3: zero overflow, -116.6 ps at global route), but not detail-routed, so the pin comparison of the final databases fails.
* `make signoff` has run only on a built flow (36 minutes). From a clean checkout its flow stages add about 3 hours 12 minutes (run a14).
* Three mutant survivors change nothing that an output shows within the specification: a load of the held request during a register-port reset (needs a master that breaks the protocol), the AD stage's clock-gate enable, and the XB valid bit in the first cycle of a core reset (needs a reset shorter than its minimum). A fourth, a stuck bit in one operand gather group, is caught by the bench run `test=operand_crossbar`.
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
| `doc/` | specification, interface specification, review table, protocol models |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which makes every check of the sign-off), OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, rumur for `make model`, and jemalloc (Debian package `libjemalloc2`) for the route stage, whose detailed router runs with it preloaded. The detailed router peaks at 48.4 GB on revision A, so a machine of 48 GB needs swap space for that stage. `.ci/run` installs the Debian packages that CI uses.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | the flow of revision A, each stage saving its database under `build/flow/A` |
| `make signoff` | the flow from a clean checkout to GDS, the whole sign-off run with `--record`, and the project's own checks, with wall time and peak memory |
| `make views` | hand-off views: GDS, LEF, netlists, SPEF and a Liberty view for each corner, each written in its own session |
| `make image` | the layout picture of a database |
| `make check-floorplan`, `check-floorplan-bad`, `check-utilization`, `check-pins`, `check-skew`, `check-vt`, `check-xprop`, `check-scan`, `check-scan-bad` | the project's own checks |

`build/` is made by the flow and is never committed.
