# ==============================================================================
# cxl_ingress.toml  Sign-off configuration of cxl_ingress
# ==============================================================================

include = "signoff/cxl_ingress.limits.toml"
design  = "build/design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Forwarded clock
# ------------------------------------------------------------------------------

# io_clk_o forwards clk_io, and the io channel is timed against it too.
# In shift it carries clk_scan.
[[timing.clock]]
name           = "io_clk_fwd"
modes          = ["func"]
period_ns      = 2.836
uncertainty_ns = [0.008, 0.0851]

[[timing.clock]]
name           = "io_clk_fwd"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ------------------------------------------------------------------------------
# Scan ports in the func mode
# ------------------------------------------------------------------------------

# The scan ports are idle in func but still reach flops, so they are timed on
# clk_lnk at the ingress budget rather than left unconstrained.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.284]
output_ns = [0.0, 0.284]

# ------------------------------------------------------------------------------
# Subports not built
# ------------------------------------------------------------------------------

# With two framing engines only subports 0 and 2 exist (x16 and 2x8), so the
# link-layer pins of subports 1 and 3 stay constant or unread.
[[allow]]
what   = "constant_output"
names  = ["lnk_crc_err_o[1]", "lnk_crc_err_o[3]", "lnk_crd_cm_o[1]", "lnk_crd_cm_o[3]",
          "lnk_crd_io_o[1]", "lnk_crd_io_o[3]"]
reason = "subports 1 and 3 are not built with two framing engines"

[[allow]]
what   = "unread_input"
names  = ["lnk_replay_i[1]", "lnk_replay_i[3]", "lnk_up_i[1]", "lnk_up_i[3]"]
reason = "subports 1 and 3 are not built with two framing engines"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's own models of the register files have the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/igr_mem_log.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/igr_mem_log.sv", "tb/macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The layout folder can be changed for a trial run (-D layout=FOLDER)
[vars]
layout = "build/layout"

