#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/lane}
SEED=${SEED:-1}
cd "$ROOT"
mkdir -p "$OUT"

# VECTORS
python3 tests/unit/lane/gen_lane_vectors.py --seed "$SEED" --out "$OUT/vectors" > "$OUT/vectors.log"

# BUILD
verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-INITIALDLY --top-module txc_lane_tb \
  -Mdir "$OUT/obj" -o lane_tb $(cat tests/unit/lane/files.txt) tests/unit/lane/txc_lane_tb.sv \
  > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

# RUNS
# The plain run also holds slices of 16 blocks and wider to one block in four cycles. The
# starved run leaves the input FIFO empty for up to 600 cycles between words, as a lane sees
# while the stream is held for another tile's table load.
status=0
for vectors in "$OUT"/vectors/*.txt; do
  name=$(basename "$vectors" .txt)
  for setting in plain stalled starved; do
    case $setting in
      plain) options="+max_cpb_x100=400" ;;
      stalled) options="+line_stall=40 +grant_loss=40 +word_gap=12 +seed=$SEED" ;;
      starved) options="+word_gap=600 +seed=$SEED" ;;
    esac
    if "$OUT/obj/lane_tb" +vectors="$vectors" $options > "$OUT/run_${name}_$setting.log" 2>&1; then
      echo "PASS $name $setting"
    else
      echo "FAIL $name $setting"
      status=1
    fi
  done
done

# BENCH SELF-CHECK
# Each of these runs must fail: a wrong expected bit, a late crossbar response, a
# throughput limit below the measured figure, and a missing vector file.
for check in "corrupt=1" "late_response=1" "max_cpb_x100=300" "missing"; do
  case $check in
    missing) vectors="$OUT/vectors/none.txt"; options="" ;;
    max_cpb*) vectors="$OUT/vectors/typical.txt"; options="+$check" ;;
    *) vectors="$OUT/vectors/random0.txt"; options="+$check" ;;
  esac
  if "$OUT/obj/lane_tb" +vectors="$vectors" $options > "$OUT/check_$check.log" 2>&1; then
    echo "FAIL self-check $check passed"
    status=1
  else
    echo "PASS self-check $check fails as it must"
  fi
done
exit $status
