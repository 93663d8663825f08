import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name.lstrip("\\").strip() != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
if not declaration.search(text):
    sys.exit(f"no output {port} in {source}")
text = declaration.sub(lambda found: f"wire {found.group(1) or ''}{port};", text, count=1)

open(target, "w").write(text)
