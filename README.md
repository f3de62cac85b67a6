# Strawberry-MAU

Strawberry-MAU is one match-action stage of a switch pipeline, built in ASAP7 for a 1.0 GHz clock. Each cycle it can accept a 512-bit header vector of 32 16-bit containers, look it up in up to four logical tables held in twelve exact-match SRAM banks, read action data from eight more banks and one VLIW instruction word, and let 24 ALUs rewrite the containers. A table keyed on another table's result is looked up in a second pass. The block is implemented flat in two outlines: revision A, and revision B, which is 5% shorter.

![Revision A after placement (run a1)](runs/a1_place.png)

The block is **not signed off**. The RTL, testbench, protocol models and the flow through placement are in place, and placed timing is still being closed in the RTL. The table below gives every target with its latest measured figure.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock `clk` | 1.0 ns at SS, 0.63 V, 100 C, OCV 5%, 30 ps setup uncertainty | placed WNS -213.9 ps, ideal clocks | a1, b8de489 |
| hold | met at FF with 10 ps uncertainty | not run | |
| register port `rp_clk` | 10 ns, asynchronous | not run | |
| latency, one pass | at most 10 cycles | 9 cycles | bench `test=workload`, 65b14b1 |
| latency, two passes | at most 17 cycles | 17 cycles | bench `test=workload`, 65b14b1 |
| throughput, no chaining | 999 vectors per 1000 cycles or more | 1000 | bench `test=workload`, 65b14b1 |
| throughput, every vector chains | 499 vectors per 1000 cycles or more | 500 | bench `test=workload`, 65b14b1 |
| cells | about 50,000 (planned size 100,000 in sign-off) | 62,248 after synthesis with 24 ALUs | a2, 758552d |
| utilization, revision A | 42% starting | 42.7% placed (cells, taps and macros over the core) | a1, b8de489 |
| utilization, revision B | about 47% | not run | |
| SLVT share | at most 32% of cells | 9.1% placed | a1, b8de489 |
| static IR drop | 3% per rail | not run | |
| routing layers | signals M1 to M7, power on M8 and M9 | set in the flow, not yet routed | |
| mutants | 26 of 30 and 14 of 20 caught | passed, 5 survivors listed | sign-off, 65b14b1 |

Slack figures before the clock tree use ideal clocks and placement parasitics. SRAM timing and power rest on the kit's typical-only views, so every figure that involves them is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mau` |
| `model/` | reference model for the testbench, SRAM behavioural models, Murphi protocol models |
| `tb/` | self-checking testbench (nine runs) |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, pin, tap and power-grid scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface specification, review table, protocol models |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which makes every check of the sign-off), OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, and rumur for `make model`. `.ci/run` installs the Debian packages that the project uses.

## Commands

The test command, run by CI:

    make ci

It runs `signoff run signoff/mau.toml --only lock,design,bench,coverage,mutants`, checks the documents, takes the full design through global and detailed placement, and runs `signoff run signoff/mau.toml --early` on the placed database.

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | the Murphi models (outside CI, about ten minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow of revision A, each stage saving its database under `build/flow/A` |
| `make image` | the layout picture of a database |

`build/` is made by the flow and is never committed.
