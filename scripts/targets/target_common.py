import csv
import re
import tomllib
from pathlib import Path

# clock targets, in ps: (name pattern, insertion limit, skew limit)
CLOCK_LIMITS = [
    (re.compile(r"core_clk"), 600.0, 100.0),
    (re.compile(r"rx_clk(_\d+)?"), 600.0, 80.0),
]
OFFSET_LIMIT = 120.0


class CannotRun(Exception):
    pass


def clock_limits(name):
    for pattern, insertion, skew in CLOCK_LIMITS:
        if pattern.fullmatch(name):
            return insertion, skew
    return None


def name_pattern(glob):
    """SDC-style pattern: * and ? are the only wildcards, and neither crosses a level of hierarchy."""
    parts = []
    for character in glob:
        if character == "*":
            parts.append("[^/]*")
        elif character == "?":
            parts.append("[^/]")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts))


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"{path} cannot be read ({error.strerror})")


def parse_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")


def read_session(stem):
    """The report and clock arrivals of one flat session, checked for completeness."""
    report_path = f"{stem}.rpt"
    lines = read_text(report_path).splitlines()
    if not lines or lines[-1].strip() != "complete":
        raise CannotRun(f"{report_path} is incomplete (no closing line), so its session did not finish")
    session = {"report": report_path, "parasitics": [], "notes": [], "paths": {}, "clocks": {}, "unannotated": []}
    block = None
    for number, line in enumerate(lines, 1):
        where = f"{report_path}:{number}"
        if block:
            if line == f"end {block} paths":
                block = None
            continue
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("level", "mode", "corner") and len(words) == 2:
            session[key] = words[1]
        elif key == "trial" and len(words) == 2 and words[1] in ("0", "1"):
            session["trial"] = words[1] == "1"
        elif key == "parasitics":
            session["parasitics"].append(line.split(" ", 1)[1])
        elif key == "note":
            session["notes"].append(line.split(" ", 1)[1])
        elif key in ("unannotated_drivers", "unannotated_loaded") and len(words) == 2:
            session[key] = int(parse_float(words[1], where))
        elif key == "unannotated" and len(words) == 2:
            session["unannotated"].append(words[1])
        elif key in ("setup", "hold") and len(words) == 7 and words[1::2] == ["wns", "tns", "failing"]:
            session[key] = {
                "wns": parse_float(words[2], where),
                "tns": parse_float(words[4], where),
                "failing": int(parse_float(words[6], where)),
            }
        elif key == "paths" and len(words) == 3:
            session["paths"].setdefault(words[1], {"count": int(parse_float(words[2], where)), "list": []})
        elif key == "path" and len(words) == 5 and words[1] in session["paths"]:
            session["paths"][words[1]]["list"].append((parse_float(words[2], where), words[3], words[4]))
        elif key == "begin" and len(words) == 3 and words[2] == "paths":
            block = words[1]
        elif key == "clock" and len(words) == 4 and words[2] == "registers":
            session["clocks"][words[1]] = int(parse_float(words[3], where))
        elif key == "clocks" and len(words) == 2:
            session["clock_count"] = int(parse_float(words[1], where))
        elif key == "complete":
            pass
        else:
            raise CannotRun(f"{where}: line not understood: {line[:80]}")
    if block:
        raise CannotRun(f"{report_path}: the {block} paths have no end")
    for key in ("level", "mode", "corner", "trial", "setup", "hold", "unannotated_drivers", "clock_count"):
        if key not in session:
            raise CannotRun(f"{report_path}: no '{key}' section")
    if not session["parasitics"]:
        raise CannotRun(f"{report_path}: no parasitics listed")
    for check in ("setup", "hold"):
        paths = session["paths"].get(check)
        if paths is None:
            raise CannotRun(f"{report_path}: no {check} paths")
        if len(paths["list"]) != paths["count"]:
            raise CannotRun(f"{report_path}: {paths['count']} {check} paths announced, {len(paths['list'])} listed")
    if session["clock_count"] != len(session["clocks"]):
        raise CannotRun(f"{report_path}: {session['clock_count']} clocks announced, {len(session['clocks'])} listed")
    return session


def read_arrivals(stem, session):
    """{clock: [(pin, master, late, early)]} from the session's arrival table."""
    path = f"{stem}.arrivals.csv"
    arrivals = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"{path} cannot be read ({error.strerror})")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["clock", "period", "pin", "master", "late", "early"]:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise CannotRun(f"{path}:{number}: {len(row)} fields, 6 expected")
            clock, _, pin, master, late, early = row
            where = f"{path}:{number}"
            arrivals.setdefault(clock, []).append((pin, master, parse_float(late, where), parse_float(early, where)))
    for clock, count in session["clocks"].items():
        found = len(arrivals.get(clock, []))
        if found != count:
            raise CannotRun(f"{path}: {clock} has {found} arrivals, the report counts {count}")
    for clock in arrivals:
        if clock not in session["clocks"]:
            raise CannotRun(f"{path}: clock {clock} is not in the report")
    return arrivals


def read_schedule(path):
    try:
        schedule = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    for key in ("tolerance_ps",):
        if not isinstance(schedule.get(key), (int, float)):
            raise CannotRun(f"{path}: '{key}' is missing or not a number")
    entries = schedule.get("offset", [])
    if not isinstance(entries, list):
        raise CannotRun(f"{path}: 'offset' must be a list of tables")
    required = {"name": str, "level": str, "clock": str, "master": str, "instances": list, "pins": list,
                "reference": list, "planned_ps": (int, float), "path": str, "reason": str}
    for index, entry in enumerate(entries, 1):
        for key, kind in required.items():
            if not isinstance(entry.get(key), kind):
                raise CannotRun(f"{path}: offset {index} ('{entry.get('name', '?')}') has no valid '{key}'")
        if not entry["path"].strip() or not entry["reason"].strip():
            raise CannotRun(f"{path}: offset '{entry['name']}' needs its path and reason written out")
        measured = entry.get("measured_ps", {})
        if not isinstance(measured, dict) or not all(isinstance(value, (int, float)) for value in measured.values()):
            raise CannotRun(f"{path}: offset '{entry['name']}' has a measured_ps that is not a table of numbers")
        entry["measured_ps"] = measured
        entry["instance_patterns"] = [name_pattern(glob) for glob in entry["instances"]]
        entry["reference_patterns"] = [name_pattern(glob) for glob in entry["reference"]]
    return schedule


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def listed_pins(entries, clock, arrivals):
    """{pin: entry} of the scheduled pins among one clock's arrivals."""
    listed = {}
    for entry in entries:
        if entry["clock"] != clock:
            continue
        for pin, master, _, _ in arrivals:
            instance, pin_name = pin.rsplit("/", 1)
            if master == entry["master"] and pin_name in entry["pins"] and \
                    any(pattern.fullmatch(instance) for pattern in entry["instance_patterns"]):
                listed[pin] = entry
    return listed
