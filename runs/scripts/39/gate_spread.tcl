# Register spread of each clock gate

source [file join [file dirname [info script]] ../../../flow/config.tcl]
read_db $::env(DB)
set reach [expr {[info exists ::env(REACH)] ? $::env(REACH) : 60.0}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# List each gate's clock pins with the median point, the count beyond the
# reach and the farthest distance, all Manhattan in um
puts "gate\tregisters\tbeyond\tfarthest_um\tgate_to_median_um"
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
        }
    }
    set count [llength $points]
    set x [lindex [lsort -real [lmap point $points {lindex $point 0}]] [expr {$count / 2}]]
    set y [lindex [lsort -real [lmap point $points {lindex $point 1}]] [expr {$count / 2}]]
    set beyond 0
    set farthest 0.0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach} {
            incr beyond
        }
    }
    set box [$gate getBBox]
    set gate_distance [expr {abs(([$box xMin] + [$box xMax]) / 2 / $dbu - $x) \
        + abs(([$box yMin] + [$box yMax]) / 2 / $dbu - $y)}]
    puts [format "%s\t%d\t%d\t%.1f\t%.1f" [string map {\\ {}} [$gate getName]] $count $beyond $farthest $gate_distance]
}
