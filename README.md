# Darter-WQF

Darter-WQF is the work-queue prefetch and translation fetcher of a 400G RDMA NIC. For 512 queue pairs it reads posted descriptors from host memory ahead of use, translates each descriptor's buffer address through a 4-way, 1,024-entry cache of host page-table entries, and hands the descriptors to the NIC in ring order at one every two cycles. A 576-bit MAC receive bus crosses the block from west to east through two register stages that the block owns. The block is one flat ASAP7 design, `darter_wqf`, with 12 SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP, designed for 1.0 GHz.

**The design is not signed off.** The full RTL, its testbench and protocol models, the constraints of the three modes and the flow stages from synthesis to GDS are in place. `make signoff` has run from a fresh checkout of `38fc3fc` with an empty build folder to GDS, a whole sign-off run and the netlist checks (`route_m3`, `runs/route_m3.rst`), with the detailed route bounded at its 7th iteration, where 50,546 violations were left, seven in ten of them in one block of 60 by 60 um of the slot table's update logic. The sign-off run ended `SIGNOFF FAIL`: 13 checks pass, and the misses stand in `signoff/pending` with their figures. On the extracted route `func` misses setup at SS by 921.4 ps, on long nets that the global route takes around the prefetch buffer and on one late clock leaf. The throughput workload misses its rate by 1.3% (2.027 cycles per descriptor), which also holds back coverage, mutants, gate simulation, the goals and the power and IR checks (`runs/workload_rate.rst`). A later rebuild of every stage from a fresh checkout repeated the figures of `route_m3` exactly through global route (`main_m4`). The block of 60 by 60 um holds the slot table's link and index registers and their read trees, and most of its routing demand comes from nets that lie wholly inside it, so padding its pin-dense cells did not reduce the violations (`pad_p1`, `runs/route_hot_block.rst`). Spreading that block in global placement cleared it but moved its violations to the rows that took its neighbours, 6% fewer in all (`spread_s2`), and a global route that takes the worst nets by slack first cut the timing miss on its wires from -698.4 to -90.7 ps but added 23% to the detailed route's violations (`grt_c1`, `runs/route_spread.rst`). Neither is in the flow yet. A target density of 0.65 over the whole die left 147,890 violations after the 0th iteration and 76,019 after the 2nd, where the route was stopped; the density change passed the CI command on its own branch but is not on main until a route shows that it ends, and a repair after the detailed route crashed in the router's own resizer, so timing must be repaired on the global route's wires (`g65_old`, `runs/route_density.rst`). Holding back more of M2 and M3 for the detailed router in global route (0.55 and 0.45 against 0.25) overflowed on M4 and M6 over the slot table and translation unit (1,167 units, 17% more wire), because the horizontal layers already carry 52% of their resource against 36% on the vertical ones (`adj_dA`, `runs/route_layer_reserve.rst`). With spreading, the route's order and the reserve all tried, what is left for the route is fewer horizontal wires in the RTL or a floorplan of lower utilization than the specification's 52%. Figures name the run and commit that gave them.

![placement](runs/placed.png)

Placement of the run `ci_e8a25d6`, coloured by unit (slot table blue, tag table red, queue state green, completion intake pink, translation cyan, output brown, macros grey, pass-through bands at the west and east edges), drawn by `make picture`. The routed layout of `route_r2` (signal metals M2 to M7) is in `runs/routed.png`, drawn by `make picture-routed`.

## Targets and results

