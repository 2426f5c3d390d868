# Darter-WQF

Darter-WQF is the work-queue prefetch and translation fetcher of a 400G RDMA NIC. For 512 queue pairs it reads posted descriptors from host memory ahead of use, translates each descriptor's buffer address through a 4-way, 1,024-entry cache of host page-table entries, and hands the descriptors to the NIC in ring order at one every two cycles. A 576-bit MAC receive bus crosses the block from west to east through two register stages that the block owns. The block is one flat ASAP7 design, `darter_wqf`, with 12 SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP, designed for 1.0 GHz.

**The design is not signed off.** This is the trial netlist: the full RTL, its testbench and protocol models, the constraints of the three modes, and the flow through placement. Figures name the run and commit that gave them.

![placement](runs/placed.png)

Placement of the run `place_2aec0aa`, coloured by unit (slot table blue, tag table red, queue state green, completion intake pink, translation cyan, output brown, macros grey, pass-through bands at the west and east edges), drawn by `make picture`.

## Targets and results

The table below gives each target of the specification against the latest measured result, with the run that gave it. Bench figures come from `make -f tb/bench.mk bench` on the RTL named. Placement figures come from the run `place_2aec0aa` (`runs/place_2aec0aa.rst`), the CI command on a fresh clone of commit `543a3ae` (RTL `2aec0aa`), timed at SS with wires estimated from placement. Runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per descriptor, throughput workload | 2.0 at most | 2.047 (miss) | bench `test=workload`, RTL `2aec0aa` |
| Host read latency of the workload | 390 ns at least | 396.0 ns | bench `test=workload`, RTL `2aec0aa` |
| Doorbell to first host read | 8 cycles at most | 7 cycles | bench `test=workload`, RTL `2aec0aa` |
| Memory test through the TAP | 50,000 cycles at most | 5,720 cycles | bench `test=mbist`, RTL `a4dbabd` |
| Standard cells | About 50,000 | 105,464 logic cells (miss) | `place_2aec0aa` synthesis |
| Setup, `core_clk`, func and bist, SS | 0 at sign-off; -50 ps after placement for the trial netlist | -530 ps (miss) | `place_2aec0aa` |
| Setup, `mac_clk`, func, SS | as above, -59 ps after placement | +329 ps | `place_2aec0aa` |
| Setup, shift, SS | as above | +847 ps | `place_2aec0aa` |
| Hold, both corners, three modes | 0 | not yet measured (no clock tree) | |
| Utilization at the floorplan | 52% | 51.9% | `place_2aec0aa` |
| Aspect ratio, long side west to east | 1.6:1 | 1.600 (311.0 x 194.4 um die) | `place_2aec0aa` |
| SLVT share | 25% at most | 10.6% of placed cells | `place_2aec0aa` |
| Scan chains | 16, within ten flops | 16 of 1,737 to 1,738 flops, 133 lockup latches | `place_2aec0aa` |
| Scan stitch wire | under 4% of routed signal wire | 4.29% of placed half-perimeter wire (estimate, miss) | netlist checks on the placed `fba9484` database |
| Static IR drop | 2.4% at the workload's power | not yet measured | |
| Sign-off | SIGNOFF PASS | lock, design and bench only: SIGNOFF PARTIAL | `signoff run --only lock,design,bench` |

## Status

Closed: the interface specification, the specification with its derived sizes and protocol-model section, the review table, both Murphi models, the complete RTL at full size, the self-checking testbench with its reference model (9 of 10 runs pass), the constraints of `func`, `shift` and `bist`, the flow stages through synthesis, floorplan, power grid, scan swap, placement, scan stitch and repair, and the project's own netlist checks (scan shift through every chain, a four-state reset run, the targets that the sign-off command does not measure). `TAG_ENTRIES` is 64, the legal value nearest the planned cell count.

Open (the bench run and the two targets of the project's own checks also stand in `signoff/pending` with their figures):

* `test=workload` gives 2.047 cycles per descriptor against 2.0.
* The cell count is about twice the plan. The slot table holds about 13,000 flops of per-slot fields.
* `core_clk` misses by 530 ps after placement, mostly on long wires into the slot table and the tag table.
* The scan stitch wire is estimated at 4.29% of signal wire against 4%.
* Clock trees, routing, GDS, the full sign-off, coverage and mutants have not been run. Mutants join CI once every bench run passes.
* Flow stages are rebuilt by file dates, not by the content of their inputs.

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs `rumur` (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench`, synthesis and the flow through placement, `signoff run --early` on the placed database, and `check-floorplan` |
| `make -f tb/bench.mk bench` | The ten bench runs on the RTL with the project's macro models |
| `make -f tb/bench.mk mbist-fault` | The memory test with a faulty macro model, which must fail |
| `make model` | Both protocol models (outside CI, about 5 minutes) |
| `make -f tests/unit/unit.mk unit` | Unit benches of the pass-through, counters, MBIST and TAP |
| `make netlist-checks` | Scan shift, four-state reset and target checks on the latest database |
| `make picture` | `runs/placed.png` from the placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, reference model and macro models |
| `model/` | Murphi models of the tag and slot protocol and the queue-state pipeline |
| `constraints/` | SDC of the `func`, `shift` and `bist` modes |
| `flow/` | Synthesis settings and the Tcl stages of the flow |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface specification, review table, test plan, integration notes |
| `runs/` | Run table and records |
| `tests/` | Unit benches, cases and netlist checks |
