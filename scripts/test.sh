#!/bin/bash
# Runs every CI check, keeps going after a failure, and ends with a pass/fail count.
cd "$(dirname "$0")/.."
rm -rf build/test
mkdir -p build/test
echo "test: $(nproc) cores, load $(cut -d' ' -f1-3 /proc/loadavg) at the start"

# Each step leaves its verdict in build/test/NAME.status, so that steps can run side by side. Its line gives
# its own time, the time since the start and the machine's load average, which shows whether other work slowed it.
step() {
    local name="$1"
    shift
    local log="build/test/${name}.log"
    local start=$SECONDS
    local load
    echo running >"build/test/${name}.status"
    if "$@" >"$log" 2>&1; then
        echo pass >"build/test/${name}.status"
        load=$(cut -d' ' -f1 /proc/loadavg)
        echo "PASS ${name} ($((SECONDS - start)) s, ended at ${SECONDS} s, load ${load})"
    else
        echo fail >"build/test/${name}.status"
        load=$(cut -d' ' -f1 /proc/loadavg)
        echo "FAIL ${name} ($((SECONDS - start)) s, ended at ${SECONDS} s, load ${load}), last lines of ${log}:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# RTL and model
# The model, the sign-off command's lock, design, bench and mutants, and the RTL checks that look inside:
# clock gates, the memory BIST, the tracker over the whole BEACON range, the ring's allowance for holds,
# FRAMES through its wrap, framing errors in bursts, LOOP_GAIN changed within an update, rst_n during the
# memory BIST, and the virus's switching and the east stream's pace in the bench's windows.
rtl_checks() {
    step model python3 -m unittest discover -s model -p 'test_*.py'
    step signoff-function signoff run signoff/xcorr.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
    step gate make --no-print-directory gate-check
    step bist-rtl make --no-print-directory bist-rtl
    step tracker-range make --no-print-directory tracker-range
    step overrun-allowance make --no-print-directory overrun-allowance
    step frames-count make --no-print-directory frames-count
    step framing-burst make --no-print-directory framing-burst
    step loop-gain-update make --no-print-directory loop-gain-update
    step bist-reset make --no-print-directory bist-reset
    step activity make --no-print-directory activity-classes
    step frame-pacing make --no-print-directory frame-pacing
}

# Netlist checks on the last layout
# The last netlist against the RTL, scan chains, the four-state reset and the memory BIST, then the hand-off
# views and their check.
netlist_checks() {
    step equivalence make --no-print-directory equiv-check
    step scan-shift make --no-print-directory scan-check
    step scan-capture make --no-print-directory scan-capture
    step reset make --no-print-directory reset-check
    step bist make --no-print-directory bist-check
    step views make --no-print-directory check-views POWER_MODEL_REQUIRED=0
}

# The RTL checks run beside the flow, each at eight threads, and the routed layout's sign-off checks beside
# the netlist checks.
rtl_checks &
rtl_line=$!

# flow at full size through detailed routing and the ECO stage
step flow make --no-print-directory final
step signoff-early signoff run signoff/xcorr.toml --early build/xcorr/place/xcorr.def -j 8 --out build/signoff/ci-early
step floorplan-targets make --no-print-directory check-floorplan

# routed layout: timing in every mode and corner, router checks, placement, macros, grid and constraints
step signoff-layout signoff run signoff/xcorr.toml --only lock,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna -j 8 --out build/signoff/ci-layout &
layout_line=$!
netlist_checks
wait $layout_line

# each stage's own timing against the sign-off timing of the routed layout
step stage-timing make --no-print-directory stage-timing SIGNOFF_REPORT=build/signoff/ci-layout/report.json
wait $rtl_line

# A step still marked running ended without a verdict, and counts as failed.
passed=$(grep -lx pass build/test/*.status | wc -l)
failed=$(grep -Lx pass build/test/*.status | wc -l)
echo "test: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    echo "failed steps: $(grep -Lx pass build/test/*.status | xargs -r -n1 basename | sed 's/[.]status$//' | tr '\n' ' ')"
    exit 1
fi
