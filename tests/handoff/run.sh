#!/bin/sh
# Hand-off checks on build/handoff, or with --damaged on damaged copies that must each fail
set -u
cd "$(dirname "$0")/../.."
damaged=0
if [ "${1:-}" = "--damaged" ]; then
  damaged=1
fi
logs=build/handoff_logs
copies=build/handoff_damaged
mkdir -p "$logs"
python=${PYTHON_EXE:-python3}
# The GDS scripts share a module, whose bytecode stays out of the checkout.
export PYTHONDONTWRITEBYTECODE=1

# One check, bounded in time: $1 name, then the command. Its result is the summary line that
# the check prints last; a check that ends without one has failed.
status=0
check() {
  name=$1
  shift
  log=$logs/check.$(echo "$name" | tr ' ' '.').log
  timeout 3600 "$@" > "$log" 2>&1
  result=$?
  summary=$(grep -E "^$name: (PASS|FAIL)" "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name did not finish (exit $result), see $log"
    tail -n 5 "$log"
    return 2
  fi
  grep -E "^FAIL" "$log" | head -20
  echo "$summary"
  if [ "$result" -ne 0 ] || [ "${summary#*: FAIL}" != "$summary" ]; then
    return 1
  fi
  return 0
}

threads=${THREADS:-4}
liberty="env LEVEL=smap OUT=build/smap THREADS=$threads openroad -exit -no_init -threads $threads tests/handoff/check_liberty.tcl"

if [ $damaged -eq 0 ]; then
  check "liberty slow" env CORNER=slow LIBERTY=build/handoff/smap.slow.lib $liberty || status=1
  check "liberty fast" env CORNER=fast LIBERTY=build/handoff/smap.fast.lib $liberty || status=1
  check pins tclsh tests/handoff/check_pins.tcl build/handoff/smap.lef || status=1
  check gds "$python" tests/handoff/check_gds.py build/handoff/smap.gds || status=1
  if [ $status -eq 0 ]; then
    echo "handoff: PASS, views in build/handoff"
  else
    echo "handoff: FAIL"
  fi
  exit $status
fi

# Damaged views
# Each damaged copy must fail its check with the lines that name the damage, not for another
# reason.
rm -rf "$copies"
mkdir -p "$copies"
"$python" tests/handoff/damage.py "$copies" || { echo "FAIL damaged copies not made"; exit 1; }

expect() {
  name=$1
  shift
  patterns=$1
  shift
  check "$name" "$@"
  result=$?
  if [ $result -ne 1 ]; then
    echo "FAIL damaged $name: the check did not fail on its damaged copy"
    status=1
    return
  fi
  echo "$patterns" | tr '|' '\n' | while read -r pattern; do
    if ! grep -q -- "$pattern" "$logs/check.$(echo "$name" | tr ' ' '.').log"; then
      echo "FAIL damaged $name: no failure line with '$pattern'"
      exit 1
    fi
  done || status=1
}

expect "liberty slow" "FAIL liberty slow: setup fec_data\[0\] rise|FAIL liberty slow: delay sym_data\[0\] rise|FAIL liberty slow: insertion clk max rise" \
  env CORNER=slow LIBERTY="$copies/smap.slow.lib" $liberty
expect pins "FAIL pins: sym_data\[100\] shape|FAIL pins: VDD shape {M8" \
  tclsh tests/handoff/check_pins.tcl "$copies/smap.lef"
expect gds "FAIL gds: .* is not the sign-off run's|FAIL gds: window[0-9]*.gds at .*: layer 30 differs|FAIL gds: smap_tile layer 30/0" \
  "$python" tests/handoff/check_gds.py "$copies/smap.gds"
if [ $status -eq 0 ]; then
  echo "handoff damaged: PASS, every damaged view failed its check"
else
  echo "handoff damaged: FAIL"
fi
exit $status
