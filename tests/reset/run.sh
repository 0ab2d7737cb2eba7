#!/bin/sh
# Reset synchronizer timing in Icarus; exits non-zero on a failed trial.
# RTL_DIR points at another copy of the RTL.
set -u

cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/reset}
mkdir -p "$build" || { echo "RESET FAIL: no build folder $build"; exit 1; }

iverilog -g2012 -o "$build/reset_sync.vvp" -s reset_sync_tb \
  "$rtl_dir/smap_reset_sync.sv" tests/reset/reset_sync_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 20 "$build/build.log"
  echo "RESET FAIL: build failed, log in $build/build.log"
  exit 1
fi

vvp -n "$build/reset_sync.vvp" > "$build/run.log" 2>&1
status=$?
grep -E '^RESET|: E [0-9]+, D' "$build/run.log"

# A pass needs both the exit status and the bench's own pass line, so a crash cannot pass.
if [ $status -eq 0 ] && tail -n 3 "$build/run.log" | grep -q '^RESET PASS$'; then
  exit 0
fi
if ! grep -q '^RESET FAIL' "$build/run.log"; then
  tail -n 20 "$build/run.log"
  echo "RESET FAIL: the bench ended with status $status and no verdict, log in $build/run.log"
fi
exit 1
