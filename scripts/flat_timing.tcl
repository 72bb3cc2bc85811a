# Flat timing across both levels

set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
array set library_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set platform_lib $::env(PLATFORM_DIR)/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the cells and memories of the corner
# The cells come from the flow's platform, as in the layout and sign-off; the kit's own copy is a
# later revision whose pin capacitances put about 0.2 ns on a long lane path at the slow corner.
# A memory's platform view is taken where there is one, else the kit's.
read_liberty $platform_lib/sg13g2_stdcell_$library_corner($corner).lib
foreach size {512x64 256x64 512x32} {
    set view RM_IHPSG13_1P_${size}_c2_bm_bist_$memory_corner($corner).lib
    read_liberty [expr {[file exists $platform_lib/$view] ? "$platform_lib/$view" : "$sram_lib/$view"}]
}

# Link the top with the core's netlist in place of its abstract
read_verilog $::env(CORE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design jbig2_cls

# Annotate both levels from their own extraction of this corner
read_spef $::env(TOP_SPEF)
read_spef -path u_core $::env(CORE_SPEF)

# Constrain the mode as sign-off does, with the clock trees built
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report setup and hold
puts "Flat timing of jbig2_cls, mode $mode, corner $corner"
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_latency >> $report

# Write the mean clock arrival at the registers of each level, for the integration notes
set handle [open $report a]
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    array set sum {top 0.0 core 0.0}
    array set count {top 0 core 0}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { continue }
        set level [expr {[string match u_core/* [get_full_name $pin]] ? "core" : "top"}]
        set sum($level) [expr {$sum($level) + $arrival}]
        incr count($level)
    }
    foreach level {top core} {
        if {$count($level)} {
            puts $handle [format "mean clock arrival %s %s %.3f ns over %d registers" $clock $level \
                [expr {$sum($level) / $count($level)}] $count($level)]
        }
    }
}
close $handle
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_worst_slack -max
report_worst_slack -min
set handle [open $report a]
puts $handle "parasitics: $::env(TOP_SPEF) for the top, $::env(CORE_SPEF) for u_core"
close $handle
