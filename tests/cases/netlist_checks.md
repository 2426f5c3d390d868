# Netlist checks

The project's own checks of the darter_wqf netlist and database cover what the sign-off command does not measure: a shift through every scan chain, a four-state run from an unknown start through the three resets, the memory test started and read through the TAP, and the specification's floorplan, size, Vt, chain and stitch targets. They are the targets of `tests/netlist/netlist.mk`, run from the repository root:

    make -f tests/netlist/netlist.mk netlist-checks

`make signoff` runs them after the sign-off command, on the final database `build/darter_wqf/final/6_final.odb` and the flow's final netlist `final/6_final.v` beside it. Every check runs even when an earlier one fails, and the target fails when the command or any check fails. Without a final database, each target takes the newest stitched database in `build/darter_wqf` (`3_1_place.odb` or any later stage) unless `NETLIST_ODB` names another, and simulates the netlist written from it. The chain description is `build/darter_wqf/scan_chains.txt` (`NETLIST_CHAINS`). Build output goes to `build/netlist_tests` (`NETLIST_BUILD`).

## 1 Checks

The four checks are listed below. Times are from the run on `3_2_placed.odb` of the run `place_2aec0aa` (125,421 cells and 12 macros), on four threads with other jobs on the machine.

| Target | Tool | Passes when | Time |
|---|---|---|---|
| `netlist-scan-shift` | Verilator | Every chain shows at `scan_out` what entered at `scan_in` exactly its flop count of cycles later, inverted once per flop, for 3,604 bits | 4 min (build 4 min, run 3 s) |
| `netlist-reset-x` | Icarus | No control output is unknown from 8 cycles of its clock after its reset ends until core cycle 4,600 | 3 min |
| `netlist-mbist` | Verilator | MBIST_STATUS reads done with no fail bit, at least 5,120 and at most 50,000 `core_clk` cycles after the start | 4.4 min (build 4.3 min, run 4 s) |
| `netlist-targets` | OpenROAD | Outline, utilization, SLVT share, synthesized size, chains, lockup latches and stitch wire all meet their limits | 50 s placed, 1.7 min on the star-routed copy of section 3 |

Writing the netlist from the database takes another 30 s, once for all three simulations. The whole set took 9.8 minutes from an empty build folder in a run of `make signoff` with `3_2_placed.odb` in place of `6_final.odb`, and its netlist written with tap cells in place of `6_final.v`. The sign-off command was given a configuration that does not exist, and the target failed with both the command and `netlist-targets` listed.

### 1.1 Scan shift

The netlist is simulated with `scan_mode` and `scan_en` at 1, all three clocks from one 10 ns waveform, and the three resets held asserted. Each chain receives a flush pattern of 1,802 bits (a walking one through zeros, then a walking zero through ones), then 1,802 pseudo-random bits of its own. `scan_in` changes 1 ns after the falling edge. A falling-edge flop at the head of a chain then takes each bit one full cycle after it is applied, and the chain shifts its full flop count. A falling-edge flop anywhere else takes the bit in the same cycle as its rising-edge neighbour, and the chain comes out one cycle short (design review, DR-9). Lockup latches add no cycle and no inversion. The run also reports the lag, within 32 cycles of the flop count, at which a chain matches without error.

The kit's sequential primitive tables run as blocking logic in Verilator, and a three-flop shift register of kit `SDFHx1` cells collapsed to one stage there. The Verilator runs therefore take the kit's combinational models and `tests/netlist/seq_cells.sv` for the 33 sequential masters. Before each of them, `netlist-cells` compares every one of these with its kit model in Icarus over 20,000 random input steps. The kit has Verilog for RVT only, so the simulated netlists name the RVT cell of every L and SL cell. Tap, filler and decap cells take the kit's empty modules.

### 1.2 Four-state reset

Icarus runs the netlist with the kit models for every cell and the macro models of `tb/models`, from unknown flop and macro contents. The clocks run at their functional periods (1.0, 1.176 and 20 ns) and each reset is held for 16 cycles of its own clock. Valid inputs are 0, ready inputs 1, data inputs 0 and `tms` 1. The outputs `host_rx_ready`, `host_rd_valid`, `host_cpl_ready` and `desc_valid` are sampled on every `core_clk` cycle, `pt_out_valid` on every `mac_clk` cycle, `scan_out` from the first cycle and `tdo` on every `tck` cycle after the TAP reset. The run ends after the 256-cycle sweep and the 4,096-cycle drain time. `NETLIST_X` names another netlist, such as `build/darter_wqf/synth/1_synth.v`.

