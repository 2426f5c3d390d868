==========================
Darter-WQF testbench plan
==========================

1 Testbench
===========

The testbench ``darter_wqf_tb`` drives every port of ``darter_wqf`` at the clock periods of the Darter-WQF specification and checks every output in each cycle in which the Darter-WQF interface specification defines it. The host is modelled as a memory that answers each read after a set latency, with beats of different tags interleaved, and the descriptor sink as a ready pattern. The reference model ``wqf_ref_model_pkg`` holds the configured rings, doorbells and host table, judges each host read, and gives the expected 576 bits of each descriptor. Each run draws its stimulus from a fixed seed, so that it repeats exactly.

The bench is written from the interface specification alone. It never looks inside ``dut``, and the choice of reads, the order across QPs and the cache contents are left to the block, as the specification requires.

2 Checks in every run
=====================

The checks below run in every cycle of every run. Section numbers refer to the Darter-WQF interface specification.

================================================================================= ================
Check                                                                             Rule
================================================================================= ================
Descriptors of each QP leave in index order, with no gap or repeat, and all 576   7, 6.1, 6.2
bits equal the last read of that index, translated or with its status
Each descriptor read starts at FI, or rewinds to the start of an earlier read,    4.1, 4.2, DR-3
lies in the posted range and the ring, and ends at most 32 past the last
delivered index
Translation reads are line aligned, one line long and inside the table            4.3
A tag is not reissued before the last beat of its read, nor while a read from     4.4, DR-6
before a core reset is still due
``host_rd`` and ``desc`` hold valid and payload until the transfer                1
Host ports are idle from the fourth edge after ``core_rst_n`` falls until 256     3.3, 5, 10.1
cycles after it rises, and both readies rise within 266 cycles
No host read and ``host_cpl_ready`` at 1 for 4,096 cycles after the sweep         10.1, DR-6
``host_cpl_ready`` low for at most 16 cycles in a row outside reset, sweep and    5, DR-5, DR-8
memory test
Descriptors leave at one every two cycles on average, with bursts of at most 4    7
``pt_out`` repeats ``pt_in`` two ``mac_clk`` cycles later, and ``pt_out_valid``   8, 10.2, DR-10
is 0 while the synchronized MAC reset holds
``scan_out`` is 0, and no control output is unknown after reset                   2
``tdo`` during every shift, including the capture values and register lengths     9.1
================================================================================= ================

Note that the rate rule of section 7 is read as an average, because the output stage can release a few held descriptors in consecutive cycles after a stall. The two ``mac_clk`` edges after each change of ``mac_rst_n`` are checked only for a beat that was never sent.

3 Runs
======

Each run is one ``+test=`` plusarg of the bench. The runs are listed below.

===================== ======================================================================== ==================
Run                   What it does and checks                                                  Covers
===================== ======================================================================== ==================
``workload``          32 QPs of one parity, 128 posted descriptors each, reads chosen by the   12, DR-1, DR-2
                      block, 395 ns host latency, a new page every 64 descriptors, the
                      pass-through toggling. Prints the four workload figures and the power
                      window, and holds them to the limits of section 12.
``cold_cache``        32 QPs, every descriptor on its own page, table reads slower than        DR-5
                      descriptor reads, random ready patterns. Counters exact.
``core_reset``        ``core_rst_n`` alone with reads outstanding. A packet and a completion   10.1, DR-6
                      beat offered in reset must transfer in the first ready cycle. Stale
                      beats are dropped and counted, reads wait for the drain, the table
                      base is 0 and old QPs are disabled after the reset.
``mac_reset``         Three ``mac_rst_n`` pulses in mid-stream with isolated beats, the beat   10.2, DR-10
                      on the third edge after the release must pass, the core runs on.
``tap_reset``         Register lengths, BYPASS codes, shifts through Pause, TRST* in mid-shift 9.1, 10.3
                      with TMS ignored on the first two edges, five TMS-high clocks in
                      mid-shift, IDCODE after each, MBIST_CTRL cleared, the core runs on.
``cancel_slots``      A QP with a window of 32 whose later reads return first, slow            4.2, 11, DR-3,
                      translation of its pages, demand reads that run the buffer dry, then     DR-4, DR-12
                      churn around the slot reserve. At least one cancel, order and content
                      per QP, and no cancelled beat counted.
``cancel_tags``       Demand reads beyond the tag table find its size. Speculative reads must  4.2, 4.4
                      keep 8 tags free, and demand reads of new QPs must issue within 100
                      cycles. Then more speculative reads than the block keeps records for.
``errors``            Statuses 1, 2 (invalid entry, twice on one page, and VA above 48 bits)   3, 5, 6.2, 9.3,
                      and 3, unknown tags, bad opcodes and lengths, rejected QP_CONFIG,        11
                      ring overrun idle and with the ring fully fetched, ring wrap, a read
                      cut at the ring end, disabled QPs,
                      repeated doorbells, a new table base. Every counter exact, the
                      snapshot held while acknowledged. Then two faults on one page in one
                      read, and cache entries evicted while their descriptors wait.
``mbist``             A start bit set in reset starts nothing, a start during traffic holds    9.2, 10.3, DR-7
                      the host ports, fail bits 0 and stable, at least 5,120 cycles, a
                      start bit held through a core reset starts nothing, traffic again,
                      TRST* during a test lets it finish. Prints ``mbist_cycles``.
``cpl_backpressure``  Eight-beat completions back to back while ``desc_ready`` alternates,     5, DR-8
                      then runs at random and in long stalls.
===================== ======================================================================== ==================

The ``mbist-fault`` target of ``tb/bench.mk`` rebuilds the bench with the stuck-cell model of ``fakeram_256x64`` in every queue-state and cache macro, and passes only when the ``mbist`` run reads fail bits 1 to 4 and 9 to 12 set and bits 5 to 8 clear.

4 What is not checked
=====================

The bench cannot see slots, the speculative stack or the cache, so the cases of DR-4 and DR-12 are reached by traffic that makes them likely, not by construction. A cancel is seen only when the QP reads the same index again. The points below are also left open.

* The round-robin order across QPs and its bound of 255, and the doubling and halving of W beyond the bound of 32.
* The reread counter, which is held to 0 only in the ``errors`` run and printed elsewhere.
* The 16-bit wrap of PI, FI and DI, and counter saturation.
* Doorbells whose acceptance depends on the lag of DI, since the bench keeps PI at least 24 short of the ring size.
* Translation reads of pages that no descriptor uses. They are within the table, and the bench counts them.
* Scan shift, which the scan shift simulation of the final netlist covers.
