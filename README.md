# Darter-WQF

Darter-WQF is the work-queue prefetch and translation fetcher of a 400G RDMA NIC. For 512 queue pairs it reads posted descriptors from host memory ahead of use, translates each descriptor's buffer address through a 4-way, 1,024-entry cache of host page-table entries, and hands the descriptors to the NIC in ring order at one every two cycles. A 576-bit MAC receive bus crosses the block from west to east through two register stages that the block owns. The block is one flat ASAP7 design, `darter_wqf`, with 12 SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP, designed for 1.0 GHz.

**The design is not signed off.** The last whole run of `make signoff` (from a fresh checkout of `38fc3fc`, `route_m3`, `runs/route_m3.rst`) ended `SIGNOFF FAIL` with 13 checks passing, and every miss stands in `signoff/pending` with its figure. Since then the RTL faults of `runs/rtl_repairs.rst` and `runs/window_repairs.rst` have been mended, each reported fault with a bench case that fails on the RTL before it, the power grid has been built to the bump plan, and the ports keep 6 ps of hold margin. The RTL of this commit (`4c1e5be`) holds window doublings in a bit per QP and wakes QPs through the eligible map. It has been laid out through the shift check (`int_022529d`), but its global route starts with four times the overflow of the RTL before the mends, because the queue state's new per-QP registers press the slot table against the translation macros. The placement now inflates cells by the global router's congestion, which halves that overflow, to 80,053 on the shift stage database (`int_0b9f141`, `runs/congestion_4c1e5be.rst`). Setup is now repaired in `func` itself, with `scan_en` held at 0, which took `func` after the shift check to -164.6 ps with TNS -143.2 ns, against -156.9 ps and -188.2 ns in the earlier view (`int_view`, `runs/setup_view.rst`). The route stage's global route of that placement ends its 30 extra iterations with 933 overflow, after 2 h 57 min (`grt_35283f3`). No detailed route or sign-off run has been made of the mended RTL. Two misses hold back most of the others.

* The detailed route does not end. At the flow's target density of 0.65 a route bounded at its 3rd iteration left 26,664 violations (`main_f9214de`, RTL `cf63a2b`, `runs/route_alone.rst`), and at 0.75 `route_m3` left 50,546 after its 7th, seven in ten of them over the slot table. Until a route ends, the timing, electrical, DRC and LVS figures of the routed database describe an unfinished route.
* The throughput workload runs at 2.002 cycles per descriptor against 2.0 from the regular start and 2.002 to 2.033 from eight starts (RTL `4c1e5be`, `runs/window_repairs.rst`). Coverage, mutants, the gate simulation, the bench goals and the power and IR checks are judged on that run, so they wait on it.

Figures name the run and commit that gave them. Runs are listed in `runs/runs.csv`, and each run that decided something has a record in `runs/`.

![placement](runs/placed.png)

Placement of the CI run `ci_0b9f141` at a target density of 0.65, driven by the global router's congestion, coloured by unit (slot table blue, tag table red, queue state green, completion intake pink, translation cyan, output brown, macros grey, pass-through bands at the west and east edges), drawn by `make picture`. The layout of the earlier RTL's route, bounded at its 3rd iteration (`main_f9214de`, signal metals M2 to M7), is in `runs/routed.png`, drawn by `make picture-routed`.

## Targets and results

