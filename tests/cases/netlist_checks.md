# Netlist checks

The project's own checks of the darter_wqf netlist and database cover what the sign-off command does not measure: a shift through every scan chain, a four-state run from an unknown start through the three resets, and the specification's size, Vt, chain and stitch targets. They are the targets of `tests/netlist/netlist.mk`, run from the repository root after the sign-off command:

    make -f tests/netlist/netlist.mk netlist-checks

The whole set took 5.6 minutes on `3_1_place.odb`, the scan build included. Each target takes the newest stitched database in `build/darter_wqf` (`3_1_place.odb` or any later stage) unless `NETLIST_ODB` names another, and the chain description `build/darter_wqf/scan_chains.txt` (`NETLIST_CHAINS`). Build output goes to `build/netlist_tests`.

## 1 Checks

The three checks are listed below. Times are for the placed database `3_1_place.odb` (133,180 cells and 12 macros) on three threads.

| Target | Tool | Passes when | Time |
|---|---|---|---|
| `netlist-scan-shift` | Verilator | Every chain shows at `scan_out` what entered at `scan_in` exactly its flop count of cycles later, inverted once per flop, for 3,560 bits | 1.9 min (build 1.8 min, run 2 s) |
| `netlist-reset-x` | Icarus | No control output is unknown from 8 cycles of its clock after its reset ends until core cycle 4,600 | 2.7 min (compile 25 s) |
| `netlist-targets` | OpenROAD | SLVT share, synthesized size, chains, lockup latches and stitch wire all meet their limits | 30 s |

### 1.1 Scan shift

The netlist is written from the database and simulated with `scan_mode` and `scan_en` at 1, all three clocks from one 10 ns waveform, and the three resets held asserted. Each chain receives a flush pattern of 1,780 bits (a walking one through zeros, then a walking zero through ones), then 1,780 pseudo-random bits of its own. `scan_in` changes 1 ns after the falling edge. A falling-edge flop at the head of a chain then takes each bit one full cycle after it is applied, and the chain shifts its full flop count. A falling-edge flop anywhere else takes the bit in the same cycle as its rising-edge neighbour, and the chain comes out one cycle short (design review, DR-9). Lockup latches add no cycle and no inversion. The run also reports the lag, within 32 cycles of the flop count, at which a chain matches without error.

The kit's sequential primitive tables run as blocking logic in Verilator, and a three-flop shift register of kit `SDFHx1` cells collapsed to one stage there. The scan run therefore takes the kit's combinational models and `tests/netlist/seq_cells.sv` for the 33 sequential masters. Before each scan run, `netlist-cells` compares every one of them with its kit model in Icarus over 20,000 random input steps. The kit has Verilog for RVT only, so the simulated netlists name the RVT cell of every L and SL cell.

### 1.2 Four-state reset

Icarus runs the netlist with the kit models for every cell and the macro models of `tb/models`, from unknown flop and macro contents. The clocks run at their functional periods (1.0, 1.176 and 20 ns) and each reset is held for 16 cycles of its own clock. Valid inputs are 0, ready inputs 1, data inputs 0 and `tms` 1. The outputs `host_rx_ready`, `host_rd_valid`, `host_cpl_ready` and `desc_valid` are sampled on every `core_clk` cycle, `pt_out_valid` on every `mac_clk` cycle, `scan_out` from the first cycle and `tdo` on every `tck` cycle after the TAP reset. The run ends after the 256-cycle sweep and the 4,096-cycle drain time. `NETLIST_X` names another netlist, such as `build/darter_wqf/synth/1_synth.v`.

### 1.3 Targets

`scripts/check_targets.tcl` reads the database and checks the limits below.

| Item | Limit |
|---|---|
| SLVT cells (masters ending in `_SL`) | 25% of standard cells at most, tap and filler cells left out |
| Synthesized cells, buffers and ties left out | Within 10% of the planned 50,000 |
| Chains traced from `scan_in` to `scan_out` through buffers | 16 chains with no fork, open or loop, falling-edge flops only at the head |
| Chain lengths | 10 flops apart at most, every flop on exactly one chain |
| Lockup latches | A `DLL` latch, clocked from the launching tree, at every change of clock tree |
| Chain description | Lists the traced flops and latches in order |
| Stitch wire | Under 4% of signal wire |

Stitch links share their nets with functional loads, so each link is measured pin to pin, through any buffer on the way. On a routed database the total is the routed length of every net but the supplies. On a placed one it is the half-perimeter of every such net, and the output says so. A database with some nets routed and others not fails.

## 2 Results

