#!/bin/sh
# ============================================================================
# run_back.sh  Build and run the back-end smoke bench
# ============================================================================
set -e

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
build=$(cd "$here/../.." && pwd)/build/unit_back

for framers in ${FRAMERS_LIST:-2 4}; do
dir=$build/f$framers
mkdir -p "$dir"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GFRAMERS=$framers \
  --Mdir "$dir" --top-module back_tb -o back_tb \
  "$rtl/igr_pkg.sv" \
  "$rtl/igr_clk_mux.sv" "$rtl/igr_clk_gate.sv" "$rtl/igr_sync_reset.sv" "$rtl/igr_clocks.sv" \
  "$rtl/igr_rx.sv" "$rtl/igr_crc16.sv" "$rtl/igr_crc64.sv" "$rtl/igr_framer.sv" \
  "$rtl/igr_steer.sv" "$rtl/igr_config.sv" "$rtl/igr_credits.sv" \
  "$rtl/igr_fbuf_write.sv" "$rtl/igr_fbuf_read.sv" \
  "$rtl/igr_iobuf_write.sv" "$rtl/igr_iobuf_room.sv" "$rtl/igr_iobuf_read.sv" \
  "$rtl/igr_ram_128x64.sv" "$rtl/igr_ram_64x64.sv" "$rtl/cxl_ingress.sv" \
  "$here/../../tb/cells/asap7_cells.sv" \
  "$here/back_regfile_128x64.sv" "$here/back_regfile_64x64.sv" "$here/back_tb.sv"
"$dir/back_tb" | tee "$dir/back_tb.log"
grep -q '^PASS back_tb' "$dir/back_tb.log"
done
