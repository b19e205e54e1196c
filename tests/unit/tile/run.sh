#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/tile/unit}
CELLS=/opt/orfs/flow/platforms/asap7/verilog/stdcell
cd "$ROOT"

# The tile's sources come from its design description, the standard cells from the kit.
TILE=$(python3 -c 'import json; print(" ".join(json.load(open("designs/txc_tile.json"))["files"]))')
KIT="$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v $CELLS/asap7sc7p5t_AO_RVT_TT_201020.v $CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
MODELS="tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v"
for file in $TILE $KIT $MODELS; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

build() {
  name=$1
  shift
  mkdir -p "$OUT/$name"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$OUT/$name" --top-module "$name" -o "$name" "$@" > "$OUT/$name/build.log" 2>&1 ||
    { tail -30 "$OUT/$name/build.log"; echo "FAIL $name: build"; exit 1; }
}

run() {
  name=$1
  shift
  log="$OUT/$name/run$(echo "$*" | tr -c 'a-zA-Z0-9=_\n' '_').log"
  if "$OUT/$name/$name" "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    grep "^PASS" "$log"
  else
    tail -20 "$log"
    echo "FAIL $name $*"
    exit 1
  fi
}

# UNITS
build txc_crossbar_tb rtl/txc_pkg.sv rtl/txc_crossbar.sv rtl/txc_sram_256x64.sv tb/models/fakeram_256x64.v \
  tests/unit/tile/txc_crossbar_tb.sv
run txc_crossbar_tb +seed=1
run txc_crossbar_tb +seed=2

build txc_line_arbiter_tb rtl/txc_pkg.sv rtl/txc_line_arbiter.sv tests/unit/tile/txc_line_arbiter_tb.sv
run txc_line_arbiter_tb +seed=1
run txc_line_arbiter_tb +seed=2

build txc_ring_stop_tb rtl/txc_sync.sv rtl/txc_ring_stop.sv tests/unit/tile/txc_ring_stop_tb.sv
run txc_ring_stop_tb +seed=1
run txc_ring_stop_tb +seed=2

# TILE
build txc_tile_tb $TILE $KIT $MODELS tests/unit/tile/txc_tile_tb.sv
for test in reset feed ring status mbist decode; do
  run txc_tile_tb +test=$test
done
run txc_tile_tb +test=mbist +sram_fault=u_sel_bank1 +expect_fail=5
run txc_tile_tb +test=mbist +sram_fault=u_map3 +expect_fail=15

echo "PASS all tile unit tests"
