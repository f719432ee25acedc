# Scan flop swap

set block [ord::get_db_block]
set twin_of [dict create {*}$scan_flop_twins]

# Tie the scan inputs low until the chains are stitched
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

# Replace every plain flop by its scan twin under the same name. The twin has
# two more pins, so odb's swapMaster refuses it and the flop is built anew.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twin_of $name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $twin_of $name]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" \
                && [[$iterm getMTerm] getSigType] ne "GROUND"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SI] connect $tie_net
    [$scan_flop findITerm SE] connect $tie_net
    incr swapped
}

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left} {
    error "plain flops are left after the scan swap"
}