[files]
synth = "build/synth/cxl_ingress.v"
def   = "$layout/results/asap7/cxl_ingress/base/6_final.def"
gds   = "$layout/results/asap7/cxl_ingress/base/6_final.gds"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_lnk_n", "rst_core_n", "rst_io_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through its own three-stage synchronizer; rst_core_n and rst_io_n are also asserted through it on a clk_core or clk_io edge, so the link side reads them as synchronous inputs, and rst_lnk_n clears every domain at once"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points where the chip's bumps land. The chip has no bump map yet, so
# bumps are assumed at a 50 um pitch per rail, the two rails staggered by
# 25 um, each on a 16 um square pad that meets every M9 strap of its net
# beneath it. The table below is written by signoff/feed_points.py from the
# final DEF.
[power]
sources.VDD = [
  ["M9", 21.98, 19.00],
  ["M9", 21.98, 23.00],
  ["M9", 21.98, 27.00],
  ["M9", 21.98, 31.00],
  ["M9", 27.38, 19.00],
  ["M9", 27.38, 23.00],
  ["M9", 27.38, 27.00],
  ["M9", 27.38, 31.00],
  ["M9", 70.58, 19.00],
  ["M9", 70.58, 23.00],
  ["M9", 70.58, 27.00],
  ["M9", 70.58, 31.00],
  ["M9", 75.98, 19.00],
  ["M9", 75.98, 23.00],
  ["M9", 75.98, 27.00],
  ["M9", 75.98, 31.00],
  ["M9", 81.38, 19.00],
  ["M9", 81.38, 23.00],
  ["M9", 81.38, 27.00],
  ["M9", 81.38, 31.00],
  ["M9", 119.18, 19.00],
  ["M9", 119.18, 23.00],
  ["M9", 119.18, 27.00],
  ["M9", 119.18, 31.00],
  ["M9", 124.58, 19.00],
  ["M9", 124.58, 23.00],
  ["M9", 124.58, 27.00],
  ["M9", 124.58, 31.00],
  ["M9", 21.98, 69.00],
  ["M9", 21.98, 73.00],
  ["M9", 21.98, 77.00],
  ["M9", 21.98, 81.00],
  ["M9", 27.38, 69.00],
  ["M9", 27.38, 73.00],
  ["M9", 27.38, 77.00],
  ["M9", 27.38, 81.00],
  ["M9", 70.58, 69.00],
  ["M9", 70.58, 73.00],
  ["M9", 70.58, 77.00],
  ["M9", 70.58, 81.00],
  ["M9", 75.98, 69.00],
  ["M9", 75.98, 73.00],
  ["M9", 75.98, 77.00],
  ["M9", 75.98, 81.00],
  ["M9", 81.38, 69.00],
  ["M9", 81.38, 73.00],
  ["M9", 81.38, 77.00],
  ["M9", 81.38, 81.00],
  ["M9", 119.18, 69.00],
  ["M9", 119.18, 73.00],
  ["M9", 119.18, 77.00],
  ["M9", 119.18, 81.00],
  ["M9", 124.58, 69.00],
  ["M9", 124.58, 73.00],
  ["M9", 124.58, 77.00],
  ["M9", 124.58, 81.00],
  ["M9", 21.98, 119.00],
  ["M9", 21.98, 123.00],
  ["M9", 21.98, 127.00],
  ["M9", 21.98, 131.00],
  ["M9", 27.38, 119.00],
  ["M9", 27.38, 123.00],
  ["M9", 27.38, 127.00],
  ["M9", 27.38, 131.00],
  ["M9", 70.58, 119.00],
  ["M9", 70.58, 123.00],
  ["M9", 70.58, 127.00],
  ["M9", 70.58, 131.00],
  ["M9", 75.98, 119.00],
  ["M9", 75.98, 123.00],
  ["M9", 75.98, 127.00],
  ["M9", 75.98, 131.00],
  ["M9", 81.38, 119.00],
  ["M9", 81.38, 123.00],
  ["M9", 81.38, 127.00],
  ["M9", 81.38, 131.00],
  ["M9", 119.18, 119.00],
  ["M9", 119.18, 123.00],
  ["M9", 119.18, 127.00],
  ["M9", 119.18, 131.00],
  ["M9", 124.58, 119.00],
  ["M9", 124.58, 123.00],
  ["M9", 124.58, 127.00],
  ["M9", 124.58, 131.00],
  ["M9", 21.98, 169.00],
  ["M9", 21.98, 173.00],
  ["M9", 21.98, 177.00],
  ["M9", 21.98, 181.00],
  ["M9", 27.38, 169.00],
  ["M9", 27.38, 173.00],
  ["M9", 27.38, 177.00],
  ["M9", 27.38, 181.00],
  ["M9", 70.58, 169.00],
  ["M9", 70.58, 173.00],
  ["M9", 70.58, 177.00],
  ["M9", 70.58, 181.00],
  ["M9", 75.98, 169.00],
  ["M9", 75.98, 173.00],
  ["M9", 75.98, 177.00],
  ["M9", 75.98, 181.00],
  ["M9", 81.38, 169.00],
  ["M9", 81.38, 173.00],
  ["M9", 81.38, 177.00],
  ["M9", 81.38, 181.00],
  ["M9", 119.18, 169.00],
  ["M9", 119.18, 173.00],
  ["M9", 119.18, 177.00],
  ["M9", 119.18, 181.00],
  ["M9", 124.58, 169.00],
  ["M9", 124.58, 173.00],
  ["M9", 124.58, 177.00],
  ["M9", 124.58, 181.00],
  ["M9", 21.98, 219.00],
  ["M9", 21.98, 223.00],
  ["M9", 21.98, 227.00],
  ["M9", 21.98, 231.00],
  ["M9", 27.38, 219.00],
  ["M9", 27.38, 223.00],
  ["M9", 27.38, 227.00],
  ["M9", 27.38, 231.00],
  ["M9", 70.58, 219.00],
  ["M9", 70.58, 223.00],
  ["M9", 70.58, 227.00],
  ["M9", 70.58, 231.00],
  ["M9", 75.98, 219.00],
  ["M9", 75.98, 223.00],
  ["M9", 75.98, 227.00],
  ["M9", 75.98, 231.00],
  ["M9", 81.38, 219.00],
  ["M9", 81.38, 223.00],
  ["M9", 81.38, 227.00],
  ["M9", 81.38, 231.00],
  ["M9", 119.18, 219.00],
  ["M9", 119.18, 223.00],
  ["M9", 119.18, 227.00],
  ["M9", 119.18, 231.00],
  ["M9", 124.58, 219.00],
  ["M9", 124.58, 223.00],
  ["M9", 124.58, 227.00],
  ["M9", 124.58, 231.00],
]
sources.VSS = [
  ["M9", 3.08, 44.00],
  ["M9", 3.08, 48.00],
  ["M9", 3.08, 52.00],
  ["M9", 3.08, 56.00],
  ["M9", 46.28, 44.00],
  ["M9", 46.28, 48.00],
  ["M9", 46.28, 52.00],
  ["M9", 46.28, 56.00],
  ["M9", 51.68, 44.00],
  ["M9", 51.68, 48.00],
  ["M9", 51.68, 52.00],
  ["M9", 51.68, 56.00],
  ["M9", 57.08, 44.00],
  ["M9", 57.08, 48.00],
  ["M9", 57.08, 52.00],
  ["M9", 57.08, 56.00],
  ["M9", 94.88, 44.00],
  ["M9", 94.88, 48.00],
  ["M9", 94.88, 52.00],
  ["M9", 94.88, 56.00],
  ["M9", 100.28, 44.00],
  ["M9", 100.28, 48.00],
  ["M9", 100.28, 52.00],
  ["M9", 100.28, 56.00],
  ["M9", 105.68, 44.00],
  ["M9", 105.68, 48.00],
  ["M9", 105.68, 52.00],
  ["M9", 105.68, 56.00],
  ["M9", 3.08, 94.00],
  ["M9", 3.08, 98.00],
  ["M9", 3.08, 102.00],
  ["M9", 3.08, 106.00],
  ["M9", 46.28, 94.00],
  ["M9", 46.28, 98.00],
  ["M9", 46.28, 102.00],
  ["M9", 46.28, 106.00],
  ["M9", 51.68, 94.00],
  ["M9", 51.68, 98.00],
  ["M9", 51.68, 102.00],
  ["M9", 51.68, 106.00],
  ["M9", 57.08, 94.00],
  ["M9", 57.08, 98.00],
  ["M9", 57.08, 102.00],
  ["M9", 57.08, 106.00],
  ["M9", 94.88, 94.00],
  ["M9", 94.88, 98.00],
  ["M9", 94.88, 102.00],
  ["M9", 94.88, 106.00],
  ["M9", 100.28, 94.00],
  ["M9", 100.28, 98.00],
  ["M9", 100.28, 102.00],
  ["M9", 100.28, 106.00],
  ["M9", 105.68, 94.00],
  ["M9", 105.68, 98.00],
  ["M9", 105.68, 102.00],
  ["M9", 105.68, 106.00],
  ["M9", 3.08, 144.00],
  ["M9", 3.08, 148.00],
  ["M9", 3.08, 152.00],
  ["M9", 3.08, 156.00],
  ["M9", 46.28, 144.00],
  ["M9", 46.28, 148.00],
  ["M9", 46.28, 152.00],
  ["M9", 46.28, 156.00],
  ["M9", 51.68, 144.00],
  ["M9", 51.68, 148.00],
  ["M9", 51.68, 152.00],
  ["M9", 51.68, 156.00],
  ["M9", 57.08, 144.00],
  ["M9", 57.08, 148.00],
  ["M9", 57.08, 152.00],
  ["M9", 57.08, 156.00],
  ["M9", 94.88, 144.00],
  ["M9", 94.88, 148.00],
  ["M9", 94.88, 152.00],
  ["M9", 94.88, 156.00],
  ["M9", 100.28, 144.00],
  ["M9", 100.28, 148.00],
  ["M9", 100.28, 152.00],
  ["M9", 100.28, 156.00],
  ["M9", 105.68, 144.00],
  ["M9", 105.68, 148.00],
  ["M9", 105.68, 152.00],
  ["M9", 105.68, 156.00],
  ["M9", 3.08, 194.00],
  ["M9", 3.08, 198.00],
  ["M9", 3.08, 202.00],
  ["M9", 3.08, 206.00],
  ["M9", 46.28, 194.00],
  ["M9", 46.28, 198.00],
  ["M9", 46.28, 202.00],
  ["M9", 46.28, 206.00],
  ["M9", 51.68, 194.00],
  ["M9", 51.68, 198.00],
  ["M9", 51.68, 202.00],
  ["M9", 51.68, 206.00],
  ["M9", 57.08, 194.00],
  ["M9", 57.08, 198.00],
  ["M9", 57.08, 202.00],
  ["M9", 57.08, 206.00],
  ["M9", 94.88, 194.00],
  ["M9", 94.88, 198.00],
  ["M9", 94.88, 202.00],
  ["M9", 94.88, 206.00],
  ["M9", 100.28, 194.00],
  ["M9", 100.28, 198.00],
  ["M9", 100.28, 202.00],
  ["M9", 100.28, 206.00],
  ["M9", 105.68, 194.00],
  ["M9", 105.68, 198.00],
  ["M9", 105.68, 202.00],
  ["M9", 105.68, 206.00],
  ["M9", 3.08, 244.00],
  ["M9", 3.08, 248.00],
  ["M9", 3.08, 252.00],
  ["M9", 46.28, 244.00],
  ["M9", 46.28, 248.00],
  ["M9", 46.28, 252.00],
  ["M9", 51.68, 244.00],
  ["M9", 51.68, 248.00],
  ["M9", 51.68, 252.00],
  ["M9", 57.08, 244.00],
  ["M9", 57.08, 248.00],
  ["M9", 57.08, 252.00],
  ["M9", 94.88, 244.00],
  ["M9", 94.88, 248.00],
  ["M9", 94.88, 252.00],
  ["M9", 100.28, 244.00],
  ["M9", 100.28, 248.00],
  ["M9", 100.28, 252.00],
  ["M9", 105.68, 244.00],
  ["M9", 105.68, 248.00],
  ["M9", 105.68, 252.00],
]
