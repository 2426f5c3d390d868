# Darter-WQF

Darter-WQF is the work-queue prefetch and translation fetcher of a 400G RDMA NIC. For 512 queue pairs it reads posted descriptors from host memory ahead of use, translates each descriptor's buffer address through a 4-way, 1,024-entry cache of host page-table entries, and hands the descriptors to the NIC in ring order at one every two cycles. A 576-bit MAC receive bus crosses the block from west to east through two register stages that the block owns. The block is one flat ASAP7 design, `darter_wqf`, with 12 SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP, designed for 1.0 GHz.

**The design is not signed off.** The full RTL, its testbench and protocol models, the constraints of the three modes and the flow through placement are in place, and the placed trial netlist meets its timing bound. The stages after placement (clock trees, routing, fill, GDS and hand-off views) exist. The clock trees now meet hold in every mode and corner, and global and detailed route have run on the current RTL, but no run has reached a routed database yet, so the full sign-off has not been run. Figures name the run and commit that gave them.

![placement](runs/placed.png)

Placement of the run `ci_e8a25d6`, coloured by unit (slot table blue, tag table red, queue state green, completion intake pink, translation cyan, output brown, macros grey, pass-through bands at the west and east edges), drawn by `make picture`.

## Targets and results

The table below gives each target of the specification against the latest measured result, with the run that gave it. Bench figures come from `make -f tb/bench.mk bench` on the RTL named. Placement figures come from the run `ci_e8a25d6`, the CI command on a clean checkout of commit `e8a25d6` with an empty `HOME`, timed at SS with wires estimated from placement (`runs/place_integrated.rst`). Clock-tree and hold figures come from the tree and shift-hold stages of commit `c1bb604` on the placed database of the same RTL (`runs/cts_c1bb604.rst`, one mode and one corner a session, wires estimated from placement, macros on their typical-only Liberty, so estimates), and routing figures from the first route of the current RTL (`runs/route_main.rst`). Runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per descriptor, throughput workload | 2.0 at most | 2.005 (miss) | bench `test=workload`, RTL `e8a25d6` |
| Host read latency of the workload | 390 ns at least | 396.0 ns | bench `test=workload`, RTL `e8a25d6` |
| Doorbell to first host read | 8 cycles at most | 7 cycles | bench `test=workload`, RTL `e8a25d6` |
| Memory test through the TAP, RTL | 50,000 cycles at most | 5,720 cycles | bench `test=mbist`, RTL `e8a25d6` |
| Memory test through the TAP, netlist | 50,000 cycles at most | 5,500 cycles (placed netlist) | netlist checks on `place_2aec0aa` |
| Coverage of lines and branches | 90% | 100% and 100% on RTL `2aec0aa`, with the workload printing its rate instead of failing; not measured on the current RTL | `doc/testplan.rst`, commit `3faca34` |
| Standard cells | About 50,000 | 104,842 logic cells (miss) | `ci_e8a25d6` synthesis |
| Setup, `core_clk`, func, SS | -50 ps after placement for the trial netlist, 0 at sign-off | -41.5 ps | `ci_e8a25d6` |
| Setup, `core_clk`, bist, SS | as above | -41.5 ps | `ci_e8a25d6` |
| Setup, `mac_clk`, func, SS | -59 ps after placement, 0 at sign-off | +345.1 ps | `ci_e8a25d6` |
| Setup, shift, SS | 0 | met (+4,714 ps) | `ci_e8a25d6` |
| Setup, `core_clk`, func and bist, SS, after the tree | 0 | -81.7 ps (1,338 endpoints in func), across leaves 62 ps apart and on macro inputs behind the early branch | `shift_hold_c1bb604` |
| Hold, both corners, three modes | 0 | met in every mode and corner (worst +2.7 ps at FF) | `shift_hold_c1bb604` |
| Utilization at the floorplan | 52% | 51.0% | `ci_e8a25d6` |
| Aspect ratio, long side west to east | 1.6:1 | 1.600 (314.5 x 196.6 um die) | `ci_e8a25d6` |
| SLVT share | 25% at most | 8.5% of placed cells | `ci_e8a25d6` |
| Scan chains | 16, within ten flops | 16 of 1,763 to 1,764 flops, 136 lockup latches | `ci_e8a25d6` |
| Scan stitch wire | under 4% of routed signal wire | not measured on a routed database; 3.24% of placed half-perimeter wire (estimate), 4.89% after the shift hold buffers of the first tree trial (estimate) | netlist checks on `place_2aec0aa` and `route_first` |
| Global route on M2 to M7 | no overflow | 1,182 after 10 extra iterations with the reworked tree, in a column from 80 to 120 um (miss); 4,830 with the older tree stage's 26,000 buffers; 15 on the placed netlist without a tree | `grt_be2g`, `grt_be1g`, `grtprobe_main`, RTL `e8a25d6` |
| Detailed route | no violation | 172,008 after the 0th iteration with the reworked tree (202,621 with the older one), mostly end-of-line and shorts on M2 and M3 (stopped; no routed database) | `route_be2g`, `route_be1g`, RTL `e8a25d6` |
| Static IR drop | 2.4% at the workload's power | not yet measured | |
| Sign-off | SIGNOFF PASS | lock, design, bench and coverage only: SIGNOFF PARTIAL, bench and coverage open on the workload rate | `signoff run --only lock,design,bench,coverage` in `ci_e8a25d6` |

