# Strawberry-MAU

Strawberry-MAU is one match-action stage of a switch pipeline, built in ASAP7 for a 1.0 GHz clock. Each cycle it can accept a 512-bit header vector of 32 16-bit containers, look it up in up to four logical tables held in twelve exact-match SRAM banks, read action data from eight more banks and one VLIW instruction word, and let 24 ALUs rewrite the containers. A table keyed on another table's result is looked up in a second pass. The block is implemented flat in two outlines: revision A, 560 x 118.26 um, and revision B, whose east edge lies 5% of that length further west.

![Revision B after the ECO stage (run b15)](runs/b15_route.png)

The layout of the current RTL comes from runs a29 (revision A) and b15 (revision B), one `make signoff` of a fresh clone of commit e20edaf (tag `v1.2`) beside the locked limits, from synthesis to sign-off with no hand step (record `runs/a29_b15_clean_release.rst`). **Both revisions are signed off**: SIGNOFF PASS for `mau-A` and `mau-B`, with sign-off's lock and frozen checks, and `signoff/pending` is empty. Every project script passes in both revisions (scan, four-state reset, utilization, port-register skew, SLVT share, floorplan with power sources, cell list, spare groups and the pin comparison). Release 1.2 (`doc/release.rst`, tag `v1.2`) holds this layout. The RTL was frozen at commit c06f844. Four changes since, each with its reason, change the netlist: commit 01815bb rebuilt the key crossbar (runs a10 and a11), commit 0ad5daa selects the register read word where it lies, and commit f9a295d keeps each operand gather group and each read-back group a module of its own (run a15), so that the gathers do not collect the whole vector in one place, and commit befc018 frees every configuration drain claim at the apply, also in a stall, so that the vectors after a drain leave exactly 9 or 17 cycles after they were offered (Strawberry-MAU interface specification, section Latency; runs a27 and b13). Assertions added since change no logic, and the same commit holds them off in scan shift until the next logic reset.

## Targets and results

Figures are from runs a29 (A) and b15 (B), sign-off after detailed routing and the ECO stage, unless named otherwise.

| target | specification | revision A (a29) | revision B (b15) |
|---|---|---|---|
| clock `clk`, setup | 1.0 ns at SS, 0.63 V, 100 C, OCV 5%, 30 ps uncertainty | +20.5 ps; +159.1 ps at TT | +21.3 ps; +165.0 ps at TT |
| hold | met at every corner with 10 ps uncertainty | +10.0 ps at FF, +15.9 ps at TT, +23.7 ps at SS | +10.0 ps at FF, +17.6 ps at TT, +28.2 ps at SS |
| clock slew | 60 ps at TT | 45.5 ps | 42.4 ps |
| pin slew and capacitance | Liberty limits at every corner | met | met |
| port-register skew | within 30 ps of the mean arrival at every corner | 28.4 ps (`make check-skew`) | 18.9 ps |
| register port `rp_clk` | 10 ns, asynchronous | met | met |
| latency, one and two passes | at most 10 and 17 cycles | 9 and 17 cycles (bench `test=workload`), and exactly 17 after a drain applied in a stall (`test=register_traffic+drain_stall`) | the same netlist |
| throughput, no chaining and every vector chaining | 999 and 499 vectors per 1000 cycles or more | 1000 and 500 | the same netlist |
| die area | 65,500 to 66,800 um2 (B: 0.95 times) | 66,226 um2 | 62,914 um2 |
| utilization at floorplan | 42% (B: 42 / 0.95) | 42.0% within 0.5 (`make check-utilization`) | 44.2% within 0.5 |
| cells | about 50,000 (planned size 100,000 in sign-off) | 83,339 after synthesis, 105,698 placed | 105,769 placed |
| revision B pins | north, south and west pins unchanged | 514, 514 and 120 unchanged, 62 east pins in order (`make check-pins`) | |
| SLVT share | at most 32% of cells | 16.0% | 15.1% |
| scan | full scan, 16 chains, chain 15 on `rp_clk` | 64 bits through all 16 chains of the final netlist, longest 737 flops | the same |
| static IR drop | 3% per rail | 2.85% at 169.1 mW | 2.87% at 169.7 mW |
| routing layers | signals M1 to M7, power on M8 and M9 | zero overflow (26.9% of tracks), zero violations at iteration 11; routing, DRC and LVS pass | zero overflow (28.5%), zero violations at iteration 8; pass |
| coverage | 90% of lines and branches | 100% and 100% | |
| mutants | 85% and 70% caught | 100% and 85% caught, three control survivors that no output shows | |

