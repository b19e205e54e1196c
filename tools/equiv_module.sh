#!/bin/sh
set -e
top=$1
golden_list=$(realpath "$2")
candidate_list=$(realpath "$3")
work=$(realpath -m "$4")
clocks=$5
resets=$6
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
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(echo "$clocks" | tr ',' '\n' | sed "/^$/d; s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
reset_map=$(echo "$resets" | tr ',' '\n' | sed "/^$/d; s/.*/&: 1/" | paste -sd, | sed 's/,/, /g')

# REFERENCES AND THE CANDIDATE'S NETLIST
# The candidate's RTL is synthesized with its registers kept, so that both proofs pair registers one to one.
gatesyn ref --top "$top" $lib_options --findings "$work/golden_findings.txt" -o "$work/in/golden.v" \
  $(cat "$golden_list") > "$work/golden_ref.log" 2>&1 || { tail -20 "$work/golden_ref.log"; echo "EQUIVALENCE FAIL $top: no reference"; exit 1; }
gatesyn ref --top "$top" $lib_options --findings "$work/candidate_findings.txt" -o "$work/in/candidate.v" \
  $(cat "$candidate_list") > "$work/candidate_ref.log" 2>&1 || { tail -20 "$work/candidate_ref.log"; echo "EQUIVALENCE FAIL $top: no reference"; exit 1; }
cat > "$work/synth.tcl" <<SYNTH
set_thread_count 2
read_liberty $libs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top $(cat "$candidate_list" | tr '\n' ' ')
synthesize -effort low -stages $work/in/stages
write_netlist $work/in/net.v
SYNTH
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; echo "EQUIVALENCE FAIL $top: no netlist"; exit 1; }

# JOBS
# The netlist is proved against the candidate's own RTL first, then against the golden RTL. A module without
# registers is compared register by register (mode strict); one with registers from its active-high resets on,
# with the registers free, because synthesis merges constant and equal ones even when told to keep them. With two
# clocks the control rule is off, as in the level proofs.
if [ -z "$clock_list" ]; then
  mode_lines="mode: strict"
else
  mode_lines="mode: reset
clock: [$clock_list]
reset: {$reset_map}
reset_cycles: 4"
  case "$clocks" in
    *,*) mode_lines="$mode_lines
control_rule: off" ;;
  esac
fi
for golden in candidate golden; do
  cat > "$work/$golden.yaml" <<JOB
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/net.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
$mode_lines
coarse_cells: true
hints: ['in/stages']
budget_wall_s: 900
threads: 2
report_json: '$golden.json'
log_file: '$golden.log'
JOB
done

# PROOFS
cd "$work"
for golden in candidate golden; do
  if eqcheck --config "$golden.yaml" > "$golden.run.log" 2>&1; then
    grep 'Verdict:' "$golden.run.log" | tail -1
  else
    status=$?
    tail -5 "$golden.run.log"
    echo "EQUIVALENCE FAIL $top against the $golden RTL (exit $status)"
    exit 1
  fi
done
echo "EQUIVALENCE PASS $top"
