#!/usr/bin/env python3
"""Stalls of a chain walk for want of a free write register beside the
reverse-map macros, counted over random walks.

A walk reads one slot a cycle and decides it a cycle later. Killed slots
are not written. A kept slot is written once its successor among the kept
slots has been decided, or when the chain ends, and only when a slot was
taken out beside it (its next field, or its previous field, changed). Its
write reaches the register of its macro a cycle after that decision. A
register is written in a cycle in which the walk reads another macro. With
a spare register, a write that finds its macro's register full waits there
and moves into the register once that is free. When a write finds no room,
the walk reads nothing in that cycle, and every register is written."""

import argparse
import random


def stalls(ways, killed, spare, ahead):
    length = len(ways)
    registers = [0] * 8
    held = []
    arriving = []
    cycle = 0
    step = 0
    count = 0
    last_kept = None
    last_changed = False
    killed_since = False
    deciding = None
    while step < length or deciding is not None or arriving or held or any(registers):
        # A stall decided from registers holds the read whenever the slot being
        # decided could release a write that finds no room.
        pending = last_kept is not None and (last_changed or killed_since)
        held_back = (ahead and deciding is not None and pending
                     and registers[ways[last_kept]] and len(held) >= spare)

        # the slot read in the cycle before is decided in this one
        if deciding is not None:
            slot = deciding
            deciding = None
            if killed[slot]:
                killed_since = True
            else:
                if last_kept is not None and (last_changed or killed_since):
                    arriving.append((cycle + 1, ways[last_kept]))
                last_changed = killed_since
                last_kept = slot
                killed_since = False
            if slot == length - 1 and last_kept is not None and (last_changed or killed_since):
                arriving.append((cycle + 1, ways[last_kept]))

        # writes arriving at their registers
        now = [way for ready, way in arriving if ready <= cycle]
        arriving = [(ready, way) for ready, way in arriving if ready > cycle]
        waiting = []
        for way in now:
            if registers[way] == 0:
                registers[way] = 1
            elif len(held) < spare:
                held.append(way)
            else:
                waiting.append(way)
        blocked = bool(waiting) or held_back
        reading = step < length and not blocked
        if blocked and step < length:
            count += 1
        read_way = ways[step] if reading else None

        # registers written where the walk does not read
        for way in range(8):
            if registers[way] and way != read_way:
                registers[way] = 0
        for way in list(held):
            if registers[way] == 0:
                registers[way] = 1
                held.remove(way)
        for way in waiting:
            if registers[way] == 0:
                registers[way] = 1
            else:
                held.append(way)
        if reading:
            deciding = step
            step += 1
        cycle += 1
    return count


def bucket(generator, kind):
    if kind == "one page":
        return [True] * 16
    if kind == "two pages":
        order = [True] * 16 + [False] * 16
        generator.shuffle(order)
        return order
    slots = [False] * 17
    slots[generator.randrange(17)] = True
    return slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--walks", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    print("walk       stall decided   spare  stalls a step  walks with a stall")
    for kind in ("one page", "two pages", "host entry"):
        for ahead in (False, True):
            for spare in (0, 1, 2):
                generator = random.Random(args.seed)
                total = 0
                steps = 0
                stalled = 0
                for _ in range(args.walks):
                    killed = bucket(generator, kind)
                    ways = [generator.randrange(8) for _ in killed]
                    found = stalls(ways, killed, spare, ahead)
                    total += found
                    steps += len(killed)
                    stalled += found > 0
                decided = "from registers" if ahead else "on the word"
                print(f"{kind:10s} {decided:15s} {spare:5d}  {total / steps:13.5f}  {stalled / args.walks:18.5f}")


if __name__ == "__main__":
    main()
