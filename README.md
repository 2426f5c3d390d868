# Darter-WQF

Darter-WQF is the work-queue prefetch and translation fetcher of a 400G RDMA NIC. For 512 queue pairs it reads posted descriptors from host memory ahead of use, translates each descriptor's buffer address through a 4-way, 1,024-entry cache of host page-table entries, and hands the descriptors to the NIC in ring order at one every two cycles. A 576-bit MAC receive bus crosses the block from west to east through two register stages that the block owns. The block is one flat ASAP7 design, `darter_wqf`, with 12 SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP, designed for 1.0 GHz.

**The design is not signed off.** `make signoff` has run from a fresh checkout of `38fc3fc` with an empty build folder to GDS, a whole sign-off run and the project's netlist checks (`route_m3`, `runs/route_m3.rst`). The run ended `SIGNOFF FAIL` with 13 checks passing, and every miss stands in `signoff/pending` with its figure. Two misses hold back most of the others.

* The detailed route does not end. The flow now places at a target density of 0.65, and its route, bounded at its 3rd iteration, left 26,664 violations after 78 minutes with no other large job beside it (`main_f9214de`, `runs/route_alone.rst`). At 0.75, `route_m3` left 50,546 after its 7th, seven in ten of them in a block of 60 by 60 um over the slot table's link and index registers. Until a route ends, the timing, electrical, DRC and LVS figures of the routed database describe an unfinished route.
* The throughput workload runs at 2.027 cycles per descriptor against 2.0 (`runs/workload_rate.rst`). Coverage, mutants, the gate simulation, the bench goals and the power and IR checks are judged on that run, so they wait on it.

Figures name the run and commit that gave them. Runs are listed in `runs/runs.csv`, and each run that decided something has a record in `runs/`.

![placement](runs/placed.png)

Placement of the run `main_f9214de` at a target density of 0.65, coloured by unit (slot table blue, tag table red, queue state green, completion intake pink, translation cyan, output brown, macros grey, pass-through bands at the west and east edges), drawn by `make picture`. The slot table's cells reach round the prefetch buffer's macros into the channel between them and the column east of them. The layout of the same run's route, bounded at its 3rd iteration (signal metals M2 to M7), is in `runs/routed.png`, drawn by `make picture-routed`.

## Targets and results

