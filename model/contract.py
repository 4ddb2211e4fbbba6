#!/usr/bin/env python3
"""Traffic contract check on the scheduler model."""

import argparse
import os
import re
import random
import sys
from multiprocessing import Pool

from str_model import CARRIERS, Scheduler, advance_from_ready

FRAME = 2304
STALL = 64
PHASES = [0, 576, 1152, 1728]
PHASE_STEP = 64
FAST = 9
SLOW = 18

# A coefficient row's last word holds the branch in the cycle after it is
# taken at the port, when it meets a row that is not yet written.
ROW_HOLD_DELAY = 1

# Release 1.1's scheduler at register level: slots freed per burst, most
# unclaimed first, pick from position 20. Its picks and reads equal the 1.1
# RTL's cycle by cycle (trace_check.py --release-1.1).
RELEASE_11 = dict(claim_position=20, release=False, rule="unclaimed")

# The pick order of releases 1.2 to 1.4, in which a carrier with 48 unclaimed samples went before
# every deadline
RELEASE_14 = dict(rule="urgent")


def place(streams, cycles):
    """Turn (carrier, start, interval) streams into an 8-in-9 beat schedule.

    Each beat goes to the first free slot at or after its ideal time, and the
    largest slip from the ideal time is returned with the schedule.
    """
    wanted = []
    for stream in streams:
        carrier, start, interval = stream[:3]
        count = stream[3] if len(stream) > 3 else None
        k = 0
        while count is None or k < count:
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


def window_peak(schedule, cycles):
    """Largest number of beats in any window of 2,304 cycles."""
    beats = [0] * (cycles + 1)
    for t in schedule:
        beats[t + 1] = 1
    for t in range(cycles):
        beats[t + 1] += beats[t]
    return max(beats[t + FRAME] - beats[t] for t in range(cycles - FRAME + 1))


def ready_pattern(cycles, phase, stall):
    if phase is None or stall == 0:
        return [True] * cycles
    return [not (phase <= t % FRAME < phase + stall) for t in range(cycles)]


def hold_for_rows(advance, schedule, cycles, spacing):
    """Put a one-word coefficient row on every free beat that comes at least
    spacing cycles after the last row, and hold the branch for one cycle after
    each, as the worst case of a row that meets a row not yet written or waits
    for its last age. A hold in a cycle that is already stopped costs nothing,
    because the waiting row is then written without a read."""
    last = -spacing
    for t in range(cycles - ROW_HOLD_DELAY):
        if t in schedule or t - last < spacing:
            continue
        last = t
        advance[t + ROW_HOLD_DELAY] = False


def burst_cycles(reads):
    """Most cycles that a burst took from its first read to its 32nd."""
    most = 0
    position = 0
    first = 0
    for cycle, _ in reads:
        if position == 0:
            first = cycle
        position += 1
        if position == 32:
            most = max(most, cycle - first + 1)
            position = 0
    return most


def run_one(schedule, cycles, phase, stall, release, row_spacing=0):
    """Drops, peak fill and longest burst of one run."""
    ready = ready_pattern(cycles, phase, stall)
    model = Scheduler(**{"1.1": RELEASE_11, "1.4": RELEASE_14}.get(release, {}))
    advance = advance_from_ready(ready)
    if row_spacing:
        hold_for_rows(advance, schedule, cycles, row_spacing)
    for t in range(cycles):
        model.step(schedule.get(t), advance[t])
    return sum(model.drops), max(model.max_stored), burst_cycles(model.reads)


def run_job(job):
    return run_one(*job)


def run_all(pool, schedules, cycles, stall, release, phases=PHASES, row_spacing=0):
    """Total drops, peak fill and longest burst over schedules and stall phases."""
    jobs = [(s, cycles, p, stall, release, row_spacing) for s in schedules for p in (phases if stall else [None])]
    results = pool.map(run_job, jobs)
    return sum(r[0] for r in results), max(r[1] for r in results), max(r[2] for r in results)


# traffic

def together(carriers, interval, spread=None, seed=None):
    """Equal carriers that reach 32 samples within one interval of each other."""
    rng = random.Random(seed)
    streams = []
    for k, c in enumerate(carriers):
        start = k if seed is None else rng.uniform(0, spread or interval)
        streams.append((c, start, interval))
    return streams


def scattered(carriers, interval, seed):
    rng = random.Random(seed)
    return [(c, rng.uniform(0, 32 * interval), interval) for c in carriers]


