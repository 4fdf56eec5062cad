# ----------------------------------------------------------------------------
# grow_east_pin.tcl  Test fault: one east bus pin a grid step taller
# ----------------------------------------------------------------------------

read_db $::env(FAULT_IN)

set bterm [[ord::get_db_block] findBTerm {bus_out_tag[3]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set grid [[ord::get_db_tech] getManufacturingGrid]
set shape [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $grid}]]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus FIRM

write_db $::env(FAULT_OUT)
