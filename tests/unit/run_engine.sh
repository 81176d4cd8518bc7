#!/usr/bin/env bash
# Transform engine unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/engine"
mkdir -p "$build"
cd "$root"

for file in tb/fakeram_256x128.sv rtl/sram_256x128.sv rtl/clock_gate.sv rtl/twiddle_rom.svh model/echo_model.py; do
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
python3 tests/unit/gen_engine_vectors.py --out "$build/vectors" --seed "${SEED:-1}"

status=0
for width in ${WIDTHS:-4 8}; do
  echo "building ENGINE_WIDTH $width with Verilator"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Irtl -GENGINE_WIDTH="$width" --top-module transform_engine_tb \
    --Mdir "$build/obj_w$width" -o transform_engine_tb \
    "$build/icg_cell.sv" tb/fakeram_256x128.sv rtl/sram_256x128.sv rtl/clock_gate.sv \
    rtl/twiddle_table.sv rtl/row_permutation.sv rtl/bank_address.sv rtl/transform_engine.sv \
    tests/unit/transform_engine_tb.sv \
    > "$build/verilate_w$width.log" 2>&1 || { tail -n 40 "$build/verilate_w$width.log"; echo "FAIL: build"; exit 1; }

  echo "running ENGINE_WIDTH $width"
  "$build/obj_w$width/transform_engine_tb" +vectors="$build/vectors" | tee "$build/run_w$width.log" || true
  if grep -q "BENCH FAIL" "$build/run_w$width.log" || ! grep -q "^BENCH PASS$" "$build/run_w$width.log"; then
    echo "FAIL: transform engine at ENGINE_WIDTH $width"
    status=1
  else
    echo "PASS: transform engine at ENGINE_WIDTH $width"
  fi
done
exit $status
