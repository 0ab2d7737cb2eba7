#!/usr/bin/env bash
# Clock gating check of the tile in Verilator
# Usage: bash tests/gating/run.sh [--mutant NUMBER]
set -uo pipefail

cd "$(dirname "$0")/../.."
sources="rtl/smap_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/smap_clock_gate.sv rtl/smap_lane.sv rtl/smap_tile.sv"

usage() {
  echo "usage: $0 [--mutant NUMBER]" >&2
  exit 2
}

mutant=""
if [ $# -gt 0 ]; then
  [ $# -eq 2 ] && [ "$1" = "--mutant" ] || usage
  mutant=$2
fi

. tests/mutants/mutations.sh || { echo "GATING FAIL: tests/mutants/mutations.sh not read"; exit 1; }
command -v verilator > /dev/null || { echo "GATING FAIL: verilator not found"; exit 1; }

scratch=$(mktemp -d "${TMPDIR:-/tmp}/smap_gating.XXXXXX") || { echo "GATING FAIL: no scratch folder"; exit 1; }
echo "scratch folder $scratch"

# Sources, mutated on request
mkdir -p "$scratch/rtl"
cp $sources "$scratch/rtl/" || { echo "GATING FAIL: sources not copied"; exit 1; }
if [ -n "$mutant" ]; then
  (cd "$scratch/rtl" && mutate "$mutant") || { echo "GATING FAIL: mutant $mutant not applied"; exit 1; }
  diff -u rtl/smap_tile.sv "$scratch/rtl/smap_tile.sv" > "$scratch/mutation.diff"
fi

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module gating_tb -Mdir "$scratch/obj" -o gating \
  $(for source in $sources; do echo "$scratch/rtl/$(basename "$source")"; done) tests/gating/gating_tb.sv \
  > "$scratch/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$scratch/obj/gating" ]; then
  tail -n 20 "$scratch/build.log"
  echo "GATING FAIL: build failed, log in $scratch/build.log"
  exit 1
fi

# Run
"$scratch/obj/gating" > "$scratch/run.log" 2>&1
status=$?
grep -E '^GATING FAIL|edges$|stage:' "$scratch/run.log"

# A pass needs both the exit status and the bench's own pass line, so a crash cannot pass.
passed=0
if [ $status -eq 0 ] && grep -q '^GATING PASS$' "$scratch/run.log"; then
  passed=1
elif [ $status -eq 0 ] || ! grep -q '^GATING FAIL: pulses and loads differ' "$scratch/run.log"; then
  tail -n 20 "$scratch/run.log"
  echo "GATING FAIL: the bench ended with status $status and no verdict, log in $scratch/run.log"
  exit 1
fi

if [ -z "$mutant" ]; then
  if [ $passed -eq 1 ]; then
    echo "GATING PASS"
    exit 0
  fi
  echo "GATING FAIL: gated clock pulses differ from the loads, log in $scratch/run.log"
  exit 1
fi
if [ $passed -eq 0 ]; then
  echo "GATING PASS: mutant $mutant caught"
  exit 0
fi
echo "GATING FAIL: mutant $mutant not caught"
exit 1
