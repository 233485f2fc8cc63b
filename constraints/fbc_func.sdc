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
# pix_valid also opens the block clock gate, so this budget, counted from
# the port registers' mean arrival, ends at the gate copies' clock gating
# check as well, at their early clock.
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

# ============================================================================
# Test controls
# ============================================================================

# Functional operation holds the scan enable and the scan mode low, so the
# flops' scan inputs and the clock gates' test enables are timed in shift
# mode only, where scan_en switches against the 10 ns clocks.
#
# The flow sets flow_scan_timed to keep the scan shift paths in its hold
# repair. It then holds only the clock gates' test enables, and drops setup
# from scan_en, whose transitions shift mode times.
if {[info exists ::flow_scan_timed] && $::flow_scan_timed} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name == SE"]
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
} else {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
