#!/bin/sh
# ============================================================================
# run_framer.sh  Build and run the framer unit testbench
# ============================================================================
set -e

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
build=$(cd "$here/../.." && pwd)/build/unit_framer

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build" --top-module framer_tb -o framer_tb \
  "$rtl/igr_pkg.sv" "$rtl/igr_rx.sv" "$rtl/igr_crc16.sv" "$rtl/igr_crc64.sv" \
  "$rtl/igr_framer.sv" "$here/framer_tb.sv"
"$build/framer_tb" | tee "$build/framer_tb.log"
grep -q '^PASS framer_tb' "$build/framer_tb.log"
