# tclsh swap_gate_input.tcl NETLIST COPY
# Writes a copy of a netlist in which the first AO21 gate has its A1 and B nets swapped,
# which changes its function from A1 & A2 | B to B & A2 | A1.
lassign $argv netlist copy

set source [open $netlist]
set lines [split [read $source] "\n"]
close $source

set gate [lsearch -regexp $lines {^\s*AO21x1_ASAP7_75t_[A-Z]+ \S+ \(\.A1\(}]
if {$gate < 0} { error "no AO21x1 gate in $netlist" }
set pin_b [lsearch -regexp -start $gate $lines {^\s*\.B\(}]
if {$pin_b < 0 || $pin_b > $gate + 3} { error "no B pin on the gate at line [expr {$gate + 1}]" }

regexp {^(.*\.A1\()(.*)(\),?)$} [lindex $lines $gate] -> a1_head a1_net a1_tail
regexp {^(.*\.B\()(.*)(\),?)$} [lindex $lines $pin_b] -> b_head b_net b_tail
lset lines $gate $a1_head$b_net$a1_tail
lset lines $pin_b $b_head$a1_net$b_tail

set target [open $copy w]
puts -nonewline $target [join $lines "\n"]
close $target
regexp {^\s*(\S+) (\S+)} [lindex $lines $gate] -> cell instance
puts "swapped A1 ($a1_net) and B ($b_net) of $cell $instance at line [expr {$gate + 1}]"
