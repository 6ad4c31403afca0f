#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# XCHECK_SOURCES names a copy that holds rtl/ and tb/, such as an ECO's patched copy
src=${XCHECK_SOURCES:-.}
work=${XCHECK_WORK:-$root/build/xcheck}
bench=${XCHECK_BENCH:-bia_slice_tb}
rm -rf "$work"
mkdir -p "$work"

sources=($src/rtl/*.sv $src/rtl/macro_models/*.sv $src/rtl/cell_models/*.v)
if [ ! -f $src/rtl/bia_slice.sv ]; then
  echo "xcheck: FAIL ($src/rtl/bia_slice.sv missing)"
  exit 1
fi

# --broken wraps the top so that fs_valid passes a register without reset, which the run must catch
if [ "${1:-}" = "--broken" ]; then
  mkdir -p "$work/rtl"
  sources=()
  for file in $src/rtl/*.sv $src/rtl/macro_models/*.sv $src/rtl/cell_models/*.v; do
    [ "$file" = $src/rtl/bia_slice.sv ] || sources+=("$file")
  done
  sed 's/^module bia_slice\b/module bia_slice_inner/' $src/rtl/bia_slice.sv > "$work/rtl/bia_slice_inner.sv"
  cat > "$work/rtl/bia_slice.sv" <<'EOF'
module bia_slice #(parameter int LANES = 2, parameter int LOW_POWER = 0) (
  input  logic         clk_core,
  input  logic         clk_det,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_det_n,
  input  logic         rst_ring_n,
  input  logic         det_valid,
  output logic         det_ready,
  input  logic [127:0] det_data,
  input  logic [4:0]   det_beamlet,
  input  logic [7:0]   det_start_x,
  input  logic [11:0]  det_start_y,
  input  logic         det_last,
  output logic         fs_valid,
  input  logic         fs_ready,
  output logic [127:0] fs_data,
  output logic [15:0]  fs_row,
  output logic [1:0]   fs_column,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  logic fs_valid_inner;
  logic held;

  bia_slice_inner #(.LANES(LANES), .LOW_POWER(LOW_POWER)) u_inner (.*, .fs_valid(fs_valid_inner));

  // deliberately without reset: unknown until the first transfer
  always_ff @(posedge clk_core) if (fs_valid_inner && fs_ready) held <= 1'b0;

  assign fs_valid = fs_valid_inner | held;
endmodule
EOF
  sources+=("$work/rtl/bia_slice_inner.sv" "$work/rtl/bia_slice.sv")
fi

printf '%s\n' "${sources[@]}" $src/tb/bia_frame.sv $src/tb/bia_scan.sv $src/tb/bia_random.sv $src/tb/bia_grid.sv \
  $src/tb/bia_model.sv $src/tb/$bench.sv > "$work/files.f"
poppy sim -f "$work/files.f" --top $bench --seed 1 +test=xcheck +period_ns=1.0 > "$work/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/sim.log"; then
  grep -m 5 -E 'unknown|ERROR|rror' "$work/sim.log"
  echo "xcheck: FAIL (exit $status, log in $work/sim.log)"
  exit 1
fi
echo "xcheck: PASS"