The table below gives each target of the specification against the latest measured result. Bench figures come from `make -f tb/bench.mk bench` on the RTL named. `ci_12ff976` is the CI command on a clean checkout of `12ff976` with an empty `HOME`, timed at SS on wires estimated from placement. `route_m3` is the whole flow and sign-off run named above, at the earlier target density of 0.75. `main_f9214de` is the flow of `f9214de` (density 0.65, RTL `cf63a2b`) from an empty build folder through a detailed route bounded at its 3rd iteration, the views and the netlist checks, without a sign-off run (`runs/route_alone.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per descriptor, throughput workload | 2.0 at most | 2.027 (miss), the same from every start | bench `test=workload`, RTL `cf63a2b` |
| Host read latency of the workload | 390 ns at least | 396.0 ns | bench `test=workload`, RTL `cf63a2b` |
| Doorbell to first host read | 8 cycles at most | 7 cycles | bench `test=workload`, RTL `cf63a2b` |
| Memory test through the TAP, RTL | 50,000 cycles at most | 5,720 cycles | bench `test=mbist`, RTL `cf63a2b` |
| Memory test through the TAP, final netlist | 50,000 cycles at most | 5,500 cycles | netlist checks on `main_f9214de` |
| Coverage of lines and branches | 90% | 100% and 100% with the workload printing its rate instead of failing (RTL `2aec0aa`); not judged by the sign-off command while the workload misses | commit `3faca34` |
| Standard cells | About 50,000 | 104,886 logic cells (miss) | `ci_12ff976` synthesis |
| Setup, `core_clk`, func and bist, SS, after placement | -50 ps for the trial netlist | -96.2 ps (miss of the bound); -55.8 ps at density 0.75 (`ci_12ff976`) | `main_f9214de` |
| Setup, `mac_clk`, func, SS, after placement | 0 at sign-off | +345.3 ps | `ci_12ff976` |
| Setup, shift, SS, after placement | 0 | +4,714 ps | `ci_12ff976` |
| Setup, `core_clk`, func, SS, after the setup repair stage | 0 | -28.7 ps (TNS -2.3 ns) on wires estimated from placement; -2.9 ps at density 0.75 (`setup_m2`) | `main_f9214de` |
| Setup and hold, func, SS, on the global route's wires | 0 | -441.0 ps (TNS -241.1 ns), hold -181.7 ps | `main_f9214de` |
| Setup, `core_clk`, func, SS, routed | 0 | -921.4 ps (5,865 of 33,746 endpoints, miss) on the extracted unfinished route | `route_m3` |
| Hold, three modes, SS and FF, after the setup repair stage | 0 | +5.1 ps func, +5.0 ps shift on estimated wires; bist not timed there | `setup_m2` (0.75); +5.0 ps after the shift check at 0.65 (`main_f9214de`) |
| Hold, routed | 0 | func -126.3 ps at SS and -138.6 ps at FF, shift -141.3 ps at SS (miss) | `route_m3` |
| Utilization at the floorplan | 52% | 51.0% | `ci_12ff976` |
| Aspect ratio, long side west to east | 1.6:1 | 1.600 (314.5 x 196.6 um die) | `ci_12ff976` |
| SLVT share | 25% at most | 8.0% of placed cells; 8.4% of the final netlist's cells | `main_f9214de` |
| Scan chains | 16, within ten flops | 16 of 1,763 to 1,765 flops, a lockup latch at each of the 135 changes of clock tree; every chain shifts on the final netlist | netlist checks on `main_f9214de` |
| Scan stitch wire | under 4% of routed signal wire | 2.36% (52,216 um of 2,214,164 um) on the route bounded at its 3rd iteration, whose wires still hold violations | netlist checks on `main_f9214de` |
| Global route on M2 to M7 | no overflow | 0 (2,561.1 mm) | `main_f9214de` |
| Detailed route | no violation | 26,664 after the 3rd iteration, to which the route was bounded (miss); 50,546 after the 7th at density 0.75 (`route_m3`) | `main_f9214de` |
| Static IR drop | 2.4% at the workload's power | not measured, because the power check runs the workload on the final netlist and stops on its rate | `route_m3` |
| Sign-off | SIGNOFF PASS | `SIGNOFF FAIL`, 13 checks pass (`route_m3`); on `main_f9214de` the netlist checks pass chains, stitch wire, reset and memory test and fail the cell count, and the sign-off command was not run | `route_m3`, `main_f9214de` |

## Status

Closed: the interface specification, the specification with its derived sizes and protocol-model section, the review table (DR-1 to DR-14), both Murphi models, the complete RTL at full size, the self-checking testbench with its reference model (9 of 10 runs pass), the constraints of `func`, `shift` and `bist`, the flow from synthesis to GDS and hand-off views with the project's own netlist checks, and placement at a target density of 0.65. `TAG_ENTRIES` is 64, the legal value nearest the planned cell count. The RTL is frozen at its content of commit `e8a25d6` (`runs/rtl_freeze.rst`), so an RTL change needs a reason from a report, a review or a failing test. One change has been made since, a reset of the slot table's free-slot search (`cf63a2b`), for the start-dependent rate that the gate simulation showed. Flow stages are rebuilt when the content of their scripts, constraints or RTL changes, not their dates, so a kept build folder serves a new checkout.

Open (each also stands in `signoff/pending` with its figure):

* Rate. Of the workload window's 2,906 read slots, 39 go unused while 6 to 8 QPs wait at once for translation fills. Six RTL variants measured on copies did not reach 2.0 within the bench's other runs. The specification's cycle model needs 288 slots against the architecture's 256 (`runs/workload_rate.rst`).
* Coverage and mutants are judged by the sign-off command only when every bench run passes, so they wait on the rate.
* Cell count. It is about twice the plan, and the slot table holds about 13,000 flops of per-slot fields.
* Routing. No detailed route has run to its end. With no other large job beside it the route takes 15 to 20 minutes an iteration at 12 threads and 30 GB, and the flow from synthesis to the route's 3rd iteration 2 h 47 min (`runs/route_alone.rst`). At the flow's target density of 0.65 it left 147,890, 76,223, 76,019 and 26,664 after the 0th to 3rd iterations (`main_f9214de`), a third of what 0.75 left at the same point, and at 0.75 seven in ten of the violations lay in the slot table's block, whose routing demand comes mostly from nets wholly inside it (`runs/route_m3.rst`, `runs/route_hot_block.rst`). Padding the block's cells, a partial placement blockage over it, placement driven by routability, a global route by slack, a larger global-route reserve on M2 and M3, density 0.55 on the specification's outline and 0.45 on a larger one each left as many violations or more, overflowed, or missed the outline (`runs/route_spread.rst`, `runs/route_layer_reserve.rst`, `runs/route_lower_density.rst`). A route carried on from the bounded database, once the nets of five pins without an access point had lost their wires, fell to 11,105 after six more iterations of 7 to 11 minutes, by less each time (`drt_res1`). The next step is the route without a bound, started first in a session, with the repair on the global route's wires ahead of it, and, if the slot table's block still holds it, fewer horizontal wires in that block's RTL.
* Setup after routing. On the global route's wires, `func` stands at -441.0 ps at SS (`main_f9214de`), on a path whose first two nets are short on the placement but carry 806 ps on the route's wires. A repair on those wires in the stock flow's order took it to about -110 ps for 3% more cells, but was not routed in detail (`grt_rep1`, `runs/route_alone.rst`). At 0.75, 198 ps of the -698.4 ps of `route_m3` was skew between leaves and the rest long nets that the global route takes around the prefetch buffer (`runs/route_m3.rst`). A global route that takes the worst tenth of nets by slack first reached -90.7 ps on its own wires but 23% more detailed-route violations, so it is not in the flow (`grt_c1`, `runs/route_spread.rst`), and a repair after the detailed route crashed in the router's own resizer (`runs/route_density.rst`).
* The `rtl` check of the final netlist against the RTL takes 33 to 54 minutes and 38 GB, so it cannot run beside a detailed route. Its unmatched registers all read registers that synthesis renamed or merged. With arrays mapped by entry and no register merged, it passed 5 of 6 items on a scan-swapped netlist, with one point left (`cancel_op[105]`, tied to 1), but that synthesis cost 57 ps of placed setup, so it is not in the flow (`rtl_k1`, `runs/rtl_check_trace.rst`).
* The hand-off views, SPEF included, have been written only from the route bounded at its 3rd iteration (`main_f9214de`), so they describe wires that still hold violations.
* Utilization at the floorplan is 51.00%, 0.002 point inside the floorplan check's bound (`runs/place_integrated.rst`).
* A stale event that lands on a reused slot cannot be steered from the ports, so the tag and slot model's last counterexample is reached only up to the guard (`doc/protocol_models.rst`).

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
