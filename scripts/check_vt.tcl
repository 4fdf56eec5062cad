# ----------------------------------------------------------------------------
# check_vt.tcl  SLVT share of the standard cells
# ----------------------------------------------------------------------------

set limit 32.0

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Physical-only cells carry no logic and are left out of the count.
set excluded {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macro
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
        dict incr excluded [string tolower $kind]
        continue
    }
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}

if {$cells == 0} {
    puts "cells                FAIL no standard cells in $::env(CHECK_DB)"
    puts "check_vt: FAIL"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= $limit}]
set left_out [join [lmap {kind count} $excluded { format "%s %d" $kind $count }] ", "]
puts [format "%-20s %-4s %d (left out: %s)" "standard cells" "" $cells [expr {$left_out eq "" ? "none" : $left_out}]]
puts [format "%-20s %-4s %d" "slvt cells" "" $slvt]
puts [format "%-20s %-4s %.2f%% (limit %.0f%%)" "slvt share" [expr {$ok ? "ok" : "FAIL"}] $share $limit]
puts "check_vt: [expr {$ok ? "PASS" : "FAIL"}]"
exit [expr {!$ok}]
