#!/usr/bin/env python3
"""Compare the top's timing at every partition pin with the partitions as their views and flat."""

import argparse
import csv
import re
import sys

from target_common import CannotRun, name_pattern, parse_float, read_text

FORMS = ("views", "flat")

# pin classes: label, direction, pin names, checks compared
# The resets and the scan ports carry only a bound in the functional mode, and
# its slack is the setup side. Clock pins and scan_en are counted, not compared.
PIN_CLASSES = [
    ("bc_*, grant", "input", ["bc_*", "grant"], ["setup", "hold"]),
    ("out_*, win_free, stg_push, rx_drop, rx_in_reset", "output",
     ["out_*", "win_free", "stg_push", "rx_drop", "rx_in_reset"], ["setup", "hold"]),
    ("mac_*", "input", ["mac_*"], ["setup", "hold"]),
    ("core_rst_n, rx_rst_n", "input", ["core_rst_n", "rx_rst_n"], ["maximum delay"]),
    ("scan_in", "input", ["scan_in"], ["maximum delay"]),
    ("scan_out", "output", ["scan_out"], ["maximum delay"]),
    ("core_clk, rx_clk", "input", ["core_clk", "rx_clk"], []),
    ("scan_en", "input", ["scan_en"], []),
]
PIN_PATTERNS = {label: [name_pattern(glob) for glob in globs] for label, _, globs, _ in PIN_CLASSES}

SLACK_COLUMN = {"setup": 1, "hold": 2, "maximum delay": 1}


def signed(value, digits=1):
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def pin_class(pin, direction, where):
    base = re.sub(r"\[\d+\]$", "", pin.split("/", 1)[-1])
    for entry in PIN_CLASSES:
        if entry[1] == direction and any(pattern.fullmatch(base) for pattern in PIN_PATTERNS[entry[0]]):
            return entry
    raise CannotRun(f"{where}: {direction} pin {pin} is in no pin class")


def read_session(stem):
    report_path = f"{stem}.rpt"
    lines = read_text(report_path).splitlines()
    if not lines or lines[-1].strip() != "complete":
        raise CannotRun(f"{report_path} is incomplete (no closing line), so its session did not finish")
    session = {"report": report_path, "worst": {}}
    for number, line in enumerate(lines, 1):
        where = f"{report_path}:{number}"
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("level", "form", "corner") and len(words) == 2:
            session[key] = words[1]
        elif key in ("partitions", "unannotated_drivers", "pins") and len(words) == 2:
            session[key] = int(parse_float(words[1], where))
        elif key in ("setup", "hold") and len(words) == 7 and words[1::2] == ["wns", "tns", "failing"]:
            session[key] = parse_float(words[2], where)
        elif key == "worst" and len(words) == 5 and words[1] in ("setup", "hold"):
            session["worst"][words[1]] = (parse_float(words[2], where), words[3], words[4])
        elif key == "complete" and number == len(lines):
            pass
        else:
            raise CannotRun(f"{where}: line not understood: {line[:80]}")
    for key in ("level", "form", "corner", "partitions", "unannotated_drivers", "setup", "hold", "pins"):
        if key not in session:
            raise CannotRun(f"{report_path}: no '{key}' line")
    if session["form"] not in FORMS:
        raise CannotRun(f"{report_path}: form {session['form']} is neither views nor flat")
    session["pins_table"] = read_pins(f"{stem}.pins.csv", session["pins"])
    return session


def slack(text, where):
    return None if text == "INF" else parse_float(text, where)


def read_pins(path, count):
    """{(partition pin, top pin): (class, setup, hold)}, None for a slack that is not timed."""
    pins = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"{path} cannot be read ({error.strerror})")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["partition", "pin", "direction", "top_pin", "setup", "hold"]:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            where = f"{path}:{number}"
            if len(row) != 6:
                raise CannotRun(f"{where}: {len(row)} fields, 6 expected")
            partition, pin, direction, top_pin, setup, hold = row
            if not pin.startswith(partition + "/"):
                raise CannotRun(f"{where}: pin {pin} is not of partition {partition}")
            entry = pin_class(pin, direction, where)
            if top_pin == "none":
                if setup != "none" or hold != "none":
                    raise CannotRun(f"{where}: a pin without a top cell has slacks")
                figures = (entry, None, None)
            else:
                figures = (entry, slack(setup, where), slack(hold, where))
            if (pin, top_pin) in pins:
                raise CannotRun(f"{where}: {pin} at {top_pin} is listed twice")
            pins[(pin, top_pin)] = figures
    if len(pins) != count:
        raise CannotRun(f"{path}: the report counts {count} pins, the table lists {len(pins)}")
    return pins


