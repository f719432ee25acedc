# Worst setup paths by class

source [file join [file dirname [info script]] config.tcl]

proc fail {message} {
    puts "path classes: FAIL $message"
    exit 1
}

# Read a routed layout with its slow-corner parasitics
foreach name {ODB SPEF SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "cannot read \$$name"
    }
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "path classes: period [get_property [get_clocks clk] period] ps"

# Sort the register endpoints into the classes of the plan. A path belongs
# to the first class that matches its endpoint, and port and macro paths are
# taken by their start or end first.
set macro_cells [get_cells -filter "ref_name =~ fakeram*" *]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
set register_classes {
    "slot select" {u_port*.l3_* u_port*.u_buffer*}
    "lookup pipeline" {u_port*.l0_* u_port*.l1_* u_port*.l2_*}
    "merge loop" {u_bank*.ms_* u_bank*.rd_* u_bank*.d_*}
    "update queue" {u_queue.*}
    "configuration" {u_config.*}
}

proc report_class {name paths} {
    if {![llength $paths]} {
        puts [format "path classes: %-16s no path" $name]
        return
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "path classes: %-16s %8.1f ps  %s -> %s" $name [get_property $worst slack] $start $end]
}

proc paths {args} {
    return [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
}

# Port paths
report_class "input ports" [paths -from [all_inputs] -to [all_registers -data_pins]]
report_class "output ports" [paths -to [all_outputs]]

# Macro paths
report_class "from macros" [paths -from $macro_cells]
report_class "to macros" [paths -to [get_pins -of_objects $macro_cells -filter "direction == input"]]

# Clock gate enables
report_class "gate enables" [paths -to $gate_enables]

# Register to register, by endpoint
set registers [all_registers -edge_triggered -cells]
foreach {name patterns} $register_classes {
    set cells {}
    foreach register $registers {
        foreach pattern $patterns {
            if {[string match $pattern [get_full_name $register]]} {
                lappend cells $register
                break
            }
        }
    }
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
    report_class $name [paths -from [all_registers -clock_pins] -to $pins]
}

report_checks -path_delay max -group_path_count 1 -format end