The table below gives each target of the specification against the latest measured result, with the run that gave it. Bench figures come from `make -f tb/bench.mk bench` on the RTL named. Placement figures come from the run `ci_12ff976`, the CI command on a clean checkout of commit `12ff976` with an empty `HOME`, timed at SS with wires estimated from placement (`runs/runs.csv`); the setup repair, global route and detailed route figures of `setup_m2`, `grt_m2`, `grt_f2` and `route_m2` come from the main build of the RTL of `cf63a2b` at commits `8593bcf` to `903144c` (`runs/setup_repair.rst`), and the other tree and routing figures below were made from the netlist of the RTL of `e8a25d6`. Clock-tree and hold figures come from the tree and shift-hold stages of commit `c1bb604` on the placed database of the same RTL (`runs/cts_c1bb604.rst`, one mode and one corner a session, wires estimated from placement, macros on their typical-only Liberty, so estimates), scan restitch figures from the runs of `runs/stitch_tree_order.rst`, earlier global and detailed route figures from `grt_h1b`, `grt_e1b` and `route_e1` (`runs/floor_waist.rst`), and sign-off figures from the routed database `route_r2` (`runs/route_r2.rst`). Runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per descriptor, throughput workload | 2.0 at most | 2.027 (miss), the same from every start; 39 read slots of the window go unused while 6 to 8 QPs wait for fills at once, and six RTL variants tried on copies did not reach 2.0 (`runs/workload_rate.rst`) | bench `test=workload`, RTL `cf63a2b` |
| Host read latency of the workload | 390 ns at least | 396.0 ns | bench `test=workload`, RTL `cf63a2b` |
| Doorbell to first host read | 8 cycles at most | 7 cycles | bench `test=workload`, RTL `cf63a2b` |
| Memory test through the TAP, RTL | 50,000 cycles at most | 5,720 cycles | bench `test=mbist`, RTL `cf63a2b` |
| Memory test through the TAP, netlist | 50,000 cycles at most | 5,500 cycles on the final netlist | netlist checks on `route_m3` |
| Coverage of lines and branches | 90% | 100% and 100% on RTL `2aec0aa`, with the workload printing its rate instead of failing; not measured on the current RTL | `doc/testplan.rst`, commit `3faca34` |
| Standard cells | About 50,000 | 104,886 logic cells (miss) | `ci_12ff976` synthesis |
| Setup, `core_clk`, func, SS | -50 ps after placement for the trial netlist, 0 at sign-off | -55.8 ps (739 endpoints, miss of the bound); -41.5 ps on the RTL of `e8a25d6` | `ci_12ff976`, `ci_e8a25d6` |
| Setup, `core_clk`, bist, SS | as above | -55.8 ps | `ci_12ff976` |
| Setup, `mac_clk`, func, SS | -59 ps after placement, 0 at sign-off | +345.3 ps | `ci_12ff976` |
| Setup, shift, SS | 0 | met (+4,714 ps) | `ci_12ff976` |
| Setup, `core_clk`, func and bist, SS, after the tree | 0 | -81.7 ps (1,338 endpoints in func), across leaves 62 ps apart and on macro inputs behind the early branch; -92.5 ps (2,076 endpoints) with the chains restitched in tree order | `shift_hold_c1bb604`, `shift_h1` |
| Setup, `core_clk`, func, SS, after the setup repair stage | 0 | -2.9 ps (TNS -12.0 ps) from -108.3 ps, on wires estimated from placement; -698.4 ps on wires from the global route, of which 198 ps is skew between leaves, and -386.9 ps after a repair in the global route's session (miss); -90.7 ps (TNS -23.1 ns, hold +7.3 ps) on the wires of a global route that takes the worst tenth of nets by slack first and assigns layers by resistance, not yet in the flow | `setup_m2`, `route_m3`, `grt_r1`, `grt_c1`, `runs/route_m3.rst`, `runs/route_spread.rst` |
| Hold, both corners, three modes | 0 | met in func and shift at both corners after the setup repair and shift check stages on estimated wires (+5.1 ps func, +5.0 ps shift); bist not timed on that database | `setup_m2` |
| Utilization at the floorplan | 52% | 51.0% | `ci_12ff976` |
| Aspect ratio, long side west to east | 1.6:1 | 1.600 (314.5 x 196.6 um die) | `ci_12ff976` |
| SLVT share | 25% at most | 7.8% of placed cells | `ci_12ff976` |
| Scan chains | 16, within ten flops | 16 of 1,763 to 1,764 flops, 128 lockup latches at the 128 changes of clock tree; every chain shifts on the final netlist | netlist checks on `route_r2` |
| Scan stitch wire | under 4% of routed signal wire | the check could not complete on the routed database, whose route of some nets is split; 4.80% of half-perimeter wire after the restitch and shift hold (estimate, miss), 4.95% with the placement stitch | netlist checks on `route_r2` and `shift_h1` |
| Shift hold buffers | | 4,874 with the restitch in tree order, against 9,617 with the placement stitch | `shift_h1`, `shift_main_4e6b249` |
| Global route on M2 to M7 | no overflow | 0 on the RTL of `cf63a2b` (2,467.5 mm, 21 of 30 extra iterations, 53 min) and 0 after the setup repair stages (2,423.7 mm, 45 min), with 0.25 of the capacity held back on M2 and M3, 0.20 on M4, 0.15 on M5 and 0.10 on M6 and M7; 1,167 (miss) with 0.55 on M2 and 0.45 on M3 at density 0.65 | `grt_m2`, `grt_f2`, `adj_dA` |
| Detailed route | no violation | 50,546 after the 7th iteration, to which the route was bounded (197,305 after the 0th), seven in ten of them in one block of 60 by 60 um of the slot table's update logic (miss); a target density of 0.65 left 147,890 after the 0th iteration, a site of padding beside each pin-dense cell left 201,514, a partial placement blockage of 65% over that block 185,946, and a global route by slack 242,163 | `route_m3`, `dens_p1`, `pad_p1`, `spread_s2`, `grt_c1`, `runs/route_m3.rst`, `runs/route_hot_block.rst`, `runs/route_spread.rst` |
| Static IR drop | 2.4% at the workload's power | not measured: the `power` check runs the throughput workload on the final netlist, which misses its rate, so `power` and `ir` stop with an error | `signoff_m3` |
| Sign-off | SIGNOFF PASS | not signed off: `SIGNOFF FAIL` in the whole run on `route_m3` (13 checks pass; failed power, ir, clocks, goals, and parasitics and record for stale pending rows; open bench, coverage, mutants, gatesim, rtl, routing, drc, lvs, slack, electrical). The netlist checks pass chains, reset and memory test and fail the cell count and the stitch wire | `signoff_m3`, `runs/route_m3.rst` |

