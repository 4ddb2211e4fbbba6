#!/usr/bin/env python3
"""Traffic contract check with the cycle model of the scheduler."""

import argparse
import random
import sys

from str_model import CARRIERS, Scheduler

FRAME = 2304
STALL = 64


def place(streams, cycles):
    """Turn (carrier, start, interval) streams into an 8-in-9 beat schedule.

    Each beat goes to the first free slot at or after its ideal time, and the
    largest slip from the ideal time is returned with the schedule.
    """
    wanted = []
    for carrier, start, interval in streams:
        k = 0
        while True:
            t = int(start + k * interval)
            if t >= cycles:
                break
            wanted.append((t, carrier))
            k += 1
    wanted.sort()
    schedule = {}
    slip = 0
    for t, carrier in wanted:
        slot = t
        while slot in schedule or slot % 9 == 8:
            slot += 1
        if slot < cycles:
            schedule[slot] = carrier
            slip = max(slip, slot - t)
    return schedule, slip


def check_window(schedule, cycles):
    """Largest number of beats in any window of 2,304 cycles."""
    beats = [0] * (cycles + 1)
    for t in schedule:
        beats[t + 1] = 1
    for t in range(cycles):
        beats[t + 1] += beats[t]
    return max(beats[t + FRAME] - beats[t] for t in range(cycles - FRAME + 1))


def run(schedule, cycles, stall_phase, stall, scheduler):
    for t in range(cycles):
        ready = not (stall_phase is not None and stall_phase <= t % FRAME < stall_phase + stall)
        scheduler.step(schedule.get(t), ready)
    return sum(scheduler.drops), max(scheduler.max_stored)


