# ==============================================================================
# cxl_ingress.toml  Sign-off configuration of cxl_ingress
# ==============================================================================

include = "signoff/cxl_ingress.limits.toml"
design  = "design.json"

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
reason = "asynchronous resets, each released through its own three-stage synchronizer"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points where the chip's bumps land on the M9 straps. The chip has no
# bump map yet, so a 50 um pitch per rail is assumed, the two rails staggered
# by 25 um, each point on the strap nearest to its bump.
[power]
sources.VDD = [
  ["M9", 27.88, 25.0], ["M9", 71.08, 25.0], ["M9", 125.08, 25.0],
  ["M9", 27.88, 75.0], ["M9", 71.08, 75.0], ["M9", 125.08, 75.0],
  ["M9", 27.88, 125.0], ["M9", 71.08, 125.0], ["M9", 125.08, 125.0],
  ["M9", 27.88, 175.0], ["M9", 71.08, 175.0], ["M9", 125.08, 175.0],
  ["M9", 27.88, 225.0], ["M9", 71.08, 225.0], ["M9", 125.08, 225.0],
]
sources.VSS = [
  ["M9", 3.08, 50.0], ["M9", 46.28, 50.0], ["M9", 100.28, 50.0],
  ["M9", 3.08, 100.0], ["M9", 46.28, 100.0], ["M9", 100.28, 100.0],
  ["M9", 3.08, 150.0], ["M9", 46.28, 150.0], ["M9", 100.28, 150.0],
  ["M9", 3.08, 200.0], ["M9", 46.28, 200.0], ["M9", 100.28, 200.0],
  ["M9", 3.08, 250.0], ["M9", 46.28, 250.0], ["M9", 100.28, 250.0],
]