## Status

Closed: the interface specification, the specification with its derived sizes and protocol-model section, the review table (DR-1 to DR-14), both Murphi models (updated to the two-cycle cancel and the head marks at claim), the complete RTL at full size, the self-checking testbench with its reference model (9 of 10 runs pass, 100% line and branch coverage over all runs, directed cases for the tag and slot model's counterexamples in `cancel_slots`), the constraints of `func`, `shift` and `bist`, the flow stages through synthesis, floorplan, power grid, scan swap, placement, scan stitch and repair, with the trial netlist's timing bound met after placement on the RTL of freeze, and the project's own netlist checks (scan shift through every chain, a four-state reset run, the memory test through the TAP on the netlist, and the targets that the sign-off command does not measure). The flow runs from the placed database to GDS: clock trees, the scan restitch in tree order, shift hold repair, functional setup repair of every endpoint with a shift hold check after it, global and detailed route, fill, final netlist and GDS. On the final netlist of `route_r2` every chain shifts, no control output is unknown after reset, and the memory test through the TAP passes in 5,500 cycles. `TAG_ENTRIES` is 64, the legal value nearest the planned cell count. The RTL is frozen at its content of commit `e8a25d6`, with the workload's rate and the cell count carried past freeze as misses (`runs/rtl_freeze.rst`), so an RTL change now needs a reason from a report, a review or a failing test. One change has been made since, a reset of the slot table's free-slot search (`cf63a2b`), for the start-dependent rate that the gate simulation showed. Flow stages are rebuilt when the content of their scripts, constraints or RTL changes, not their dates, so a kept build folder serves a new checkout.

Open (the bench run, coverage and the project's own targets that miss also stand in `signoff/pending` with their figures):

* `test=workload` gives 2.027 cycles per descriptor against 2.0. Of the window's 2,906 read slots, 39 go unused, 36 of them with no ready head, in four bursts while 6 to 8 QPs wait at once for translation fills. About 199 slots are then in flight to the host, which leaves about 50 for data that has arrived (`runs/workload_rate.rst`). More miss registers, three speculation rules, a buffer port that lends idle slots both ways, QP round-robin at the output and demand reads picked first were measured, and none reached 2.0 within the bench's other runs. The specification's cycle model needs 288 slots, and the architecture fixes 256 (specification, section 5.1). The 2.005 of the freeze depended on the power-up state of the slot table's free-slot search, which now has a reset (`runs/rtl_freeze.rst`).
* Coverage is judged by the sign-off command only when every run passes, so it stays open behind the workload. Mutants cannot join CI for the same reason.
* The cell count is about twice the plan. The slot table holds about 13,000 flops of per-slot fields.
* Routing. The column of horizontal overflow came from the queue-state and cache rows, which both block M2 and M4 between x 96 and 113 um. Holding back less capacity on M5 to M7 leaves no overflow on the same floorplan (`grt_h1b`) and on the current RTL (`grt_m2`, `grt_f2`), and a moved cache row, tried first, cost 58 ps of setup after the tree and was given up (`runs/floor_waist.rst`). Detailed route holds 170,000 to 200,000 violations after its 0th iteration and 102,000 to 132,000 after its 1st (`route_e1`, `route_m2`), mostly end-of-line keep-out and shorts on M2 to M4, and no detailed route has yet run to its end. It takes about 50 minutes an iteration at 12 threads and reaches 30 GB, so it must run with no other large job beside it: `route_m2` was killed by the kernel when a synthesis (18.5 GB) ran at the same time. Seven in ten of the violations lie in the block of the slot table's link and index registers at x 120 to 180 and y 100 to 160 um. Its signal pin density, cell density and clock pins match those of bins that route cleanly, and its guide demand is the die's highest by a few percent, of which 58.6% comes from nets wholly inside the block. Padding the pin-dense cells left 201,514 violations after the 0th iteration against 197,305 (`pad_p1`). Capacity held back over the block kept the global route from converging (`reg_r1`), and a partial placement blockage at 40% density sent the block's cells to the east edge, where legalization failed (`blk_p1`). A milder blockage of 65%, removed before legalization, spread the block (cell density 30 to 42% against 52 to 64%) at no cost after the setup repair stage (-2.9 ps), but the detailed route's 0th iteration left 185,946 violations, with the block nearly clean and up to 3,483 markers a bin in the west rows that took its neighbours (`spread_s2`). Placement driven by routability saw too little congestion to spread anything (`rd_p1`). The block is thus the worst spot of a placement that is crowded for the detailed router over most of the die, which agrees with the 25% fewer violations of a target density of 0.65 (`dens_p1`). A lower target density with the global route by slack was tried next (`runs/route_density.rst`), and then a larger reserve on M2 and M3 in global route, which overflowed on M4 and M6 because the horizontal layers bind (`runs/route_layer_reserve.rst`).
* Setup. The tree stage repairs the worst 5% of endpoints only, and after the restitch and shift hold `func` stood at -108.3 ps at SS. A stage that repairs every endpoint after the scan stages, followed by a shift hold check, brings it to -2.9 ps on wires estimated from placement (`runs/setup_repair.rst`). What is left on the worst path is skew between leaf drivers (508 ps launch against 390 ps capture). On wires from the global route the same database stands at -957.2 ps and -88.2 ps of hold (`grt_f3`), close to the -640.8 ps of the extracted `route_r2`, so after routing the wires, not the logic, set the timing. The paths behind it were not reported, but the guides show the descriptor sideband outputs running about 450 um from the logic that also reads them (x 88 to 180 um) to their pins at x 292 um, where the bit order puts them. A report in a later session cannot estimate those wires from the guides (GRT-0008), so the report and any repair must join the global route's own session, where a first trial of `repair_design` did not finish its first pass. A global route that gives the worst tenth of nets by slack precedence in its congestion iterations and assigns layers by resistance (`-critical_nets_percentage 10 -resistance_aware`, after wires are estimated on the placement) took the same database from -698.4 ps to -90.7 ps on its own wires, with hold at +7.3 ps and the leaves of the worst path 43 ps apart (`grt_c1`, `runs/route_spread.rst`). It used 7% more vias, and its detailed route left 242,163 violations after the 0th iteration against 197,305, so it is not yet in the flow.
* Sign-off on `route_r2` was run in groups (`runs/route_r2.rst`). Size, equivalence, structure, crossings, placement, grid and macros pass, antenna is not applicable to the kit, and the other checks stand in `signoff/pending`. The gate simulation passes 18 of its 20 items on the netlists of `route_r2` once the bench leaves the outputs' power-up values alone, and fails only the workload's rate. The `rtl` check on the final netlist of `route_r2`, against the frozen RTL, took 54 minutes and 37.5 GB and left 7 outputs (the reserved descriptor bits), 2,976 register next states and 1,014 macro inputs unmatched, with 1,510 RTL registers and 1,252 netlist registers without a partner, Every one of them reads a register that synthesis renamed or merged (array words regrouped by `memory_share` and `opt_mem_widen`, head registers folded into read ports, and eleven macro collars merged into one), and no flow stage after synthesis renames a register (`runs/rtl_check_trace.rst`). A synthesis that maps arrays word by word and keeps the collar registers gives names that follow the RTL, but placed `func` at -112.6 ps against -55.8 ps, because the read-address registers that `memory_dff` had moved past their multiplexers stay ahead of them; it was taken back (`synth_s1`, `place_s1`). A whole run has not been made.
* The scan stitch wire could not be measured on `route_r2`, because a route stopped at its 0th iteration leaves some nets split. On half-perimeter wire it stands at 4.80% after the restitch (estimate), above the 4% limit.
* The hand-off views have been written only from a trial on the unrouted database, without SPEF.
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
| `make cts`, `make route` | Clock trees with hold repair, the scan restitch in tree order, shift hold repair, functional setup repair of every endpoint and a shift hold check, then global and detailed route, each stage saving its database |
| `make final`, `make views` | Fill, final netlist and GDS; then the hand-off views (LEF, Liberty at SS and FF, SPEF, netlist, SDC, GDS) |
| `make netlist-checks` | Scan shift, four-state reset, memory test through the TAP and target checks on the final database, or the newest stitched one |
| `make signoff` | The flow to GDS, the sign-off command, then every netlist check on the final database; fails when either fails |
| `bash tests/cases/netlist_faults.sh` | Every netlist check on its faulty input, which must fail (about 11 minutes) |
| `bash tests/cases/moved_macro.sh`, `bash tests/cases/moved_bump.sh` | `check-floorplan` on a moved macro and on a stale bump point, which must fail |
| `bash tests/cases/tap_mux_pins.sh` | `check-floorplan` on a TAP scan mux with its scan pair swapped, which must pass, and with its chain moved to the functional pair, which must fail |
| `make picture` | `runs/placed.png` from the placed database |
| `make picture-routed` | `runs/routed.png` from the final GDS |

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
