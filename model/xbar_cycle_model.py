#!/usr/bin/env python3
# =============================================================================
# xbar_cycle_model.py : generates the throughput table of the specification
# =============================================================================

import argparse
import random
from collections import deque

# -----------------------------------------------------------------------------
# Fixed sizes
# -----------------------------------------------------------------------------

BANKS            = 16
BINS             = 2048
SLOTS            = 16
WORDS_PER_BEAT   = 8
UNPACK_WORDS     = 24
WRITE_BUFFER     = 2
CLEAR_WRITES     = 16
TOP_SET          = 8
COUNTER_MAX      = 255


class Hit:
    __slots__ = ("slot", "bin", "bank", "pending")

    def __init__(self, slot, bin_number):
        self.slot    = slot
        self.bin     = bin_number
        self.bank    = bin_number & (BANKS - 1)
        self.pending = 1


class Slot:
    def __init__(self, hits_left):
        self.counts    = [0] * BINS
        self.top       = []
        self.hits_left = hits_left
        self.in_flight = 0
        self.state     = "open"
        self.clears    = 0


class Bank:
    def __init__(self):
        self.queue      = deque()
        self.increment  = None
        self.candidate  = False
        self.buffer     = deque()
        self.clears     = deque()
        self.pointer    = 0


# -----------------------------------------------------------------------------
# Top-8 set of one slot, ordered by higher count then lower bin
# -----------------------------------------------------------------------------

def is_candidate(slot, bin_number, count):
    if len(slot.top) < TOP_SET:
        return True
    for entry in slot.top:
        if entry[1] == bin_number:
            return True
    last = slot.top[-1]
    return (-count, bin_number) < (-last[0], last[1])


def handle_candidate(slot, bin_number):
    count = slot.counts[bin_number]
    for entry in slot.top:
        if entry[1] == bin_number:
            entry[0] = count
            slot.top.sort(key=lambda e: (-e[0], e[1]))
            return
    if len(slot.top) < TOP_SET:
        slot.top.append([count, bin_number])
    else:
        last = slot.top[-1]
        if (-count, bin_number) >= (-last[0], last[1]):
            return
        slot.top[-1] = [count, bin_number]
    slot.top.sort(key=lambda e: (-e[0], e[1]))


# -----------------------------------------------------------------------------
# One partition, cycle by cycle
# -----------------------------------------------------------------------------

