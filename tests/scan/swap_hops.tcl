# Netlist with two scan hops swapped

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Find the scan inputs of the first two scan flops and swap their nets
set hits [regexp -all -inline -indices {\.SI\(([^()]*)\)} $text]
if {[llength $hits] < 4} {
    puts "swap hops: fewer than two scan inputs in $source"
    exit 1
}
lassign $hits first_pin first_net second_pin second_net
set first [string range $text {*}$first_net]
set second [string range $text {*}$second_net]
set text [string replace $text {*}$second_net $first]
set text [string replace $text {*}$first_net $second]
puts "swap hops: SI nets [string trim $first] and [string trim $second] swapped"

set file [open $target w]
puts -nonewline $file $text
close $file
