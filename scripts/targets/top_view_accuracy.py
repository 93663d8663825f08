#!/usr/bin/env python3
"""Compare the port budgets of the top timed against its own Liberty view with flat timing of the routed top."""

import argparse
import csv
import re
import sys

from target_common import CannotRun, name_pattern, parse_float, read_text

FORMS = ("view", "flat")
LATENCIES = ("view", "reference")

# port classes: label, direction, port names, compared
# Every port of the top must fall in one class. Clocks, resets and scan ports
# carry no budget in the functional mode, only bounds or nothing.
PORT_CLASSES = [
    ("mac* (in, rx_clk)", "input", ["mac*"], True),
    ("ret_valid, ret_data, ret_meta (in)", "input", ["ret_valid", "ret_data", "ret_meta"], True),
    ("ret_ready (out)", "output", ["ret_ready"], True),
    ("prs_credit (in)", "input", ["prs_credit"], True),
    ("prs_* (out)", "output", ["prs_*"], True),
    ("tm_in_* (in)", "input", ["tm_in_*"], True),
    ("tm_out_* (out)", "output", ["tm_out_*"], True),
    ("apb_* (in, apb_clk)", "input", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"], True),
    ("apb_* (out, apb_clk)", "output", ["apb_prdata", "apb_pready", "apb_pslverr"], True),
    ("clocks", "input", ["core_clk", "rx_clk_*", "apb_clk"], False),
    ("resets", "input", ["core_rst_n", "apb_rst_n", "rx_rst_n_*"], False),
    ("scan_en, scan_in", "input", ["scan_en", "scan_in"], False),
    ("scan_out", "output", ["scan_out"], False),
]
PORT_PATTERNS = [[name_pattern(glob) for glob in globs] for _, _, globs, _ in PORT_CLASSES]
CHECKS = ("setup", "hold")


def signed(value, digits=1):
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def port_class(port, direction, where):
    base = re.sub(r"\[\d+\]$", "", port)
    for index, entry in enumerate(PORT_CLASSES):
        if entry[1] == direction and any(pattern.fullmatch(base) for pattern in PORT_PATTERNS[index]):
            return index
    raise CannotRun(f"{where}: {direction} port {port} is in no port class")


def read_ports(path, count):
    """{port: (class index, setup, hold)}, None for a slack that nothing times."""
    ports = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"{path} cannot be read ({error.strerror})")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["port", "direction", "setup", "hold"]:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            where = f"{path}:{number}"
            if len(row) != 4:
                raise CannotRun(f"{where}: {len(row)} fields, 4 expected")
            port, direction, setup, hold = row
            if port in ports:
                raise CannotRun(f"{where}: port {port} is listed twice")
            slacks = [None if text == "INF" else parse_float(text, where) for text in (setup, hold)]
            ports[port] = (port_class(port, direction, where), *slacks)
    if len(ports) != count:
        raise CannotRun(f"{path}: the report counts {count} ports, the table lists {len(ports)}")
    return ports


def read_session(stem):
    report_path = f"{stem}.rpt"
    lines = read_text(report_path).splitlines()
    if not lines or lines[-1].strip() != "complete":
        raise CannotRun(f"{report_path} is incomplete (no closing line), so its session did not finish")
    session = {"report": report_path, "budget_clocks": []}
    for number, line in enumerate(lines, 1):
        where = f"{report_path}:{number}"
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("form", "corner", "view") and len(words) == 2:
            session[key] = words[1]
        elif key in CHECKS and len(words) == 3 and words[1] == "wns":
            session[key] = parse_float(words[2], where)
        elif key == "ports" and len(words) == 2:
            session[key] = int(parse_float(words[1], where))
        elif (key == "budget_clock" and len(words) == 10 and words[2] in LATENCIES and words[3] == "view"
              and words[6] == "reference"):
            session["budget_clocks"].append((words[1], words[2], *(parse_float(word, where) for word in words[4:6]),
                                             words[7], *(parse_float(word, where) for word in words[8:10])))
        elif key == "complete" and number == len(lines):
            pass
        else:
            raise CannotRun(f"{where}: line not understood: {line[:80]}")
    for key in ("form", "corner", *CHECKS, "ports"):
        if key not in session:
            raise CannotRun(f"{report_path}: no '{key}' line")
    if session["form"] not in FORMS:
        raise CannotRun(f"{report_path}: form {session['form']} is neither view nor flat")
    if session["form"] == "view" and not session["budget_clocks"]:
        raise CannotRun(f"{report_path}: the view session names no budget clock")
    session["ports_table"] = read_ports(f"{stem}.ports.csv", session["ports"])
    return session