### 1.3 Memory test

`tests/netlist/mbist_tb.sv` runs the netlist with the macro models of `tb/models` and the cell models of section 1.1, the clocks at their functional periods and no traffic. After the three resets it takes the TAP from Test-Logic-Reset to Run-Test/Idle, loads MBIST_CTRL, reads back 00 and updates it to 1. It then loads MBIST_STATUS and reads it, each scan ending in Run-Test/Idle, until bit 0 (done) is 1. Every instruction scan must capture 0001.

The cycle count runs from the Update-DR edge of the start to the last shift edge of the scan that reads done. The run prints a table with one row per macro, then that count as `FIGURE mbist_cycles`. The check fails on any fail bit, on a count above 50,000 (`NETLIST_MBIST_LIMIT`), and on a count below the 5,120 cycles that March C- needs for two backgrounds of 256 words, which shows a test that reports done without running. Polling stops at the limit, so a test that never finishes ends the run too.

### 1.4 Targets

`scripts/check_targets.tcl` reads the database and checks the limits below. Each item prints one PASS or FAIL line. An item that cannot complete, because a file is missing or a line is not understood, fails with its reason and the other items still run.

| Item | Limit |
|---|---|
| Aspect ratio of core and die | 1.6 within 0.02, long side west to east |
| Utilization at the floorplan (`2_3_scan.odb`, `NETLIST_FLOORPLAN`) | 52% within 1 point, cell and macro area over core area, taps left out |
| SLVT cells (masters ending in `_SL`) | 25% of standard cells at most, tap and filler cells left out |
| Synthesized cells, buffers and ties left out | Within 10% of the planned 50,000, every line of the flat netlist understood |
| Chain count | 16 `scan_in` ports, 16 `scan_out` ports and 16 described chains |
| Chains traced from `scan_in` to `scan_out` through buffers and hold buffers | 16 chains with no fork, open or loop, falling-edge flops only at the head |
| Chain lengths | 10 flops apart at most, every flop on exactly one chain |
| Lockup latches | A `DLL` latch, clocked from the launching tree, at every change of clock tree |
| Chain description | Every line understood, and the traced flops and latches listed in order |
| Stitch wire | Under 4% of signal wire |

A stitch link shares its net with the functional loads of the flop that drives it. On a routed database the stitch wire is the routed wire that serves scan pins alone, on every net that the chains pass. The route of each such net is read as a graph of points on layers, split where a branch meets a segment, and walked from the driver. A segment counts when every pin beyond it is a scan pin (a scan input, a lockup latch, a `scan_out` gate or port, or a buffer or hold buffer that feeds only these). Every pin of the net must lie on its route, or the item fails. The total is the routed length of every net but the supplies. A database with some nets routed and others not fails.

On a placed database the item can only estimate. Each link is then measured pin to pin, through any buffer on the way, against the half-perimeter of every net, and the line says that it is a placed estimate.

## 2 Results

The checks ran on two databases of RTL `2aec0aa`: `3_2_placed.odb` of the run `place_2aec0aa`, and the first clock-tree database `4_1_cts.odb`, which the clock-tree stage under development built from that placement. Their results are listed below. No routed database exists yet.

| Check | `3_2_placed.odb` | `4_1_cts.odb` |
|---|---|---|
| Cell models | PASS, 33 cells agree with the kit | PASS |
| Scan shift | PASS, 16 chains of 1,737 to 1,738 flops, 133 lockup latches, every bit in place | PASS, same chains |
| Four-state reset | PASS, no unknown output sample, `host_rx_ready` rises 261 cycles after `core_rst_n` | PASS, same |
| Memory test | PASS, no fail bit, 5,500 cycles from start to readout, 14 status reads | PASS, 5,500 cycles |
| Aspect ratio | PASS, 1.614 core, 1.600 die (311.0 x 194.4 um) | PASS, same |
| Utilization at the floorplan | PASS, 51.88% | PASS, same floorplan |
| SLVT share | PASS, 14,063 of 125,421 cells, 11.2% | PASS, 15,623 of 135,982 cells, 11.5% |
| Synthesized size | FAIL, 105,452 cells without buffers and ties against 45,000 to 55,000 | FAIL, same netlist |
| Chain count | PASS, 16 ports each way, 16 chains described | PASS |
| Chains, lengths, every flop | PASS, 27,807 flops, 1 apart | PASS, 27,807 flops, 1 apart |
| Lockup latches | PASS, 133 changes of clock tree, 133 latches | PASS, same |
| Chain description | PASS | PASS |
| Stitch wire, placed estimate | PASS, 50,897 um against 1,569,992 um, 3.24% | PASS, 50,894 um against 1,772,063 um, 2.87% |

