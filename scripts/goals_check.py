#!/usr/bin/env python3
"""Release goals that sign-off does not report as figures, read from the own checks' reports."""

import argparse
import re
import sys
import tomllib

from listed_runs import PASSING, judge, read_rows


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Corner sections of a report that holds both corners
def corner_sections(text, title):
    sections = {}
    for match in re.finditer(rf"^{title} at (\w+)\n(.*?)^{title} at \1: (PASS|FAIL)", text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


# Transmit rows: lane, edge, then the SDC setup and hold slack as "a/ b" before the result
TRANSMIT_ROW = re.compile(r"^(tx\d)\s+(rise|fall)\s.*\s(-?[\d.]+)/\s*(-?[\d.]+)\s+(ok|MISS)\s*$", re.M)
RECEIVE_ROW = re.compile(r"^(rx\d)\s+(rise|fall)\s+\d+\s+(-?[\d.]+)\s+\S+\s+(-?[\d.]+)\s+\S+\s+(ok|MISS)\s*$", re.M)


def lane_figures(path):
    sections = corner_sections(read(path), "lane timing")
    figures = {}
    for corner, body in sections.items():
        transmit = {}
        for lane, edge, setup, hold, _ in TRANSMIT_ROW.findall(body):
            transmit.setdefault(lane, []).append((float(setup) + float(hold), edge, float(setup), float(hold)))
        receive = {}
        for lane, edge, setup, hold, _ in RECEIVE_ROW.findall(body):
            receive.setdefault(lane, []).append((edge, float(setup), float(hold)))
        if sorted(transmit) != ["tx0", "tx1"] or any(len(rows) != 2 for rows in transmit.values()):
            raise Unreadable(f"{path}: the transmit rows at {corner} are not two edges of tx0 and tx1")
        if sorted(receive) != ["rx0", "rx1"] or any(len(rows) != 2 for rows in receive.values()):
            raise Unreadable(f"{path}: the receive rows at {corner} are not two edges of rx0 and rx1")
        figures[corner] = (transmit, receive)
    return figures


def core_skew(path):
    match = re.search(r"^core_clk\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s", read(path), re.M)
    if not match:
        raise Unreadable(f"{path}: no core_clk row")
    return float(match.group(1))


# Global routing overflow after repair: the sum of the edges' congestion
def overflow(path):
    text = read(path)
    values = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
    entries = text.count("violation type:")
    if len(values) != entries:
        raise Unreadable(f"{path}: {entries} entries but {len(values)} congestion figures")
    return sum(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--goals", required=True, help="TOML file of the goals")
    parser.add_argument("--lane-report", required=True, help="lane timing report at SS and FF")
    parser.add_argument("--clock-report", required=True, help="clock check report at SS")
    parser.add_argument("--congestion", required=True, help="congestion report of global routing after repair")
    parser.add_argument("--pending", help="pending list, whose rows keyed goals_NAME are listed misses")
    args = parser.parse_args()

    results = []
    try:
        with open(args.goals, "rb") as source:
            goals = tomllib.load(source)
        lanes = lane_figures(args.lane_report)
        for corner in ("SS", "FF"):
            if corner not in lanes:
                raise Unreadable(f"{args.lane_report}: no complete section at {corner}")

        # Transmit: SDC setup plus hold at SS on each lane's worse edge
        transmit, _ = lanes["SS"]
        for lane, least in goals["transmit_window_ps"].items():
            total, edge, setup, hold = min(transmit[lane])
            results.append((f"goals_{lane}_window", f"{lane} setup plus hold at SS, {edge} edge",
                            f"{setup:.1f} + {hold:.1f} = {total:.1f} ps", f"at least {least} ps", total >= least))

        # Receive: setup and hold on both edges at both corners
        least = goals["receive"]["slack_ps"]
        for corner in ("SS", "FF"):
            _, receive = lanes[corner]
            for lane in ("rx0", "rx1"):
                setup = min(row[1] for row in receive[lane])
                hold = min(row[2] for row in receive[lane])
                results.append((f"goals_{lane}_{corner}", f"{lane} capture at {corner}",
                                f"setup {setup:.1f} ps, hold {hold:.1f} ps", f"each at least {least} ps",
                                min(setup, hold) >= least))

        skew = core_skew(args.clock_report)
        limit = goals["clock"]["core_skew_ss_ps"]
        results.append(("goals_core_skew", "core_clk skew at SS", f"{skew:.1f} ps", f"at most {limit} ps", skew <= limit))

        tracks = overflow(args.congestion)
        limit = goals["routing"]["overflow_tracks"]
        results.append(("goals_overflow", "global routing overflow after repair", f"{tracks} tracks", f"at most {limit}",
                        tracks <= limit))
    except (Unreadable, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"goals: FAIL, {error}")
        return 1

    # A listed goal must keep missing: one that is met fails until its row comes off.
    rows, errors = read_rows(args.pending, "goals_") if args.pending else ({}, [])
    failures = len(errors)
    for error in errors:
        print(f"goals: {error}")
    listed = 0
    for key, name, measured, goal, ok in results:
        verdict = judge(key, ok, rows)
        failures += verdict not in PASSING
        listed += verdict == "listed"
        print(f"  {name:44s} {measured:32s} {goal:24s} {verdict if verdict in PASSING else verdict + ': FAIL'}")
    unknown = sorted(set(rows) - {key for key, *_ in results})
    for key in unknown:
        print(f"goals: the pending row {key} names no goal")
    failures += len(unknown)
    print(f"goals: {'PASS' if failures == 0 else f'FAIL ({failures} failures)'}"
          + (f", {listed} listed misses" if listed else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
