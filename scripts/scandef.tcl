# reader of the scan chain definitions: scandef_read PATH
# Returns a dict with version, design, divider, netlists, count and chains, each chain a dict
# of its records. Any record that does not parse is an error, so that a damaged file is never
# half read.
proc scandef_read {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    # fields of each record, the numbers among them and the words they take
    set header {scandef 2 design 2 divider 2 netlist 3 chains 2 chain 2}
    set body {scan_in 2 scan_out 2 length 2 polarity 2 segment 5 lockup 6 flop 4 end 1}
    set numbers {scandef {1} chains {1} chain {1} length {1} segment {1 2} lockup {1 5} flop {1 3}}
    set words {
        polarity {1 {inverting noninverting}} segment {4 {rise fall}}
        lockup {4 {low high} 5 {0 1}} flop {3 {0 1}}
    }

    set result [dict create netlists {} chains {}]
    set chain {}
    set number 0
    foreach line $lines {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
        set where "$path line $number"
        set record [lindex $fields 0]
        set allowed [expr {[dict size $chain] ? $body : $header}]
        if {![dict exists $allowed $record]} {
            error "$where: [expr {[dict size $chain] ? "$record is no record of a chain" : "unknown record $record"}]"
        }
        if {[llength $fields] != [dict get $allowed $record]} {
            error "$where: $record takes [expr {[dict get $allowed $record] - 1}] fields"
        }
        if {$record ne "scandef" && ![dict exists $result version]} { error "$where: the file does not begin with scandef" }
        if {[dict exists $numbers $record]} {
            foreach index [dict get $numbers $record] {
                if {![string is digit -strict [lindex $fields $index]]} { error "$where: [lindex $fields $index] is no number" }
            }
        }
        if {[dict exists $words $record]} {
            foreach {index choices} [dict get $words $record] {
                if {[lindex $fields $index] ni $choices} { error "$where: [lindex $fields $index] is none of $choices" }
            }
        }

        lassign $fields - first second third fourth fifth
        switch $record {
            scandef {
                if {$first != 1} { error "$where: version $first, not 1" }
                dict set result version $first
            }
            design - divider { dict set result $record $first }
            chains { dict set result count $first }
            netlist { dict lappend result netlists [list $first $second] }
            chain {
                if {$first != [llength [dict get $result chains]]} { error "$where: chain $first out of order" }
                set chain [dict create index $first segments {} lockups {} flops {}]
            }
            scan_in - scan_out - polarity - length {
                if {[dict exists $chain $record]} { error "$where: a second $record" }
                dict set chain $record $first
            }
            segment { dict lappend chain segments [list $first $second $third $fourth] }
            lockup { dict lappend chain lockups [list $first $second $third $fourth $fifth] }
            flop {
                if {$first != [llength [dict get $chain flops]]} { error "$where: flop $first out of order" }
                dict lappend chain flops [list $second $third]
            }
            end {
                foreach needed {scan_in scan_out length polarity} {
                    if {![dict exists $chain $needed]} { error "$where: chain [dict get $chain index] has no $needed" }
                }
                dict lappend result chains $chain
                set chain {}
            }
        }
    }

    if {[dict size $chain]} { error "$path: chain [dict get $chain index] has no end" }
    foreach needed {version design divider count} {
        if {![dict exists $result $needed]} { error "$path: no [expr {$needed eq "count" ? "chains" : $needed}] record" }
    }
    if {[dict get $result count] != [llength [dict get $result chains]]} {
        error "$path: [llength [dict get $result chains]] chains, but the chains record gives [dict get $result count]"
    }
    return $result
}
