# tclsh tests/cases/scan_fault.tcl FAULT SCANDEF NETLIST COPY
# Writes a copy of a stitched netlist with one scan fault, for the scan shift check to fail on.
# SCANDEF holds the chain definitions traced from the good netlist. FAULT is one of:
#   cut     the last flop of chain 1 takes its scan input from a net that nothing drives
#   swap    the last flops of chains 1 and 2 exchange their scan inputs
#   lockup  the lockup latch of the last chain is bypassed
#   sync    the last flop of chain 0 and the core reset synchronizer's first stage exchange
#           their places in the chains
source scripts/scandef.tcl
lassign $argv fault definitions netlist copy

set file [open $netlist]
set text [read $file]
close $file

set last {}
foreach chain [dict get [scandef_read $definitions] chains] {
    dict set last [dict get $chain index] [lindex [dict get $chain flops] end 0]
}

proc escaped {name} {
    expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}
}

# the text of one instance, from its cell name to its semicolon
proc statement {name} {
    set start [string first " [escaped $name] (" $::text]
    if {$start < 0} { set start [string first " [escaped $name](" $::text] }
    if {$start < 0} { error "no instance $name in the netlist" }
    set start [string last "\n" $::text $start]
    set end [string first ";" $::text $start]
    list [expr {$start + 1}] $end
}

proc pin {name pin} {
    lassign [statement $name] start end
    if {![regexp "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" [string range $::text $start $end] -> net]} {
        error "$name has no pin $pin"
    }
    return $net
}

# An escaped name keeps the space that ends it.
proc wired {net} { expr {[string index $net 0] eq "\\" ? "$net " : $net} }

proc connect {name pin net} {
    lassign [statement $name] start end
    set body [string range $::text $start $end]
    regexp -indices "\\.$pin\\((\[^()\]*)\\)" $body -> range
    set body [string replace $body {*}$range [wired $net]]
    set ::text [string replace $::text $start $end $body]
}

# the pin that a flop's scan output feeds next: a scan input or a scan output port,
# directly or through buffers that repair put in
proc quoted {net} { string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $net }

proc fed_by {net} {
    set pattern [quoted $net]
    if {[regexp "\\n\\s*\[A-Za-z\]\\S*\\s+(\\\\\\S+ |\[A-Za-z_\]\\S*) *\\(\[^;\]*\\.SI\\($pattern\\s*\\)" $::text -> next]} {
        return [list pin [string trimleft [string trim $next] \\]]
    }
    if {[regexp "assign (scan_out\\\[\\d+\\\]) = $pattern\\s*;" $::text -> port]} { return [list port $port] }
    return {}
}

proc next_hop {name} {
    set nets [list [pin $name QN]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            set hop [fed_by $net]
            if {[llength $hop]} { return [concat $hop [list $net]] }
            foreach {- buffer} [regexp -all -inline "\\n\\s*BUF\\S+\\s+(\\S+)\\s*\\(\\.A\\([quoted $net]\\s*\\)" $::text] {
                lappend buffered [pin $buffer Y]
            }
        }
        set nets $buffered
    }
    error "no scan path found behind $name"
}

switch $fault {
    cut {
        set flop [dict get $last 1]
        connect $flop SI scan_cut_net
        puts "cut: [dict get $last 1] takes SI from scan_cut_net, which nothing drives"
    }
    swap {
        set first [dict get $last 1]
        set second [dict get $last 2]
        set first_net [pin $first SI]
        set second_net [pin $second SI]
        connect $first SI $second_net
        connect $second SI $first_net
        puts "swap: SI of $first ($first_net) and of $second ($second_net) exchanged"
    }
    lockup {
        set latch [lindex [regexp -inline {DLLx1_ASAP7_75t_\w+ (scan_lockup_\d+)} $text] 1]
        if {$latch eq ""} { error "no lockup latch in the netlist" }
        set input [pin $latch D]
        set output [pin $latch Q]
        connect $latch Q scan_lockup_bypassed
        set text [string map [list "($output)" "([wired $input])"] $text]
        puts "lockup: $latch bypassed, its loads on $input"
    }
    sync {
        set flop [dict get $last 0]
        set stage {u_core_reset_sync.stage[0]$_DFF_P_}
        set flop_hop [next_hop $flop]
        set stage_hop [next_hop $stage]
        set flop_in [pin $flop SI]
        set stage_in [pin $stage SI]
        connect $flop SI $stage_in
        connect $stage SI $flop_in

        # each one's successor now listens to the other
        foreach hop [list $flop_hop $stage_hop] source [list [lindex $stage_hop 2] [lindex $flop_hop 2]] {
            if {[lindex $hop 0] eq "pin"} {
                connect [lindex $hop 1] SI $source
            } else {
                regexp -indices "assign [quoted [lindex $hop 1]] = (\[^;\]*);" $text -> range
                set text [string replace $text {*}$range [wired $source]]
            }
        }
        puts "sync: $flop and $stage exchanged, so that chain 0 ends on $stage"
    }
    default { error "unknown fault $fault" }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
