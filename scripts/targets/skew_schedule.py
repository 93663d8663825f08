#!/usr/bin/env python3
"""Hold the measured clock offsets of one level to its skew schedule."""

import argparse
import sys
from statistics import mean

from target_common import (OFFSET_LIMIT, CannotRun, clock_limits, instance_of, listed_pins, read_arrivals,
                           read_schedule, read_session)


def judge(stems, corners, level, schedule_path):
    schedule = read_schedule(schedule_path)
    tolerance = float(schedule["tolerance_ps"])
    entries = [entry for entry in schedule.get("offset", []) if entry["level"] == level]
    failures = 0
    seen = set()
    for stem in stems:
        session = read_session(stem)
        if session["level"] != level:
            raise CannotRun(f"{session['report']} is of {session['level']}, not {level}")
        if session["mode"] != "func":
            raise CannotRun(f"{session['report']} is of mode {session['mode']}; offsets are judged in func")
        corner = session["corner"]
        seen.add(corner)
        arrivals = read_arrivals(stem, session)
        listed_by_clock = {clock: listed_pins(entries, clock, pins) for clock, pins in arrivals.items()}

        # listed offsets
        if not entries:
            print(f"skew_schedule {level} {corner}: no offsets listed for this level")
        for entry in entries:
            pins = arrivals.get(entry["clock"])
            if pins is None:
                raise CannotRun(f"offset '{entry['name']}': clock {entry['clock']} is not in {session['report']}")
            listed = listed_by_clock[entry["clock"]]
            own = [item for item in pins if listed.get(item[0]) is entry]
            if not own:
                failures += 1
                print(f"skew_schedule {level} {corner} {entry['name']}: matches no {entry['master']} clock pin: FAIL")
                continue
            # every instance of the master must stand in some entry
            masters = {instance_of(item[0]) for item in pins if item[1] == entry["master"]}
            covered = {instance_of(item[0]) for item in own}
            covered_anywhere = {instance_of(pin) for pin, other in listed.items() if other["master"] == entry["master"]}
            if masters - covered_anywhere:
                failures += 1
                print(f"skew_schedule {level} {corner} {entry['name']}: {len(masters - covered_anywhere)} "
                      f"{entry['master']} instances are not listed, first {sorted(masters - covered_anywhere)[0]}: FAIL")
            found = {item[0] for item in own}
            absent = sorted(f"{instance}/{name}" for instance in covered for name in entry["pins"]
                            if f"{instance}/{name}" not in found)
            if absent:
                failures += 1
                print(f"skew_schedule {level} {corner} {entry['name']}: {len(absent)} listed pins have no register "
                      f"arrival of {entry['clock']}, first {absent[0]}: FAIL")
            reference = [item[2] for item in pins if item[0] not in listed and
                         any(pattern.fullmatch(instance_of(item[0])) for pattern in entry["reference_patterns"])]
            if not reference:
                raise CannotRun(f"offset '{entry['name']}': its reference matches no unlisted {entry['clock']} register")
            centre = mean(reference)
            for pin, _, late, _ in own:
                offset = late - centre
                problems = []
                if abs(offset) > OFFSET_LIMIT:
                    problems.append(f"over the {OFFSET_LIMIT:.0f} ps limit")
                if corner not in entry["measured_ps"]:
                    problems.append(f"no measured figure listed for {corner}")
                elif abs(offset - entry["measured_ps"][corner]) > tolerance:
                    problems.append(f"{entry['measured_ps'][corner]:+.1f} ps listed, tolerance {tolerance:.0f} ps")
                failures += bool(problems)
                print(f"skew_schedule {level} {corner} {entry['name']} {pin}: offset {offset:+.1f} ps against "
                      f"{len(reference)} reference registers (planned {entry['planned_ps']:+.0f} ps)"
                      f"{', ' + ', '.join(problems) if problems else ''}: {'FAIL' if problems else 'pass'}")

        # unlisted registers
        for clock in sorted(arrivals):
            limits = clock_limits(clock)
            if limits is None:
                continue
            balanced = sorted((item for item in arrivals[clock] if item[0] not in listed_by_clock[clock]),
                              key=lambda item: item[2])
            if not balanced:
                raise CannotRun(f"{clock} at {corner}: no unlisted register")
            skew = balanced[-1][2] - balanced[0][2]
            missed = skew > limits[1]
            failures += missed
            outside = ""
            if missed:
                late = [item for item in balanced if item[2] > balanced[0][2] + limits[1]]
                outside = f", {len(late)} registers later than the earliest by more than the limit, first {late[0][0]}"
            print(f"skew_schedule {level} {corner} {clock}: unlisted registers spread {skew:.1f} ps "
                  f"(limit {limits[1]:.0f} ps){outside}: {'FAIL' if missed else 'pass'}")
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
        print(f"skew_schedule {arguments.level}: cannot run: {error}")
        return 2
    print(f"skew_schedule {arguments.level}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
