import argparse
import os
import re
import shutil
import sys

DESIGN = "lafayette_cdr"


def edit(name, pattern, replacement, flags=re.S):
    path = os.path.join(args.out, name)
    with open(path) as file:
        text = file.read()
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"damage: {name} has no match for {pattern!r}")
    with open(path, "w") as file:
        file.write(text)


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# COPIES
# The layout and parasitics are only linked, since the check reads no more than their presence.
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
for name in os.listdir(args.views):
    source = os.path.join(os.path.abspath(args.views), name)
    if name.endswith((".gds", ".spef")):
        os.symlink(source, os.path.join(args.out, name))
    else:
        shutil.copy(source, args.out)

# SS SETUP OF SYM_VALID 30 PS LATER
edit(f"{DESIGN}_ss.lib",
     r'(pin\("sym_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
     lambda match: f"{match.group(1)}{float(match.group(2)) + 30:.5f}")

# ROT_CODE[0] ON THE WEST EDGE
edit(f"{DESIGN}.lef", r"(PIN rot_code\[0\].*?RECT\s+)[\d.]+ ([\d.]+) [\d.]+ ([\d.]+)", r"\g<1>0 \2 0.24 \3")

# SYM_SOFT[5] WITHOUT INPUT DELAYS
for side in ("min", "max"):
    edit(f"{DESIGN}_func.sdc", rf"^set_input_delay [^\n]*-{side} [^\n]*\[get_ports \{{sym_soft\[5\]\}}\]\n", "",
         re.M)

# UNRESOLVED VARIABLE IN SHIFT
edit(f"{DESIGN}_shift.sdc", r"^set_input_delay 2500\.0000 ", "set_input_delay $half_period ", re.M)

# SCAN_EN HELD IN SHIFT
with open(os.path.join(args.out, f"{DESIGN}_shift.sdc"), "a") as file:
    file.write("set_case_analysis 1 [get_ports {scan_en}]\n")
