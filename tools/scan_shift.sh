#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  Scan shift simulation of a netlist in Poppy
# ==============================================================================
set -u

netlist=$1
stitch_log=$2
folder=$3
wall=${SIM_WALL:-1800}
threads=${THREADS:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$folder"

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$stitch_log" ] || fail "stitch report $stitch_log is missing"

# Chain lengths from the stitch report
grep -E '^ +chain +[0-9]+ +[a-z_]+ +[0-9]+ flops$' "$stitch_log" > "$folder/chains.txt"
[ "$(wc -l < "$folder/chains.txt")" -eq 16 ] || fail "stitch report does not list 16 chains"
lengths=$(awk '{printf "+chain_length_%d=%d ", $2, $4}' "$folder/chains.txt")

# Kit cell models for every Vt
"$root/tb/cells/kit_cells.sh" "$folder/kit_cells.v" || fail "kit cell models could not be made"

cd "$root"
start=$(date +%s)
timeout "$wall" poppy sim --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --cache "$folder/cache" \
  "$folder/kit_cells.v" tb/macros/igr_mem_log.sv tb/macros/fakeregfile_128x64.sv \
  tb/macros/fakeregfile_64x64.sv "$netlist" tb/scan_shift_tb.sv $lengths \
  > "$folder/scan_shift.log" 2>&1
status=$?
echo "simulation: exit $status after $(( $(date +%s) - start )) s, log $folder/scan_shift.log"
grep -E '^chain +[0-9]+ ' "$folder/scan_shift.log"
grep -m 20 -iE 'error|fatal' "$folder/scan_shift.log"
[ $status -eq 124 ] && fail "time-out after $wall s"
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q '^scan shift: 16 chains passed' "$folder/scan_shift.log" || fail "no pass line in the log"
echo "scan shift: PASS 16 chains"