The results on `3_1_place.odb`, the only stitched database when the checks were written, are listed below.

| Check | Result | Figure |
|---|---|---|
| Cell models | PASS | 33 cells agree with the kit |
| Scan shift | PASS | 16 chains of 1,715 to 1,716 flops, 97 lockup latches, every bit in place |
| Four-state reset, placed netlist | PASS | No unknown output sample; `host_rx_ready` rises 261 cycles after `core_rst_n` |
| Four-state reset, `1_synth.v` | PASS | No unknown output sample |
| SLVT share | PASS | 9,086 of 133,180 cells, 6.8% |
| Synthesized size | FAIL | 132,972 cells without buffers and ties against 45,000 to 55,000 |
| Chains, lengths, every flop | PASS | 27,450 flops, 1 apart |
| Lockup latches | PASS | 97 changes of clock tree, 97 latches |
| Chain description | PASS | Matches the database |
| Stitch wire | FAIL | 51,148 um against 1,191,015 um, 4.29% (placed estimate) |

The chains of the scan shift run are listed below. The falling-edge flop is `tdo`, at the head of chain 0.

| Chain | Flops | Lockups | Falling | Result |
|---|---|---|---|---|
| 0 | 1,715 | 4 | 1 at head | PASS |
| 1 | 1,716 | 9 | 0 | PASS |
| 2 | 1,715 | 5 | 0 | PASS |
| 3 | 1,716 | 4 | 0 | PASS |
| 4 | 1,716 | 4 | 0 | PASS |
| 5 | 1,715 | 8 | 0 | PASS |
| 6 | 1,716 | 8 | 0 | PASS |
| 7 | 1,716 | 8 | 0 | PASS |
| 8 | 1,715 | 13 | 0 | PASS |
| 9 | 1,716 | 8 | 0 | PASS |
| 10 | 1,715 | 5 | 0 | PASS |
| 11 | 1,716 | 4 | 0 | PASS |
| 12 | 1,716 | 5 | 0 | PASS |
| 13 | 1,715 | 4 | 0 | PASS |
| 14 | 1,716 | 4 | 0 | PASS |
| 15 | 1,716 | 4 | 0 | PASS |

The synthesized size is a known miss of the specification's 50,000 cells, and the stitch share sits in the 4 to 5% that the plan estimated. Both stay open until they are met.

## 3 Failing inputs

`tests/cases/netlist_faults.sh` builds a faulty input for each check and passes only if every check fails on it. It takes about 4 minutes on `3_1_place.odb`. The faults and what each check reported are listed below.

| Check | Fault | Reported |
|---|---|---|
| Cell models | Scan flops that take D in shift and SI in function | 8 scan flop models differ from the kit |
| Scan shift | Description file missing | Description cannot be read |
| Scan shift | One flop line of chain 7 left out of the description | Header gives 1,716 flops, 1,715 listed |
| Scan shift | Chain 3 open at flop 800 | Chain 3 matches at no lag, 1,793 bits wrong |
| Scan shift | Chain 2 ends 12 flops early | Chain 2 matches at lag 1,703 instead of 1,715 |
| Scan shift | Flop 800 of chain 5 swapped from `SDFHx1` to `SDFLx1` | Chain 5 loses a bit, matches at lag 1,714 instead of 1,715 |
| Four-state reset | Driver of `host_rx_ready` disconnected | `host_rx_ready` unknown in every sample |
| Targets | The chain faults above, the first lockup latch of chain 8 bypassed, 3 cells in 10 moved to SLVT | Every item fails: 34.8% SLVT, forks, opens, a falling flop behind a rising one, 928 flops on no chain, no lockup between `mac_clk` and `core_clk`, description mismatches |

The bypassed lockup latch still shifts correctly in the zero-delay scan run. Only the target check catches it.

## 4 Not checked

- Shift is simulated without delays, so hold between clock trees and the lockup latches' effect are left to sign-off's shift-mode timing. Capture cycles and the change of `scan_en` are not simulated.
- The scan run uses the project's models of the sequential cells. Their agreement with the kit rests on the Icarus comparison of single cells.
- The four-state run has no traffic and does not start the memory test. Data outputs (`host_rd_addr`, `desc_data`, `pt_out_data`) are not judged.
- No routed database exists yet. The routed branch of the stitch check has run only on a copy of `3_1_place.odb` with one L-shaped wire on every net (7.26% of 704,916 um), and on one with a single routed net, which fails as partly routed. It counts stitch links pin to pin against routed wire, so the router's detours on stitch branches are not counted.