def compare(corner, view, flat):
    """Print one line per class and check, and return the number of ports timed in one form only."""
    if view["ports_table"].keys() != flat["ports_table"].keys():
        missing = sorted(view["ports_table"].keys() ^ flat["ports_table"].keys())
        raise CannotRun(f"the {corner} sessions list different ports, first {missing[0]}")

    print(f"top_view_accuracy {corner} view: {view.get('view', 'not named')}")
    for clock, latency, late, early, pin, reference_late, reference_early in view["budget_clocks"]:
        print(f"top_view_accuracy {corner} {clock}: insertion at the view's clock pin late {late:.1f} early {early:.1f} ps,"
              f" budget reference {pin} late {reference_late:.1f} early {reference_early:.1f} ps, {latency} taken")
    for check in CHECKS:
        print(f"top_view_accuracy {corner} worst {check} of the level: view {signed(view[check], 2)} ps, "
              f"flat {signed(flat[check], 2)} ps")

    failures = 0
    for index, (label, _, _, compared) in enumerate(PORT_CLASSES):
        ports = sorted(port for port, figures in flat["ports_table"].items() if figures[0] == index)
        if not compared:
            if ports:
                print(f"top_view_accuracy {corner} {label}: {len(ports)} ports, not compared")
            continue
        if not ports:
            raise CannotRun(f"the port class {label} matches no port")
        for column, check in enumerate(CHECKS, 1):
            differences = []
            untimed = []
            one_sided = []
            for port in ports:
                view_slack = view["ports_table"][port][column]
                flat_slack = flat["ports_table"][port][column]
                if view_slack is None and flat_slack is None:
                    untimed.append(port)
                elif view_slack is None or flat_slack is None:
                    one_sided.append((port, "view" if view_slack is None else "flat"))
                else:
                    differences.append((flat_slack - view_slack, port, view_slack, flat_slack))
            head = f"top_view_accuracy {corner} {label} {check}"
            for port, form in one_sided:
                print(f"{head}: {port} has no figure in the {form} form: FAIL")
            failures += len(one_sided)
            if not differences:
                print(f"{head}: no port is timed in both forms: FAIL")
                failures += 1
                continue
            low, high = min(differences), max(differences)
            worst_view = min(differences, key=lambda difference: difference[2])
            worst_flat = min(differences, key=lambda difference: difference[3])
            notes = ""
            if untimed:
                notes = f", {len(untimed)} untimed in both forms ({untimed[0]} first)"
            counted = f"{len(differences)} ports" if len(differences) > 1 else "1 port"
            print(f"{head}: flat less view {signed(low[0])} to {signed(high[0])} ps at {counted}"
                  f" ({low[1]} to {high[1]}), worst view {signed(worst_view[2])} at {worst_view[1]},"
                  f" worst flat {signed(worst_flat[3])} at {worst_flat[1]}{notes}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="session stems (STEM.rpt, STEM.ports.csv)")
    arguments = parser.parse_args()
    try:
        sessions = {}
        for stem in arguments.sessions:
            session = read_session(stem)
            key = (session["corner"], session["form"])
            if key in sessions:
                raise CannotRun(f"{session['report']} repeats {key[1]} at {key[0]}, already in {sessions[key]['report']}")
            sessions[key] = session
        for corner in arguments.corners:
            for form in FORMS:
                if (corner, form) not in sessions:
                    raise CannotRun(f"no {form} session at corner {corner}")
        failures = sum(compare(corner, sessions[(corner, "view")], sessions[(corner, "flat")])
                       for corner in arguments.corners)
    except CannotRun as error:
        print(f"top_view_accuracy: cannot run: {error}")
        return 2
    if failures:
        print(f"top_view_accuracy: {failures} ports or classes without a figure in both forms: FAIL")
        return 1
    print("top_view_accuracy: complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
