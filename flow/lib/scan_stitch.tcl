# Chains follow placement. The flops are cut into equal west-to-east stripes, one a chain,
# and each chain runs down the west half of its stripe and back up the east half, so it
# starts and ends at the north edge next to its own pins. SDFH has only QN, so every hop
# inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(1.08 * $dbu)}]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc serpentine {flops downward} {
    upvar band band
    set keyed {}
    foreach flop $flops {
        set x [[$flop getBBox] xCenter]
        set y [[$flop getBBox] yCenter]
        set row [expr {$y / $band}]
        if {$downward} { set row [expr {-$row}] }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [[$inst getBBox] xCenter] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
set total [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$middle - 1}]] 1] \
                      [serpentine [lrange $stripe $middle end] 0]]

    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [net_of [$flop findITerm QN] "[$flop getName]_scan_qn"]
    }

    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
    }
    puts "scan chain $chain: [llength $order] flops"
}
