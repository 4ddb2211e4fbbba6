#!/usr/bin/env python3
"""Compare the scheduler model with an RTL trace, cycle by cycle."""

import argparse
import sys

from str_model import Scheduler

# The core reset leaves its synchronizer two edges after rst_n rises, and the
# tick counter starts then.
RESET_EDGES = 2


def read_trace(path):
    rows = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 10:
                raise ValueError(f"{path}:{number}: expected 10 fields, found {len(fields)}")
            rows.append([int(f) for f in fields])
    if not rows:
        raise ValueError(f"{path}: no trace lines")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--show", type=int, default=10, help="mismatches to print")
    parser.add_argument("--claim-position", type=int, default=None, help="pick position of the model")
    parser.add_argument("--release-1.1", dest="release11", action="store_true",
                        help="model release 1.1: slots freed per burst, most unclaimed first, pick at 20")
    args = parser.parse_args()
    try:
        rows = read_trace(args.trace)
    except (OSError, ValueError) as error:
        print(f"trace-check: {error}")
        print("trace-check: FAILED")
        return 1

    # replay the port beats and the branch's advance of every cycle
    settings = dict(claim_position=20, release=False, rule="unclaimed") if args.release11 else {}
    if args.claim_position is not None:
        settings["claim_position"] = args.claim_position
    model = Scheduler(**settings)
    model.time = -RESET_EDGES & 0x3FFF
    first = rows[0][0]
    rtl_claims = []
    rtl_reads = []
    late_stops = 0
    for k, (edge, valid, config, carrier, ready, claim_valid, claim_carrier, read, read_carrier, advance) in enumerate(rows):
        cycle = edge - first
        if claim_valid:
            rtl_claims.append((cycle - 1, claim_carrier))
        if read:
            rtl_reads.append((cycle, read_carrier))
        if k and not advance and rows[k - 1][4] and (model.current_valid or model.issue_valid):
            late_stops += 1
        model.step(carrier if valid and not config else None, bool(advance))
        if k < RESET_EDGES:
            model.time = 0

    # compare picks and reads
    failed = False
    for name, rtl, ours in (("picks", rtl_claims, model.picks), ("reads", rtl_reads, model.reads)):
        same = rtl == ours
        print(f"trace-check: {len(rtl)} {name} in the RTL, {len(ours)} in the model, "
              + ("equal in every cycle" if same else "DIFFERENT"))
        if not same:
            failed = True
            shown = 0
            for index in range(max(len(rtl), len(ours))):
                left = rtl[index] if index < len(rtl) else None
                right = ours[index] if index < len(ours) else None
                if left != right:
                    print(f"  {name} {index}: RTL {left}, model {right}")
                    shown += 1
                    if shown >= args.show:
                        break
    drops = sum(model.drops)
    print(f"trace-check: {len(rows)} cycles, {sum(1 for r in rows if r[1] and not r[2])} samples, "
          f"{drops} drops and a peak fill of {max(model.max_stored)} in the model")
    print(f"trace-check: {late_stops} cycles in which the branch stopped with out_ready high in the "
          f"cycle before and work in the branch")
    if not rtl_claims or not rtl_reads:
        print("trace-check: the trace holds no picks or no reads")
        failed = True
    print("trace-check: " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
