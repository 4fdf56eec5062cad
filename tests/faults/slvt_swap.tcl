# ----------------------------------------------------------------------------
# slvt_swap.tcl  Test fault: moves 40% of the cells to SLVT
# ----------------------------------------------------------------------------

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set cells 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {$swapped >= 0.4 * $cells} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    set fast [$db findMaster ${stem}SL]
    if {$fast eq "NULL"} continue
    $inst swapMaster $fast
    incr swapped
}
puts "slvt_swap: $swapped of $cells cells moved to SLVT"

write_db $::env(FAULT_OUT)
