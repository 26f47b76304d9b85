# LEVEL=L BUILD=B OUT=DIR $(LAYOUT) LOG tests/cases/pin_off_edge.tcl
# Writes a copy of a level's final database whose first signal pin lies 1 um inside the die,
# for the abstract to fail on.
read_db $env(BUILD)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} break
}
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set die [$block getDieArea]
set shift [dict create north [list 0 -$dbu] south [list 0 $dbu] east [list -$dbu 0] west [list $dbu 0]]
foreach edge {north south east west} test [list [expr {$y1 == [$die yMax]}] [expr {$y0 == [$die yMin]}] [expr {$x1 == [$die xMax]}] [expr {$x0 == [$die xMin]}]] {
    if {$test} break
}
lassign [dict get $shift $edge] dx dy
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
file mkdir $env(OUT)
write_db $env(OUT)/6_final.odb
puts "pin off edge: [$bterm getName] moved 1 um in from the $edge edge, $env(OUT)/6_final.odb"
