# ----------------------------------------------------------------------------
# abutted_pair.tcl  Port timing of two abutted instances
# ----------------------------------------------------------------------------

set step      $::env(PAIR_STEP)
set out_dir   $::env(PAIR_OUT)
set limit     5.0

set bus_bits {bus_valid}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} { lappend bus_bits "bus_tag\[$bit\]" }
for {set bit 0} {$bit < 128} {incr bit} { lappend bus_bits "bus_data\[$bit\]" }

proc port_name {bit side} { return [string map [list bus_ bus_${side}_] $bit] }

proc need_file {path} {
    if {![file readable $path]} {
        puts "missing file $path"
        exit 1
    }
    return $path
}

# Port groups of the pair, by the top port or link bit that a path uses.
set groups {
    {bus link}         {^bus_}
    {bus in, west}     {^upstream_bus_in_}
    {bus out, east}    {^downstream_bus_out_}
    {LLR stream}       {_llr_}
    {resets}           {_rst_}
    {AXI4-Lite}        {_cfg_}
    {scan}             {_scan_}
}

proc group_of {name} {
    foreach {group pattern} $::groups {
        if {[regexp $pattern $name]} { return $group }
    }
    error "no port group for $name"
}

# ============================================================================
# Comparison
# ============================================================================

# Each table line holds a port or bus bit, a check, the capture clock and
# the slack in ps. A path that is absent from either side fails, as does any
# value that is not a number.
proc read_table {path} {
    set table {}
    set file [open [need_file $path]]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 4} { error "$path: unparsed line '$line'" }
        lassign $line name check clock slack
        if {![string is double -strict $slack]} { error "$path: unparsed slack '$slack' for $name $check" }
        dict set table [list $name $check $clock] $slack
    }
    close $file
    return $table
}

if {$step eq "compare"} {
    set failures 0
    set summary {}
    puts [format "%-6s %-6s %-30s %-8s %9s %9s %9s  %s" corner check path clock model flat difference result]
    foreach corner $::env(PAIR_CORNERS) {
        set model [read_table $out_dir/$corner/model.txt]
        set flat  [read_table $out_dir/$corner/flat.txt]
        set worst {}
        set count {}
        foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
            lassign $key name check clock
            set group [group_of $name]
            if {![dict exists $model $key] || ![dict exists $flat $key]} {
                set side [expr {[dict exists $model $key] ? "flat" : "model"}]
                puts [format "%-6s %-6s %-30s %-8s %9s %9s %9s  FAIL no path in the %s form" \
                          $corner $check $name $clock - - - $side]
                incr failures
                continue
            }
            set model_slack [dict get $model $key]
            set flat_slack  [dict get $flat $key]
            set difference  [expr {$model_slack - $flat_slack}]
            if {abs($difference) > $limit} {
                puts [format "%-6s %-6s %-30s %-8s %9.2f %9.2f %9.2f  FAIL" \
                          $corner $check $name $clock $model_slack $flat_slack $difference]
                incr failures
            }
            dict incr count [list $group $check]
            if {![dict exists $worst [list $group $check]] ||
                abs($difference) > abs([lindex [dict get $worst [list $group $check]] 0])} {
                dict set worst [list $group $check] [list $difference $name]
            }
        }

        # Every group is timed at every corner, and only the resets have no
        # hold check.
        foreach {group pattern} $groups {
            foreach check {setup hold} {
                if {[dict exists $count [list $group $check]]} {
                    lassign [dict get $worst [list $group $check]] difference name
                    lappend summary [format "%-6s %-14s %-6s %6d %9.2f  %s" $corner $group $check \
                                         [dict get $count [list $group $check]] $difference $name]
                } elseif {$group ne "resets" || $check ne "hold"} {
                    puts "$corner $check $group: no path in either form  FAIL"
                    incr failures
                }
            }
        }
    }
    puts ""
    puts [format "%-6s %-14s %-6s %6s %9s  %s" corner group check paths worst path]
    puts [join $summary \n]
    puts ""
    if {$failures} {
        puts "abutted pair FAIL: $failures port paths differ by more than $limit ps or lack a path"
        exit 1
    }
    puts "abutted pair ok: every port path agrees within $limit ps"
    exit 0
}

# ============================================================================
# Boundary parasitics
# ============================================================================

