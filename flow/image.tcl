# Layout picture

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without the power grid
set options {}
foreach layer {M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
