#!/usr/bin/env python3
"""Verdict of a set of bench runs against the listed misses of the pending list."""

import argparse
import sys

PASS = "BENCH PASS"
FAIL = "BENCH FAIL"


def read_verdicts(path):
    runs = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split(" ", 2)
            if len(fields) < 2 or not fields[0]:
                raise ValueError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            seconds = float(fields[1])
            runs.append((fields[0], seconds, fields[2].strip() if len(fields) == 3 else ""))
    return runs


# Rows keyed with the prefix, each key followed by its reason. A missing list has no rows.
def read_rows(path, prefix):
    rows = {}
    errors = []
    try:
        source = open(path)
    except FileNotFoundError:
        return rows, errors
    with source:
        for line in source:
            fields = line.split(None, 1)
            if not fields or not fields[0].startswith(prefix):
                continue
            key = fields[0]
            reason = fields[1].strip() if len(fields) == 2 else ""
            if key in rows:
                errors.append(f"{key} has more than one row in {path}")
            rows[key] = reason
    return rows, errors


# An item of an own check against the listed misses. Only "ok" and "listed" pass: a listed item must
# keep missing, so one that is met fails until its row comes off, and a row must give its reason.
def judge(key, met, rows):
    if key not in rows:
        return "ok" if met else "miss"
    if not rows[key]:
        return "listed without a reason"
    return "listed but met" if met else "listed"


PASSING = ("ok", "listed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True, help="pending list")
    parser.add_argument("--prefix", required=True, help="key of a run's row, less the run name")
    parser.add_argument("--name", required=True, help="target name for the report lines")
    parser.add_argument("verdicts", help="one line per run: name, seconds and the log's verdict")
    args = parser.parse_args()

    try:
        runs = read_verdicts(args.verdicts)
        rows, errors = read_rows(args.pending, args.prefix)
    except (OSError, ValueError) as error:
        print(f"{args.name}: FAIL, {error}")
        return 1
    if not runs:
        errors.append(f"no run verdicts in {args.verdicts}")

    failed = bool(errors)
    listed = []
    for run, seconds, verdict in runs:
        key = args.prefix + run
        note = ""
        # A run that ended without a verdict is never a listed miss. A listed run must keep
        # failing, so one that passes fails the set until its row comes off.
        if verdict not in (PASS, FAIL):
            note = ", FAIL"
            failed = True
        elif key in rows and not rows[key]:
            note = f", FAIL: its row in {args.pending} gives no reason"
            failed = True
        elif key in rows and verdict == PASS:
            note = f", FAIL: listed in {args.pending}, so its row must come off"
            failed = True
        elif key in rows:
            note = ", listed miss"
            listed.append(run)
        elif verdict == FAIL:
            note = ", not listed"
            failed = True
        print(f"{run:<18} {seconds:6.2f} s  {verdict or 'no verdict'}{note}")

    names = {run for run, _, _ in runs}
    for key in sorted(rows):
        if key[len(args.prefix):] in names:
            continue
        print(f"{args.name}: {key} is listed in {args.pending}, but its run is not in this set")
        if not rows[key]:
            errors.append(f"the row of {key} in {args.pending} gives no reason")
            failed = True
    for error in errors:
        print(f"{args.name}: FAIL, {error}")
    print(f"{args.name}: listed misses: {' '.join(listed) if listed else 'none'}")
    print(f"{args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
