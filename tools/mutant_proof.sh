#!/usr/bin/env bash
# Sequential proof of lookup_lane against a copy with one edit, from reset
# usage: tools/mutant_proof.sh NAME SED_EDIT FOLDER, from the project root with the PROOF_ variables
# that tools/mutant_proof.mk sets
set -euo pipefail

name=$1
edit=$2
work=$3/$name
source=rtl/lookup_lane.sv

rm -rf "$work"
mkdir -p "$work/in" "$work/src"

# B0 takes A0's lane
if grep -Eq '^\+\+\+ b/rtl/(lookup_lane|clock_gate)\.sv' eco/*.patch; then
  echo "$name: an ECO patch changes the lane, so A0's file is not B0's"
  exit 5
fi

# mutant source
sed -e "$edit" "$source" > "$work/src/lookup_lane.sv"
difference=$(diff "$source" "$work/src/lookup_lane.sv" || true)
changed=$(grep -c '^>' <<< "$difference" || true)
if [ "$changed" != 1 ]; then
  echo "$name: the edit changed $changed lines of $source, not one"
  exit 5
fi
sed -n 's/^[<>]/  &/p' <<< "$difference"

# golden, as the reference of the original RTL
gatesyn ref --top lookup_lane --lib "$PROOF_LIB" -o "$work/in/golden.v" --findings "$work/in/golden.found" \
    "$source" rtl/clock_gate.sv 2> "$work/golden.log" || { tail -5 "$work/golden.log"; exit 5; }

# stop on anything the reference had to interpret, such as an x or a latch
if grep -Ev '^(wire|memory|module|file) ' "$work/in/golden.found"; then
  echo "$name: the reference has findings beyond names in use"
  exit 5
fi

# Yosys reads the mutant into gate cells, because the checker takes word cells in the golden alone.
# The clock gates stay the kit's cell.
TMPDIR=/tmp yosys -p "read_liberty -lib $PROOF_LIB; \
    read_verilog -sv $work/src/lookup_lane.sv rtl/clock_gate.sv; hierarchy -check -top lookup_lane; \
    proc; flatten; techmap; delete t:\$scopeinfo; opt_clean; write_verilog -noattr -noexpr $work/in/mutant.v" \
    > "$work/mutant.log" 2>&1 || { tail -5 "$work/mutant.log"; exit 5; }

# The checker refuses a path through a symbolic link, so the job runs in the real folder.
cd "$(cd "$work" && pwd -P)"
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: 'lookup_lane'
verilog_design2_top: 'lookup_lane'
liberty_files: ['$PROOF_LIB']
mode: reset
unset_registers: unseen
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
reset: {reset: 1}
reset_cycles: $PROOF_RESET_CYCLES
constants: {scan_en: 0}
threads: $PROOF_THREADS
budget_wall_s: $PROOF_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
EOF

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Found difference for PO|Verdict' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
if ! grep -q 'Verdict' run.log; then
  echo "$name: no verdict in run.log"
  tail -5 run.log
fi
exit $status