The table below gives each target of the specification against the latest measured result. Bench figures come from `make -f tb/bench.mk bench` on the RTL named, and `4c1e5be` is the RTL of this commit. `ci_0b9f141` is the CI command on a clean checkout of `0b9f141` (RTL `4c1e5be` with the placement of this commit) with an empty `HOME`, timed at SS on wires estimated from placement, and `ci_4c1e5be` the same on `4c1e5be` with the placement before it. `int_022529d` is the flow of the RTL of this commit through the shift check, with the placement before `0b9f141`, `place_r65` the trial of the placement of `0b9f141`, and `int_0b9f141` the flow of `0b9f141` through the shift stage (`runs/congestion_4c1e5be.rst`). `int_35283f3` is the flow of this RTL and placement from an empty build folder through the shift check, `int_view` its setup repair stage and shift check run again with setup repaired in `func` (the flow of this commit), and `grt_35283f3` the route stage's global route tried on its shift stage database (`runs/setup_view.rst`). `int_64fd080` is the flow of RTL `64fd080` through the shift check, the stage before the global route, and `int_476b8ff` that of RTL `476b8ff`, which differs from `64fd080` only in the translation unit's table-read sum. `grt_rep3` is the route stage's repair on the global route's wires, run on the shift check database of `grid_f7686b7` (RTL `3d08766`). `main_f9214de` is the earlier flow of RTL `cf63a2b` through a detailed route bounded at its 3rd iteration, the views and the netlist checks (`runs/route_alone.rst`), and `route_m3` the last whole flow and sign-off run, at density 0.75.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per descriptor, throughput workload | 2.0 at most | 2.002 (miss); 2.002 to 2.033, mean 2.018, from eight starts | bench `test=workload` and `workload-starts`, RTL `4c1e5be` |
| Cycles per descriptor, one-descriptor reads of 128 QPs of one parity at 60 ns, and eight QPs with long rings at 395 ns | 2.0 at most | 2.000 and 2.000 | bench `test=rate_cases`, RTL `4c1e5be` |
| Host read latency of the workload | 390 ns at least | 396.0 ns | bench `test=workload`, RTL `4c1e5be` |
| Doorbell to first host read | 8 cycles at most | 7 cycles | bench `test=workload`, RTL `4c1e5be` |
| Memory test through the TAP, RTL | 50,000 cycles at most | 5,720 cycles | bench `test=mbist`, RTL `4c1e5be` |
| Memory test through the TAP, final netlist | 50,000 cycles at most | 5,500 cycles on the earlier RTL `cf63a2b` | netlist checks on `main_f9214de` |
| Coverage of lines and branches | 90% | 100% and 100% with the workload printing its rate instead of failing (RTL `2aec0aa`); not judged by the sign-off command while the workload misses | commit `3faca34` |
| Standard cells | About 50,000 | 116,597 logic cells (miss, and over the size check's 75,000); 110,617 for RTL `64fd080` (`ci_9e3b6dd`) | `ci_0b9f141` synthesis |
| Setup, `core_clk`, func and bist, SS, after placement | -50 ps for the trial netlist | -120.2 ps (TNS -133.0 ns, miss of the bound); -114.3 ps (TNS -72.3 ns) with the placement before it (`ci_4c1e5be`) | `ci_0b9f141` |
| Setup, `mac_clk`, func, SS, after placement | 0 at sign-off | +341.1 ps | `ci_0b9f141` |
| Setup, shift, SS, after placement | 0 | +4,811.9 ps | `ci_0b9f141` |
| Setup, `core_clk`, func, SS, after the setup repair stage | 0 | -164.6 ps (TNS -143.2 ns) after the shift check, at `queue_count[4]`, with setup repaired in `func` (`int_view`); -156.9 ps (TNS -188.2 ns) with the repair's earlier view, `scan_en` free, on the same database (`int_35283f3`); -94.5 ps (TNS -15.6 ns) with the placement before `0b9f141` (`int_022529d`) | `int_view` |
| Setup and hold, func, on the global route's wires | 0 | -264.4 ps (TNS -64.9 ns) and hold -29.4 ps, worst over SS and FF, after the route stage's repair on RTL `3d08766` with the new grid, from -332.0 ps and -93.4 ps before it, with 549 slew misses left (`grt_rep3`); no global route of the mended RTL has ended | `grt_rep3` |
| Setup, `core_clk`, func, SS, routed | 0 | -921.4 ps (5,865 of 33,746 endpoints, miss) on the extracted unfinished route | `route_m3` |
| Hold, three modes, SS and FF, after the setup repair stage, with minimum port delays of -6 ps | 0 | +5.0 ps after the shift check in the stage's view with `scan_en` free, and +23.3 ps in `func` alone at SS | `int_view` |
| Hold, routed | 0 | func -126.3 ps at SS and -138.6 ps at FF, shift -141.3 ps at SS (miss) | `route_m3` |
| Utilization at the floorplan | 52% | 51.9% | `ci_0b9f141` |
| Aspect ratio, long side west to east | 1.6:1 | 1.600 (321.408 x 200.880 um die) | `ci_0b9f141` |
| SLVT share | 25% at most | 10.0% of placed cells; 8.4% of the final netlist's cells on RTL `cf63a2b` (`main_f9214de`) | `ci_0b9f141` |
| Scan chains | 16, within ten flops | 16 of 1,924 to 1,925 flops after the restitch in tree order, with 125 lockup latches (`int_022529d`); 16 of 1,923 to 1,926 at placement (`ci_0b9f141`); on the final netlist of RTL `cf63a2b` every chain shifts, with a lockup latch at each of the 135 changes of clock tree (`main_f9214de`) | `int_022529d`, `ci_0b9f141`, `main_f9214de` |
| Scan stitch wire | under 4% of routed signal wire | 2.36% (52,216 um of 2,214,164 um) on the route bounded at its 3rd iteration, whose wires still hold violations | netlist checks on `main_f9214de` |
| Global route on M2 to M7 | no overflow | 933 after 30 extra iterations (M6 506, M4 240, M2 171; 3,494 mm) on the shift stage database of the mended RTL with the placement of `0b9f141`, from 80,053 before them (miss); 0 (2,569.0 mm) on RTL `3d08766` with the new grid (`grid_f7686b7`) | `grt_35283f3`, `grid_f7686b7` |
| Detailed route | no violation | 26,664 after the 3rd iteration, to which the route was bounded (miss); 50,546 after the 7th at density 0.75 (`route_m3`) | `main_f9214de` |
| Static IR drop | 2.4% at the workload's power | estimated 7.2 mV (1.03%) worst on VSS and 5.1 mV on VDD by `analyze_power_grid` on the placed design at 67 mW (`make ir-estimate`, `grid_f7686b7`); the sign-off check gives no figure while the workload misses its rate | `grid_f7686b7` |
| Sign-off | SIGNOFF PASS | `SIGNOFF FAIL`, 13 checks pass (`route_m3`); the mended RTL has not been through a sign-off run beyond CI's (`ci_0b9f141`: lock, design, placement, exceptions, constrained and sdc pass, bench and coverage open on the workload) | `route_m3`, `ci_0b9f141` |

## Status

Closed: the interface specification, the specification with its derived sizes and protocol-model section, the review table (DR-1 to DR-26), both Murphi models, the complete RTL at full size, the self-checking testbench with its reference model (11 of 12 runs pass), the constraints of `func`, `shift` and `bist` with 6 ps of hold margin at every port, the flow from synthesis to GDS and hand-off views (chain description and pin order included) with the project's own netlist checks, the power grid of the bump plan, and placement at a target density of 0.65, driven by the global router's congestion. `TAG_ENTRIES` is 64, the legal value nearest the planned cell count. The RTL was frozen at its content of commit `e8a25d6` (`runs/rtl_freeze.rst`), so each RTL change since has a failing test or report behind it: a reset of the slot table's free-slot search (`cf63a2b`), the six mends of `runs/rtl_repairs.rst` (one table base in each translation read, the snapshot and fail bits held across a core reset, the posted count bounded to the ring, reads kept inside 4 KB pages, per-QP delivered counts in place of the DI write-back, and window growth after any late read, with the intake and full-window rules that took the rate cases to 2.000), two pipelined paths that those mends slowed (`476b8ff`, `64fd080`, `runs/layout_476b8ff.rst`), and the window mends of `runs/window_repairs.rst` (a read looked up again is not late, doublings held in a bit per QP, wake-ups through the eligible map with no queue to overflow, a wake-up when a QP's list empties, and a doubling for a speculative read that starts an empty list), with the review of that change (DR-21 to DR-26) and the queue-state model rewritten for it. Flow stages are rebuilt when the content of their scripts, constraints or RTL changes, not their dates, so a kept build folder serves a new checkout.

