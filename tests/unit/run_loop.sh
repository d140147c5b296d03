#!/bin/sh
# Build and run the wakeup-select loop unit test in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit_loop}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

echo "building loop_tb in $out"
mkdir -p "$out"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module loop_tb --Mdir "$out" -o loop_tb \
  "$root/tests/unit/loop_tb.sv" \
  "$root/rtl/issue_queue.sv" "$root/rtl/entry_array.sv" "$root/rtl/age_matrix.sv" \
  "$root/rtl/select_port.sv" "$root/rtl/allocator.sv" "$root/rtl/payload_store.sv" \
  "$root/rtl/issue_pipeline.sv" "$root/rtl/payload_ram.sv" "$root/rtl/clock_gate.sv" \
  "$root/sim/fakeregfile_32x46.sv" "$cells" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "running loop_tb"
"$out/loop_tb" | tee "$out/run.log"
grep -q "^PASS loop_tb" "$out/run.log"
