# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placed location
# ----------------------------------------------------------------------------

# Flops leave the SRAM channels first, since the chains follow placement.
source [file join [file dirname [info script]] channel_flops.tcl]

set block [ord::get_db_block]

# One chain for each scan_in port bit
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set chain_limit  400

# ============================================================================
# Net tracing
# ============================================================================

# Follow a net back through buffers and inverters to the port or the output
# pin that drives it. Clock gates pass their CLK input on.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        set clock_input [$inst findITerm CLK]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list pin $driver]
        }
    }
    return {}
}

# ============================================================================
# Scan flops by clock domain
# ============================================================================

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port"} { error "scan flop [$inst getName] has no clock port behind it" }
    dict lappend flops $clock $inst
    dict set domain_of $inst $clock
}

# A synchronizer's first stage is the flop whose D comes from a reset port.
# Its second stage must follow it in the chain, so that the first stage
# feeds nothing but the second.
set second_of {}
dict for {clock members} $flops {
    foreach inst $members {
        lassign [source_of [[$inst findITerm D] getNet]] kind origin
        if {$kind eq "pin" && [[$origin getMTerm] getName] eq "QN"} {
            set driver [$origin getInst]
            lassign [source_of [[$driver findITerm D] getNet]] driver_kind driver_origin
            if {$driver_kind eq "port" && [string match rst_* $driver_origin]} {
                dict set second_of $driver $inst
            }
        }
    }
}

# ============================================================================
# Chain order
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set total 0
dict for {clock members} $flops { incr total [llength $members] }
set chains {}
set remaining $chain_count
set clocks [lsort -command {apply {{a b} {expr {[string equal $a clk_core] - [string equal $b clk_core]}}}} [dict keys $flops]]
foreach clock $clocks {
    set members [dict get $flops $clock]
    set size [llength $members]
    if {$clock eq [lindex $clocks end]} {
        set count $remaining
    } else {
        set count [expr {max(1, int(ceil(double($size) / $chain_limit)))}]
    }
    set remaining [expr {$remaining - $count}]
    if {$count < 1 || $size > $count * $chain_limit} {
        error "$size flops on $clock do not fit in $count chains of $chain_limit"
    }

    # Columns of equal count from west to east. Each chain runs north in the
    # west half of its column and back south in the east half, so that both
    # of its ends are near the south edge.
    set placed {}
    foreach inst $members { lappend placed [list {*}[centre $inst] $inst] }
    set placed [lsort -integer -index 0 $placed]
    for {set column 0} {$column < $count} {incr column} {
        set first [expr {$column * $size / $count}]
        set last  [expr {($column + 1) * $size / $count - 1}]
        set cells [lrange $placed $first $last]
        set half  [expr {[llength $cells] / 2}]
        set up    [lsort -integer -index 1 [lrange $cells 0 [expr {$half - 1}]]]
        set down  [lsort -integer -decreasing -index 1 [lrange $cells $half end]]
        set chain {}
        foreach cell [concat $up $down] { lappend chain [lindex $cell 2] }
        lappend chains $chain
    }
}

dict for {first second} $second_of {
    set moved {}
    foreach chain $chains {
        set chain [lsearch -all -inline -not -exact $chain $second]
        set index [lsearch -exact $chain $first]
        if {$index >= 0} { set chain [linsert $chain [expr {$index + 1}] $second] }
        lappend moved $chain
    }
    set chains $moved
}

set chains [lsort -command {apply {{a b} {
    expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
}}} $chains]

# ============================================================================
# Connections
# ============================================================================

proc net_of_output {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[string map {/ _ . _} [[$iterm getInst] getName]]_q"]
        $iterm connect $net
    }
    return $net
}

set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$port_buffer_master eq "NULL"} { error "no BUFx4f_ASAP7_75t_L for the scan output buffers" }

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    if {[llength $chain] > $chain_limit} { error "chain $index holds [llength $chain] flops" }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [net_of_output $block [$inst findITerm QN]]
    }

    # The scan output was tied low in the RTL. Its tie cell is removed once
    # it drives nothing. The last register's QN also drives its functional
    # loads, so the port gets a buffer of its own beside that register: on
    # run r11, 63 scan outputs met the register's net with no port buffer.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set last_box [[lindex $chain end] getBBox]
    $port_buffer setLocation [$last_box xMin] [$last_box yMin]
    $port_buffer setPlacementStatus PLACED
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }

    set clock [dict get $domain_of [lindex $chain 0]]
    puts $report [format "chain %2d  %-8s  %3d flops  first %s  last %s" $index $clock [llength $chain] \
                      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
puts "Scan stitch: $total flops in $index chains"
