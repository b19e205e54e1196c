#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/builder/unit"
mkdir -p "$out"

python3 "$root/tests/unit/builder/gen_vectors.py" "$out/vectors.hex" --seed "${SEED:-1}"

verilator --binary --timing -j 0 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_table_builder -Mdir "$out/obj" \
  "$root/rtl/txc_pkg.sv" "$root"/rtl/txc_builder_*.sv "$root/rtl/txc_table_builder.sv" \
  "$root/tests/unit/builder/tb_table_builder.sv" > "$out/build.log"

"$out/obj/Vtb_table_builder" +vectors="$out/vectors.hex" "$@"
