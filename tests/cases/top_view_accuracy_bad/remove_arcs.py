#!/usr/bin/env python3
"""Copy a Liberty view with every timing group of one pin taken out."""

import argparse
import re
import sys


def closing_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.liberty) as handle:
        text = handle.read()

    match = re.search(rf'\bpin\s*\(\s*"{re.escape(arguments.pin)}"\s*\)\s*\{{', text)
    if not match:
        print(f"remove_arcs: pin {arguments.pin} is not in {arguments.liberty}")
        return 2
    end = closing_brace(text, match.end() - 1)
    body = text[match.end():end]
    kept = []
    removed = 0
    position = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if timing.start() < position:
            continue
        close = closing_brace(body, timing.end() - 1)
        kept.append(body[position:timing.start()])
        position = close + 1
        removed += 1
    kept.append(body[position:])
    if not removed:
        print(f"remove_arcs: pin {arguments.pin} has no timing group")
        return 2

    with open(arguments.out, "w") as handle:
        handle.write(text[:match.end()] + "".join(kept) + text[end:])
    print(f"remove_arcs: {removed} timing groups of {arguments.pin} removed, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
