#!/bin/sh
# Four-state simulation of the RTL in Icarus; exits non-zero when a control output is unknown.
# RTL_DIR points at another copy of the RTL, for example one with a reset taken out.
set -eu

cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/fourstate}
mkdir -p "$build"

rtl="$rtl_dir/smap_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/smap_pkg.sv$')"

iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb \
  $rtl tb/cells/ICGx1_ASAP7_75t_R.sv macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv \
  tests/fourstate/fourstate_tb.sv > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1 || true
grep -E '^FOURSTATE|beats taken' "$build/run.log" | tail -n 25
tail -n 5 "$build/run.log" | grep -q '^FOURSTATE PASS$'
