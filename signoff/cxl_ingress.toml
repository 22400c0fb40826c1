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

# io_clk_o forwards clk_io, and the io channel is timed against it too
[[timing.clock]]
name           = "io_clk_fwd"
modes          = ["func"]
period_ns      = 2.836
uncertainty_ns = [0.008, 0.0851]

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

[files]
synth = "build/synth/cxl_ingress.v"
def   = "build/layout/results/asap7/cxl_ingress/base/6_final.def"
gds   = "build/layout/results/asap7/cxl_ingress/base/6_final.gds"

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

# Feed points follow the bump map, which the floorplan does not have yet
[power]
sources.VDD = [["M9", 0.0, 0.0]]
sources.VSS = [["M9", 0.0, 0.0]]
