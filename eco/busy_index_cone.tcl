# ----------------------------------------------------------------------------
# busy_index_cone.tcl: Yosys mapping of the index cone
# ----------------------------------------------------------------------------

yosys -import
source [file dirname [info script]]/../flow/settings.tcl

# The cones are SLVT cells. In LVT the header cone, whose 18 registers
# stand over 80 um of the AXI master's column, left its paths 23.1 ps short
# of setup at SS on extracted parasitics after the setup repair.
set cell_libs [kit_libs SLVT $synth_corner]
set cone_dont_use [lsearch -all -inline -not $synth_dont_use *_ASAP7_75t_SL]

foreach lib $cell_libs {
    read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top busy_index_cone $::env(PKG_FILE) [file dirname [info script]]/busy_index_cone.sv

# The sum of five terms becomes a carry-save stage of full adders and one
# adder, which on FAx1 takes a third of the cells of the gate-level adders
synth -top busy_index_cone -flatten -run :fine
maccmap
opt -full
techmap -map [file dirname [info script]]/busy_index_fa_map.v
synth -top busy_index_cone -run fine:check -noabc

set dont_use_args {}
foreach pattern $cone_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# Mapped for delay at a target well under the period, since each cone
# lengthens paths that were closed without it
abc -D $::env(CONE_DELAY_PS) {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D};stime -p"
opt_clean -purge

tee -o $::env(REPORT) stat {*}$liberty_args
write_json $::env(CONE_JSON)
