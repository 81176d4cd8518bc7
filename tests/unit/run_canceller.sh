#!/usr/bin/env bash
# Canceller unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/canceller"
mkdir -p "$build"
cd "$root"

for file in tb/fakeram_256x128.sv rtl/sram_256x128.sv rtl/clock_gate.sv; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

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

echo "generating vectors"
python3 tests/unit/gen_canceller_vectors.py --out "$build/vectors" --seed "${SEED:-1}"

echo "building with Verilator"
verilator --binary --timing --assert --x-assign unique --x-initial unique -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module canceller_tb --Mdir "$build/obj" -o canceller_tb \
  "$build/icg_cell.sv" tb/fakeram_256x128.sv rtl/sram_256x128.sv rtl/clock_gate.sv \
  rtl/coefficient_updater.sv rtl/canceller.sv tests/unit/canceller_tb.sv \
  > "$build/verilate.log" 2>&1 || { tail -n 40 "$build/verilate.log"; echo "FAIL: build"; exit 1; }

# Run against three timings of the tracker and the control port
failed=0
run=0
for timing in "+flush_delay=1 +prepared_hold=0 +abandon_delay=0" \
              "+flush_delay=0 +prepared_hold=0 +abandon_delay=2" \
              "+flush_delay=2 +prepared_hold=2 +abandon_delay=1"; do
  run=$((run + 1))
  echo "running with $timing"
  log="$build/run_$run.log"
  # shellcheck disable=SC2086
  "$build/obj/canceller_tb" +vectors="$build/vectors" $timing +verilator+seed+$((${SEED:-1} * 10 + run)) +verilator+rand+reset+2 \
    > "$log" 2>&1 || true
  grep -v "^- " "$log" | grep -v "command line" || true
  if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "FAIL: canceller unit test"
  exit 1
fi
echo "PASS: canceller unit test"