## Status

Closed: the interface specification, the specification with its derived sizes and protocol-model section, the review table (DR-1 to DR-14), both Murphi models (updated to the two-cycle cancel and the head marks at claim), the complete RTL at full size, the self-checking testbench with its reference model (9 of 10 runs pass, 100% line and branch coverage over all runs, directed cases for the tag and slot model's counterexamples in `cancel_slots`), the constraints of `func`, `shift` and `bist`, the flow stages through synthesis, floorplan, power grid, scan swap, placement, scan stitch and repair, with the trial netlist's timing bound met after placement, and the project's own netlist checks (scan shift through every chain, a four-state reset run, the memory test through the TAP on the netlist, and the targets that the sign-off command does not measure). `TAG_ENTRIES` is 64, the legal value nearest the planned cell count. The RTL is frozen at its content of commit `e8a25d6`, with the workload's rate and the cell count carried past freeze as misses (`runs/rtl_freeze.rst`), so an RTL change now needs a reason from a report, a review or a failing test. Flow stages are rebuilt when the content of their scripts, constraints or RTL changes, not their dates, so a kept build folder serves a new checkout.

Open (the bench run, coverage and the project's own targets that miss also stand in `signoff/pending` with their figures):

* `test=workload` gives 2.005 cycles per descriptor against 2.0. When several QPs miss at once, about 43 slots wait for fills, read slots go unclaimed and late reads leave write slots empty. More miss registers, three speculation rules and a buffer port that lends idle slots both ways were measured and none gained. The specification's cycle model needs 288 slots, and the architecture fixes 256 (specification, section 5.1).
* Coverage is judged by the sign-off command only when every run passes, so it stays open behind the workload. Mutants cannot join CI for the same reason.
* The cell count is about twice the plan. The slot table holds about 13,000 flops of per-slot fields.
* Routing. The tree and hold buffers are legalized into the slot table's band, which reaches 80 to 96% cell cover, and detailed route left 202,621 violations after its 0th iteration, 172,008 with the reworked tree. The reworked tree stage halves the buffers and takes global route from 4,830 to 1,182 overflow, which stays in a column from 80 to 120 um between the channels of the queue-state and cache macro pairs. A lower placement density costs setup that the block does not have (-61.0 ps at 0.70). Detailed route, fill, GDS, the final netlist, the hand-off views and the full sign-off have not completed on any database.
* Setup after the tree is -81.7 ps at SS against -41.5 ps after placement: paths between leaves up to 62 ps apart, macro inputs that lose the early branch's offset, which at SS is about twice its value at FF, and enables of the gate copies. Shift hold takes 9,617 of the 11,900 hold buffers, because the chains are stitched before the tree and neighbours hang on different branches.
* The `rtl` check of the sign-off command grew to 35 GB on the tree database and was killed by the out-of-memory handler, so a full run needs the 47 GB machine to itself.
* The scan stitch wire is not measured on a routed database.
* Utilization at the floorplan is 51.00%, 0.002 point inside the floorplan check's bound. The core height nearer 52% placed `core_clk` at -56.0 ps and was reverted (`runs/place_integrated.rst`).
* The directed cases of the tag and slot model reach the stale events and the guard, but a stale event that lands on a reused slot cannot be steered from the ports (`doc/protocol_models.rst`).

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs `rumur` (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage`, synthesis and the flow through placement, `signoff run --early` on the placed database, and `check-floorplan` |
| `make -f tb/bench.mk bench` | The ten bench runs on the RTL with the project's macro models |
| `make -f tb/bench.mk mbist-fault` | The memory test with a faulty macro model, which must fail |
| `make model` | Both protocol models and their variants (outside CI, about 6 minutes) |
| `make -f tests/unit/unit.mk unit` | Unit benches of the pass-through, counters, MBIST and TAP |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement with scan stitch, repair and the placed timing of each mode |
| `make cts`, `make route` | Clock trees with hold repair, then global and detailed route, each stage saving its database |
| `make netlist-checks` | Scan shift, four-state reset, memory test through the TAP and target checks on the final database, or the newest stitched one |
| `make signoff` | The flow to GDS, the sign-off command, then every netlist check on the final database; fails when either fails |
| `bash tests/cases/netlist_faults.sh` | Every netlist check on its faulty input, which must fail (about 11 minutes) |
| `bash tests/cases/moved_macro.sh`, `bash tests/cases/moved_bump.sh` | `check-floorplan` on a moved macro and on a stale bump point, which must fail |
| `bash tests/cases/tap_mux_pins.sh` | `check-floorplan` on a TAP scan mux with its scan pair swapped, which must pass, and with its chain moved to the functional pair, which must fail |
| `make picture` | `runs/placed.png` from the placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, reference model and macro models |
| `model/` | Murphi models of the tag and slot protocol and the queue-state pipeline |
| `constraints/` | SDC of the `func`, `shift` and `bist` modes |
| `flow/` | Synthesis settings and the Tcl stages of the flow |
| `signoff/` | Sign-off configuration, locked limits, bump feed points and pending items |
| `doc/` | Specification, interface specification, review table, test plan, integration notes |
| `runs/` | Run table and records |
| `tests/` | Unit benches, cases and netlist checks |
