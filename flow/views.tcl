# Robin-BTB hand-off views

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set view $::env(VIEW)
set out $::env(OUT)
file mkdir [file dirname $out]

# Read the libraries of one corner only. With several corners loaded, the
# timing model of the fast corner takes the slow clock-to-output.
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {$corner ni {SS TT FF}} {
    error "views: unknown corner $corner"
}
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
source $platform_dir/setRC.tcl

switch $view {
    lef {
        # Block every used layer over the whole die, because the chip routes
        # nothing across the block
        write_abstract_lef -bloat_occupied_layers $out
    }
    verilog {
        # Leave out fillers and taps, which have no function
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        puts "views: netlist without [join $physical {, }]"
        write_verilog -remove_cells $physical $out
    }
    spef {
        # Extract the routed wires. The kit has one model of its rules, so
        # every corner gets the same parasitics.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out
    }
    liberty {
        source $::env(SETTINGS)
        read_spef $::env(SPEF)

        # Read the constraints on the extracted wires, so that the clock tree
        # of the routed block gives the latency. The parasitics are read once
        # more because the port loads are set after them.
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF)

        write_timing_model -library_name ${design}_$corner -cell_name $design $out
    }
    default {
        error "views: unknown view $view"
    }
}
puts "views: wrote $view $out"
