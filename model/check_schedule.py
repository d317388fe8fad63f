#!/usr/bin/env python3
"""Worst wait and latency of the event start rule under legal west traffic."""

import argparse
import collections
import random
import sys
from pathlib import Path

sys.path.append(str(Path(__file__).resolve().parent))

from shama3df_model import (  # noqa: E402
    COMMAND_WINDOW, COMMIT, CONTEXTS, HEADER_SPACING, LANE_COUNTS, LATENCY_LIMIT, READY_DELAY,
    SIMPLE_SPACING, Constants, Shama3DF, event_start, header_word, period, phase_of, results_ready,
)

# A word that the unpacker takes as a record word of any kind. Only the
# schedule is simulated here, so the word contents do not matter.
CANDIDATE = 2 << 62


def record_words(index):
    return [CANDIDATE] + [(3 << 62) | m << 60 for m in range(3)]


# exhaustive search over the schedule state

def search(lanes):
    """Explore every schedule state that legal traffic can reach.

    The state is taken at a header: the frame position of that cycle, the
    last start on each phase, the start of the previous non-empty event and
    the first free formatter cycle, all relative to the header. An event is
    described by its last-word offset (0 to 47) and its candidate count, and
    is followed by a header gap of at least 48 cycles. For one offset, more
    candidates only keep the formatter busier, so only the largest count that
    fits is tried. A gap longer by P gives the same frame position with every
    constraint P cycles older, so gaps beyond the first P are dominated.
    """
    p = period(lanes)
    forget = -3 * p

    def relative(value, gap):
        if value is None or value - gap < forget:
            return None
        return value - gap

    worst = {"wait": (0, None), "latency": (0, None)}
    parents = {}
    queue = collections.deque()
    for frame in range(p):
        state = (frame, (None, None, None), None, 0)
        parents[state] = None
        queue.append(state)

    while queue:
        state = queue.popleft()
        frame, phase_starts, previous, formatter = state
        origin = -frame
        for offset in range(HEADER_SPACING):
            count = 0 if offset == 0 else min(lanes, offset // 4)
            if offset and not count:
                continue
            ready = offset + READY_DELAY
            starts = list(phase_starts)
            start = previous
            if count == 0:
                first = max(ready, formatter)
                wait = 0
            else:
                start = event_start(ready, previous, starts, origin, lanes)
                starts[phase_of(start, origin, lanes)] = start
                wait = start - ready
                first = max(results_ready(start, lanes), formatter)
            words = max(count, 1)
            free = first + words
            latency = free - 1 - offset
            step = (count, offset)
            if wait > worst["wait"][0]:
                worst["wait"] = (wait, (state, step))
            if latency > worst["latency"][0]:
                worst["latency"] = (latency, (state, step))

            shortest = max(HEADER_SPACING, offset + 1)
            for gap in range(shortest, shortest + p):
                following = (
                    (frame + gap) % p,
                    tuple(relative(value, gap) for value in starts),
                    relative(start, gap),
                    max(0, free - gap),
                )
                if following not in parents:
                    parents[following] = (state, step, gap)
                    queue.append(following)
    return worst, parents


def path_to(parents, state, step):
    """Header frame position and the (count, offset, gap) steps that reach a worst case."""
    steps = [(step[0], step[1], None)]
    while parents[state] is not None:
        state, previous_step, gap = parents[state]
        steps.append((previous_step[0], previous_step[1], gap))
    steps.reverse()
    return state[0], steps


def worst_sequence(lanes):
    worst, parents = search(lanes)
    latency, (state, step) = worst["latency"]
    frame, steps = path_to(parents, state, step)
    return latency, frame, steps


# traffic through the port-level model

def words_of_event(header, count, offset, spread):
    """West words of one event whose last word comes offset cycles after its header."""
    items = [(header, "W", header_word(count))]
    if count == 0:
        return items
    words = []
    for index in range(count):
        words.extend(record_words(index))
    if spread:
        cycles = [header + 1 + (offset - 1) * position // (len(words) - 1) if len(words) > 1 else header + offset
                  for position in range(len(words))]
        cycles[-1] = header + offset
    else:
        cycles = list(range(header + 1, header + len(words))) + [header + offset]
    items.extend((cycle, "W", word) for cycle, word in zip(cycles, words))
    return items


def simulate(lanes, plan, alignment):
    """Run (count, offset, gap, spread) events through the model; returns (wait, latency, drops)."""
    items = [(0, "RC", 4), (0, "RA", 4)]
    cycle = 20
    for address, value in Constants().registers().items():
        items.append((cycle, "AW", address, value))
        cycle += SIMPLE_SPACING
    items.append((cycle, "AW", COMMIT, 0))
    origin = 6
    header = origin + alignment + period(lanes) * (1 + (cycle + COMMAND_WINDOW) // period(lanes))
    for count, offset, gap, spread in plan:
        items.extend(words_of_event(header, count, offset, spread))
        header += gap
    model = Shama3DF(lanes, fit=False).run(items)
    worst_wait = 0
    for event in model.events:
        if event.start is not None:
            worst_wait = max(worst_wait, event.start - event.last - READY_DELAY)
    dropped = model.counters["dropped"].value(10**12)
    return worst_wait, model.worst_latency(), dropped


def random_plan(lanes, rng, events):
    plan = []
    for _ in range(events):
        kind = rng.random()
        if kind < 0.15:
            count = 0
        elif kind < 0.35:
            count = 1
        else:
            count = rng.choice([lanes] * 3 + list(range(1, lanes + 1)))
        shortest = 0 if count == 0 else 4 * count
        style = rng.random()
        if count == 0:
            offset = 0
        elif style < 0.35:
            offset = shortest
        elif style < 0.7:
            offset = HEADER_SPACING - 1
        else:
            offset = rng.randint(shortest, HEADER_SPACING - 1)
        gap = HEADER_SPACING if rng.random() < 0.7 else rng.randint(HEADER_SPACING + 1, 3 * HEADER_SPACING)
        plan.append((count, offset, gap, rng.random() < 0.5))
    return plan


def adversarial_plans(lanes):
    """Bunched patterns at exactly 48-cycle header spacing."""
    spread = (lanes, HEADER_SPACING - 1, HEADER_SPACING, True)
    empty = (0, 0, HEADER_SPACING, False)
    contiguous = (lanes, 4 * lanes, HEADER_SPACING, False)
    single = (1, 4, HEADER_SPACING, False)
    patterns = [
        [spread, empty, contiguous] * 4,
        [spread, single, spread, single] * 3,
        [spread, spread, contiguous, single] * 3,
        [spread] * 12,
        [contiguous] * 12,
        [single] * 12,
        [empty, single, spread] * 4,
        [spread, empty, single, (0, 0, 3 * HEADER_SPACING, False), spread, single] * 2,
    ]
    return patterns


def check(lanes, random_runs, seed):
    p = period(lanes)
    worst, _ = search(lanes)
    wait = worst["wait"][0]
    latency = worst["latency"][0]

    rng = random.Random(seed + lanes)
    drops = 0
    sources = [(plan, 0) for plan in adversarial_plans(lanes)]
    sources = [(plan, alignment) for plan, _ in sources for alignment in range(p)]
    sources += [(random_plan(lanes, rng, 16), rng.randrange(p)) for _ in range(random_runs)]
    for plan, alignment in sources:
        run_wait, run_latency, run_drops = simulate(lanes, plan, alignment)
        wait = max(wait, run_wait)
        latency = max(latency, run_latency)
        drops += run_drops

    # four contexts cover every event that lives at most 47 + latency cycles
    contexts_needed = -(-(HEADER_SPACING - 1 + latency + 2) // HEADER_SPACING)
    return wait, latency, drops, contexts_needed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANE_COUNTS))
    parser.add_argument("--random-runs", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failed = False
    print("lanes  P  wait  limit  latency  limit  drops  contexts")
    for lanes in arguments.lanes:
        wait, latency, drops, contexts = check(lanes, arguments.random_runs, arguments.seed)
        p = period(lanes)
        bad = wait > p - 1 or latency > LATENCY_LIMIT or drops or contexts > CONTEXTS
        failed |= bad
        print(f"{lanes:5d} {p:2d} {wait:5d} {p - 1:6d} {latency:8d} {LATENCY_LIMIT:6d} {drops:6d} {contexts:9d}"
              + ("  FAIL" if bad else ""))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
