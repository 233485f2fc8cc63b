# ----------------------------------------------------------------------
# fbc.toml: sign-off configuration of the fbc block
# ----------------------------------------------------------------------

include = "signoff/fbc_common.toml"

[vars]
design = "design.json"
build  = "build/fbc"
