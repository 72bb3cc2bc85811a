# Picture of a placed layout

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

# Draw the cells without wires, so that the channels stay readable
set options {}
foreach {control value} {
    Layers/Metal1 false Layers/Metal2 false Layers/Metal3 false Layers/Metal4 false
    Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false
    "Heat Maps/Placement Density" true
} {
    lappend options -display_option [list $control $value]
}
puts "Writing $::env(PNG)"
save_image -width 1200 {*}$options $::env(PNG)
