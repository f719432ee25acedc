# ECO layout picture with the moved pins marked

# Find the x range of the update pins in a DEF, in um
proc update_pins {def_file} {
    set def [open $def_file]
    set pin ""
    set xs {}
    while {[gets $def line] >= 0} {
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) } $line -> width]} {
            set die_width [expr {$width / 1000.0}]
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {[regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
            continue
        } elseif {[string match update* $pin] && [regexp {\+ FIXED \( (-?\d+) } $line -> x]} {
            lappend xs [expr {$x / 1000.0}]
        }
    }
    close $def
    if {![llength $xs]} {
        error "eco picture: no update pins in $def_file"
    }
    list $die_width [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

lassign [update_pins $::env(BASE_DEF)] die_width base_low base_high
lassign [update_pins $::env(ECO_DEF)] - eco_low eco_high
puts [format "eco picture: update pins %.2f to %.2f um in the base, %.2f to %.2f um after the ECO" \
    $base_low $base_high $eco_low $eco_high]

# Map die x to pixels. The picture centres the die with an equal margin on
# either side.
set resolution $::env(RESOLUTION)
lassign [split [exec identify -format "%w %h" $::env(IMAGE)] " "] width height
set margin [expr {($width - $die_width / $resolution) / 2.0}]
proc pixel {x} {
    global margin resolution
    expr {round($margin + $x / $resolution)}
}

# Draw a bar under each range: grey where the pins were, red where they are
set bottom [expr {$height - 4}]
set top [expr {$height - 14}]
exec convert $::env(IMAGE) -fill none -strokewidth 3 \
    -stroke gray70 -draw "line [pixel $base_low],$bottom [pixel $base_high],$bottom" \
    -stroke red -draw "line [pixel $eco_low],$bottom [pixel $eco_high],$bottom" \
    -stroke red -draw "line [pixel $eco_low],$top [pixel $eco_low],$bottom" \
    -stroke red -draw "line [pixel $eco_high],$top [pixel $eco_high],$bottom" \
    $::env(OUT)
puts "eco picture: wrote $::env(OUT)"
