#!/usr/bin/env python3
"""Judge the flat timing sessions of one level: setup and hold in every mode and corner."""

import argparse
import sys

from target_common import CannotRun, read_session


def judge(stems, modes, corners, level):
    failures = 0
    seen = {}
    for stem in stems:
        session = read_session(stem)
        if session["level"] != level:
            raise CannotRun(f"{session['report']} is of {session['level']}, not {level}")
        key = (session["mode"], session["corner"])
        if key in seen:
            raise CannotRun(f"{session['report']} repeats {key[0]} {key[1]}, already in {seen[key]}")
        seen[key] = session["report"]
        tag = " (trial, level without parasitics)" if session["trial"] else ""
        for note in session["notes"]:
            print(f"flat_timing {level} {key[0]} {key[1]}: note: {note}")
        if not session["trial"] and session["unannotated_loaded"]:
            failures += 1
            print(f"flat_timing {level} {key[0]} {key[1]} parasitics: {session['unannotated_loaded']} loaded nets "
                  f"without parasitics, first {session['unannotated'][0]}: FAIL")
        for check in ("setup", "hold"):
            figures = session[check]
            missed = figures["wns"] < 0 or figures["tns"] < 0 or figures["failing"] > 0
            failures += missed
            worst = session["paths"][check]["list"]
            where = f", worst {worst[0][1]} to {worst[0][2]}" if worst else ""
            print(f"flat_timing {level} {key[0]} {key[1]} {check}: WNS {figures['wns']:+.1f} ps, "
                  f"TNS {figures['tns']:.1f} ps, {figures['failing']} failing endpoints{where}{tag}: "
                  f"{'FAIL' if missed else 'pass'}")
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in seen:
                raise CannotRun(f"no session of {level} in mode {mode} at corner {corner}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="session stems (STEM.rpt)")
    arguments = parser.parse_args()
    try:
        failures = judge(arguments.sessions, arguments.modes, arguments.corners, arguments.level)
    except CannotRun as error:
        print(f"flat_timing {arguments.level}: cannot run: {error}")
        return 2
    print(f"flat_timing {arguments.level}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