def run(lanes, lane_depth, queue_depth, offers, read_hits, candidate_depth,
        cycles, warmup, seed):
    rng               = random.Random(seed)
    slots             = [Slot(rng.randint(1, read_hits)) for _ in range(SLOTS)]
    banks             = [Bank() for _ in range(BANKS)]
    lane_fifo         = [deque() for _ in range(lanes)]
    unpack            = deque()
    next_lane         = 0
    candidates        = deque()
    candidate_pointer = 0

    written       = 0
    candidate_sum = 0
    updates       = 0

    def retire(hit):
        hit.pending -= 1
        if hit.pending == 0:
            slots[hit.slot].in_flight -= 1

    for cycle in range(cycles + warmup):
        measuring = cycle >= warmup

        # occupancy seen by the stages above, registered at the cycle start
        bank_room      = [queue_depth - len(b.queue) for b in banks]
        lane_room      = [lane_depth - len(f) for f in lane_fifo]
        unpack_room    = UNPACK_WORDS - len(unpack)
        candidate_room = candidate_depth - len(candidates)

        # candidate handler, one a cycle
        if candidates:
            hit = candidates.popleft()
            handle_candidate(slots[hit.slot], hit.bin)
            retire(hit)

        # closed slots with nothing in flight start clearing
        for number, slot in enumerate(slots):
            if slot.state == "closing" and slot.in_flight == 0:
                slot.state  = "clearing"
                slot.clears = BANKS * CLEAR_WRITES
                for bank in banks:
                    bank.clears.append([number, CLEAR_WRITES])

        # increment stage: candidates enter the queue, two a cycle at most
        taken = 0
        next_pointer = candidate_pointer
        for step in range(BANKS):
            bank = banks[(candidate_pointer + step) % BANKS]
            hit = bank.increment
            if hit is None:
                continue
            if bank.candidate:
                if taken == 2 or candidate_room == 0:
                    continue
                taken          += 1
                candidate_room -= 1
                candidates.append(hit)
                next_pointer = (candidate_pointer + step + 1) % BANKS
            bank.buffer.append((hit, cycle + 1))
            bank.increment = None
            bank.candidate = False
        candidate_pointer = next_pointer

        # bank port: forced write, clearing, read, then opportunistic write
        for bank in banks:
            if len(bank.buffer) == WRITE_BUFFER:
                retire(bank.buffer.popleft()[0])
                if measuring:
                    written += 1
            elif bank.clears:
                entry = bank.clears[0]
                entry[1] -= 1
                slot = slots[entry[0]]
                slot.clears -= 1
                if entry[1] == 0:
                    bank.clears.popleft()
                if slot.clears == 0:
                    slot.counts    = [0] * BINS
                    slot.top       = []
                    slot.hits_left = read_hits
                    slot.state     = "open"
            elif (bank.queue and bank.increment is None
                  and len(bank.buffer) < WRITE_BUFFER):
                hit = bank.queue.popleft()
                slot = slots[hit.slot]
                count = min(slot.counts[hit.bin] + 1, COUNTER_MAX)
                slot.counts[hit.bin] = count
                bank.increment = hit
                bank.candidate = is_candidate(slot, hit.bin, count)
                if bank.candidate:
                    hit.pending += 1
                if measuring:
                    updates       += 1
                    candidate_sum += bank.candidate
            elif bank.buffer and bank.buffer[0][1] <= cycle:
                retire(bank.buffer.popleft()[0])
                if measuring:
                    written += 1

        # crossbar: each lane offers its oldest hits, round-robin per bank
        requests = [[] for _ in range(BANKS)]
        for lane in range(lanes):
            fifo = lane_fifo[lane]
            for index in range(min(offers, len(fifo))):
                requests[fifo[index].bank].append((lane, index))
        granted = [set() for _ in range(lanes)]
        for number in range(BANKS):
            bank = banks[number]
            room = min(2, bank_room[number])
            if room == 0 or not requests[number]:
                continue
            ordered = sorted(requests[number],
                             key=lambda r: ((r[0] - bank.pointer) % lanes, r[1]))
            blocked = set()
            last = None
            for lane, index in ordered:
                if lane in blocked:
                    continue
                if room == 0:
                    break
                # a younger hit never passes an older one to the same bank
                older = [i for i in range(index)
                         if lane_fifo[lane][i].bank == number and i not in granted[lane]]
                if older:
                    blocked.add(lane)
                    continue
                granted[lane].add(index)
                bank.queue.append(lane_fifo[lane][index])
                room -= 1
                last = lane
            if last is not None:
                bank.pointer = (last + 1) % lanes
        for lane in range(lanes):
            if granted[lane]:
                fifo = lane_fifo[lane]
                keep = [fifo[i] for i in range(len(fifo)) if i not in granted[lane]]
                lane_fifo[lane] = deque(keep)

        # unpack FIFO to lanes, only when every lane has room
        if unpack and min(lane_room) > 0:
            for _ in range(min(lanes, len(unpack))):
                lane_fifo[next_lane].append(unpack.popleft())
                next_lane = (next_lane + 1) % lanes

        # port: a full beat of one open slot, whenever the unpack FIFO has room
        if unpack_room >= WORDS_PER_BEAT:
            ready = [n for n, s in enumerate(slots) if s.state == "open"]
            if ready:
                number = rng.choice(ready)
                slot = slots[number]
                for _ in range(WORDS_PER_BEAT):
                    unpack.append(Hit(number, rng.randrange(BINS)))
                slot.in_flight += WORDS_PER_BEAT
                slot.hits_left -= WORDS_PER_BEAT
                if slot.hits_left <= 0:
                    slot.state = "closing"

    return {
        "per_lane":   written / cycles / lanes,
        "candidates": candidate_sum / max(updates, 1),
    }


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles",     type=int, default=20000)
    parser.add_argument("--warmup",     type=int, default=2000)
    parser.add_argument("--seed",       type=int, default=1)
    parser.add_argument("--read-hits",  type=int, default=2000)
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--offers",     type=int, default=2)
    args = parser.parse_args()

    rows         = ((5, 4), (6, 4), (7, 4), (8, 4), (8, 8))
    queue_depths = (4, 8, 12, 16)

    print(f"cycles {args.cycles} after {args.warmup}, seed {args.seed}, "
          f"{args.read_hits} hits per read, candidate queue {args.candidates}, "
          f"{args.offers} offers per lane")
    print("lanes  lane_fifo" + "".join(f"  queue_{q:<2d}" for q in queue_depths))
    rates = []
    for lanes, lane_depth in rows:
        line = f"{lanes:5d}  {lane_depth:9d}"
        for queue_depth in queue_depths:
            result = run(lanes, lane_depth, queue_depth, args.offers,
                         args.read_hits, args.candidates,
                         args.cycles, args.warmup, args.seed)
            rates.append(result["candidates"])
            line += f"  {result['per_lane']:8.3f}"
        print(line)
    print(f"candidates per counter update {min(rates):.3f} to {max(rates):.3f}")


if __name__ == "__main__":
    main()
