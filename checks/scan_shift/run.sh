#!/bin/bash
# Trace and flush the scan chains of one database: run.sh DATABASE FOLDER [MODEL ...]
set -u
database=$1
folder=$2
shift 2

mkdir -p "$folder"
rm -f "$folder"/{netlist.v,chains.txt,trace.log,compile.log,shift.vvp,shift.log}
if [ ! -f "$database" ]; then
  echo "FAIL  no database $database"
  exit 1
fi

# chains and netlist
SCAN_DB=$database NETLIST=$folder/netlist.v CHAINS=$folder/chains.txt \
  $OPENROAD -python -no_splash -exit checks/scan_shift/trace.py > "$folder/trace.log" 2>&1
status=$?
grep -v ORD-0039 "$folder/trace.log"
if [ $status != 0 ]; then
  echo "FAIL  chain trace of $database"
  exit 1
fi

# shift
if ! $IVERILOG -g2012 ${SIM_DEFINES:-} -o "$folder/shift.vvp" $CELL_MODELS "$@" "$folder/netlist.v" \
    checks/scan_shift/scan_shift_tb.sv > "$folder/compile.log" 2>&1; then
  cat "$folder/compile.log"
  echo "FAIL  shift simulation does not compile"
  exit 1
fi
$VVP -n "$folder/shift.vvp" +chains="$folder/chains.txt" > "$folder/shift.log" 2>&1
cat "$folder/shift.log"
grep -q '^scan shift: .*, PASS$' "$folder/shift.log"
