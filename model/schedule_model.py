#!/usr/bin/env python3
# Lookup scheduler throughput model

import argparse
import random
import sys
import time

import mpf_model as mpf

PORTS = 4
BANKS = 16
LOOP = 5
FIRST_GRANT = 2
WRITE_READY = 3
TRIGGERS = 3000
WARM_UP = 200
STRIDES = (16, 64, 256, 4096)

# Level-1 reads in trigger order, one a cycle, either at their tree's age
# priority or ahead of every other slot, against no ordering at all.
RULES = ("in order", "level-1 first", "any order")


def tree_lines(stream, rng, index, lines):
    # T, S1, S2, children of S1, children of S2
    if stream == "random":
        return [rng.randrange(BANKS) for _ in range(7)]
    stride = STRIDES[index % len(STRIDES)]
    x = lines[index % len(STRIDES)]
    lines[index % len(STRIDES)] = x + stride
    steps = (0, 1, 2, 2, 3, 3, 4)
    return [mpf.bank_of((x + stride * step) & mpf.LINE_MASK) for step in steps]


class Context:
    def __init__(self, trigger, banks, cycle):
        self.trigger = trigger
        self.banks = banks
        # slot: (ready cycle, node index); T sits in slot 0
        self.slots = {0: (cycle + FIRST_GRANT, 0)}
        self.busy_until = None


# node index -> children as (slot, node index)
CHILDREN = {
    0: ((0, 1), (2, 2)),
    1: ((0, 3), (1, 4)),
    2: ((2, 5), (3, 6)),
}


def simulate(contexts, rule, stream, interval, seed=1):
    rng = random.Random(seed)
    lines = [rng.randrange(1 << 30, 1 << 32) for _ in STRIDES]

    free = contexts
    active = []
    admitted = []
    next_trigger = 0
    next_offer = 0
    next_level1 = 0
    level1_grant = {}
    writes = []
    next_write = 1
    previous_bank = {}
    cycle = 0

    while len(admitted) < TRIGGERS:
        # admit one trigger into a free context
        if free and cycle >= next_offer:
            banks = tree_lines(stream, rng, next_trigger, lines)
            active.append(Context(next_trigger, banks, cycle))
            previous_bank[next_trigger] = banks[0]
            admitted.append(cycle)
            next_trigger += 1
            next_offer = cycle + interval
            free -= 1

        # training write, one a cycle in trigger order, with priority
        write_bank = None
        if next_write in level1_grant and next_write - 1 in level1_grant:
            ready = max(level1_grant[next_write], level1_grant[next_write - 1]) + WRITE_READY
            if cycle >= ready:
                write_bank = previous_bank[next_write - 1]
                next_write += 1

        # grant up to four slots on distinct banks, oldest tree first
        used = set() if write_bank is None else {write_bank}
        ports = 0
        level1_this_cycle = False
        order = active
        if rule == "level-1 first":
            order = sorted(active, key=lambda item: item.slots.get(0, (0, 1))[1] != 0)
        for context in order:
            if ports == PORTS:
                break
            for slot in sorted(context.slots):
                ready, node = context.slots[slot]
                bank = context.banks[node]
                if ready > cycle or bank in used:
                    continue
                if node == 0 and rule != "any order":
                    if level1_this_cycle or context.trigger != next_level1:
                        continue
                if node == 0:
                    level1_this_cycle = True
                    level1_grant[context.trigger] = cycle
                    next_level1 += 1
                used.add(bank)
                ports += 1
                del context.slots[slot]
                for child_slot, child in CHILDREN.get(node, ()):
                    context.slots[child_slot] = (cycle + LOOP, child)
                if not context.slots:
                    context.busy_until = cycle + LOOP
                if ports == PORTS:
                    break

        # release contexts whose last lookup has passed stage A
        cycle += 1
        for context in [item for item in active if item.busy_until is not None]:
            if context.busy_until <= cycle:
                active.remove(context)
                free += 1

    span = admitted[-1] - admitted[WARM_UP]
    return span / (TRIGGERS - 1 - WARM_UP)


def main():
    parser = argparse.ArgumentParser(description="cycles per trigger of the lookup scheduler")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    print(f"{TRIGGERS} full trees of seven lookups each, first {WARM_UP} not counted")
    for interval in (2, 1):
        print()
        print(f"trigger offered at most every {interval} cycle(s)")
        print(f"{'stream':8} {'level-1 rule':14} " + " ".join(f"{count:>6}" for count in (10, 12, 14, 16)))
        for stream in ("random", "strided"):
            for rule in RULES:
                figures = []
                for count in (10, 12, 14, 16):
                    figures.append(simulate(count, rule, stream, interval, arguments.seed))
                print(f"{stream:8} {rule:14} " + " ".join(f"{value:6.2f}" for value in figures))
                sys.stdout.flush()
    print()
    print(f"done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
