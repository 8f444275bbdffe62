#!/usr/bin/env python3
"""Stalls of a chain walk for want of room in the write queues beside the
reverse-map macros, counted over random walks with the ways at random.

A walk reads one slot a cycle. A slot is decided a cycle after its read and
its write joins the queue of its macro a cycle later: a killed slot's own
word, or, for a kept slot found after kills, the last kept slot's word. A
queue's head is written in a cycle in which the walk reads another macro.
When a write finds its queue full, the walk reads nothing in that cycle and
every queue's head is written."""

import argparse
import random


def stalls(ways, killed, depth):
    queued = [0] * 8
    arriving = []
    cycle = 0
    step = 0
    count = 0
    last_kept = None
    killed_since = False
    while step < len(ways) or arriving or any(queued):
        now = [way for ready, way in arriving if ready <= cycle]
        arriving = [(ready, way) for ready, way in arriving if ready > cycle]
        full = False
        for way in now:
            full |= queued[way] >= depth
            queued[way] += 1
        if full or step >= len(ways):
            count += full and step < len(ways)
            queued = [max(0, n - 1) for n in queued]
            cycle += 1
            continue
        read = ways[step]
        queued = [n if way == read else max(0, n - 1) for way, n in enumerate(queued)]
        if killed[step]:
            arriving.append((cycle + 2, read))
            killed_since = True
        else:
            if killed_since and last_kept is not None:
                arriving.append((cycle + 2, ways[last_kept]))
            last_kept = step
            killed_since = False
        step += 1
        cycle += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--walks", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    print("depth  stalls a step  walks with a stall")
    for depth in (1, 2, 3, 4):
        generator = random.Random(args.seed)
        total = 0
        steps = 0
        stalled = 0
        for walk in range(args.walks):
            # half page walks of 16 kills in 20 slots, half host walks of 1 in 17
            if walk % 2 == 0:
                length = 20
                kills = set(generator.sample(range(length), 16))
            else:
                length = 17
                kills = {generator.randrange(length)}
            ways = [generator.randrange(8) for _ in range(length)]
            found = stalls(ways, [slot in kills for slot in range(length)], depth)
            total += found
            steps += length
            stalled += found > 0
        print(f"{depth:5d}  {total / steps:13.4f}  {stalled / args.walks:18.4f}")


if __name__ == "__main__":
    main()
