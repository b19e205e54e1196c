#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/top/unit}
KIT=/opt/orfs/flow/platforms/asap7/verilog/stdcell
CELLS=${CELLS:-"$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v $KIT/asap7sc7p5t_AO_RVT_TT_201020.v $KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v"}
cd "$ROOT"
mkdir -p "$OUT"

# LINT
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps tests/unit/top/waivers.vlt \
  rtl/txc_pkg.sv rtl/txc_sync.sv rtl/txc_reset_sync.sv rtl/txc_clock_mux.sv rtl/txc_clock_gate.sv \
  rtl/txc_ring_stop.sv rtl/txc_table_builder.sv rtl/txc_builder_*.sv \
  tests/unit/top/top_tb_pkg.sv tests/unit/top/tile_model.sv \
  rtl/txc_stream_input.sv rtl/txc_dispatcher.sv rtl/txc_output_merger.sv rtl/txc_ring_master.sv \
  rtl/txc_test_control.sv rtl/txc_top.sv $CELLS --top-module txc_top > "$OUT/lint.log" 2>&1 ||
  { cat "$OUT/lint.log"; echo "FAIL lint"; exit 1; }
echo "PASS lint"

# BUILD
python3 tests/unit/top/make_file_words.py "$OUT/file_words.hex"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --x-initial unique --x-assign unique -Mdir "$OUT/obj" --top-module top_tb -o top_tb \
  rtl/txc_pkg.sv rtl/txc_sync.sv rtl/txc_reset_sync.sv rtl/txc_clock_mux.sv rtl/txc_clock_gate.sv \
  rtl/txc_ring_stop.sv rtl/txc_table_builder.sv rtl/txc_builder_*.sv $CELLS \
  -f tests/unit/top/files.f > "$OUT/build.log" 2>&1 ||
  { cat "$OUT/build.log"; echo "FAIL build"; exit 1; }

# RUN
# Seeds 1 to 3 start from zeros, seeds 11 and 12 from random register values.
for seed in ${SEEDS:-1 2 3 11 12}; do
  log="$OUT/run_$seed.log"
  start=0
  if [ "$seed" -gt 10 ]; then
    start=2
  fi
  "$OUT/obj/top_tb" +verilator+seed+$seed +verilator+rand+reset+$start +file_words="$OUT/file_words.hex" \
    > "$log" 2>&1 || true
  if grep -q "^[0-9]* passed, 0 failed" "$log"; then
    echo "seed $seed: $(grep "passed, " "$log")"
  else
    grep "FAIL" "$log" | head -20
    echo "FAIL top unit seed $seed"
    exit 1
  fi
done
