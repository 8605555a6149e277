#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/dft/startup
patch_file=
time_limit=600

while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    *) echo "FAIL: start-up, unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: start-up, $1"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$sram_model" ] || fail "no SRAM model $sram_model"

rm -rf "$work"
mkdir -p "$work"
mapfile -t sources < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"

# FAULT PATCH
# A patch is applied to a copy of its one RTL file in the work folder, and the copy replaces
# that file in the list.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  target=$(sed -n 's/^+++ [ab]\/\([^[:space:]]*\).*/\1/p' "$patch_file" | sed -n 1p)
  [ -n "$target" ] || fail "patch $patch_file names no file"
  mkdir -p "$work/patched"
  patch --quiet -o "$work/patched/$(basename "$target")" "$root/$target" < "$patch_file" \
    || fail "patch $patch_file does not apply to $target"
  replaced=0
  for index in "${!sources[@]}"; do
    if [ "${sources[$index]}" = "$target" ]; then
      sources[$index]=$work/patched/$(basename "$target")
      replaced=1
    fi
  done
  [ $replaced -eq 1 ] || fail "patch $patch_file changes $target, which design.json does not list"
fi

# SRAM MODEL
# Icarus rejects the edge-sensitive path in the macro model's specify block, so the block is
# removed in a copy under the work folder. The behaviour is unchanged at zero delay.
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$sram_model" > "$work/fakeram_256x64.v"

# COMPILE AND RUN
cd "$root"
iverilog -V 2>&1 | sed -n 1p
iverilog -g2012 -o "$work/startup.vvp" -s startup_tb \
  tests/models/clock_gates.v "$work/fakeram_256x64.v" "${sources[@]}" tests/startup/startup_tb.sv \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compilation failed"; }

status=0
timeout $time_limit vvp -n "$work/startup.vvp" > "$work/startup.log" 2>&1 || status=$?
cat "$work/startup.log"
[ $status -ne 124 ] || fail "simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^FAIL" "$work/startup.log" && exit 1
grep -q "^PASS: start-up" "$work/startup.log" || fail "simulation gave no result"
