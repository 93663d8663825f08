import argparse
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "targets"))
from target_common import OFFSET_LIMIT, CannotRun, read_schedule  # noqa: E402


def header_comment(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        if not line.startswith("#"):
            break
        lines.append(line.lstrip("# ").rstrip())
    return " ".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        schedule = read_schedule(args.schedule)
        header = header_comment(args.schedule)
    except CannotRun as error:
        print(f"skew export: {error}")
        return 2

    entries = schedule.get("offset", [])
    faults = []
    text = ["Shrew-RCL skew schedule", "=======================", ""]
    text += textwrap.wrap(header, 78) + ["", f"Every offset is at most {OFFSET_LIMIT:.0f} ps in size, planned and measured.", ""]
    columns = ["offset", "clock", "planned"] + [corner.upper() for corner in args.corners]
    table = []
    for entry in entries:
        measured = entry["measured_ps"]
        sizes = [entry["planned_ps"]]
        row = [entry["name"], entry["clock"], f"{entry['planned_ps']:+.0f} ps"]
        for corner in args.corners:
            if corner not in measured:
                faults.append(f"offset {entry['name']} has no measured figure for {corner}")
                row.append("none")
                continue
            sizes.append(measured[corner])
            row.append(f"{measured[corner]:+.0f} ps")
        if max(abs(size) for size in sizes) > OFFSET_LIMIT:
            faults.append(f"offset {entry['name']} is over {OFFSET_LIMIT:.0f} ps")
        table.append(row)
    if not entries:
        faults.append(f"{args.schedule} lists no offset")

    widths = [max(len(str(row[index])) for row in table + [columns]) for index in range(len(columns))]
    text.append("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
    text.append("  ".join("-" * width for width in widths))
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    text.append("")

    for entry in entries:
        text += [entry["name"], "-" * len(entry["name"]), ""]
        pins = [f"{instance}/{pin}" for instance in entry["instances"] for pin in entry["pins"]]
        text.append(f"Clock {entry['clock']} at the {entry['master']} pins:")
        text += [f"  {pin}" for pin in pins]
        if entry["reference"] == ["*"]:
            text.append(f"Reference: the mean late arrival at the own registers of {entry['level']}.")
        else:
            text.append(f"Reference: the mean late arrival at {', '.join(entry['reference'])} in {entry['level']}.")
        text.append("")
        text += textwrap.wrap("Path: " + " ".join(entry["path"].split()), 78)
        text.append("")
        text += textwrap.wrap("Reason: " + " ".join(entry["reason"].split()), 78)
        text.append("")

    for fault in faults:
        print(f"skew export: {fault}: FAIL")
    if faults:
        return 1
    Path(args.out).write_text("\n".join(text))
    print(f"skew export: {len(entries)} offsets written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
