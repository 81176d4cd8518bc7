#!/usr/bin/env bash
# Control port unit test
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

echo "building control_port_tb with Verilator"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module control_port_tb --Mdir "$build/obj_control_port_tb" -o control_port_tb \
  "$build/icg_cell.sv" rtl/clock_gate.sv rtl/control_port.sv tests/unit/control_port_tb.sv \
  > "$build/verilate_control_port_tb.log" 2>&1 || { tail -n 40 "$build/verilate_control_port_tb.log"; echo "FAIL: build"; exit 1; }

echo "running control_port_tb"
start=$SECONDS
"$build/obj_control_port_tb/control_port_tb" +verilator+quiet | tee "$build/run_control_port_tb.log" || true
echo "control_port_tb ran for $((SECONDS - start)) s"
if grep -q "FAIL" "$build/run_control_port_tb.log" || ! grep -q "^BENCH PASS$" "$build/run_control_port_tb.log"; then
  echo "FAIL: Control port unit test"
  exit 1
fi
echo "PASS: Control port unit test"