SRAM timing and power rest on the kit's typical-only views, so every figure that involves them is an estimate. A `make signoff` from a clean clone took 4:59:27 in runs a29 and b15 on a machine of the build kind (15 cores, 48 GB, 32 GB of swap): synthesis 3 minutes, both flows side by side (3:41 and 3:40; detailed routing 86 and 79 minutes), both sign-off runs side by side (74 and 73 minutes, with `make -j2 views` beside them) and the scripts. The largest single process peaked at 22.1 GB and the machine's memory in use at 46.2 GB.

## Release 1.2

Release 1.2 holds the configuration drain fix (RTL commit befc018) in both revisions, both signed off. Since release 1.1 the flow adds spare cell groups for metal-only changes, holds the ECO's repairs to the flow's list of cells not to use, repairs slew before the ECO, buffers far groups of loads in the ECO, and divides in the ECO every clock leaf that has a register clock pin over 54 ps at TT on the routed extraction; the hand-off timing models are moved onto flat timing; and the bench checks drains applied in a stall and scan shift with random inputs. `doc/release.rst` lists the changes and the runs.

## Open items and known weaknesses

* Release 1.1 keeps the drain fault: a configuration write applied in a stall cycle delays the vectors after it by one cycle, and vectors waiting in the input buffer at an apply by three.
* The ECO divides a clock leaf after its timing repairs, so the repairs time that leaf as routed before the division; the later sessions time the extraction of the result and swap flavours on any path that then misses (none in run b14, whose setup and hold moved by 0.1 ps or less). A leaf is divided once: a part still over 60 ps would show only in sign-off.
* The tree step does not hold its 25 um leaf cluster setting everywhere; in revision B one leaf's registers spread over 64 um (run b13), and only the ECO bounds such leaves' slew.
* The ECO still finds nets near the slew limit (1 in revision A and 5 in revision B in runs a27 and b13, within its 10% margin), because the global route stage buffers a long net once and does not time the nets that it creates again. The ECO repairs them.
* The spare groups take 1.5% of the placed cells, above the usual 1%, because the pin channels and the rows along the macros need groups of their own to keep every site within 20 um.
* Detailed routing starts from about 61,000 violations in revision A and 62,000 in revision B (runs a27 and b13), most of them pin access in the crowded middle of the band (runs a25 and b12). A trial placement at a target density of 0.45 cut them by 10% after the first iteration and 24% after the second, for 6.6% more wire, and was not carried to sign-off.
* The shipped SDC of mode `shift` holds `scan_en` at 1 on the port. OpenSTA passes no clock through the kit's clock gates while their SE pin is held at 1, so a top level that times mode `shift` with OpenSTA and that SDC leaves every gated register untimed. The shift models are written with `scan_en` held on the scan flops' SE pins instead (integration notes, section Timing model); sign-off times mode `shift` itself.
* Release 1.1's ECO placed HB4xp67 delay cells (93 in revision A and 50 in revision B, runs a24 and b11), which the flow now bars there too.
* Release 1.1's Liberty views are optimistic against flat timing by up to 49.7 ps on input setup, 47.0 ps on input hold and 29.4 ps on output hold (runs a24 and b11), which its integration notes give as margins.
* Three mutant survivors change nothing that an output shows within the specification: a load of the held request during a register-port reset, the AD stage's clock-gate enable, and the XB valid bit in the first cycle of a core reset.
* The Murphi pipeline model checks register bubbles and configuration drains in separate runs and leaves both out of its order and latency runs, to stay under five minutes each.
* The Murphi pipeline model applies a configuration write as soon as the pass stages are empty and XB takes nothing, earlier than the design, which waits for the drain's first claimed slot. The model holds no data values, so this does not change what it checks, but its drain runs do not cover the design's apply cycle.
* The bench's check that vectors promised before a drain's claims see the old configuration is pinned only in its one-pass drain rounds, and those rounds assume that `rp_clk` runs at exactly a tenth of `clk`; with another ratio they would judge nothing and fail. Its drain and scan-shift tests run inside two existing runs, since sign-off allows twelve.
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

