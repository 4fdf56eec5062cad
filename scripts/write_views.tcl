# ----------------------------------------------------------------------------
# write_views.tcl  Hand-off views of one corner or the abstract
# ----------------------------------------------------------------------------

set database   $::env(VIEWS_DB)
set out_dir    $::env(VIEWS_OUT)
set step       $::env(VIEWS_STEP)
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extract"}]
set platform   $::env(FLOW_HOME)/platforms/asap7

file mkdir $out_dir
if {![file readable $database]} { error "no database at $database" }

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$step eq "abstract"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $out_dir/fuxin_sd.lef
    write_verilog $out_dir/fuxin_sd.v
    exit 0
}

# ============================================================================
# Libraries of the corner
# ============================================================================

# Only the corner's own libraries are loaded, since with several corners in
# one session the model takes the clock-to-output of the slowest.
if {$step ni {ss tt ff}} { error "VIEWS_STEP must be abstract, ss, tt or ff, not $step" }
set corner_tag [string toupper $step]
set library_dir $platform/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2{11120,20122,20123}.lib*]
        if {[llength $found] != 1} { error "expected one $group $vt $corner_tag library, found [llength $found]" }
        read_liberty [lindex $found 0]
    }
}

# The fakeram macros have one typical view, used at every corner.
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty $library_dir/$macro.lib }

read_db $database

# Extraction needs wires on the nets, and on a database without them it
# would write a SPEF with pin capacitances only.
set bus_net [[ord::get_db_block] findNet bus_out_valid]
if {$parasitics eq "extract" && ($bus_net eq "NULL" || [$bus_net getWire] eq "NULL")} {
    error "$database has no routed bus_out_valid: give VIEWS_PARASITICS=placement or a SPEF"
}

set ::clock_tree_built 1
read_sdc constraints/fuxin_sd_views.sdc

# ============================================================================
# Parasitics
# ============================================================================

set spef $out_dir/fuxin_sd_$step.spef
file delete $spef

if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
} elseif {$parasitics ne "placement"} {
    file copy $parasitics $spef
}

proc annotate {} {
    global parasitics platform spef
    if {$parasitics eq "placement"} {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement -spef_file $spef
    } else {
        read_spef $spef
    }
}

annotate

# ============================================================================
# Abutted bus characterisation
# ============================================================================

# Each bus output is loaded with the neighbour's bus input of the same bit,
# and each bus input is driven with the slew of the neighbour's bus output,
# because the bus pins of two instances abut pin to pin.
proc net_capacitance {port} {
    sta::redirect_string_begin
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    report_net -digits 4 [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: +([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
        error "no capacitance for $port"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

set bus_bits {valid}
for {set bit 0} {$bit < 12} {incr bit} { lappend bus_bits "tag\[$bit\]" }
for {set bit 0} {$bit < 128} {incr bit} { lappend bus_bits "data\[$bit\]" }

foreach bit $bus_bits {
    set_load [net_capacitance bus_in_$bit] [get_ports bus_out_$bit]
}

# A load set after the parasitics is timed wrongly until they are read again.
annotate

set slews [open $out_dir/fuxin_sd_$step.bus_slew.txt w]
foreach bit $bus_bits {
    set output [get_ports bus_out_$bit]
    set rise [get_property $output slew_max_rise]
    set fall [get_property $output slew_max_fall]
    set_input_transition -rise $rise [get_ports bus_in_$bit]
    set_input_transition -fall $fall [get_ports bus_in_$bit]
    puts $slews [format "%-12s %8.2f %8.2f" $bit $rise $fall]
}
close $slews

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name fuxin_sd_$step -cell_name fuxin_sd $out_dir/fuxin_sd_$step.lib
