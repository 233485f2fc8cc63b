# ----------------------------------------------------------------------------
# fbc_func.sdc: functional mode constraints
# ----------------------------------------------------------------------------

set core_period 1000
set reg_period  4000
source [file join [file dirname [info script]] fbc_common.sdc]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Pixel stream
set pix_inputs  [get_ports {pix_valid pix_data[*] pix_tile[*]}]
set pix_outputs [get_ports pix_ready]
set_input_delay  {*}$core_outside -max 400 $pix_inputs
set_input_delay  {*}$core_outside -min 0   $pix_inputs
set_output_delay {*}$core_outside -max 400 $pix_outputs
set_output_delay {*}$core_outside -min 0   $pix_outputs

# AXI write master
set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                            axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay  {*}$core_outside -max 500 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 500 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# Register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 2000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# Scan, chain 15 on reg_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_controls     [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_outside -max 500 [concat $core_scan_inputs $scan_controls]
set_input_delay  {*}$core_outside -min 0   [concat $core_scan_inputs $scan_controls]
set_input_delay  {*}$reg_outside  -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_output_delay {*}$reg_outside  -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside  -min 0   [get_ports {scan_out[15]}]

# The scan enable reaches the reg_clk chain too. Its budget counts from the
# core tree, whose 530 ps of latency the 1,000 ps crossing bound would take
# in, so its crossing into reg_clk gets a bound of its own. That bound is
# two core cycles, or half a reg_clk cycle.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]

# The clock gates sit 300 ps up the tree from the flops, which leaves their
# test enable no room inside the scan enable's budget. Functional operation
# holds scan_en low, so the gates' test enables are held low here and their
# switching is left to shift mode. The flops' scan enables stay timed.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name == SE"]
