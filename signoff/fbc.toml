# ----------------------------------------------------------------------
# fbc.toml: sign-off configuration of the fbc block
# ----------------------------------------------------------------------

include = "signoff/fbc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/fbc/1_synth.v"
odb   = "build/fbc/6_final.odb"
gds   = "build/fbc/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fbc_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the test controller drives it with scan_en; the block has no test logic beyond the chains, and shift mode holds it by case analysis"
