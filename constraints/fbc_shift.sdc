# ----------------------------------------------------------------------------
# fbc_shift.sdc: scan shift mode constraints
# ----------------------------------------------------------------------------

set core_period 10000
set reg_period  10000
source [file join [file dirname [info script]] fbc_common.sdc]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Core domain ports, chains 0 to 14. The scan enable is not held, so its
# transitions are timed here and this mode covers a slow capture too.
set core_inputs [get_ports {pix_valid pix_data[*] pix_tile[*]
                            axi_awready axi_wready axi_bvalid axi_bresp[*]
                            scan_en scan_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pix_ready
                             axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                             axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# Register domain ports, chain 15
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay  {*}$reg_outside -max 5000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# The scan enable is budgeted against core_clk and also reaches the reg_clk
# chain, where the crossing bound of one core cycle would take in its 5 ns
# input delay. Both clocks come from the tester at 10 ns in this mode, so
# that path gets the same half period as every other port.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