def equal_aligned(cycles):
    streams = [(c, 9 * (c // 8) + c % 8, 72) for c in range(CARRIERS)]
    return streams


def equal_random(cycles, seed):
    rng = random.Random(seed)
    slots = list(range(CARRIERS))
    rng.shuffle(slots)
    streams = []
    for c, j in enumerate(slots):
        start = 72 * rng.randrange(FRAME // 72) + 9 * (j // 8) + j % 8
        streams.append((c, start, 72))
    return streams


def mix_two_to_one(cycles, fast_even=True):
    streams = []
    fast_slot = 0
    slow_slot = 0
    for c in range(CARRIERS):
        fast = (c % 2 == 0) if fast_even else (c < 32)
        if fast:
            j = fast_slot
            fast_slot += 1
            streams.append((c, 1728 + 9 * (j // 8) + j % 8, 54))
        else:
            j = 32 + slow_slot if slow_slot < 16 else 64 + slow_slot
            slow_slot += 1
            streams.append((c, 9 * (j // 8) + j % 8, 108))
    return streams


def single_full(cycles, interval=9 / 8):
    return [(0, 0, interval)]


def quarter(cycles):
    return [(4 * c, 9 * ((4 * c) // 8) + (4 * c) % 8, 72) for c in range(16)]


def fast_share(cycles, share=9):
    """One carrier with 1/share of the beats, 63 slow carriers that fill together."""
    frame = 9 * share
    slow = frame * (CARRIERS - 1) / (8 * (share - 1))
    streams = [(0, 0, frame / 8)]
    for c in range(1, CARRIERS):
        streams.append((c, c * slow / (CARRIERS - 1), slow))
    return streams


# Cases inside the contract must hold; those outside show where it ends.
CASES = [
    ("64 equal carriers, aligned", equal_aligned, True),
    ("64 equal carriers, random phases", None, True),
    ("2:1 mix, aligned 32nd sample, fast even", lambda n: mix_two_to_one(n, True), True),
    ("2:1 mix, aligned 32nd sample, fast 0-31", lambda n: mix_two_to_one(n, False), True),
    ("16 carriers at quarter load", quarter, True),
    ("one carrier at 1/16 of the beats, 63 slow", lambda n: fast_share(n, 16), True),
    ("one carrier alone, one beat per 4 cycles", lambda n: single_full(n, 4), True),
    ("one carrier at the full rate", single_full, False),
    ("one carrier at 1/9 of the beats, 63 slow", fast_share, False),
]


def worst_case(schedule, cycles, stall, phases, models):
    drops = 0
    worst = 0
    for settings in models:
        for phase in phases if stall else [None]:
            d, w = run(schedule, cycles, phase, stall, Scheduler(**settings))
            drops += d
            worst = max(worst, w)
    return drops, worst


def fast_among_slow(cycles, interval, slow=8):
    """One fast carrier and a few slow ones at one beat per 40 cycles."""
    return [(0, 0, interval)] + [(c, 3 + 5 * c, 40) for c in range(1, slow + 1)]


def largest_holding_stall(schedules, cycles, phases, models, limit):
    for stall in [48, 32, 16, 8, 4, 2, 1, 0]:
        if stall < limit and all(worst_case(s, cycles, stall, phases, models)[0] == 0 for s in schedules):
            return stall
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=6)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--stall", type=int, default=STALL)
    args = parser.parse_args()
    cycles = args.frames * FRAME
    models = [
        dict(pick_position=0),
        dict(pick_position=24),
        dict(pick_position=0, free_delay=4, stall_extra=4),
    ]
    phases = [0, 576, 1152, 1728]
    failed = False
    print(f"contract check: {cycles} cycles, stall of {args.stall} cycles once per {FRAME}, "
          f"{len(models)} scheduler timings, {len(phases)} stall phases")
    print(f"  {'case':42s} {'fill':>4s} {'drops':>5s} {'beats':>5s} {'slip':>4s}  verdict")
    for name, maker, inside in CASES:
        if maker is None:
            variants = [equal_random(cycles, seed) for seed in range(args.seeds)]
        else:
            variants = [maker(cycles)]
        schedules = []
        slip = 0
        peak = 0
        for streams in variants:
            schedule, s = place(streams, cycles)
            schedules.append(schedule)
            slip = max(slip, s)
            peak = max(peak, check_window(schedule, cycles))
        drops = 0
        worst = 0
        for schedule in schedules:
            d, w = worst_case(schedule, cycles, args.stall, phases, models)
            drops += d
            worst = max(worst, w)
        verdict = "holds"
        if drops:
            failed = failed or inside
            holding = largest_holding_stall(schedules, cycles, phases, models, args.stall)
            verdict = "FAILS, " + ("no stall holds" if holding is None else f"largest stall that holds {holding}")
        if not inside:
            verdict += " (outside the contract)"
        print(f"  {name:42s} {worst:4d} {drops:5d} {peak:5d} {slip:4d}  {verdict}")

    # rates that hold for one fast carrier
    print("largest rates that hold:")
    for interval in [9 / 8, 2, 3, 3.5, 4]:
        schedule, _ = place(single_full(cycles, interval), cycles)
        drops, worst = worst_case(schedule, cycles, args.stall, phases, models)
        print(f"  one carrier alone, one beat per {interval:5.3f} cycles, stall {args.stall}: fill {worst}, drops {drops}")
    for share in [9, 12, 16, 24]:
        schedule, _ = place(fast_share(cycles, share), cycles)
        quiet = worst_case(schedule, cycles, 0, phases, models)
        stalled = worst_case(schedule, cycles, args.stall, phases, models)
        print(f"  one carrier at 1/{share} of the beats, 63 slow: fill {quiet[1]}, drops {quiet[0]} "
              f"without stall; fill {stalled[1]}, drops {stalled[0]} with stall {args.stall}")
    for interval in [2, 2.5, 3, 4, 5, 6]:
        schedule, _ = place(fast_among_slow(cycles, interval), cycles)
        quiet = worst_case(schedule, cycles, 0, phases, models)
        stalled = worst_case(schedule, cycles, args.stall, phases, models)
        print(f"  one carrier at one beat per {interval} cycles, 8 at one per 40: fill {quiet[1]}, "
              f"drops {quiet[0]} without stall; fill {stalled[1]}, drops {stalled[0]} with stall {args.stall}")
    print("contract check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
