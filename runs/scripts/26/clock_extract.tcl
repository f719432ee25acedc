# Clock tree extraction and arrivals

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock extract: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

# Take the settings of the release checkout
source [file join [setting RELEASE] flow config.tcl]

# Read one layout with the TT views, as the clock report does
set def [setting DEF]
set sdc [setting SDC]
set out_dir [setting OUT_DIR]
file mkdir $out_dir
foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
source $platform_dir/setRC.tcl
puts "clock extract: $def"

# Extract with the clock report's rules and settings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/layout.spef
read_spef $out_dir/layout.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Walk the tree from the clock ports, as the clock report does
set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set visited [dict create]
set nets [open $out_dir/tree_nets.tsv w]
puts $nets "net\tdriver\tsinks"
set pins [open $out_dir/tree_pins.tsv w]
puts $pins "pin\tnet\tdirection\tarrival_ps\tslew_ps"
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set driver [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}]
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins [string map {\\ ""} $name]]
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        puts $pins [format "%s\t%s\t%s\t%.3f\t%.3f" [get_full_name $pin] [$net getName] $direction \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
        if {$direction eq "out"} {
            set driver [get_full_name $pin]
            continue
        }
        lappend sinks [get_full_name $pin]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    puts $nets "[$net getName]\t$driver\t[llength $sinks]"
}
close $nets
close $pins
puts "clock extract: [dict size $visited] tree nets written to $out_dir"