The project needs these installed tools: `signoff` (the sign-off command, which makes every check of the sign-off), OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, OpenROAD and its static timing analyzer `sta` (for `make views-compare`), Yosys with `read_slang`, Verilator, rumur for `make model`, and jemalloc (Debian package `libjemalloc2`) for the route stage, whose detailed router runs with it preloaded. Each detailed router peaks at about 22 GB, so two side by side need about 44 GB of a 48 GB machine, and swap space is advisable. `.ci/run` installs the Debian packages that CI uses.

## Commands

The test command, run by CI:

    make ci

It runs `signoff run signoff/mau.toml --only lock,design,bench,coverage,mutants` (configuration `mau-A`), checks the documents, takes the full design through synthesis with scan, floorplan and placement, runs `signoff run signoff/mau.toml --early` on the placed database, and then the floorplan check (with its two faulty inputs, which it must reject), the four-state reset check, and the spare-group and cell-list checks on the placed database.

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
| `make signoff` | for revisions A and B side by side: the flow from a clean checkout to GDS, the whole sign-off runs with `--record` (`mau-A`, and `mau-B` generated from it), and the project's own checks, with wall time, the largest process and the machine's peak memory. Each revision's sign-off run and checks start when its own flow ends, four steps at most at once (`SIGNOFF_JOBS`); a failed synthesis or flow leaves the steps that read it NOT RUN. A stopped run resumes when `make signoff` is run again in the same clone: the flows keep each finished stage whose inputs are unchanged, and every other step that passed keeps its verdict, log and figures while the files that it reads are unchanged. The table marks such a step as taken over and names the flow stages kept and run |
| `make signoff-clean` | removes the sign-off records and both revisions' flows, so that the next `make signoff` starts afresh, as in a clean clone |
| `make views` | hand-off views of both revisions (`make -j2 views` writes them at once): GDS, LEF, netlists, SPEF, a late and an early timing library for each corner and mode, each corner written in its own session, and the SDC of each mode, under `build/views` |
| `make views-compare` | each model against flat timing of the same database, corner, mode, constraints and parasitics, worst slack for each port group; fails on a group optimistic by more than 1 ps or a functional group pessimistic by more than 10 ps (Strawberry-MAU integration notes, section Timing model) |
| `make integration-report RUN="a24 and b11"` | the figures of the integration notes (insertion delays, worst paths, port groups against their budgets, Vt mix, pin counts, and sign-off's power and drop) from both revisions' final databases, written into `doc/integration_figures.rst` with the runs named |
| `make image` | the layout picture of a database |
| `make check-floorplan`, `check-floorplan-bad`, `check-utilization`, `check-pins`, `check-skew`, `check-vt`, `check-xprop`, `check-scan`, `check-scan-bad`, `check-spares`, `check-spares-bad`, `check-cells`, `check-cells-bad` | the project's own checks; `check-spares` judges the spare groups (count, mix, ties, open outputs, scan, reach) and `check-cells` the cells of the flow's list of cells not to use, and each `-bad` target shows its check failing on faulty copies of the database |

`build/` is made by the flow and is never committed.
