#!/usr/bin/env bash
# Sequential proof of one RTL module against a copy with one edit, from reset
# usage: tools/mutant_proof.sh NAME SED_EDIT FOLDER TOP SOURCE [OTHER_SOURCE...], from the project
# root with the PROOF_ variables that tools/mutant_proof.mk sets; the edit applies to SOURCE alone
set -euo pipefail

name=$1
edit=$2
work=$3/$name
top=$4
source=$5
others=("${@:6}")
constants=${PROOF_CONSTANTS:-}
unset_registers=${PROOF_UNSET_REGISTERS:-unseen}
reset=${PROOF_RESET:-}
if [ -z "$reset" ]; then
  reset='{reset: 1}'
fi
macro_lib=${PROOF_MACRO_LIB:-}

for file in "$source" "${others[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$name: $file is missing (B0's sources come from make b0-src)"
    exit 5
  fi
done

# A mutant drawn on B0 may be proved on A0's files only where no ECO patch changes them.
if [ "${PROOF_B0_FROM_A0:-0}" = 1 ]; then
  for file in "$source" "${others[@]}"; do
    if grep -Eq "^\+\+\+ b/${file//./\\.}(\s|$)" eco/*.patch; then
      echo "$name: an ECO patch changes $file, so A0's file is not B0's"
      exit 5
    fi
  done
fi

rm -rf "$work"
mkdir -p "$work/in" "$work/src"

# mutant source
mutant=$work/src/$(basename "$source")
sed -e "$edit" "$source" > "$mutant"
difference=$(diff "$source" "$mutant" || true)
changed=$(grep -c '^>' <<< "$difference" || true)
if [ "$changed" != 1 ]; then
  echo "$name: the edit changed $changed lines of $source, not one"
  exit 5
fi
sed -n 's/^[<>]/  &/p' <<< "$difference"

# golden, as the reference of the original RTL
gatesyn ref --top "$top" --lib "$PROOF_LIB" ${macro_lib:+--lib "$macro_lib"} -o "$work/in/golden.v" \
    --findings "$work/in/golden.found" "$source" "${others[@]}" 2> "$work/golden.log" \
    || { tail -5 "$work/golden.log"; exit 5; }

# Stop on anything the reference had to interpret, such as an x or a latch. A job may let x through,
# because the check takes every x of the golden as free (golden_x: free), which can cost a pass but
# never make one.
accepted="wire|memory|module|file${PROOF_ACCEPT_FINDINGS:+|$PROOF_ACCEPT_FINDINGS}"
if grep -Ev "^($accepted) " "$work/in/golden.found"; then
  echo "$name: the reference has findings beyond names in use"
  exit 5
fi

# Yosys reads the mutant into gate cells, because the checker takes word cells in the golden alone.
# Clock gates stay the kit's cell. The checker also takes no x in the candidate, so the don't-care
# defaults that proc gives an if chain are tied to 0. The golden keeps its own x free, so a tie
# that mattered would show as a difference.
TMPDIR=/tmp yosys -p "read_liberty -lib $PROOF_LIB; ${macro_lib:+read_liberty -lib $macro_lib;} \
    read_verilog -sv $mutant ${others[*]}; hierarchy -check -top $top; \
    proc; flatten; techmap; setundef -zero; delete t:\$scopeinfo; opt_clean; \
    write_verilog -noattr -noexpr $work/in/mutant.v" \
    > "$work/mutant.log" 2>&1 || { tail -5 "$work/mutant.log"; exit 5; }

# The checker refuses a path through a symbolic link, so the job runs in the real folder.
cd "$(cd "$work" && pwd -P)"
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$PROOF_LIB'${macro_lib:+, '$macro_lib'}]
mode: reset
unset_registers: $unset_registers
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
reset: $reset
reset_cycles: $PROOF_RESET_CYCLES
threads: $PROOF_THREADS
budget_wall_s: $PROOF_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
EOF
if [ -n "$constants" ]; then
  echo "constants: $constants" >> job.yaml
fi

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Found difference for PO|Verdict' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
if ! grep -q 'Verdict' run.log; then
  echo "$name: no verdict in run.log"
  tail -5 run.log
fi
exit $status
