#!/usr/bin/env bash
# Boundary tracker unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/top"
mkdir -p "$build"
cd "$root"

# Model the kit's clock gate cell, which has no simulation view in the kit
echo "writing a behavioural model of ICGx1_ASAP7_75t_L"
cat > "$build/icg_cell.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
MODEL

echo "building tracker_tb with Verilator"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module tracker_tb --Mdir "$build/obj_tracker_tb" -o tracker_tb \
  "$build/icg_cell.sv" rtl/clock_gate.sv rtl/boundary_tracker.sv tests/unit/tracker_tb.sv \
  > "$build/verilate_tracker_tb.log" 2>&1 || { tail -n 40 "$build/verilate_tracker_tb.log"; echo "FAIL: build"; exit 1; }

echo "running tracker_tb"
start=$SECONDS
"$build/obj_tracker_tb/tracker_tb" +verilator+quiet | tee "$build/run_tracker_tb.log" || true
echo "tracker_tb ran for $((SECONDS - start)) s"
if grep -q "FAIL" "$build/run_tracker_tb.log" || ! grep -q "^BENCH PASS$" "$build/run_tracker_tb.log"; then
  echo "FAIL: Boundary tracker unit test"
  exit 1
fi
echo "PASS: Boundary tracker unit test"