def compare(corner, views, flat, level):
    if views["pins_table"].keys() != flat["pins_table"].keys():
        missing = sorted(views["pins_table"].keys() ^ flat["pins_table"].keys())
        raise CannotRun(f"the {corner} sessions list different pins, first {missing[0][0]} at {missing[0][1]}")
    if views["partitions"] != flat["partitions"]:
        raise CannotRun(f"the {corner} sessions have {views['partitions']} and {flat['partitions']} partitions")

    for check in ("setup", "hold"):
        worst = []
        for session in (views, flat):
            path = session["worst"].get(check)
            start = f" ({path[1]} to {path[2]})" if path else ""
            worst.append(f"{session['form']} {signed(session[check], 2)} ps{start}")
        print(f"view_accuracy {level} {corner} worst {check}: {', '.join(worst)}")
    print(f"view_accuracy {level} {corner} unannotated drivers: views {views['unannotated_drivers']}, "
          f"flat {flat['unannotated_drivers']}")

    for entry in PIN_CLASSES:
        label, _, _, checks = entry
        keys = [key for key, figures in flat["pins_table"].items() if figures[0] is entry]
        if not keys:
            raise CannotRun(f"the pin class {label} matches no pin")
        unconnected = sum(1 for pin, top_pin in keys if top_pin == "none")
        if not checks:
            print(f"view_accuracy {level} {corner} {label}: {len(keys)} top pins, not compared")
            continue
        for check in checks:
            column = SLACK_COLUMN[check]
            differences = []
            untimed = 0
            one_sided = []
            for key in keys:
                if key[1] == "none":
                    continue
                view_slack = views["pins_table"][key][column]
                flat_slack = flat["pins_table"][key][column]
                if view_slack is None and flat_slack is None:
                    untimed += 1
                elif view_slack is None or flat_slack is None:
                    one_sided.append(key)
                else:
                    differences.append((flat_slack - view_slack, key, view_slack, flat_slack))
            if not differences:
                raise CannotRun(f"{corner} {label} {check}: no top pin is timed in both forms")
            low = min(differences)
            high = max(differences)
            largest = max(differences, key=lambda difference: abs(difference[0]))
            notes = [f"{count} {what}" for count, what in ((untimed, "untimed"), (unconnected, "without a top cell"),
                                                          (len(one_sided), "timed in one form only")) if count]
            extra = f" ({', '.join(notes)})" if notes else ""
            first = f", first timed in one form {one_sided[0][0]} at {one_sided[0][1]}" if one_sided else ""
            print(f"view_accuracy {level} {corner} {label} {check}: flat less views {signed(low[0])} to "
                  f"{signed(high[0])} ps at {len(differences)} top pins{extra}, largest {signed(largest[0])} at "
                  f"{largest[1][0]} ({largest[1][1]}, views {signed(largest[2])}, flat {signed(largest[3])}){first}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="session stems (STEM.rpt, STEM.pins.csv)")
    arguments = parser.parse_args()
    try:
        sessions = {}
        for stem in arguments.sessions:
            session = read_session(stem)
            if session["level"] != arguments.level:
                raise CannotRun(f"{session['report']} is of {session['level']}, not {arguments.level}")
            key = (session["corner"], session["form"])
            if key in sessions:
                raise CannotRun(f"{session['report']} repeats {key[1]} at {key[0]}, already in {sessions[key]['report']}")
            sessions[key] = session
        for corner in arguments.corners:
            for form in FORMS:
                if (corner, form) not in sessions:
                    raise CannotRun(f"no {form} session of {arguments.level} at corner {corner}")
        for corner in arguments.corners:
            compare(corner, sessions[(corner, "views")], sessions[(corner, "flat")], arguments.level)
    except CannotRun as error:
        print(f"view_accuracy {arguments.level}: cannot run: {error}")
        return 2
    print(f"view_accuracy {arguments.level}: complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
