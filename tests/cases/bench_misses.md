# Bench misses on the RTL

Runs of `make -f tb/bench.mk bench` that fail on the RTL, with the rule of the Darter-WQF interface specification that each breaks. The checks stay in the bench until the RTL meets them. Times are simulation times at `+period_ns=1.0`, on the RTL as of commit fba9484.

## workload: descriptor rate above 2.0 cycles

- Run: `+test=workload`, fails at 19,636 ns when the figures are checked.
- Seen: `FIGURE desc_interval_cycles 2.480` over the steady window 8,015.5 to 15,125.5 ns (15% to 85% of 4,096 descriptors). `host_latency_ns` is 396.0 and `doorbell_read_cycles` 7, both within their limits.
- Activity: 562 descriptor reads (7.3 descriptors a read), 155 translation reads, at most 42 tags in use, 14 reads cancelled and read again.
- Rule: section 12, cycles per descriptor 2.0 at most for the throughput workload in steady state.

## cancel_tags: speculative read pushed onto a full record stack

- Run: `+test=cancel_tags`, stops at 20,995 ns on the RTL assertion `!(push && stack_full)` of `wqf_tag_table`.
- Case: after the tag phases, 40 idle QPs each post one descriptor, then five more one at a time 20 cycles apart, with 1,000 ns host latency. Each QP's second and later reads are speculative, so more than 32 speculative reads are wanted at once.
- Rule: section 4.2 allows the block to hold speculative reads back but not to lose track of one. The plan limits the speculative stack to 32 records, so a speculative read must wait while the stack is full. Built with `--no-assert`, the same run passes every port check, so the fault shows only through the assertion.
