#!/usr/bin/env bash
# Unit tests of the shared logic
set -u
cd "$(dirname "$0")/../.."

out="${BUILD_DIR:-build/unit}"
mkdir -p "$out"
passed=0
failed=0

# Build one testbench and run it, counting it as passed only when it ends
# with no failed check
run_bench() {
    local top=$1
    shift
    echo "unit: building $top"
    rm -rf "${out:?}/$top"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" -Mdir "$out/$top" -o sim "$@" > "$out/$top.build.log" 2>&1; then
        echo "unit: $top did not build, see $out/$top.build.log"
        failed=$((failed + 1))
        return
    fi
    echo "unit: running $top"
    if timeout 60 "$out/$top/sim" > "$out/$top.log" 2>&1 \
            && grep -Eq '^[0-9]+ passed, 0 failed$' "$out/$top.log"; then
        grep -E 'passed, ' "$out/$top.log" | sed "s/^/unit: $top: /"
        passed=$((passed + 1))
    else
        grep -E 'FAIL|passed, |Error' "$out/$top.log" | head -20 | sed "s/^/unit: $top: /"
        echo "unit: $top failed, see $out/$top.log"
        failed=$((failed + 1))
    fi
}

run_bench divergence_counter_tb tests/unit/divergence_counter_tb.sv rtl/divergence_counter.sv
run_bench lockstep_tb tests/unit/lockstep_tb.sv rtl/lockstep_compare.sv rtl/rollback_control.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