def fast_among_slow(interval):
    """One carrier at one sample per interval, 63 slow ones that fill together
    and take the rest of the 8-in-9 input."""
    slow = (CARRIERS - 1) / (8 / 9 - 1 / interval)
    streams = [(0, 0, interval)]
    for c in range(1, CARRIERS):
        streams.append((c, c * slow / (CARRIERS - 1), slow))
    return streams


def fast_among_very_slow(fast, slow_count, seed=None):
    """Carriers at 1/18 with slow ones at one sample in 530 cycles that fill
    together, whose half takes longer than the tick counter's period."""
    rng = random.Random(seed)
    streams = [(c, rng.uniform(0, 18 * 32) if seed is not None else c, SLOW) for c in range(fast)]
    for c in range(fast, fast + slow_count):
        streams.append((c, c, 530))
    return streams


def fast_among_capped(seed):
    """Carriers 0 to 11 at 1/18 and 52 slow ones at 1/300 that fill together."""
    rng = random.Random(seed)
    streams = [(c, rng.uniform(0, 18 * 32), SLOW) for c in range(12)]
    for c in range(12, CARRIERS):
        streams.append((c, 2000 + 3 * c, 300))
    return streams


def paused(fast_interval, stop, slow):
    """One carrier that stops after some samples for 3,000 cycles, among 63
    slow ones that fill together."""
    streams = [(0, 0, fast_interval, stop), (0, stop * fast_interval + 3000, fast_interval)]
    for c in range(1, CARRIERS):
        streams.append((c, 1000 + c * slow / (CARRIERS - 1), slow))
    return streams