Open (each also stands in `signoff/pending` with its figure):

* A layout of the mended RTL. RTL `4c1e5be` with the routability-driven placement of `0b9f141` ran through the shift check twice, the second time from an empty build folder (`int_35283f3`), with the same figures up to the shift hold stage (160,687 cells). Its setup repair stage, which timed setup with `scan_en` free, stayed on a scan link from a `mac_clk` lockup latch to a `tck` flop that no signed-off mode has, and left `func` at -156.9 ps (TNS -188.2 ns). With setup repaired in `func` the stage leaves -164.6 ps and TNS -143.2 ns (`int_view`), against -94.5 ps and -15.6 ns with the earlier placement (`int_022529d`), so the placement that halves the overflow costs timing that the route stage has to win back. A global route of the shift stage database with the route stage's layers and reserves took 2 h 57 min and left 933 overflow (M6 506, M4 240, M2 171) after its 30 extra iterations, with 3,494 mm of wire against 2,569 mm for the RTL before the mends (`grt_35283f3`). The route stage of `int_view` was stopped in the 17th extra iteration of its global route after 1 h 7 min, because with the repairs after it the stage could not end within the run. No detailed route, views or sign-off run has been made of the mended RTL.
* Rate. The workload runs at 2.002 cycles per descriptor from the regular start, and at 2.002 to 2.033 (mean 2.018) from eight starts, against 2.008 to 2.027 (mean 2.020) for the RTL before the window mends (`runs/window_repairs.rst`). Its lost read slots come while 4 to 8 QPs wait at once for translation fills, and the specification's cycle model needs 288 slots against the architecture's 256 (`runs/workload_rate.rst`). Three further variants on the earlier RTL (waiting QPs kept out of the pick, speculative reads cut to the free slots, untranslated heads reread first) gave 2.022 to 2.040.
* Coverage and mutants are judged by the sign-off command only when every bench run passes, so they wait on the rate.
* Cell count. 116,597 logic cells for RTL `4c1e5be` (110,617 for `64fd080`), more than twice the plan and over the 75,000 that the size check allows. Mapped by unit to generic gates, the slot table is about half of the block (88,531 gates and 13,835 flops), and the queue state grew from 15,845 to 33,170 gates with the mends (24,653 before the window mends of `64fd080` to `4c1e5be`, which take nearly all of their growth), for the per-QP delivered counts (3,072 flops) and the held doublings (512) (`runs/setup_view.rst`, section 4).
* Routing. No detailed route has run to its end. With no other large job beside it the route takes 15 to 20 minutes an iteration at 12 threads and 30 GB (`runs/route_alone.rst`). At density 0.65 it left 147,890, 76,223, 76,019 and 26,664 after the 0th to 3rd iterations (`main_f9214de`), and at 0.75 seven in ten of the violations lay in the slot table's block (`runs/route_m3.rst`, `runs/route_hot_block.rst`). Padding, blockages, routability-driven placement, a global route by slack, larger layer reserves and lower densities each left as many violations or more, overflowed, or missed the outline (`runs/route_spread.rst`, `runs/route_layer_reserve.rst`, `runs/route_lower_density.rst`). A route carried on from a bounded database fell to 11,105 after six more iterations, by less each time (`drt_res1`), and carried on with the access points saved in the database (`-no_pin_access`) it still stopped on five flop pins without an access point (`drt_res2`, `runs/route_resume.rst`). A route bounded by `DROUTE_END_ITER` can now be carried on by `make route-more`, which keeps the wires (the router's first three passes then route only nets without wires) and takes the wires off the nets of pins that `DRT-1231` names before it tries again, so the route can span several runs. It has run on the platform's example design only (`runs/route_resume.rst`). On the mended RTL, the 0th pass of a detailed route of `grt_35283f3`'s database, with no repair on the global route's wires, left 228,711 violations, 47% more than the RTL before the mends (`drt_35283f3`, `runs/setup_view.rst`).
* Setup after routing. The route stage repairs slew, setup and hold on the global route's own wires. On the database of `grid_f7686b7` (RTL `3d08766`) it took setup from -332.0 ps to -264.4 ps (TNS -219.0 to -64.9 ns) and hold from -93.4 to -29.4 ps, worst over SS and FF, in 2 h 37 min at 6 threads (`grt_rep3`, `runs/layout_476b8ff.rst`), but the setup repair read -156.1 ps on its own estimate and left 549 pins over their slew limit after the incremental routes. The stage now repairs setup a second time on those routes and slew once more on the final wires (`d4bd975`); those steps have not yet run on any database. The detailed route of `grt_rep3`'s database, the first on the grid of the bump plan, left 155,557 and 80,597 violations after its first two iterations, 5% more than the earlier grid (`drt_rep3`, `runs/layout_64fd080.rst`).
* The `rtl` check of the final netlist against the RTL takes 33 to 54 minutes and 38 GB. With arrays mapped by entry and no register merged it passed 5 of 6 items on a scan-swapped netlist of RTL `cf63a2b`, but that synthesis cost 57 ps of placed setup, so it is not in the flow (`rtl_k1`, `runs/rtl_check_trace.rst`).
* The hand-off views, SPEF included, have been written only from the route of RTL `cf63a2b` bounded at its 3rd iteration (`main_f9214de`), before the chain description and pin order were added to them.
* The static drop is estimated only. The sign-off `ir` check computes it at the power of the workload on the final netlist, which stops on the workload's rate.
* A stale event that lands on a reused slot cannot be steered from the ports, so the tag and slot model's last counterexample is reached only up to the guard (`doc/protocol_models.rst`).

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs `rumur` (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage`, synthesis and the flow through placement, `signoff run --early` on the placed database, and `check-floorplan` |
| `make -f tb/bench.mk bench` | The twelve bench runs on the RTL with the project's macro models |
| `make -f tb/bench.mk workload-starts` | The throughput workload from starts 0 to 7, with the range and mean of its rate |
| `make -f tb/bench.mk mbist-fault` | The memory test with a faulty macro model, which must fail |
| `make model` | Both protocol models and their variants (outside CI, about 6 minutes) |
| `make -f tests/unit/unit.mk unit` | Unit benches of the pass-through, counters, MBIST and TAP |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement with scan stitch, repair and the placed timing of each mode |
| `make cts`, `make route` | Clock trees with hold repair, the scan restitch in tree order, shift hold repair, functional setup repair of every endpoint and a shift hold check, then the global route with slew, setup and hold repair on its wires, and the detailed route, each stage saving its database |
| `make route-more` | Carries a detailed route bounded by `DROUTE_END_ITER` on in place for `DROUTE_END_ITER` more passes, so that it can span several runs (`runs/route_resume.rst`) |
| `make final`, `make views` | Fill, final netlist and GDS; then the hand-off views (LEF, Liberty at SS and FF, SPEF, netlist, SDC, GDS, the scan chain description and the pin order) |
| `make ir-estimate` | Static drop of the power grid on the placed design at the specification's power, an estimate by `analyze_power_grid` |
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
