# Synthesis of one level

lassign $argv level out_dir num_lanes revision
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, cells first since the first file sets the units
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 256x64 512x32} {
    read_liberty $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef $lib_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $lib_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Leave delay, antenna, fill, bus-hold, tri-state, latch and scan cells to the layout
set_dont_use {sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity
# The RTL check of sign-off pairs registers by name and cannot follow merged or inverted ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Optimize across modules but group the cells by instance, so that names show their unit
set_keep_hierarchy -all -across

# Read the RTL, with the hardened core as a black box at the top
if {$level eq "jbig2_cls"} {
    read_rtl -top jbig2_cls -parameter NUM_LANES=$num_lanes -parameter REVISION=$revision -blackbox cls_core $rtl_files
} else {
    read_rtl -top cls_core -parameter NUM_LANES=$num_lanes -parameter REVISION=$revision $rtl_files
}
link_design $level

# Keep the instantiated clock gates even where their enable is constant
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Keep the isolation clamps as written, one gate a bit in the always-on domain
set clamps [get_cells -quiet u_clamp_*]
if {[llength $clamps]} {
    set_dont_touch $clamps
}

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Keep the inner stages, which guide the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/synth.v

report_cell_usage > $out_dir/synth_stat.txt
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 5 > $out_dir/synth_timing.txt

# Count cells, registers and macros by unit from the instance names
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^  (sg13g2_\w+|RM_\w+|cls_core) \\?(\S+)} $line -> cell name]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top level)"}]
    foreach kind {cells registers macros} { if {![info exists count($unit,$kind)]} { set count($unit,$kind) 0 } }
    incr count($unit,cells)
    if {[regexp {^sg13g2_(s?df|dl)} $cell]} { incr count($unit,registers) }
    if {![string match sg13g2_* $cell]} { incr count($unit,macros) }
}
close $netlist

set report [open $out_dir/synth_cells.txt w]
puts $report [format "%-24s %9s %9s %7s" unit cells registers macros]
set totals {0 0 0}
foreach unit [lsort [lmap key [array names count *,cells] { lindex [split $key ,] 0 }]] {
    set row [list $count($unit,cells) $count($unit,registers) $count($unit,macros)]
    puts $report [format "%-24s %9d %9d %7d" $unit {*}$row]
    set totals [lmap total $totals value $row { expr {$total + $value} }]
}
puts $report [format "%-24s %9d %9d %7d" total {*}$totals]
close $report
puts "synthesis of $level done: [lindex $totals 0] cells, [lindex $totals 1] registers, [lindex $totals 2] macros"
