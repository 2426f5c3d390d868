#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# buffer_occupancy.py   Prefetch buffer occupancy and descriptor rate tables
# ---------------------------------------------------------------------------

import argparse
import heapq
import itertools
from collections import deque

# ---------------------------------------------------------------------------
# Block and workload
# ---------------------------------------------------------------------------

QUEUE_PAIRS   = 32
READ_SIZE     = 8
SLOTS         = 256
TAGS          = 128
TAG_RESERVE   = 8
SLOT_RESERVE  = 16
RECORDS       = 32
WINDOW_START  = 8
WINDOW_MAX    = 32
PIPELINE      = 15
RATE          = 0.5

MISS_RATES = [None, 128, 64, 32, 16, 8]
CANDIDATE_SLOTS = [256, 288, 320, 384]


# ---------------------------------------------------------------------------
# Closed form
# ---------------------------------------------------------------------------

def closed_form(latency, miss_every):
    in_flight = RATE * (latency + PIPELINE)
    if miss_every is None:
        return in_flight, 0.0

    # A miss holds its own descriptor for one table read, and every later
    # descriptor of its QP that arrives meanwhile until the fill, after which
    # the held run leaves at the output rate.
    table_read = latency + PIPELINE
    spacing = QUEUE_PAIRS / RATE
    held_later = int(table_read // spacing)
    extra = table_read
    for later in range(1, held_later + 1):
        extra += table_read - later * (spacing - 1 / RATE)
    held = RATE / miss_every * extra
    return in_flight, held


# ---------------------------------------------------------------------------
# Cycle model
# ---------------------------------------------------------------------------

class Fetch:
    __slots__ = ("qp", "first", "count", "records", "live", "cancelled")

    def __init__(self, qp, first, count):
        self.qp = qp
        self.first = first
        self.count = count
        self.records = []
        self.live = True
        self.cancelled = False


def cycle_model(latency, miss_every, slots, warmup=20000, cycles=150000):
    fetch_index = [0] * QUEUE_PAIRS
    deliver_index = [0] * QUEUE_PAIRS
    window = [WINDOW_START] * QUEUE_PAIRS
    buffered = [deque() for _ in range(QUEUE_PAIRS)]
    fetches = [deque() for _ in range(QUEUE_PAIRS)]
    stack = []
    slot_used = [False] * slots

    free_slots = slots
    free_tags = TAGS
    tag_returns = []
    beats = []
    skid = deque()
    order = itertools.count()

    live_records = 0
    allocate_pointer = 0
    output_pointer = 0
    fetch_pointer = 0
    delivered = 0
    cancels = 0
    occupancy = 0

    for now in range(warmup + cycles):
        # Tags back with the last beat
        while tag_returns and tag_returns[0] <= now:
            heapq.heappop(tag_returns)
            free_tags += 1

        # Beats of cancelled reads are dropped at the intake
        while beats and beats[0][0] <= now:
            _, _, fetch, offset = heapq.heappop(beats)
            if not fetch.cancelled:
                skid.append((fetch, offset))

        # Write slot, where translation starts
        if now % 2 == 0:
            while skid and skid[0][0].cancelled:
                skid.popleft()
            if skid:
                fetch, offset = skid.popleft()
                record = fetch.records[offset]
                index = fetch.first + offset + 7 * fetch.qp
                if miss_every is not None and index % miss_every == 0:
                    record[0] = now + latency + PIPELINE
                    if free_tags > 0:
                        free_tags -= 1
                        heapq.heappush(tag_returns, now + latency + 2)
                else:
                    record[0] = now + PIPELINE - 3

        # Read slot, round robin over buffer slots
        else:
            best = None
            best_distance = slots
            for qp in range(QUEUE_PAIRS):
                queue = buffered[qp]
                if queue and queue[0][0] is not None and queue[0][0] <= now:
                    distance = (queue[0][1] - output_pointer) % slots
                    if distance < best_distance:
                        best, best_distance = qp, distance
            if best is not None:
                record = buffered[best].popleft()
                slot_used[record[1]] = False
                free_slots += 1
                deliver_index[best] += 1
                output_pointer = (record[1] + 1) % slots
                if now >= warmup:
                    delivered += 1
                head = fetches[best]
                while head and deliver_index[best] >= head[0].first + head[0].count:
                    head.popleft()
                if head and head[0].live and deliver_index[best] >= head[0].first:
                    head[0].live = False
                    live_records -= 1

        # Fetch scheduler, one read a cycle
        for step in range(QUEUE_PAIRS):
            qp = (fetch_pointer + step) % QUEUE_PAIRS
            outstanding = fetch_index[qp] - deliver_index[qp]
            size = min(READ_SIZE, window[qp])
            if window[qp] - outstanding < size or free_tags == 0:
                continue
            demand = outstanding == 0
            if not demand:
                if free_tags <= TAG_RESERVE or free_slots - size < SLOT_RESERVE or live_records >= RECORDS:
                    continue
            if free_slots < size:
                if not demand:
                    continue

                # Cancel the youngest live speculative read
                while stack and not stack[-1].live:
                    stack.pop()
                if not stack:
                    continue
                victim = stack.pop()
                victim.live = False
                live_records -= 1
                victim.cancelled = True
                cancels += 1
                owner = victim.qp
                fetch_index[owner] -= victim.count
                window[owner] = max(1, window[owner] // 2)
                for _ in range(victim.count):
                    slot_used[buffered[owner].pop()[1]] = False
                free_slots += victim.count
                fetches[owner].pop()
                break

            fetch = Fetch(qp, fetch_index[qp], size)
            for offset in range(size):
                while slot_used[allocate_pointer]:
                    allocate_pointer = (allocate_pointer + 1) % slots
                slot_used[allocate_pointer] = True
                record = [None, allocate_pointer]
                fetch.records.append(record)
                buffered[qp].append(record)
                heapq.heappush(beats, (now + latency + 2 + offset, next(order), fetch, offset))
            free_slots -= size
            free_tags -= 1
            heapq.heappush(tag_returns, now + latency + 2 + size)
            fetch_index[qp] += size
            fetches[qp].append(fetch)
            if demand:
                fetch.live = False
                window[qp] = min(WINDOW_MAX, window[qp] * 2)
            else:
                stack.append(fetch)
                live_records += 1
            fetch_pointer = qp + 1
            break

        if now >= warmup:
            occupancy += slots - free_slots

    return cycles / max(delivered, 1), occupancy / cycles, 1000.0 * cancels / max(delivered, 1)


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def label(miss_every):
    return "none" if miss_every is None else f"1 in {miss_every}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency", type=int, default=400)
    parser.add_argument("--workload-latency", type=int, default=395)
    arguments = parser.parse_args()
    latency = arguments.latency

    print(f"Closed form at L = {latency} cycles")
    print(f"{'Misses':<10} {'In flight':>10} {'Held':>6} {'Total':>6} {'Spare':>6}")
    for miss_every in MISS_RATES:
        in_flight, held = closed_form(latency, miss_every)
        total = in_flight + held
        print(f"{label(miss_every):<10} {in_flight:>10.1f} {held:>6.1f} {total:>6.1f} {SLOTS - total:>6.1f}")

    print()
    print(f"Cycle model at L = {latency} cycles, {SLOTS} slots")
    print(f"{'Misses':<10} {'Interval':>9} {'Occupancy':>10} {'Cancels':>8} {'Slots for 2.00':>15}")
    for miss_every in MISS_RATES:
        interval, occupancy, cancels = cycle_model(latency, miss_every, SLOTS)
        needed = SLOTS if interval <= 2.002 else None
        for slots in CANDIDATE_SLOTS[1:]:
            if needed is not None:
                break
            if cycle_model(latency, miss_every, slots)[0] <= 2.002:
                needed = slots
        needed_text = str(needed) if needed is not None else f"> {CANDIDATE_SLOTS[-1]}"
        print(f"{label(miss_every):<10} {interval:>9.3f} {occupancy:>10.1f} {cancels:>8.1f} {needed_text:>15}")

    print()
    interval, occupancy, cancels = cycle_model(arguments.workload_latency, 64, SLOTS)
    print(f"Workload at L = {arguments.workload_latency} cycles, 1 in 64: "
          f"interval {interval:.3f}, occupancy {occupancy:.1f}, cancels {cancels:.1f}")


if __name__ == "__main__":
    main()
