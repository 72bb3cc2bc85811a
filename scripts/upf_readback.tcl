# Power intent read back

set platform $::env(PLATFORM_DIR)
set upf_file $::env(UPF)
set out_file $::env(OUT)

# Load the top netlist with the core as a hard block
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x64 256x64 512x32} {
    read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_lef $::env(BLOCK_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(NETLIST)
link_design jbig2_cls

# Read the power intent and write what was kept
read_upf -file $upf_file
write_upf $out_file

# Reduce a UPF file to its commands, one line each, without comments, braces or spacing
proc upf_commands {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {\\\n} $text { } text
    set commands {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend commands [join [string map {"{" "" "}" ""} $line] " "]
    }
    return $commands
}

# Compare every written command with the source, in any order
# upf_version is a header that the writer puts in no form of its own, so it is only required to read.
set source_commands [lsearch -all -inline -not -glob [upf_commands $upf_file] "upf_version *"]
set kept_commands [upf_commands $out_file]
set missing 0
foreach command $source_commands {
    set words [lsort [regexp -all -inline {\S+} $command]]
    set found 0
    foreach kept $kept_commands {
        if {[lsort [regexp -all -inline {\S+} $kept]] eq $words} {
            set found 1
            break
        }
    }
    if {$found} {
        puts "read: $command"
    } else {
        puts "NOT KEPT: $command"
        incr missing
    }
}
puts "[llength $source_commands] commands, $missing not kept"
if {$missing > 0 || [llength $source_commands] == 0} {
    puts "UPF READBACK FAIL"
    exit 1
}
puts "UPF READBACK PASS"
