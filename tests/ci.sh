#!/usr/bin/env bash
# CI steps, each run to its end; the summary line counts them.
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Bench, mutants and coverage at both levels (coverage since the RTL freeze)
step "tile bench, mutants and coverage" signoff run signoff/smap_tile.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/smap_tile.ci
step "top bench, mutants and coverage" signoff run signoff/smap.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/smap.ci
step "latency" bash tests/latency/run.sh
step "tile mutant proofs" make mutant-proofs
step "tile clock gating" make gating

# Flow through placement of the tile, the main partition, with its placement gate
# The top is placed against the routed tile's views, so CI takes it through synthesis only and
# judges its constraints on that netlist.
step "tile placement" make tile-place THREADS="$threads"
step "tile placement gate" make tile-gate THREADS="$threads"
step "tile floorplan and scan targets" make tile-check-floorplan THREADS="$threads"
step "top synthesis" make top-synth THREADS="$threads"

# Constraints and taps before routing
step "tile early" signoff run signoff/smap_tile.toml --early build/smap_tile/placed.odb -j "$threads"
step "top early" signoff run signoff/smap.toml --early build/smap/synth.v -j "$threads"
step "four-state" sh tests/fourstate/run.sh
step "reset synchronizer" sh tests/reset/run.sh
step "route overflow gate" tclsh tests/route/overflow_gate.tcl
step "ECO unrouted-net check" tclsh tests/route/unrouted_gate.tcl

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
