#!/bin/sh
set -e
top=$1
file_list=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
work=$(realpath -m "$5")
blackbox=$6
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
libs=$(printf 'source flow/platform.tcl\nputs [join [corner_libs SS] " "]\n' | tclsh)
if [ -z "$libs" ]; then
  echo "EQUIVALENCE FAIL $top: no libraries (is PLATFORM_DIR set?)"
  exit 1
fi
lib_options=""
for lib in $libs; do lib_options="$lib_options --lib $lib"; done
# A hardened block stays a box, compared at its pins; its ports come from the reference's box file.
box_options=""
if [ -n "$blackbox" ]; then
  box_options="--blackbox $blackbox"
fi

# REFERENCE
# The checker refuses paths through links and inputs in its own folder, so everything sits one folder below the real work folder.
# The scan outputs come off both sides: the RTL ties them low and the netlist drives them from the chains.
gatesyn ref --top "$top" $lib_options $box_options --remove-port scan_out --findings "$work/findings.txt" \
  -o "$work/in/ref.v" $(cat "$file_list") > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+" + re.escape(sys.argv[3]) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head[1].split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in the netlist")
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"
# The synthesis stages name the hardened block without defining it, so each gets the box's ports too.
if [ -n "$blackbox" ]; then
  for stage in "$work"/in/stages/*.v; do cat "$work/in/ref.v.boxes" >> "$stage"; done
fi

# JOB
# An x of the RTL (a read past the end of an array, say) may take any value in the netlist, else no netlist can pass.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then golden_x=dont_care; fi
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 6
hints: ['in/stages']
budget_wall_s: 1800
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# PROOF
cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  tail -3 run.log
  echo "EQUIVALENCE PASS $top"
else
  status=$?
  tail -20 run.log
  echo "EQUIVALENCE FAIL $top (exit $status)"
  exit 1
fi
