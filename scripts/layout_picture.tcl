# Picture of a placed or routed layout

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF)

# Read the views of every master in the DEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set file [open $def_file]
set text [read $file]
close $file
foreach macro [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]] {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $def_file

# Draw a placed layout's cells without wires, so that the channels stay readable, and a routed
# layout's signal and clock wires over its cells, without the supply grid
set options {}
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    set controls {Nets/Power false Nets/Ground false Layers/TopMetal1 false Layers/TopMetal2 false}
} else {
    set controls {
        Layers/Metal1 false Layers/Metal2 false Layers/Metal3 false Layers/Metal4 false
        Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false
        "Heat Maps/Placement Density" true
    }
}
foreach {control value} $controls {
    lappend options -display_option [list $control $value]
}
puts "Writing $::env(PNG)"
save_image -width 1200 {*}$options $::env(PNG)
