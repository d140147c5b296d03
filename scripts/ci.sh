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

# Release 1.0's function, without coverage and mutants, which run on the
# delivered release below, because release 1.0's sources no longer change
step signoff_function signoff run signoff/kapuas_isq.toml --only lock,design,bench \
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

# Release 1.2, the 900 MHz grade of the release 1.1 sources, left CI with
# release 1.4, because its sources no longer change. Its floorplan check's
# failing case for a misplaced spare flop runs on release 1.4's placement.

# Release 1.3's bench checks that release 1.4 shares: the port-bit upset
# bench's and the payload fault bench's failing cases. Release 1.3's own
# synthesis, placement and function steps left CI with release 1.4, because
# its sources no longer change.
step power_sources make power-sources
step power_port_upset_test make power-port-upset-test
step power_payload_faults_test make power-payload-faults-test

# Release 1.4, the delivered release: the fixes on a copy of release 1.3's
# sources, sign-off of the function with coverage and mutants, the register
# cases' and unit test's failing run on release 1.3's RTL, the unit tests,
# the own RTL checks, synthesis at 1111 ps, the base outline's placement
# with its guards and floorplan check, equivalence of the placed netlist,
# and the early sign-off on it
step fix_sources make fix-sources
step signoff_fix_function signoff run signoff/kapuas_isq_900_fix.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_fix_function -j "$threads"
verdicts signoff_fix_function
step fix_registers_test make fix-registers-test
step fix_unit_tests make fix-unit-tests
step fix_port_upset make fix-port-upset
step fix_payload_faults make fix-payload-faults
step fix_synthesis make fix-synth
step fix_placement make place FLOW_VARIANT=base_900_fix
step fix_placed_guards make check-placed FLOW_VARIANT=base_900_fix
step fix_floorplan make check-floorplan FLOW_VARIANT=base_900_fix
step fix_floorplan_test make check-floorplan-spare-flop-test FLOW_VARIANT=base_900_fix
step fix_equivalence make equiv NETLIST=build/flow/base_900_fix/placed.v EQUIV_DIR=build/equiv_base_900_fix_placed \
    RTL_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("build/fix/design.json"))["files"]))')" \
    SYNTH_DIR=build/fix/synth
step signoff_early_fix signoff run signoff/kapuas_isq_900_fix.toml --early build/flow/base_900_fix/placed.def \
    --out build/signoff/ci_early_fix -j "$threads"
verdicts signoff_early_fix

echo "CI: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
