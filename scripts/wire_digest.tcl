# ----------------------------------------------------------------------------
# wire_digest.tcl  One line of wire figures for each routed net
# ----------------------------------------------------------------------------

package require md5

set db_file  $::env(DIGEST_DB)
set out_file $::env(DIGEST_OUT)
read_db $db_file
set block [ord::get_db_block]

# Wire length in database units and via count, from the decoded wire
proc measure {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set vias 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            incr vias
        }
    }
    return [list $length $vias]
}

# DIGEST_KIND guides digests the global router's guides, and cells the
# instances and connections, in place of wires.
set kind [expr {[info exists ::env(DIGEST_KIND)] ? $::env(DIGEST_KIND) : "wires"}]
set nets_sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]]
set out [open $out_file.tmp w]

# Cells and connections: one line for each instance (master, location,
# orientation) and one for each net (its pins)
if {$kind eq "cells"} {
    set insts_sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]]
    foreach inst $insts_sorted {
        set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        puts $out [list "inst [$inst getName]" placed 0 0 [md5::md5 -hex [join $place ,]]]
    }
    foreach net $nets_sorted {
        set pins [lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
                             [lmap bterm [$net getBTerms] { $bterm getName }]]]
        puts $out [list "net [$net getName]" connected [llength $pins] 0 [md5::md5 -hex [join $pins ,]]]
    }
    close $out
    file rename -force $out_file.tmp $out_file
    puts "cell digest: [llength $insts_sorted] instances, [llength $nets_sorted] nets, from $db_file"
    exit 0
}

# Guides
if {$kind eq "guides"} {
    set nets 0
    set total 0
    foreach net $nets_sorted {
        if {[$net isSpecial]} continue
        set boxes [lsort [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]]
        puts $out [list [$net getName] guided [llength $boxes] 0 [md5::md5 -hex [join $boxes ,]]]
        incr nets
        incr total [llength $boxes]
    }
    close $out
    file rename -force $out_file.tmp $out_file
    puts "guide digest: $nets nets, $total guides, from $db_file"
    exit 0
}

# Wires
set nets 0
set total_length 0
set total_vias 0
foreach net $nets_sorted {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $out [list [$net getName] unrouted 0 0 -]
        continue
    }
    set codes {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        lappend codes [$wire getOpcode $i] [$wire getData $i]
    }
    lassign [measure $wire] length vias
    puts $out [list [$net getName] routed $length $vias [md5::md5 -hex [join $codes ,]]]
    incr nets
    incr total_length $length
    incr total_vias $vias
}
close $out
file rename -force $out_file.tmp $out_file
puts [format "wire digest: %d routed nets, %.0f um, %d vias, from %s" $nets \
          [expr {$total_length / double([$block getDbUnitsPerMicron])}] $total_vias $db_file]
