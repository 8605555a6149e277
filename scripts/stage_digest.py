import argparse
import hashlib
import os
import re
import sys

HEADER = re.compile(r"#\s+([A-Z][A-Z ]+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--sections", nargs="*", default=[])
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--text", default="")
args = parser.parse_args()


def digest(data):
    return hashlib.sha256(data).hexdigest()


# CONFIGURATION SETTINGS
# Only settings count, so a reworded comment does not rerun a stage. The lines ahead of the
# first heading belong to every stage.
sections = {"": []}
current = ""
with open(args.config) as config:
    for line in config:
        line = line.rstrip()
        header = HEADER.match(line)
        if header:
            current = header.group(1).strip()
            sections.setdefault(current, [])
        elif line and not line.lstrip().startswith("#"):
            sections[current].append(line)

lines = []
# A section's name is given with underscores for its spaces.
for name in [""] + [section.replace("_", " ") for section in args.sections]:
    if name not in sections:
        sys.exit(f"stage_digest: no section \"{name}\" in {args.config}")
    text = "\n".join(sections[name]).encode()
    lines.append(f"{digest(text)}  config {name or 'common'}")

# STAGE FILES
for path in args.files:
    if not os.path.isfile(path):
        sys.exit(f"stage_digest: input {path} is missing")
    with open(path, "rb") as stream:
        lines.append(f"{digest(stream.read())}  {path}")

lines.append(f"{digest(args.text.encode())}  command line")
content = "\n".join(lines) + "\n"

# The digest is rewritten only when it changes, so make reruns a stage on a change of content
# and never on a change of date alone.
try:
    with open(args.out) as stream:
        if stream.read() == content:
            sys.exit(0)
except FileNotFoundError:
    pass
os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
with open(args.out, "w") as stream:
    stream.write(content)
print(f"stage_digest: {args.out} changed")
