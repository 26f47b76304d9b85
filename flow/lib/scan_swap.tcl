# The kit's scan flops store QN like the plain ones, so a swap keeps every data net and
# only SE and SI are new. Instance names stay for equivalence.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} continue
    if {![dict exists $kit_scan_twins $base]} continue
    set twin [$db findMaster [dict get $kit_scan_twins $base]_ASAP7_75t_$vt]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
