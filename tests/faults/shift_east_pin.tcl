# ----------------------------------------------------------------------------
# shift_east_pin.tcl  Deliberate test bug: moves one east bus pin a track
# ----------------------------------------------------------------------------

read_db $::env(FAULT_IN)

set bterm [[ord::get_db_block] findBTerm {bus_out_data[5]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [expr {[$box yMin] + [$layer getPitch]}] [$box xMax] [expr {[$box yMax] + [$layer getPitch]}]]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus FIRM

write_db $::env(FAULT_OUT)
