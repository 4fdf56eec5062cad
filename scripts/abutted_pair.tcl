# ----------------------------------------------------------------------------
# abutted_pair.tcl  Bus timing of two abutted instances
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

# ============================================================================
# Comparison
# ============================================================================

# Each table line holds a bus bit, a check and its slack in ps. A bit or a
# check that is absent from either side fails, as does any value that is not
# a number.
proc read_table {path} {
    set table {}
    set file [open [need_file $path]]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} { error "$path: unparsed line '$line'" }
        lassign $line bit check slack
        if {![string is double -strict $slack]} { error "$path: unparsed slack '$slack' for $bit $check" }
        dict set table $bit $check $slack
    }
    close $file
    return $table
}

if {$step eq "compare"} {
    set failures 0
    puts [format "%-6s %-6s %-18s %9s %9s %9s  %s" corner check bit model flat difference result]
    foreach corner $::env(PAIR_CORNERS) {
        set model [read_table $out_dir/$corner/model.txt]
        set flat  [read_table $out_dir/$corner/flat.txt]
        foreach check {setup hold} {
            set worst -1.0
            set worst_line ""
            set missing {}
            foreach bit $::bus_bits {
                if {![dict exists $model $bit $check] || ![dict exists $flat $bit $check]} {
                    lappend missing $bit
                    continue
                }
                set model_slack [dict get $model $bit $check]
                set flat_slack  [dict get $flat $bit $check]
                set difference [expr {$model_slack - $flat_slack}]
                set line [format "%-6s %-6s %-18s %9.2f %9.2f %9.2f" $corner $check $bit $model_slack $flat_slack $difference]
                if {abs($difference) > $limit} {
                    puts "$line  FAIL"
                    incr failures
                }
                if {abs($difference) > $worst} {
                    set worst [expr {abs($difference)}]
                    set worst_line $line
                }
            }
            foreach bit $missing {
                puts [format "%-6s %-6s %-18s %9s %9s %9s  FAIL no path on one side" $corner $check $bit - - -]
                incr failures
            }
            if {$worst_line ne ""} { puts "$worst_line  worst" }
        }
    }
    if {$failures} {
        puts "abutted pair FAIL: $failures bus checks differ by more than $limit ps or lack a path"
        exit 1
    }
    puts "abutted pair ok: every bus check agrees within $limit ps"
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
    foreach net $wanted {
        if {![dict exists $nets $net]} { error "$path has no net $net" }
    }
    return [list $units $nets]
}

# A node of an instance's port net in the top's terms: the port node
# becomes the join, internal nodes get an offset, pins get the instance path.
proc top_node {node net instance top join offset} {
    if {$node eq $net} { return $join }
    if {[regexp "^[string map {[ \\[ ] \\] \\ \\\\ $ \\$ . \\.} $net]:(\\d+)\$" $node -> index]} {
        return "$top:[expr {$index + $offset}]"
    }
    return "$instance/$node"
}

proc write_boundary {path block_spef joins} {
    set wanted {}
    foreach {top join parts} $joins { foreach {instance net} $parts { lappend wanted $net } }
    lassign [read_port_nets $block_spef [lsort -unique $wanted]] units nets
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
    foreach {top join parts} $joins { if {$join eq $top} { puts $file "$top I" } }
    foreach {top join parts} $joins {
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
            foreach fields [dict get $nets $net cap] {
                set value [lindex $fields end]
                set node [lindex $fields 1]
                if {[llength $fields] == 4 && $node ne $net && $node ni $pins &&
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
        if {$join eq $top} { puts $file "*P $top I" }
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

file mkdir $out_dir/$corner
set top_file $out_dir/pair_top.v
set file [open $top_file w]
puts $file "// pair_top.v  written by abutted_pair.tcl"
puts $file "module fuxin_sd_pair (clk_core, clk_cfg);"
puts $file "  input clk_core;"
puts $file "  input clk_cfg;"
puts $file "  wire link_valid;"
puts $file "  wire \[11:0\] link_tag;"
puts $file "  wire \[127:0\] link_data;"
foreach {instance side} {upstream out downstream in} {
    puts $file "  fuxin_sd $instance (.clk_core(clk_core), .clk_cfg(clk_cfg),"
    puts $file "    .bus_${side}_valid(link_valid), .bus_${side}_tag(link_tag), .bus_${side}_data(link_data));"
}
puts $file "endmodule"
close $file

if {$step eq "model"} {
    set model_file [expr {[info exists ::env(PAIR_LIB)] ? $::env(PAIR_LIB) : "$views_dir/fuxin_sd_$corner.lib"}]
    read_liberty [need_file $model_file]
    read_verilog $top_file
    link_design fuxin_sd_pair
} elseif {$step eq "flat"} {
    read_verilog [need_file $views_dir/fuxin_sd.v]
    read_verilog $top_file
    link_design fuxin_sd_pair
    set block_spef [need_file $views_dir/fuxin_sd_$corner.spef]
    foreach instance {upstream downstream} {
        read_spef -path $instance $block_spef
    }
    set joins [list clk_core clk_core {upstream clk_core downstream clk_core} \
                    clk_cfg  clk_cfg  {upstream clk_cfg  downstream clk_cfg}]
    foreach bit $bus_bits {
        set link [string map {bus_ link_} $bit]
        lappend joins $link $link:1 [list upstream [port_name $bit out] downstream [port_name $bit in]]
    }
    write_boundary $out_dir/$corner/boundary.spef $block_spef $joins
    read_spef $out_dir/$corner/boundary.spef
} else {
    error "PAIR_STEP must be model, flat or compare, not $step"
}

# ============================================================================
# Clocks
# ============================================================================

# The models hold nominal delays, so neither form is derated here. Both
# instances take their clocks from the top ports with no wire between.
create_clock -name clk_core -period 1000 -waveform {0 500}  [get_ports clk_core]
create_clock -name clk_cfg  -period 2000 -waveform {0 1000} [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Bus paths
# ============================================================================

set table [open $out_dir/$corner/$step.txt w]
foreach bit $bus_bits {
    # A second -through on the upstream pin finds nothing in the flat form,
    # where both pins are on one net.
    set through [get_pins downstream/[port_name $bit in]]
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1]
        if {[llength $ends] == 1} {
            puts $table [format "%-18s %-5s %.3f" $bit $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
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
