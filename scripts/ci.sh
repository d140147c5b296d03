#!/usr/bin/env bash
# Integration checks
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step, keep its log, and count its verdict
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

# Show the verdict lines of a sign-off run
verdicts() {
    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "build/ci/$1.log" || true
}

step signoff_function signoff run signoff/kapuas_isq.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function -j "$threads"
verdicts signoff_function

step unit_tests bash -c 'bash tests/unit/run_loop.sh build/ci/unit_loop && BUILD_DIR=build/ci/unit_shared bash tests/unit/run_shared.sh'
step synthesis make synth
step own_checks make test
step placement make place
step placed_guards make check-placed
step placed_guards_test make check-placed-test
step floorplan make check-floorplan
step floorplan_test make check-floorplan-test
step scan_shift make scan-shift SCAN_NETLIST=build/flow/base/placed.v
step scan_shift_test make scan-shift-test
step reset_known make reset-known
step reset_known_test make reset-known-test
step upset make upset
step upset_test make upset-test
step equivalence make equiv NETLIST=build/flow/base/placed.v
step signoff_early signoff run signoff/kapuas_isq.toml --early build/flow/base/placed.def \
    --out build/signoff/ci_early -j "$threads"
verdicts signoff_early

# Pin comparison's failing case. The narrowed revision of release 1.0 is
# no longer placed here, because its sources have not changed since its
# release, so the base layout stands for both sides.
step pin_comparison_test make compare-pins-test PINS_BASE_DEF=build/flow/base/placed.def \
    PINS_NARROW_DEF=build/flow/narrow/placed.def

# Release 1.1: the patches on a copy of the sources, the bench on the
# patched RTL, the payload fault bench and its failing case, and sign-off
# of the patched design and bench
step eco_sources make eco-sources
step eco_payload_faults make eco-payload-faults
step eco_payload_faults_test make eco-payload-faults-test
step signoff_eco_function signoff run signoff/kapuas_isq_eco1.toml --only lock,design,bench \
    --out build/signoff/ci_eco1 -j "$threads"
verdicts signoff_eco_function

# 900 MHz grade: synthesis of the release 1.1 sources at 1111 ps, the base
# outline's placement with its guards, its floorplan check and that check's
# failing case for a misplaced spare flop, equivalence of
# the placed netlist, and the early sign-off on it
step grade_synthesis make grade-synth
step grade_placement make place FLOW_VARIANT=base_900
step grade_placed_guards make check-placed FLOW_VARIANT=base_900
step grade_floorplan make check-floorplan FLOW_VARIANT=base_900
step grade_floorplan_test make check-floorplan-spare-flop-test FLOW_VARIANT=base_900
step grade_equivalence make equiv NETLIST=build/flow/base_900/placed.v EQUIV_DIR=build/equiv_base_900_placed \
    RTL_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("build/eco1/design.json"))["files"]))')" \
    SYNTH_DIR=build/g900/synth
step signoff_early_900 signoff run signoff/kapuas_isq_900.toml --early build/flow/base_900/placed.def \
    --out build/signoff/ci_early_900 -j "$threads"
verdicts signoff_early_900

# Release 1.3: the power patch on a copy of the release 1.1 sources, the
# bench on the patched RTL, the port-bit upset bench and its failing case,
# synthesis at 1111 ps, the base outline's placement, its floorplan check,
# and the early sign-off on it.
step power_sources make power-sources
step signoff_power_function signoff run signoff/kapuas_isq_900_power.toml --only lock,design,bench \
    --out build/signoff/ci_power_function -j "$threads"
verdicts signoff_power_function
step power_port_upset make power-port-upset
step power_port_upset_test make power-port-upset-test
step power_payload_faults make power-payload-faults
step power_payload_faults_test make power-payload-faults-test
step power_synthesis make power-synth
step power_placement make place FLOW_VARIANT=base_900_power
step power_floorplan make check-floorplan FLOW_VARIANT=base_900_power
step signoff_early_power signoff run signoff/kapuas_isq_900_power.toml --early build/flow/base_900_power/placed.def \
    --out build/signoff/ci_early_power -j "$threads"
verdicts signoff_early_power

echo "CI: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
