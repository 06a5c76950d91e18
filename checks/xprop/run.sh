#!/bin/bash
# Four-state reset check of one level: run.sh LEVEL OUTPUT_DIR RTL_FILES...
set -euo pipefail
level=$1
output=$2
shift 2
if [ $# -eq 0 ]; then
  echo "FAIL  no RTL files for $level"
  exit 1
fi

mkdir -p "$output"
${IVERILOG:-iverilog} -g2012 -s "xprop_${level}_tb" -o "$output/sim.vvp" "checks/xprop/xprop_${level}_tb.sv" \
  model/cells/ICGx1_ASAP7_75t_L.sv model/fakeram_256x128.sv "$@"

# Once with the readies low, which holds unknown state in place, and once
# high, which lets it move on towards other outputs
for ready in 0 1; do
  ${VVP:-vvp} -n "$output/sim.vvp" "+ready=$ready" | tee "$output/ready_$ready.log"
  grep -q "^PASS  " "$output/ready_$ready.log"
done
