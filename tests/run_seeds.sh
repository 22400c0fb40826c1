#!/usr/bin/env bash
# ============================================================================
# run_seeds.sh  Seed regression of the cxl_ingress bench
# ============================================================================
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 OUT_DIR RTL_DIR TB_DIR [RUN ...]" >&2
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd)
rtl=$(cd "$2" && pwd)
tb=$(cd "$3" && pwd)
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)

jobs=${SEEDS_JOBS:-8}
# compile jobs of the build: a netlist bench takes several GB a job
build_jobs=${SEEDS_BUILD_JOBS:-4}
# optimization of the model's hot code (default -Os). On the routed netlist
# of the 1.6 GHz grade, SEEDS_OPT_FAST=-O0 built the bench in 22 minutes with
# one job, against 75 at -Os; its largest file still took about 12 GB
# (14 GB at -Os), and a run took about three times as long.
opt_fast=${SEEDS_OPT_FAST:-}
make_flags=()
[ -n "$opt_fast" ] && make_flags=(-MAKEFLAGS "OPT_FAST=$opt_fast")
crc_seeds=${SEEDS_CRC:-1000}
other_seeds=${SEEDS_OTHER:-200}
first_seed=${SEEDS_FIRST:-1}
seed_list=${SEEDS_LIST:-}
seed_extra=${SEEDS_EXTRA:-}
netlist=${NETLIST:-}
period=${PERIOD_NS:-0.709}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload crc replay linkdown config backpressure pidswap resets resetmin masterup mixed drain)
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ -n "$netlist" ]; then
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
  [ -s "$netlist" ] || { echo "netlist $netlist is missing"; exit 1; }

  # The kit's flop models switch their outputs in the clock edge's own time
  # step, so a flop behind a deeper clock buffer would take the new value of
  # a flop behind a shallower one. Their outputs are delayed by 2 ps.
  models=$out/kit_models.v
  FLOW_HOME=$flow_home bash "$root/tb/cells/kit_cells.sh" "$models.raw" || exit 1
  sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1assign #(0.002) \2 = \3;/' "$models.raw" > "$models"
  rm -f "$models.raw"
  design=("$rtl/igr_pkg.sv" "$models" "$netlist")
else
  cat > "$out/kit_cells.sv" <<'CELLS'
module INVx1_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_L (input logic A1, A2, B1, B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx2_ASAP7_75t_L (input logic ENA, SE, CLK, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELLS
  design=("$rtl/igr_pkg.sv")
  for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = igr_pkg.sv ] || design+=("$file")
  done
  design+=("$out/kit_cells.sv")
fi
bench=("$tb/macros/igr_mem_log.sv" "$tb"/macros/fakeregfile_*.sv "$tb/igr_tb_pkg.sv" "$tb/cxl_ingress_tb.sv")

# ----------------------------------------------------------------------------
# Build, skipped when the sources are unchanged
# ----------------------------------------------------------------------------

binary=$out/obj/Vcxl_ingress_tb
{ sha256sum "${design[@]}" "${bench[@]}"; echo "OPT_FAST=$opt_fast"; } > "$out/inputs.new"
if [ -x "$binary" ] && cmp -s "$out/inputs.new" "$out/inputs"; then
  rm -f "$out/inputs.new"
else
  rm -f "$out/inputs"
  echo "building $out"
  verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY -Wno-SPECIFYIGN \
    --timescale 1ns/1ps -j "$build_jobs" "${make_flags[@]}" -Mdir "$out/obj" --top-module cxl_ingress_tb \
    "${design[@]}" "${bench[@]}" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "build failed"
    exit 1
  }
  mv "$out/inputs.new" "$out/inputs"
fi

# ----------------------------------------------------------------------------
# Runs in parallel
# ----------------------------------------------------------------------------

rm -rf "$out/results" "$out/logs"
mkdir -p "$out/results" "$out/logs"
: > "$out/jobs"
for run in "${runs[@]}"; do
  if [ -n "$seed_list" ]; then
    seeds=$seed_list
  else
    count=$other_seeds
    [ "$run" = crc ] && count=$crc_seeds
    seeds="$(seq "$first_seed" $((first_seed + count - 1))) $seed_extra"
  fi
  for seed in $seeds; do echo "$run $seed" >> "$out/jobs"; done
done

# A run passes when its last line is BENCH PASS and no failure was printed.
# The log of a failing run is kept.
one_run() {
  local run=$1 seed=$2 log result
  log=$out/logs/$run.$seed.log
  result=$out/results/$run.$seed
  timeout 1200 "$binary" +test="$run" +seed="$seed" +period_ns="$period" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo pass > "$result"
    rm -f "$log"
  else
    { echo fail; grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log"; } > "$result"
  fi
}
export -f one_run
export out binary period

start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'one_run $0 $1' < "$out/jobs"
end=$(date +%s)

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

total_pass=0
total_fail=0
for run in "${runs[@]}"; do
  passed=0
  failed=0
  failing=""
  while read -r _ seed; do
    if [ "$(head -n 1 "$out/results/$run.$seed" 2>/dev/null)" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      [ "$failed" -le 40 ] && failing="$failing $seed"
    fi
  done < <(grep "^$run " "$out/jobs")
  [ "$failed" -gt 40 ] && failing="$failing and $((failed - 40)) more"
  printf '%-14s %5d passed %5d failed%s\n' "$run" "$passed" "$failed" "${failing:+  seeds$failing}"
  total_pass=$((total_pass + passed))
  total_fail=$((total_fail + failed))
done

# First failures, alike ones together with some of their seeds
for result in "$out"/results/*; do
  [ "$(head -n 1 "$result")" = fail ] || continue
  name=$(basename "$result")
  printf '%s %s %s\n' "${name%%.*}" "${name#*.}" "$(tail -n 1 "$result" | sed -E 's/t=[0-9]+ cycle=[0-9]+ //')"
done | sort -k1,1 -k2,2n | awk '
  { run = $1; seed = $2; $1 = ""; $2 = ""; key = run "|" substr($0, 3)
    if (!(key in count)) order[++keys] = key
    count[key]++
    if (count[key] <= 8) seeds[key] = seeds[key] " " seed }
  END { for (k = 1; k <= keys; k++) { split(order[k], part, "|")
          printf "%-14s %5d x %s (seeds%s%s)\n", part[1], count[order[k]], part[2], seeds[order[k]],
                 (count[order[k]] > 8) ? " ..." : "" } }'
echo "seeds: $(wc -l < "$out/jobs") runs with $jobs jobs in $((end - start)) s, logs of failing runs in $out/logs"
echo "$total_pass passed, $total_fail failed"
[ "$total_fail" -eq 0 ]
