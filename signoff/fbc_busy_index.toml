# ----------------------------------------------------------------------
# fbc_busy_index.toml: sign-off of the busy table index ECO
# ----------------------------------------------------------------------

# Modes, macros, scan, crossings and the locked limits are those of the
# frozen design, with the patched copy's design and the ECO's own build
include = "signoff/fbc_common.toml"

[vars]
design = "eco/fbc_busy_index.json"
build  = "build/busy_index"

# ----------------------------------------------------------------------
# Frozen from Release 1.1
# ----------------------------------------------------------------------

[frozen]
start = "build/fbc/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# Count of the first trial: three cones of 54 cells and 23 copied cells
[[goal]]
figure = "cells_added"
max    = 185

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "bench_stride2_interval"
max    = 8.0

[[goal]]
figure = "bench_stride8_interval"
max    = 8.0

[[goal]]
figure = "bench_stride64_interval"
max    = 8.0

[[goal]]
figure = "bench_stride49_interval"

[[goal]]
figure = "bench_stride63_interval"

# Release 1.1's own setup target at SS, and hold
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