The clock-tree stage puts hold buffers (`HB4xp67`) on chain links and between `scan_out` gates and their ports. The target check first failed there on 12 chains, with 1,304 flops on no chain, while the scan shift passed. It now follows hold buffers as it follows buffers. The whole set took 11.2 minutes on `4_1_cts.odb`, builds included.

The synthesized size is a known miss of the specification's 50,000 cells. The stitch share meets the limit only as a placed estimate, and stays open until a routed database is measured.

## 3 Failing inputs

`tests/cases/netlist_faults.sh` builds a faulty input for each check and passes only if every check fails on it. It takes `NETLIST_FLOW`, `NETLIST_BUILD` and `NETLIST_ODB` as `netlist.mk` does, and took 11.5 minutes on `3_2_placed.odb` without the routed copies below, builds included. The faults and what each check reported are listed below.

| Check | Fault | Reported |
|---|---|---|
| Cell models | Scan flops that take D in shift and SI in function | 8 scan flop models differ from the kit |
| Scan shift | Description file missing | Description cannot be read |
| Scan shift | One flop line of chain 7 left out of the description | Header gives 1,738 flops, 1,737 listed |
| Scan shift | Chain 3 open at flop 800 | Chain 3 matches at no lag, 1,810 bits wrong |
| Scan shift | Chain 2 ends 12 flops early | Chain 2 matches at lag 1,726 instead of 1,738 |
| Scan shift | Flop 800 of chain 5 swapped from `SDFHx1` to `SDFLx1` | Chain 5 loses a bit, matches at lag 1,737 instead of 1,738 |
| Four-state reset | Driver of `host_rx_ready` disconnected | `host_rx_ready` unknown in every sample |
| Memory test | `fakeram_256x64_stuck.v` for the 256x64 macros, with bit 17 of word 90 stuck at 1 in translation way 2 only (`+stuck_macro=u_xlat.g_way[2].u_way.u_macro`) | Fail bit 11 (translation way 2), every other macro passes |
| Targets | The chain faults above, the first lockup latch of chain 8 bypassed, every other lockup latch moved to the south-west corner, 3 cells in 10 moved to SLVT, the die cut to 90% of its height, a synthesized netlist with a line that is not Verilog, no floorplan database, chain 15 left out of the description | Every item fails: 1.778 die aspect ratio, floorplan database missing, 37.9% SLVT, netlist line 1,001 not understood, 15 chains described, forks, an open, a falling flop behind a rising one, 950 flops on no chain, no lockup between `mac_clk` and `tck`, description mismatches, stitch estimate 6.63% |

The bypassed lockup latch still shifts correctly in the zero-delay scan run. Only the target check catches it.

The routed branch of the stitch item is tested on copies of the database that `tests/cases/stitch_routes.tcl` writes. Every net without a route gets a star route, from the driver pin up to M2, along x on M2, along y on M3 and down to each load pin. One copy is left so, one has the route of the net from the first flop of chain 4 to the second removed, and one has that net routed to every load but the scan input. The results on `3_2_placed.odb` are listed below.

| Copy | Reported |
|---|---|
| Star routes only | PASS, 36,700 um of stitch wire on 31,466 nets against 6,003,011 um of routed signal wire, 0.61% |
| One stitch net unrouted | FAIL, 1 of 127,639 signal nets have no route |
| One stitch net without its scan input | FAIL, the route of the net does not reach the next flop's SI |

The stitch wire of the first copy is less than the 50,897 um pin to pin because the stars of a flop's loads share their first segments. These routes are not real, so the routed figure itself has not been measured. With these copies the script took 10.3 minutes, builds included.

## 4 Not checked

- Shift is simulated without delays, so hold between clock trees and the lockup latches' effect are left to sign-off's shift-mode timing. Capture cycles and the change of `scan_en` are not simulated.
- The Verilator runs use the project's models of the sequential cells. Their agreement with the kit rests on the Icarus comparison of single cells.
- The memory test runs in two states, so an unknown fail bit would read as 0 or 1 and not as unknown. It starts the test once, without traffic, and does not read IDCODE, the counters or BYPASS.
- The four-state run has no traffic and does not start the memory test. Data outputs (`host_rd_addr`, `desc_data`, `pt_out_data`) are not judged.
- No routed or final database exists yet, so the routed stitch figure has not been measured and no netlist written by the flow has been simulated. The final-netlist path has run only on the placed files named in section 1.
