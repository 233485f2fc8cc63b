# ----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis of fbc on ASAP7
# ----------------------------------------------------------------------------

yosys -import
source [file dirname [info script]]/settings.tcl

set top          fbc
set rtl_files    $::env(RTL_FILES)
set engines      $::env(NUM_ENGINES)
set netlist      $::env(NETLIST)
set report_dir   $::env(REPORT_DIR)
file mkdir $report_dir

set cell_libs    [kit_libs $synth_vt $synth_corner]
set seq_lib      [lindex $cell_libs end]

# ============================================================================
# Read
# ============================================================================

# Kit cells and macros as black boxes
foreach lib $cell_libs {
    read_liberty -lib $lib
}
foreach macro $macro_masters {
    read_liberty -lib $lib_dir/$macro.lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $top -G NUM_ENGINES=$engines {*}$rtl_files
hierarchy -check -top $top

# ============================================================================
# Coarse synthesis and clock gates
# ============================================================================

synth -top $top -flatten -run :fine

# Test enables are tied low here and joined to scan_en by the scan step.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min

synth -top $top -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
opt -purge

# ============================================================================
# Flops
# ============================================================================

yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# ============================================================================
# Logic mapping
# ============================================================================

set constraints $report_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D};stime -p"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ============================================================================
# Checks and output
# ============================================================================

tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs [list {*}$liberty_args \
    -liberty $lib_dir/fakeram7_64x256.lib -liberty $lib_dir/fakeram7_256x32.lib]
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $report_dir/synth_stat.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist
