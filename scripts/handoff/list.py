import argparse
import hashlib
import sys
from pathlib import Path


def read_views(path):
    """[(name, note)] from a list of one view a line, its note after the name."""
    views = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, note = line.partition(" ")
        views.append((name, note.strip()))
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder that holds the views")
    parser.add_argument("--views", required=True, help="list of the views expected there")
    parser.add_argument("--out", required=True, help="manifest to write")
    args = parser.parse_args()

    folder = Path(args.dir)
    out = Path(args.out)
    try:
        views = read_views(args.views)
    except OSError as error:
        print(f"handoff list: {args.views} cannot be read ({error.strerror})")
        return 2
    if not views:
        print(f"handoff list: {args.views} lists no view")
        return 2

    rows = []
    faults = []
    for name, note in views:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"{name} is empty")
            continue
        rows.append((name, size, sha256(path), note))

    # anything else in the folder was not asked for, and is a fault too
    listed = {name for name, _ in views}
    for path in sorted(folder.rglob("*")):
        name = str(path.relative_to(folder))
        if path.is_file() and name not in listed and path.resolve() != out.resolve():
            faults.append(f"{name} is not in the list of views")

    width = max((len(f"{size:,}") for _, size, _, _ in rows), default=1)
    lines = [f"{size:>{width},}  {digest}  {name}" + (f"  ({note})" if note else "") for name, size, digest, note in rows]
    lines += [f"FAULT {fault}" for fault in faults]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff list: {len(rows)} of {len(views)} views, {sum(row[1] for row in rows):,} bytes, "
          f"{len(faults)} faults: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
