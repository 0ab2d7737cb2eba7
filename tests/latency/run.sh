#!/bin/sh
# Latency test: builds the design with a logging buffer macro and checks every read against the limit.
# Usage: tests/latency/run.sh [LIMIT]   (default 14 cycles, the specification's limit)
set -eu

cd "$(dirname "$0")/../.."
limit=${1:-14}
build=build/bench/latency
mkdir -p "$build"

rtl="rtl/smap_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/smap_pkg.sv$')"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb -Mdir "$build/obj" -Itb \
  $rtl macros/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  model/smap_model.sv tests/latency/smap_latency_log.sv tests/latency/fakeregfile_128x64.sv tests/latency/latency_tb.sv \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

"$build/obj/Vlatency_tb" +limit="$limit" +period_ns=0.941 > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log" | tail -n 20
tail -n 20 "$build/run.log" | grep -q '^LATENCY PASS$'
