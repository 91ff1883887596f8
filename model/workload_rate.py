#!/usr/bin/env python3
# Line rate of an ideal selector under a sustained workload

import argparse
import random


def run(queues, mask_modulus, burst_lines, gap, seed, cycles=12000, start=2000, depth=32, backpressure=0.06):
    random.seed(seed)
    head = [0] * queues
    count = [0] * queues
    level = [q % 8 for q in range(queues)]
    masks = [[q for q in range(queues) if q % mask_modulus == c % mask_modulus] for c in range(32)]
    request = 0
    lines = 0
    events = 0
    burst = None
    idle = 0

    for t in range(cycles):
        # offer one event a cycle
        queue = random.randrange(queues)
        if count[queue] < depth:
            count[queue] += 1
            events += t >= start

        # lose the cycles of W or AW backpressure
        if random.random() < backpressure:
            continue

        # start the next burst after the gap
        if burst is None:
            if idle > 0:
                idle -= 1
                continue
            consumer = request % 32
            burst = [consumer, burst_lines[request % len(burst_lines)]]
            request += 1

        # fill one line from the four best candidates
        candidates = sorted([q for q in masks[burst[0]] if count[q] > 0], key=lambda q: -level[q])[:4]
        used = set()
        slots = 0
        for q in candidates:
            taken = 0
            while slots < 4 and taken < count[q]:
                bank = (head[q] + taken) % 8
                if bank in used:
                    break
                used.add(bank)
                slots += 1
                taken += 1
            head[q] += taken
            count[q] -= taken

        # end the burst on an empty line or when served
        if slots == 0:
            burst = None
            continue
        lines += t >= start
        burst[1] -= 1
        if burst[1] == 0:
            burst = None
            idle = gap

    window = (cycles - start) / 1000
    return lines / window, events / window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--queues", type=int, default=64)
    args = parser.parse_args()
    cases = [
        ("all queues, 16-line bursts", 1, (16,)),
        ("16-queue masks, 1- and 2-line bursts", 4, (1, 2)),
    ]
    for name, modulus, lengths in cases:
        for gap in (0, 1, 2):
            lines, events = run(args.queues, modulus, lengths, gap, seed=1)
            print(f"{name:40s} gap {gap}: {lines:6.0f} lines/kcycle {events:6.0f} events/kcycle")


if __name__ == "__main__":
    main()
