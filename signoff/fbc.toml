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
reason = "the test controller drives it with scan_en; the block has no test logic beyond the chains"

[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]",
          "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every write is word aligned and a payload burst has at most four beats"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]", "reg_addr[0]", "reg_addr[1]"]
reason = "SLVERR and DECERR are told apart from OKAY by bresp[1] alone, and registers are word addressed"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_rst_n_sync_reg", "u_core_reset_sync.meta_reg"]
modes  = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["reg_rst_n_sync_reg", "u_reg_reset_sync.meta_reg"]
modes  = ["func"]
reason = "asynchronous assertion, release through the register reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_rst_n_sync_reg", "u_core_reset_sync.meta_reg"]
modes  = ["shift"]
reason = "the core reset synchronizer is not scanned; in shift the tester holds the reset released, and an assertion clears the synchronizer and is released through it as in func"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["reg_rst_n_sync_reg", "u_reg_reset_sync.meta_reg"]
modes  = ["shift"]
reason = "the register reset synchronizer is not scanned; in shift the tester holds the reset released, and an assertion clears the synchronizer and is released through it as in func"

[[crossing]]
scheme = "synchroniser"
from   = ["core_idle_reg", "core_ready_reg", "snap_ack_reg", "u_reg_port.ctrl_enable_reg",
          "u_reg_port.snap_req_q_reg"]
reason = "levels and handshake flags through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.payload_hi[*]_reg", "u_reg_port.payload_lo[*]_reg",
          "u_reg_port.header_hi[*]_reg", "u_reg_port.header_lo[*]_reg"]
to     = ["u_reg_port.pending_payload[*]_reg", "u_reg_port.pending_header[*]_reg"]
reason = "bases are copied only at the rise of the synchronized enable, at the third or fourth core_clk edge after the write of CTRL and before any later register write can land; a base write in the window after a core reset is forbidden"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.snap_sel_q[*]_reg"]
to     = ["snap_data[*]_reg"]
reason = "the counter select is held from the request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["snap_data[*]_reg"]
to     = ["reg_rdata[*]_reg"]
reason = "the snapshot is held until the register port sees the synchronized acknowledge"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Strided tile addresses: the busy table index keeps full rate at strides
# 2, 8 and 64, and strides 49 and 63 are recorded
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

# Rows that hold a wide group in few bits: tiles of one and two passes
# alternating, and the one-pass tile alone, keep full rate
[[goal]]
figure = "bench_wide_rows_alternate_interval"
max    = 8.0

[[goal]]
figure = "bench_wide_rows_single_interval"
max    = 8.0

# ----------------------------------------------------------------------
# Faults of the block clock gate
# ----------------------------------------------------------------------

# Each activity or wake term of the block gate's enable, dropped alone. The
# comparison against a copy with the gate forced open catches each one, and
# the RTL's own assertion that the gate closes only while the core is idle
# stops five of them first.

[[fault]]
name    = "drop_writer_active"
patch   = "tests/faults/drop_writer_active.patch"
command = "bash tests/gate_compare/run.sh"
says    = "gate_closed_only_idle"

[[fault]]
name    = "drop_engine0_active"
patch   = "tests/faults/drop_engine0_active.patch"
command = "bash tests/gate_compare/run.sh"
says    = "gate_closed_only_idle"

[[fault]]
name    = "drop_engine1_active"
patch   = "tests/faults/drop_engine1_active.patch"
command = "bash tests/gate_compare/run.sh"
says    = "gate_closed_only_idle"

[[fault]]
name    = "drop_engine2_active"
patch   = "tests/faults/drop_engine2_active.patch"
command = "bash tests/gate_compare/run.sh"
says    = "gate_closed_only_idle"

[[fault]]
name    = "drop_pass_active"
patch   = "tests/faults/drop_pass_active.patch"
command = "bash tests/gate_compare/run.sh"
says    = "gate_closed_only_idle"

[[fault]]
name    = "drop_axi_active"
patch   = "tests/faults/drop_axi_active.patch"
command = "bash tests/gate_compare/run.sh"
says    = "gate_closed_only_idle"

[[fault]]
name    = "drop_reg_core_active"
patch   = "tests/faults/drop_reg_core_active.patch"
command = "bash tests/gate_compare/run.sh"
says    = "forced open"

[[fault]]
name    = "drop_pix_valid"
patch   = "tests/faults/drop_pix_valid.patch"
command = "bash tests/gate_compare/run.sh"
says    = "forced open"

[[fault]]
name    = "drop_enable_change"
patch   = "tests/faults/drop_enable_change.patch"
command = "bash tests/gate_compare/run.sh"
says    = "forced open"

[[fault]]
name    = "drop_request_change"
patch   = "tests/faults/drop_request_change.patch"
command = "bash tests/gate_compare/run.sh"
says    = "forced open"

[[fault]]
name    = "drop_block_reset_q"
patch   = "tests/faults/drop_block_reset_q.patch"
command = "bash tests/gate_compare/run.sh"
says    = "forced open"