# read_spef -path keeps only the driver's part of a net that crosses an
# instance boundary, and no part of a net driven from a top port. Each top
# net is therefore written out with both instances' port nets, joined at the
# shared pin or the top port.
proc read_port_nets {path wanted} {
    set file [open $path]
    set names {}
    set nets {}
    set units {}
    set section ""
    set current ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match //* $line]} continue
        if {[regexp {^\*(T_UNIT|C_UNIT|R_UNIT|L_UNIT) } $line]} { lappend units $line; continue }
        if {$line eq "*NAME_MAP"} { set section map; continue }
        if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} { dict set names $key $name; continue }
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
            set net [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
            set current [expr {$net in $wanted ? $net : ""}]
            if {$current ne ""} { dict set nets $current {conn {} cap {} res {}} }
            set section net
            continue
        }
        if {$current eq ""} continue
        switch -- $line {
            *CONN { set part conn; continue }
            *CAP  { set part cap;  continue }
            *RES  { set part res;  continue }
            *END  { set current ""; continue }
        }
        set fields {}
        foreach field [split [regsub -all {\s+} $line " "] " "] {
            if {[regexp {^(\*\d+)(:.*)?$} $field -> key rest] && [dict exists $names $key]} {
                set field [dict get $names $key]$rest
            }
            lappend fields $field
        }
        dict set nets $current $part [linsert [dict get $nets $current $part] end $fields]
    }
    close $file
    return [list $units $nets]
}

# A node of an instance's port net in the top's terms: the port node
# becomes the join, internal nodes get an offset, pins get the instance path.
proc top_node {node net instance top join offset} {
    if {$node eq $net || ([dict exists $::port_of $net] && $node eq [dict get $::port_of $net])} { return $join }
    if {[regexp "^[string map {[ \\[ ] \\] \\ \\\\ $ \\$ . \\.} $net]:(\\d+)\$" $node -> index]} {
        return "$top:[expr {$index + $offset}]"
    }
    return "$instance/$node"
}

proc write_boundary {path block_spef joins} {
    set wanted {}
    foreach {top join direction parts} $joins { foreach {instance net} $parts { lappend wanted $net } }
    lassign [read_port_nets $block_spef [lsort -unique $wanted]] units nets

    # A port without a wire has no net in the SPEF. The link and clock nets
    # must all be there.
    set found {}
    foreach {top join direction parts} $joins {
        set missing 0
        foreach {instance net} $parts { if {![dict exists $nets $net]} { set missing 1 } }
        if {!$missing} {
            lappend found $top $join $direction $parts
        } elseif {$join ne $top || $top in {clk_core clk_cfg}} {
            error "$block_spef has no net for $top"
        }
    }

    set file [open $path w]
    puts $file "*SPEF \"ieee 1481-1999\""
    puts $file "*DESIGN \"fuxin_sd_pair\""
    puts $file "*DATE \"\""
    puts $file "*VENDOR \"\""
    puts $file "*PROGRAM \"abutted_pair.tcl\""
    puts $file "*VERSION \"1.0\""
    puts $file "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
    puts $file "*DIVIDER /"
    puts $file "*DELIMITER :"
    puts $file "*BUS_DELIMITER \[\]"
    foreach unit $units { puts $file $unit }
    puts $file "\n*PORTS"
    foreach {top join direction parts} $found { if {$join eq $top} { puts $file "$top $direction" } }
    foreach {top join direction parts} $found {
        set conn {}
        set caps {}
        set resistors {}
        set total 0.0
        set offset 0
        foreach {instance net} $parts {
            incr offset 100000
            set pins {}
            foreach fields [dict get $nets $net conn] {
                if {[lindex $fields 0] eq "*P"} continue
                lappend pins [lindex $fields 1]
                lappend conn [lreplace $fields 1 1 $instance/[lindex $fields 1]]
            }

            # A coupling capacitance is grounded at this net's own node, as
            # read_spef does by default.
            set port [expr {[dict exists $::port_of $net] ? [dict get $::port_of $net] : $net}]
            foreach fields [dict get $nets $net cap] {
                set value [lindex $fields end]
                set node [lindex $fields 1]
                if {[llength $fields] == 4 && $node ni [list $net $port] && $node ni $pins &&
                    [string first "$net:" $node] != 0} {
                    set node [lindex $fields 2]
                }
                set total [expr {$total + $value}]
                lappend caps [list [top_node $node $net $instance $top $join $offset] $value]
            }
            foreach fields [dict get $nets $net res] {
                lappend resistors [list [top_node [lindex $fields 1] $net $instance $top $join $offset] \
                                        [top_node [lindex $fields 2] $net $instance $top $join $offset] [lindex $fields 3]]
            }
        }
        puts $file "\n*D_NET $top [format %.6g $total]\n*CONN"
        if {$join eq $top} { puts $file "*P $top $direction" }
        foreach fields $conn { puts $file [join $fields " "] }
        puts $file "*CAP"
        set index 0
        foreach cap $caps { puts $file "[incr index] [join $cap " "]" }
        puts $file "*RES"
        set index 0
        foreach resistor $resistors { puts $file "[incr index] [join $resistor " "]" }
        puts $file "*END"
    }
    close $file
}

