#!/usr/bin/env bash
# One mutant against the RTL: tools/eqcheck/mutant.sh PATCH TOP CLOCKS RESETS EXPECT FILE...
# CLOCKS and RESETS are comma-separated port names. EXPECT is "equivalent" (eqcheck must exit 0)
# or "different" (it must exit 1).
set -euo pipefail

patch_file=$1
top=$2
clocks=${3//,/, }
resets=$(echo "$4" | sed 's/,/: 1, /g; s/$/: 1/')
expect=$5
shift 5

name=$(basename "$patch_file" .patch)
root=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${MUTANT_THREADS:-4}

# The checker refuses paths through the build folder's link and inputs beside its job
mkdir -p build/checks/mutants
work=$(realpath build/checks/mutants)/$name
rm -rf "$work"
mkdir -p "$work/inputs/original" "$work/inputs/mutant"

# Mutated copy of the sources
for file in "$@"; do
  mkdir -p "$work/inputs/original/$(dirname "$file")" "$work/inputs/mutant/$(dirname "$file")"
  cp "$file" "$work/inputs/original/$file"
  cp "$file" "$work/inputs/mutant/$file"
done
if ! patch -s -p1 --no-backup-if-mismatch -d "$work/inputs/mutant" < "$patch_file"; then
  echo "$name: the mutation no longer applies to the RTL: FAIL"
  exit 1
fi

# Slow-corner RVT cells, and the LVT sequential cells for the clock gate
libraries=()
for group in SIMPLE AO OA INVBUF; do
  libraries+=("$(ls "$platform"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz)")
done
libraries+=("$platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$platform/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

# Reference from the original, netlist from the mutant
cd "$work"
gatesyn ref --top "$top" "${library_flags[@]}" -o inputs/reference.v --findings inputs/findings.txt \
  "${@/#/inputs/original/}" > reference.log 2>&1 || { tail -5 reference.log; exit 1; }
gatesyn --top "$top" "${library_flags[@]}" --period 1111 --registers keep --same-polarity --mem-max-bits 200000 \
  --threads "$threads" --stages inputs/stages -o inputs/mutant.v "${@/#/inputs/mutant/}" \
  > synthesis.log 2>&1 || { tail -5 synthesis.log; exit 1; }

# Registers are free, since the mutant loads some of them at other times,
# and both designs start from the block's own reset.
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/mutant.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')]"
  echo "registers: free"
  echo "mode: reset"
  echo "reset: {$resets}"
  echo "reset_cycles: 2"
  echo "unset_registers: coupled"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  # Several clocks: the crossings are left to the crossing check
  if [[ $clocks == *,* ]]; then
    echo "control_rule: off"
  fi
  echo "hints: ['inputs/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${MUTANT_BUDGET:-1800}"
  echo "trace_vcd: difference.vcd"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

set +e
eqcheck --config job.yaml > result.txt 2>&1
status=$?
set -e
verdict=$(grep -o 'Verdict: .*' result.txt | cut -c1-100 || true)
case "$expect:$status" in
  equivalent:0|different:1)
    echo "$name: $verdict: PASS"
    ;;
  *)
    echo "$name: expected $expect, got exit $status ($verdict): FAIL"
    tail -5 result.txt
    exit 1
    ;;
esac
cd "$root"
