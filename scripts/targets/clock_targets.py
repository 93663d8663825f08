#!/usr/bin/env python3
"""Clock insertion delay and skew of one level, from the arrivals of its flat sessions."""

import argparse
import sys

from target_common import CLOCK_LIMITS, CannotRun, clock_limits, listed_pins, read_arrivals, read_schedule, read_session


def judge(stems, corners, level, schedule_path):
    entries = [entry for entry in read_schedule(schedule_path).get("offset", []) if entry["level"] == level]
    failures = 0
    seen = set()
    for stem in stems:
        session = read_session(stem)
        if session["level"] != level:
            raise CannotRun(f"{session['report']} is of {session['level']}, not {level}")
        if session["mode"] != "func":
            raise CannotRun(f"{session['report']} is of mode {session['mode']}; clock targets are judged in func")
        corner = session["corner"]
        seen.add(corner)
        arrivals = read_arrivals(stem, session)
        for clock in sorted(arrivals):
            pins = arrivals[clock]
            limits = clock_limits(clock)
            insertion = max(pins, key=lambda item: item[2])
            listed = listed_pins(entries, clock, pins)
            balanced = [item for item in pins if item[0] not in listed]
            if not balanced:
                raise CannotRun(f"{clock} at {corner}: every register is listed in the schedule")
            earliest = min(balanced, key=lambda item: item[2])
            latest = max(balanced, key=lambda item: item[2])
            skew = latest[2] - earliest[2]
            text = (f"clock_targets {level} {corner} {clock}: insertion {insertion[2]:.1f} ps at {insertion[0]}, "
                    f"skew {skew:.1f} ps over {len(balanced)} registers ({len(listed)} scheduled left out), "
                    f"{earliest[0]} to {latest[0]}")
            if limits is None:
                print(f"{text}: no target")
                continue
            missed = insertion[2] > limits[0] or skew > limits[1]
            failures += missed
            print(f"{text}, limits {limits[0]:.0f} and {limits[1]:.0f} ps: {'FAIL' if missed else 'pass'}")
        for pattern, _, _ in CLOCK_LIMITS:
            if not any(pattern.fullmatch(clock) for clock in arrivals):
                raise CannotRun(f"{session['report']}: no clock named like {pattern.pattern}")
    for corner in corners:
        if corner not in seen:
            raise CannotRun(f"no func session of {level} at corner {corner}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="func session stems (STEM.rpt, STEM.arrivals.csv)")
    arguments = parser.parse_args()
    try:
        failures = judge(arguments.sessions, arguments.corners, arguments.level, arguments.schedule)
    except CannotRun as error:
        print(f"clock_targets {arguments.level}: cannot run: {error}")
        return 2
    print(f"clock_targets {arguments.level}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