# ============================================================================
# Libraries of the corner
# ============================================================================

set corner    $::env(PAIR_CORNER)
set views_dir $::env(PAIR_VIEWS)

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [string toupper $corner]
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2{11120,20122,20123}.lib*]
        if {[llength $found] != 1} { error "expected one $group $vt $corner_tag library, found [llength $found]" }
        lappend libraries {*}$found
    }
}
foreach library $libraries { read_liberty $library }
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty [need_file $library_dir/$macro.lib] }

# ============================================================================
# Pair netlist
# ============================================================================

# The block's ports, from the declarations at the head of its netlist.
set ports {}
set file [open [need_file $views_dir/fuxin_sd.v]]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
        lappend ports $name $direction $high $low
    } elseif {[regexp {^\s*(wire|assign)\s} $line] || [regexp {^\s*\w+_ASAP7_75t_\w+\s} $line]} {
        break
    }
}
close $file

# The upstream (west) instance drives the link on its bus_out pins, and the
# downstream (east) instance receives it on its bus_in pins. Every other
# port of both instances is a top port with the instance's name in front.
proc link_port {instance name} {
    return [expr {($instance eq "upstream" && [string match bus_out_* $name]) ||
                  ($instance eq "downstream" && [string match bus_in_* $name])}]
}

file mkdir $out_dir/$corner
set top_file $out_dir/$corner/pair_top.v
set declarations {}
set top_names {clk_core clk_cfg}
set connections {upstream {} downstream {}}
foreach {name direction high low} $ports {
    set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
    foreach instance {upstream downstream} {
        if {$name in {clk_core clk_cfg}} {
            set net $name
        } elseif {[link_port $instance $name]} {
            set net [string map {bus_out_ link_ bus_in_ link_} $name]
        } else {
            set net ${instance}_$name
            lappend top_names $net
            lappend declarations "  $direction $range$net;"
        }
        dict lappend connections $instance ".$name\($net\)"
    }
}
set file [open $top_file w]
puts $file "// pair_top.v  written by abutted_pair.tcl"
puts $file "module fuxin_sd_pair ([join $top_names {, }]);"
puts $file "  input clk_core;"
puts $file "  input clk_cfg;"
puts $file [join $declarations \n]
puts $file "  wire link_valid;"
puts $file "  wire \[11:0\] link_tag;"
puts $file "  wire \[127:0\] link_data;"
foreach instance {upstream downstream} {
    puts $file "  fuxin_sd $instance ([join [dict get $connections $instance] {, }]);"
}
puts $file "endmodule"
close $file

if {$step eq "model"} {
    set early [expr {[info exists ::env(PAIR_EARLY)] ? $::env(PAIR_EARLY) : "$views_dir/fuxin_sd_${corner}_early.lib"}]
    set late  [expr {[info exists ::env(PAIR_LATE)]  ? $::env(PAIR_LATE)  : "$views_dir/fuxin_sd_${corner}_late.lib"}]
    read_liberty -min [need_file $early]
    read_liberty -max [need_file $late]
    read_verilog $top_file
    link_design fuxin_sd_pair
} elseif {$step eq "flat"} {
    read_verilog [need_file $views_dir/fuxin_sd.v]
    read_verilog $top_file
    link_design fuxin_sd_pair
} else {
    error "PAIR_STEP must be model, flat or compare, not $step"
}

# ============================================================================
# Port loads and slews
# ============================================================================

# These come before the parasitics, since a load set after them is timed
# wrongly until they are read again. The west bus inputs see the slew of an
# abutted neighbour's outputs, and the east bus outputs its load, as the
# models were written.
set_load 4.0 [all_outputs]

set file [open [need_file $views_dir/fuxin_sd_$corner.bus_slew.txt]]
while {[gets $file line] >= 0} {
    lassign $line bit rise fall load
    set_input_transition -rise $rise [get_ports upstream_bus_in_$bit]
    set_input_transition -fall $fall [get_ports upstream_bus_in_$bit]
    set_load $load [get_ports downstream_bus_out_$bit]
}
close $file

# ============================================================================
# Flat parasitics
# ============================================================================

