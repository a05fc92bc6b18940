#!/bin/bash
# Gate-level simulation run

set -euo pipefail

files=$1
top=$2
threads=$3
shift 3

# Drop the cells' specify blocks, so the netlist runs with zero delays
exec poppy sim -f "$files" --top "$top" -nospecify --timescale 1ns/1ps --threads "$threads" "$@"
