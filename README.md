# Strawberry-MAU

Strawberry-MAU is one match-action stage of a switch pipeline, built in ASAP7 for a 1.0 GHz clock. Each cycle it can accept a 512-bit header vector of 32 16-bit containers, look it up in up to four logical tables held in twelve exact-match SRAM banks, read action data from eight more banks and one VLIW instruction word, and let 24 ALUs rewrite the containers. A table keyed on another table's result is looked up in a second pass. The block is implemented flat in two outlines: revision A, and revision B, which is 5% shorter.

![Revision A after detailed routing (run a17)](runs/a17_route.png)

The block is **not signed off**. The RTL was frozen at commit c06f844 (see the specification, section RTL freeze). Three changes since, each with its reason from the crossing report, keep the gathers from collecting the whole vector in one place: commit 01815bb rebuilt the key crossbar (runs a10 and a11), commit 0ad5daa selects the register read word where it lies, and commit f9a295d keeps each operand gather group and each read-back group a module of its own (run a15). The sign-off run of record is run a17 (scripts of commit dd28beb): with the clock tree's non-default rules changed, revision A routes to zero violations in 56 minutes, and the whole sign-off run passes routing, DRC and LVS, equivalence, power and IR drop; setup at SS (-144.2 ps), one clock pin's slew and 302 pins' slew at SS stay open, as does the rp_clk port registers' skew in the project's own check. Revision B of the same netlist also routes clean (run b6). The flow's ECO stage for timing on the routed layout is written but does not yet run through on the full design. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock `clk`, setup | 1.0 ns at SS, 0.63 V, 100 C, OCV 5%, 30 ps uncertainty | -144.2 ps at SS after detailed routing, on 375 of 24,245 endpoints, TNS -13.1 ns (sign-off); +116.5 ps at TT; -1.9 ps at global route | a17, dd28beb |
| hold | met at FF and SS with 10 ps uncertainty | +2.2 ps at FF after detailed routing (sign-off) | a17, dd28beb |
| port-register skew | within 30 ps of the mean arrival at every corner | `clk`: 21.1, 23.4 and 25.7 ps at SS, TT and FF; `rp_clk`: 36.2, 30.7 and 27.4 ps, with routed parasitics (`make check-skew`) | a17, dd28beb |
| register port `rp_clk` | 10 ns, asynchronous | met after detailed routing (sign-off) | a17, dd28beb |
| latency, one pass | at most 10 cycles | 9 cycles | bench `test=workload`, c06f844 |
| latency, two passes | at most 17 cycles | 17 cycles | bench `test=workload`, c06f844 |
| throughput, no chaining | 999 vectors per 1000 cycles or more | 1000 | bench `test=workload`, c06f844 |
| throughput, every vector chains | 499 vectors per 1000 cycles or more | 500 | bench `test=workload`, c06f844 |
| cells | about 50,000 (planned size 100,000 in sign-off) | 83,341 after synthesis; 110,629 in the final database, with taps, 5,556 hold buffers from the tree stage and 720 from global routing | a17, dd28beb |
| utilization, revision A | 42% starting | 44.2% at floorplan, cells, taps and macros over the core (`make check-utilization`) | a17, dd28beb |
| utilization, revision B | about 47% | 46.5% at floorplan by the same reading | b5, fbea162 |
| revision B pins | north, south and west pins unchanged | 514, 514 and 120 unchanged and 62 east pins in order, on the final databases (`make check-pins`) | a17 and b6, dd28beb |
| SLVT share | at most 32% of cells | 14.6% in the final database | a17, dd28beb |
| scan | full scan, 16 chains, chain 15 on `rp_clk` | shift simulation passes 64 bits through all 16 chains of the final netlist, longest 737 flops | a17, dd28beb |
| static IR drop | 3% per rail | 2.80% VDD, 1.96% VSS (sign-off, at the workload's 169.2 mW) | a17, dd28beb |
| routing layers | signals M1 to M7, power on M8 and M9 | zero overflow at global route (29.5% of the tracks), zero violations after detailed routing iteration 9; sign-off's routing, DRC and LVS items pass | a17, dd28beb |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, 01815bb |
| mutants | 85% and 70% caught | 30 of 30 and 17 of 20 caught, one proved equivalent; three control survivors that no output shows, listed below | sign-off mutants run, 1c557c4 (not the whole run) |

Slack figures before routing use placement parasitics. SRAM timing and power rest on the kit's typical-only views, so every figure that involves them is an estimate.

## Open items and known weaknesses

* Setup misses by 144.2 ps at SS on 375 endpoints after routing (run a17), while global routing read -1.9 ps. The worst paths run from the counter-lane configuration registers to `pipeline.lane0.bytes`: the launching register is clocked 116 ps after the capturing one, and long nets add 124 and 166 ps stages. TT meets setup by 116.5 ps.
* 302 pins exceed the slew limit at SS (worst 0.470 ns against 0.32), and one clock pin has 66.4 ps of slew at TT against 60. No repair has yet seen the routed parasitics.
* The flow's ECO stage (extraction, repairs on routed parasitics, detailed routing of the changed nets) is not in the chain to GDS. On the full design the database written by its repair session under jemalloc could not be read back (ORD-0054, three runs); without jemalloc it can. Its routing session stops with DRT-1231, a scan-enable pin without an access point on a net that it had not touched; removing that net's wires and routing again met the same fault on other scan-enable pins in each of three attempts (run a17). It runs through on a small test block.
* The port registers of `rp_clk` lie up to 36.2 ps from their mean arrival at SS, against 30 ps; those of `clk` are within 25.7 ps at every corner.
* Revision B (run b6) routes clean; its sign-off run reads -190.5 ps setup at SS and -1.8 ps hold at FF on 6 endpoints, and one gate-level run, `test=reset_start` on the final netlist, fails on an unexpected counter report in cycle 3. The sign-off equivalence of that netlist with the RTL passes, so the cause may lie in the zero-delay simulation of the clock tree; it is not found. Its run does not yet read the rows of `signoff/pending`, so it reports these as failed rather than open. `make check-skew` puts B's port registers of clk up to 32.7 ps and of rp_clk up to 33.1 ps from their mean at SS, against 30.
* `make signoff` took 35 minutes on revision A's built flow (run a17), before revision B joined it; B's sign-off run adds about 22 minutes (run b6). From a clean checkout the flow stages add about 2 hours a revision: 30 minutes to placement (run a16) and 80 for the clock tree, routing and finish (run a17).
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
| `make signoff` | for revisions A and B: the flow from a clean checkout to GDS, the whole sign-off run with `--record` (revision B's configuration is generated from revision A's), and the project's own checks, with wall time and peak memory |
| `make views` | hand-off views: GDS, LEF, netlists, SPEF and a Liberty view for each corner, each written in its own session |
| `make image` | the layout picture of a database |
| `make check-floorplan`, `check-floorplan-bad`, `check-utilization`, `check-pins`, `check-skew`, `check-vt`, `check-xprop`, `check-scan`, `check-scan-bad` | the project's own checks |

`build/` is made by the flow and is never committed.