if {$step eq "flat"} {
    set block_spef [need_file $views_dir/fuxin_sd_$corner.spef]
    foreach instance {upstream downstream} {
        read_spef -path $instance $block_spef
    }

    # Clock nets meet at the top port, link nets at the shared pin, and each
    # other port net at its own top port.
    set joins [list clk_core clk_core I {upstream clk_core downstream clk_core} \
                    clk_cfg  clk_cfg  I {upstream clk_cfg  downstream clk_cfg}]
    foreach bit $bus_bits {
        set link [string map {bus_ link_} $bit]
        lappend joins $link $link:1 {} [list upstream [port_name $bit out] downstream [port_name $bit in]]
    }

    # A port whose net has another name (scan_out[0] on scan_out_0_port) is
    # joined by its net, whose port node keeps the port's name.
    set assigned {}
    if {![catch {exec grep -E {^ *assign } $views_dir/fuxin_sd.v} lines]} {
        foreach line [split $lines \n] {
            if {[regexp {assign\s+(\S+)\s*=\s*(\S+);} $line -> name net]} { dict set assigned $name $net }
        }
    }
    set ::port_of {}
    foreach port [get_ports -quiet {upstream_* downstream_*}] {
        set top [get_name $port]
        regexp {^(upstream|downstream)_(.*)$} $top -> instance name
        set net [expr {[dict exists $assigned $name] ? [dict get $assigned $name] : $name}]
        if {$net ne $name} { dict set ::port_of $net $name }
        set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
        lappend joins $top $top $direction [list $instance $net]
    }
    write_boundary $out_dir/$corner/boundary.spef $block_spef $joins
    read_spef $out_dir/$corner/boundary.spef
}

# ============================================================================
# Clocks and derates
# ============================================================================

# Both instances take their clocks from the top ports with no wire between.
create_clock -name clk_core -period 1000 -waveform {0 500}  [get_ports clk_core]
create_clock -name clk_cfg  -period 2000 -waveform {0 1000} [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The derates of fuxin_sd_common.sdc.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# The early and late models already carry the block's own variation, so
# their arcs are not derated again.
if {$step eq "model"} {
    set_timing_derate -early 1.0 -cell_delay [get_cells {upstream downstream}]
    set_timing_derate -late  1.0 -cell_delay [get_cells {upstream downstream}]
}

# ============================================================================
# Port budgets
# ============================================================================

# The budgets of fuxin_sd_func.sdc, from the clocks at the top ports.
proc budget {pattern clock max} {
    foreach instance {upstream downstream} {
        set inputs  [get_ports -quiet $instance\_$pattern -filter "direction == input"]
        set outputs [get_ports -quiet $instance\_$pattern -filter "direction == output"]
        if {[llength $inputs]} {
            set_input_delay -clock $clock -max $max $inputs
            set_input_delay -clock $clock -min 0    $inputs
        }
        if {[llength $outputs]} {
            set_output_delay -clock $clock -max $max $outputs
            set_output_delay -clock $clock -min 0    $outputs
        }
    }
}

budget bus_in_*    clk_core 350
budget bus_out_*   clk_core 650
budget llr_*       clk_core 450
budget scan_*      clk_core 200
budget cfg_*       clk_cfg  1000
budget rst_core_n  clk_core 0
budget rst_cfg_n   clk_cfg  0

# The resets are timed against the clock period here. A model's reset arc
# counts from the clock pin, so the block's -ignore_clock_latency bound
# would drop the block's insertion delay from it.
set_false_path -hold -from [get_ports {*_rst_core_n *_rst_cfg_n}]

# ============================================================================
# Port paths
# ============================================================================

proc record {table name check paths} {
    foreach path $paths {
        set clock [$path target_clk]
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        puts $table [format "%-30s %-5s %-8s %.3f" $name $check $clock [sta::time_sta_ui [$path slack]]]
    }
}

set table [open $out_dir/$corner/$step.txt w]
foreach bit $bus_bits {
    # A second -through on the upstream pin finds nothing in the flat form,
    # where both pins are on one net.
    set through [get_pins downstream/[port_name $bit in]]
    foreach {check side} {setup max hold min} {
        record $table $bit $check [find_timing_paths -through $through -path_delay $side -group_path_count 1]
    }
}

# A port's own slack is that of its worst path in any clock, and is read
# without a search of its own. An unconstrained port has none, and neither
# has an input that reaches no endpoint.
foreach port [get_ports {upstream_* downstream_*}] {
    if {[get_property $port direction] eq "input" &&
        [llength [get_fanout -from $port -endpoints_only -flat]] == 0} continue
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            puts $table [format "%-30s %-5s %-8s %.3f" [get_name $port] $check any $slack]
        }
    }
}
close $table

# Full reports of one bit, bus_valid unless PAIR_REPORT_BIT names another.
set report_bit [expr {[info exists ::env(PAIR_REPORT_BIT)] ? $::env(PAIR_REPORT_BIT) : "bus_valid"}]
set through [get_pins downstream/[port_name $report_bit in]]
report_checks -through $through -format full_clock_expanded -fields {slew cap} -digits 3 \
    > $out_dir/$corner/$step.setup.rpt
report_checks -through $through -format full_clock_expanded -fields {slew cap} -digits 3 -path_delay min \
    > $out_dir/$corner/$step.hold.rpt
