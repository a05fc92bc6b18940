#!/bin/bash
# Equivalence job for a placed level

set -euo pipefail

top=$1
build=$(realpath "$2")
rtl=$3
libs=$4

# Lay the job out in the real path with its inputs one folder down, since
# eqcheck refuses inputs behind a symbolic link or in its own folder
work=$build/equiv
inputs=$work/in

echo "equiv: preparing $top in $work"
rm -rf "$work"
mkdir -p "$inputs"

# Reference from the RTL without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" --remove-port scan_out -I rtl/common \
  $(for lib in $libs; do echo --lib "$lib"; done) \
  --findings "$inputs/findings.txt" -o "$inputs/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
if grep -qE '^(x|undriven|full_case|parallel_case|z) ' "$inputs/findings.txt"; then
  golden_x=dont_care
else
  golden_x=free
fi
echo "equiv: reference written, golden_x $golden_x"

# Placed netlist with the scan outputs turned into inner wires
python3 - "$build/placed.v" "$inputs/placed.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text[header_end:], flags=re.M)
open(sys.argv[2], "w").write(header + body)
PYTHON
if grep -qE '^ *output.*scan_out' "$inputs/placed.v"; then
  echo "equiv: scan_out is still a port of the netlist copy" >&2
  exit 1
fi

# Stage files of the synthesis guide the search
cp -r "$build/stages" "$inputs/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/placed.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"
echo "equiv: job written to $work/job.yaml"
