#!/usr/bin/env bash
# ==============================================================================
# xstate.sh  Four-state reset simulation in Poppy
# ==============================================================================
set -u

# xstate.sh FOLDER rtl FILES...  or  xstate.sh FOLDER netlist NETLIST
folder=$1
view=$2
shift 2
wall=${SIM_WALL:-600}
threads=${THREADS:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$folder"
cd "$root"

[ $# -gt 0 ] || { echo "x-state: FAIL no sources given"; exit 1; }
for file in "$@"; do
  [ -s "$file" ] || { echo "x-state: FAIL source $file is missing"; exit 1; }
done

# The RTL bench sets each start phase of the divider itself. In a netlist
# the three registers without reset (the phase counter and the core phase)
# are the only plain DFFHQN flops, every other one being a scan flop or a
# synchronizer stage. Their cells alone start in random two-state values,
# one draw for each seed, and all else from X. Repair may size them apart,
# so every cell kind that they use must hold nothing else. The seeds below
# happen to draw all four phases, and the runs must show that.
case $view in
  rtl)
    sources=("$@" tb/cells/asap7_cells.sv)
    starts="+phase=0 +phase=1 +phase=2 +phase=3"
    ;;
  netlist)
    "$root/tb/cells/kit_cells.sh" "$folder/kit_cells.v" || { echo "x-state: FAIL no kit cell models"; exit 1; }
    unreset=$(grep -E '^ *DFFHQN[A-Za-z0-9_]* ' "$1")
    [ "$(echo "$unreset" | grep -cE 'u_clocks/(phase_q\[[01]\]|core_phase_q)')" -eq 3 ] \
      && [ "$(echo "$unreset" | wc -l)" -eq 3 ] \
      || { echo "x-state: FAIL the plain DFFHQN flops are not just the divider and core phase"; exit 1; }
    parts=()
    for cell in $(echo "$unreset" | awk '{print $1}' | sort -u); do
      parts+=(--two-state-module "$cell")
    done
    sources=("$folder/kit_cells.v" "$@" -nospecify -DNETLIST "${parts[@]}")
    starts="--two-state=random:1 --two-state=random:2 --two-state=random:3 --two-state=random:9"
    ;;
  *)
    echo "x-state: FAIL view $view is neither rtl nor netlist"
    exit 1
    ;;
esac

# Each start with all resets, and with the master reset alone
passed=0
failed=0
edges=""
for start in $starts; do
  for resets in all master_only; do
    log="$folder/${start//[^a-z0-9]/_}_$resets.log"
    timeout "$wall" poppy sim --top xstate_tb --timescale 1ns/1ps \
      --threads "$threads" --build-threads "$threads" "$start" \
      "${sources[@]}" tb/macros/igr_mem_log.sv tb/macros/fakeregfile_128x64.sv \
      tb/macros/fakeregfile_64x64.sv tb/xstate_tb.sv +$resets > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^x-state: ' "$log"; then
      echo "$view $start: $(grep '^x-state: ' "$log")"
      edges="$edges $(grep -oE 'first io edge at link edge [0-9]+' "$log" | grep -oE '[0-9]+$')"
      passed=$((passed + 1))
    else
      echo "$view $start $resets: exit $status, log $log"
      grep -m 2 -E '^ERROR' "$log"
      [ $status -eq 124 ] && echo "x-state: time-out after $wall s"
      failed=$((failed + 1))
    fi
  done
done

phases=$(echo $edges | tr ' ' '\n' | sort -u | tr '\n' ' ')
echo "x-state: first io edges seen at link edges $phases"
if [ $failed -eq 0 ] && [ "$phases" != "1 2 3 4 " ]; then
  echo "x-state: FAIL not every start phase of the divider was run"
  failed=$((failed + 1))
fi
echo "x-state: $passed passed, $failed failed"
[ $failed -eq 0 ]
