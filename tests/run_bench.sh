#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the cxl_ingress bench and run every run
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
period=${PERIOD_NS:-0.709}
mkdir -p "$build"
cd "$root"

# Stand-ins for the kit cells that the clock wrappers place
cat > "$build/kit_cells.sv" <<'CELLS'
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

# Build
verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY \
  --timescale 1ns/1ps -j 8 -Mdir "$build/obj" --top-module cxl_ingress_tb \
  rtl/igr_pkg.sv $(ls rtl/*.sv | grep -v igr_pkg.sv) \
  "$build/kit_cells.sv" tb/macros/igr_mem_log.sv tb/macros/fakeregfile_*.sv \
  tb/igr_tb_pkg.sv tb/cxl_ingress_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

# Runs
runs=(
  "+test=workload"
  "+test=crc"
  "+test=replay +seed=2"
  "+test=linkdown"
  "+test=config"
  "+test=backpressure +seed=3"
  "+test=pidswap"
  "+test=resets"
  "+test=resetmin +seed=7"
  "+test=masterup"
  "+test=mixed +seed=5"
  "+test=mixed +seed=6"
  "+test=drain"
)
passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "${run//+/}" | tr ' ' ',')
  log="$build/$name.log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vcxl_ingress_tb" $run +period_ns=$period > "$log" 2>&1
  t1=$(date +%s.%N)
  grep '^FIGURE' "$log"
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-32s pass %6.2f s\n' "$name" "$(echo "$t1 - $t0" | bc)"
  else
    failed=$((failed + 1))
    printf '%-32s FAIL %6.2f s\n' "$name" "$(echo "$t1 - $t0" | bc)"
    grep -m 3 'BENCH FAIL' "$log"
  fi
done
end=$(date +%s.%N)
printf 'all runs %.2f s\n' "$(echo "$end - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
