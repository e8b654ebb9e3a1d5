#!/bin/bash
# Runs every CI check in turn, keeps going after a failure, and ends with a pass/fail count.
cd "$(dirname "$0")/.."
mkdir -p build/test
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/test/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS ${name} ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# model, and the generated cases against it
step model python3 -m unittest discover -s model -p 'test_*.py'

# function: lock, design, bench and mutants
step signoff-function signoff run signoff/xcorr.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# flow at full size through detailed routing and the ECO stage
step flow make --no-print-directory final
step signoff-early signoff run signoff/xcorr.toml --early build/xcorr/place/xcorr.def -j 8 --out build/signoff/ci-early
step floorplan-targets make --no-print-directory check-floorplan

# routed layout: timing in every mode and corner, router checks, placement, macros, grid and constraints
step signoff-layout signoff run signoff/xcorr.toml --only lock,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna -j 8 --out build/signoff/ci-layout

# the last netlist against the RTL, scan chains and the four-state reset
step equivalence make --no-print-directory equiv-check
step scan-shift make --no-print-directory scan-check
step scan-capture make --no-print-directory scan-capture
step reset make --no-print-directory reset-check
step bist make --no-print-directory bist-check

# RTL checks that look inside: clock gates, the memory BIST, the tracker over the whole BEACON range, the
# ring's allowance for holds and FRAMES through its wrap, and the virus's switching and the east stream's
# pace in the bench's windows
step gate make --no-print-directory gate-check
step bist-rtl make --no-print-directory bist-rtl
step tracker-range make --no-print-directory tracker-range
step overrun-allowance make --no-print-directory overrun-allowance
step frames-count make --no-print-directory frames-count
step activity make --no-print-directory activity-classes
step frame-pacing make --no-print-directory frame-pacing

# hand-off views and their check
step views make --no-print-directory check-views

echo "test: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
