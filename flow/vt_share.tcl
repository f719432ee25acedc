# SLVT share of the final layout

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set limit 25.0
if {[info exists ::env(VT_SHARE_LIMIT)]} {
    set limit $::env(VT_SHARE_LIMIT)
}

# Count the standard cells by threshold flavour. Fillers, taps and decaps
# carry no logic and are left out, and so are the macros.
set block [ord::get_db_block]
set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
set excluded [dict create filler 0 tap 0 decap 0 macro 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macro
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict incr excluded filler
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr excluded tap
    } elseif {[string match DECAP* $name]} {
        dict incr excluded decap
    } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavour]} {
        dict incr counts [dict get {L LVT SL SLVT R RVT SRAM SRAM} $flavour]
    } else {
        lappend unknown $name
    }
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
    puts "vt share: FAIL, no threshold flavour for [join $unknown {, }]"
    exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "vt share: FAIL, no standard cells in $::env(DEF)"
    exit 1
}

dict for {flavour count} $counts {
    puts [format "vt share: %-4s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "vt share: left out [dict get $excluded filler] fillers, [dict get $excluded tap] taps,\
    [dict get $excluded decap] decaps and [dict get $excluded macro] macros"
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
puts [format "vt share: %s, SLVT %d of %d standard cells, %.2f%% against a limit of %s%%" \
    $verdict [dict get $counts SLVT] $total $share $limit]
if {$verdict eq "FAIL"} {
    exit 1
}
