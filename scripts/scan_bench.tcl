# tclsh scripts/scan_bench.tcl SCANDEF OUT
# Turns the chain definitions into what the scan shift testbench reads: OUT/plusargs.txt, the
# table of flops and lockup latches OUT/scan_table.txt, and OUT/scan_probes.sv, which wires
# the state of each of them, in the table's order, up to the testbench.
source [file join [file dirname [info script]] scandef.tcl]

lassign $argv path out
if {[catch {scandef_read $path} definitions]} {
    puts "ERROR: $definitions"
    exit 1
}
set divider [dict get $definitions divider]

# a netlist name as a hierarchical reference from the testbench
proc reference {name} {
    set parts {}
    foreach part [split $name $::divider] {
        lappend parts [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part] ? $part : "\\$part "}]
    }
    return "scan_shift_tb.dut.[join $parts .]"
}

file mkdir $out
set plusargs [list "+chains=[dict get $definitions count]"]
set table [open $out/scan_table.txt w]
set states {}
set clocks {}
foreach chain [dict get $definitions chains] {
    set index [dict get $chain index]
    lappend plusargs "+length_$index=[dict get $chain length]" \
        "+invert_$index=[expr {[dict get $chain polarity] eq "inverting"}]"

    # the flops show their state inverted on QN, and a lockup latch is open while its clock
    # pin is at the level that the definitions give
    set position 0
    foreach flop [dict get $chain flops] {
        lassign $flop name polarity
        puts $table "0 $index $position $polarity 0 $name"
        lappend states "~[reference $name].QN"
        lappend clocks ""
        incr position
    }
    foreach lockup [dict get $chain lockups] {
        lassign $lockup after name clock phase polarity
        puts $table "1 $index $after $polarity [expr {$phase eq "high"}] $name"
        lappend states "[reference $name].Q"
        lappend clocks "[reference $name].CLK"
    }
}
close $table
lappend plusargs "+elements=[llength $states]" "+scan_table=$out/scan_table.txt"

set probes [open $out/scan_probes.sv w]
puts $probes "module scan_probes;"
puts $probes "  wire \[[expr {[llength $states] - 1}]:0\] state;"
puts $probes "  wire \[[expr {[llength $states] - 1}]:0\] clock;"
set element 0
foreach state $states clock $clocks {
    puts $probes "  assign state\[$element\] = $state;"
    if {$clock ne ""} { puts $probes "  assign clock\[$element\] = $clock;" }
    incr element
}
puts $probes "endmodule"
close $probes

set file [open $out/plusargs.txt w]
puts $file [join $plusargs]
close $file
puts "[llength [dict get $definitions chains]] chains, [llength $states] flops and lockup latches from $path"