def fast_and_slow_slots():
    """Carriers 0, 4, ... 44 at 1/18 and 2, 6, ... 62 at 1/72 on fixed slots
    of the 8-in-9 input, every usable slot taken."""
    slots = [t for t in range(18) if t % 9 != 8]
    streams = [(4 * j, slots[j], SLOW) for j in range(12)]
    for i in range(16):
        streams.append((4 * i + 2, slots[12 + i % 4] + 18 * (i // 4), 72))
    return streams


def slow_wave(fast, slow_slots, slow_interval, fast18=()):
    """Measured carriers on fixed offsets (one sample in 9, or in 18) and slow carriers without a
    measured deadline on fixed slots of their interval, all from cycle 0, so that the slow ones fill
    their halves in one wave."""
    streams = [(c, offset, FAST) for c, offset in enumerate(fast)]
    streams += [(len(fast) + c, offset, SLOW) for c, offset in enumerate(fast18)]
    first = len(fast) + len(fast18)
    streams += [(first + c, slot, slow_interval) for c, slot in enumerate(slow_slots)]
    return streams


def wave_at_144():
    """Carriers 0 to 3 at 1/9 on cycles 9n + k, and 4 to 59 at 1/144 on slots 9k + 4 to 9k + 7."""
    return slow_wave(range(4), [9 * k + j for k in range(14) for j in (4, 5, 6, 7)], 144)


def random_wave(seed):
    """4 carriers at 1/9 on distinct offsets and 56 at 1/144 on random free slots of their interval."""
    rng = random.Random(seed)
    fast = rng.sample(range(8), 4)
    free = [t for t in range(144) if t % 9 not in fast and t % 9 != 8]
    rng.shuffle(free)
    return slow_wave(fast, free[:56], 144)


# 3 carriers at 1/9, 2 at 1/18 and 59 at 1/162 on these slots, whose wave met the stall
WAVE_162_SLOTS = [11, 118, 65, 23, 104, 140, 83, 2, 155, 148, 122, 91, 73, 119, 31, 94, 82, 55, 14, 22, 32, 112,
                  68, 130, 121, 56, 92, 28, 58, 50, 4, 1, 5, 127, 158, 64, 100, 136, 29, 46, 145, 49, 110, 77, 67,
                  47, 95, 10, 103, 131, 41, 20, 149, 128, 157, 76, 37, 154, 86]


def two_to_one(fast_even):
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


def random_mix(rng):
    """A mix inside the contract with the stall: 1 to 64 carriers, each at most
    one sample in 9 cycles (in 4 alone), together at most 8 in 9. Their halves
    fill together, or at random, or the slow ones fill in one wave."""
    count = rng.choice([1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64, rng.randint(1, 64)])
    carriers = rng.sample(range(CARRIERS), count)
    limit = 4 if count == 1 else FAST
    weights = [rng.choice([1.0, 1.0, rng.uniform(0.05, 1.0), rng.uniform(0.01, 0.2), rng.uniform(0.002, 0.02)])
               for _ in carriers]
    total = rng.choice([8 / 9, 8 / 9, rng.uniform(0.3, 8 / 9)])
    rates = [total * w / sum(weights) for w in weights]
    for _ in range(8):
        excess = sum(max(0.0, r - 1 / limit) for r in rates)
        rates = [min(r, 1 / limit) for r in rates]
        room = [c for c, r in enumerate(rates) if r < 1 / limit]
        if excess < 1e-12 or not room:
            break
        for c in room:
            rates[c] += excess / len(room)
    starts = rng.choice(["aligned", "random", "wave"])
    intervals = [1 / r for r in rates]
    fill = min(max(31 * i for i in intervals), 3 * FRAME)
    wave = rng.uniform(FRAME, 4 * FRAME)
    streams = []
    for c, interval in zip(carriers, intervals):
        start = rng.uniform(0, min(32 * interval, 3 * FRAME))
        if starts == "aligned" and fill - 31 * interval >= 0:
            start = fill - 31 * interval + rng.uniform(0, 32)
        if starts == "wave" and interval > 72:
            start = wave - 31 * interval + 3 * c
            while start < 0:
                start += 32 * interval
        streams.append((c, start, interval))
    aligned = starts
    return streams, aligned


# Cases inside the contract must hold; those outside show where it ends.
def cases(seeds, stall=STALL):
    """(name, schedules' streams, stall, inside the contract[, stall phase step, windows])"""
    quarter = [c for c in range(0, CARRIERS, 4)]
    return [
        ("16 carriers at 1/18, starting together", [together(quarter, SLOW)], stall, True),
        ("16 carriers at 1/18, random starts", [scattered(quarter, SLOW, s) for s in range(seeds)], stall, True),
        ("12 at 1/18 and 16 at 1/72 on fixed slots", [fast_and_slow_slots()], stall, True),
        ("64 carriers at 1/72, starting together", [together(range(CARRIERS), 72)], stall, True),
        ("64 carriers at 1/72, random starts", [scattered(range(CARRIERS), 72, s) for s in range(seeds)], stall, True),
        ("2:1 mix, 32nd samples aligned, fast even", [two_to_one(True)], stall, True),
        ("2:1 mix, 32nd samples aligned, fast 0-31", [two_to_one(False)], stall, True),
        ("8 carriers at 1/9, starting together", [together(range(8), FAST)], 0, True),
        ("8 carriers at 1/9, random starts", [scattered(range(8), FAST, s) for s in range(seeds)], 0, True),
        ("8 carriers at 1/9, starting together", [together(range(8), FAST)], stall, True),
        ("8 carriers at 1/9, random starts", [scattered(range(8), FAST, s) for s in range(seeds)], stall, True),
        ("1/9 among 63 slow that fill together", [fast_among_slow(FAST)], 0, True),
        ("1/9 among 63 slow that fill together", [fast_among_slow(FAST)], stall, True),
        ("1/18 among 20 or 63 at 1/530 together", [fast_among_very_slow(1, 20), fast_among_very_slow(1, 63)],
         0, True),
        ("8 at 1/18 among 56 at 1/530 together", [fast_among_very_slow(8, 56, s) for s in range(seeds)], 0, True),
        ("12 at 1/18 among 52 at 1/300 together", [fast_among_capped(s) for s in range(seeds)], stall, True),
        ("1/9 pausing 3,000 cycles, 63 at 1/81", [paused(FAST, n, 81) for n in (40, 48, 56)], stall, True),
        ("1/18 pausing 3,000 cycles, 63 at 1/75.6", [paused(SLOW, n, 75.6) for n in (40, 48, 56)], stall, True),
        ("4 at 1/9 and 56 at 1/144 in one wave", [wave_at_144()], stall, True, 8, 8),
        ("4 at 1/9 and 56 at 1/144 on random slots", [random_wave(s) for s in range(seeds)], stall, True, 32, 8),
        ("3 at 1/9, 2 at 1/18, 59 at 1/162 in a wave", [slow_wave((6, 7, 3), WAVE_162_SLOTS, 162, (0, 9))],
         stall, True, 32, 8),
        ("one carrier alone at 8 in 9", [[(0, 0, 9 / 8)]], 0, True),
        ("one carrier alone at 1/4", [[(0, 0, 4)]], stall, True),
        ("one carrier alone at 8 in 9", [[(0, 0, 9 / 8)]], stall, False),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=18)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--mixes", type=int, default=1000)
    parser.add_argument("--mix-frames", type=int, default=8)
    parser.add_argument("--release", choices=["current", "1.4", "1.1"], default="current",
                        help="the scheduler of this checkout, or the pick order of release 1.4 or 1.1")
    parser.add_argument("--only", default="", help="run the cases whose name matches this expression alone")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CONTRACT_JOBS", os.cpu_count() or 1)))
    parser.add_argument("--limits", action="store_true", help="also search the largest rates and stalls that hold")
    parser.add_argument("--stall", type=int, default=STALL, help="cycles of out_ready low in each window")
    parser.add_argument("--rows", type=int, default=0, metavar="CYCLES",
                        help="a one-word coefficient row on every free beat at least CYCLES after the last, "
                             "each holding the branch one cycle")
    args = parser.parse_args()
    cycles = args.frames * FRAME
    failed = False
    print(f"contract: release {args.release} scheduler model, {cycles} cycles, stall of {args.stall} cycles "
          f"once per {FRAME} at every phase in steps of {PHASE_STEP} (random mixes at {PHASES}), {args.jobs} jobs")
    if args.rows:
        print(f"contract: a one-word coefficient row on every free beat at least {args.rows} cycles after the last, "
              f"each holding the branch for one cycle")
    print(f"  {'case':44s} {'stall':>5s} {'fill':>4s} {'drops':>5s} {'beats':>5s} {'slip':>4s} {'burst':>5s}  verdict")
    with Pool(args.jobs) as pool:
        for name, variants, stall, inside, *sweep in cases(args.seeds, args.stall):
            if args.only and not re.search(args.only, name):
                continue
            phase_step, windows = sweep or (PHASE_STEP, args.frames)
            case_cycles = windows * FRAME
            schedules = []
            slip = 0
            peak = 0
            for streams in variants:
                schedule, s = place(streams, case_cycles)
                schedules.append(schedule)
                slip = max(slip, s)
                peak = max(peak, window_peak(schedule, case_cycles))
            drops, fill, burst = run_all(pool, schedules, case_cycles, stall, args.release,
                                         list(range(0, FRAME, phase_step)), args.rows)
            verdict = "holds" if drops == 0 else "FAILS"
            if drops and inside:
                failed = True
            # the burst bound is that of the full input rate
            if not stall and peak == 2048 and burst > 36:
                verdict += ", burst over 36 cycles"
                failed = True
            if not inside:
                verdict += " (outside the contract)"
            print(f"  {name:44s} {stall:5d} {fill:4d} {drops:5d} {peak:5d} {slip:4d} {burst:5d}  {verdict}", flush=True)

        # random mixes inside the contract, every stall phase
        rng = random.Random(12)
        mix_cycles = args.mix_frames * FRAME
        jobs = []
        labels = []
        for k in range(args.mixes):
            streams, aligned = random_mix(rng)
            schedule, _ = place(streams, mix_cycles)
            if window_peak(schedule, mix_cycles) > 2048:
                print(f"contract: mix {k} breaks the 8-in-9 rule, generator fault")
                return 1
            for phase in PHASES:
                jobs.append((schedule, mix_cycles, phase, args.stall, args.release, args.rows))
                labels.append((k, len(streams), aligned, phase))
        results = pool.map(run_job, jobs, chunksize=4)
        bad = [(labels[i], r) for i, r in enumerate(results) if r[0]]
        worst = max((r[1] for r in results), default=0)
        print(f"  random mixes: {args.mixes} mixes of 1 to 64 carriers over {mix_cycles} cycles, {len(jobs)} runs, "
              f"{len(bad)} with drops, worst fill {worst}")
        for (k, n, aligned, phase), (drops, fill, _) in bad[:10]:
            print(f"    mix {k}: {n} carriers, {aligned} starts, "
                  f"stall at {phase}: {drops} drops")
        if bad:
            failed = True

        if args.limits:
            print("limits:")
            for stall in [96, 80, 72, 64, 48, 0]:
                schedules = [place(together(range(8), FAST), cycles)[0]]
                schedules += [place(scattered(range(8), FAST, s), cycles)[0] for s in range(args.seeds)]
                drops, fill, _ = run_all(pool, schedules, cycles, stall, args.release, row_spacing=args.rows)
                print(f"  8 carriers at 1/9, stall {stall}: fill {fill}, drops {drops}", flush=True)
            for interval in [9, 6, 4.5, 3.5, 3, 2.5, 2, 1.5]:
                schedule = place(fast_among_slow(interval), cycles)[0]
                quiet = run_all(pool, [schedule], cycles, 0, args.release, row_spacing=args.rows)
                stalled = run_all(pool, [schedule], cycles, STALL, args.release, row_spacing=args.rows)
                print(f"  one carrier at 1/{interval} among 63 slow: fill {quiet[1]}, drops {quiet[0]} without "
                      f"stall; fill {stalled[1]}, drops {stalled[0]} with the stall", flush=True)

    print("contract: " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
