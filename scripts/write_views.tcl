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

# Each view starts with a header that names it and its generator. The
# header carries no date or run, so a rebuild of the same layout gives the
# same file.
proc header {name view comment} {
    set lines [list "$name  $view" "Written by scripts/write_views.tcl from the final database of fuxin_sd"]
    if {$comment eq "#"} { return [join [lmap line $lines { string cat "# " $line }] \n] }
    return "/* [join $lines "\n   "] */"
}

proc prepend {path text} {
    set in [open $path]
    set body [read $in]
    close $in
    set out [open $path w]
    puts $out $text
    puts -nonewline $out $body
    close $out
}

if {$step eq "abstract"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $out_dir/fuxin_sd.lef
    prepend $out_dir/fuxin_sd.lef [header fuxin_sd.lef "Abstract of the fuxin_sd macro" #]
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
    puts $slews [format "%-12s %8.2f %8.2f %8.4f" $bit $rise $fall [net_capacitance bus_in_$bit]]
}
close $slews

# ============================================================================
# Early and late delays
# ============================================================================

# write_timing_model drops the SDC's derates, and takes every delay arc from
# the late analysis. The derated early and late delays of every cell and net
# are therefore annotated as SDF, and each model is written from its own set.
# Output loads are removed first, as write_timing_model removes them too and
# adds the load from the driver's table.
set_load 0 [all_outputs]
annotate

set sdf $out_dir/fuxin_sd_$step.sdf
write_sdf -digits 5 $sdf

# The derates of fuxin_sd_common.sdc. The fakeram views are typical-only and
# take twice the derate, and a late derate on their setup checks.
#
# read_sdf finds no instance whose flat name holds an escaped divider, and
# matches a COND to the Liberty's sdf_cond only without spaces; otherwise the
# unconditional delay lands on every conditional arc. Both are rewritten.
#
# Hold checks are left out, so that the model's session computes them from
# the Liberty tables at its own slews, as the flat pair's does. Read from the
# SDF, a hold check takes its value at the late slews: on r16 at TT,
# cfg_rdata[2] D held 2.77 ps where the flat pair has 7.96 ps, and every
# cfg_araddr hold arc of the model was 5.19 ps short (run r17).
proc derate_sdf {input output form} {
    set program {
        { gsub(/\\\//, "/") }
        /^ *\(HOLD / { next }
        /^ *\(COND / && !/IOPATH/ {
            match($0, /^ *\(COND /)
            head = substr($0, 1, RLENGTH)
            rest = substr($0, RLENGTH + 1)
            gsub(/ /, "", rest)
            $0 = head rest
        }
        /^ *\(CELLTYPE / { sram = /fakeram_/ }
        /\((IOPATH|INTERCONNECT|SETUP) / {
            factor_early = sram && /IOPATH/ ? 0.90 : 0.95
            factor_late  = sram && /IOPATH/ ? 1.10 : 1.05
            if (/SETUP /) { factor_early = 1.0; factor_late = sram ? 1.10 : 1.0 }
            rest = $0
            line = ""
            while (match(rest, /\(-?[0-9.]+::-?[0-9.]+\)/)) {
                split(substr(rest, RSTART + 1, RLENGTH - 2), value, "::")
                early = value[1] * factor_early
                late  = form == "late" ? value[2] * factor_late : early
                line = line substr(rest, 1, RSTART - 1) sprintf("(%.5f::%.5f)", early, late)
                rest = substr(rest, RSTART + RLENGTH)
            }
            $0 = line rest
        }
        { print }
    }
    exec awk -v form=$form $program $input > $output
}

derate_sdf $sdf $out_dir/fuxin_sd_${step}_late.sdf late
derate_sdf $sdf $out_dir/fuxin_sd_${step}_early.sdf early

# The annotated delays carry the derates, so the SDC's are removed. They
# would otherwise apply twice to the arrivals measured below.
unset_timing_derate

# ============================================================================
# Timing models
# ============================================================================

# Arrival at every output from each clock, in one analysis. The other
# clocks are cut so that an output driven from both is measured per clock,
# and only paths captured by the same clock count, which launch at time 0.
proc output_arrivals {analysis} {
    set clocks {}
    foreach clock [all_clocks] { lappend clocks [get_name $clock] }
    set arrivals {}
    foreach clock $clocks {
        set others [lsearch -all -inline -not -exact $clocks $clock]
        if {$others ne {}} { set_false_path -from [get_clocks $others] }
        set_output_delay -clock $clock 0 [all_outputs]
        foreach port [all_outputs] {
            foreach transition {rise fall} {
                foreach end [find_timing_paths -${transition}_to $port -path_delay $analysis -group_path_count 1] {
                    if {[get_name [$end target_clk]] ne $clock} continue
                    set arrival [sta::time_sta_ui [$end data_arrival_time]]
                    dict set arrivals [list [get_name $port] $clock $transition] $arrival
                }
            }
        }
        if {$others ne {}} { unset_path_exceptions -from [get_clocks $others] }
    }
    return $arrivals
}

# In the early model the late analysis runs on early delays, which gives its
# clock-to-output arcs. Its setup and hold arcs pair early with late paths,
# so both models take those from the late model.
foreach form {late early} {
    read_sdf $out_dir/fuxin_sd_${step}_$form.sdf
    report_annotated_delay -cell -net -report_unannotated -max_lines 20
    write_timing_model -library_name fuxin_sd_${step}_$form -cell_name fuxin_sd \
        $out_dir/fuxin_sd_${step}_$form.model
    if {$form eq "late"} {
        set shortest [output_arrivals min]
    } else {
        set longest [output_arrivals max]
    }
}

# Each item of a model is a line, or a timing group with its pin, related
# pin and type.
proc read_model {path} {
    set items {}
    set file [open $path]
    set pin ""
    set group {}
    while {[gets $file line] >= 0} {
        regexp {^    pin\("(.*)"\) \{} $line -> pin
        if {$line eq "      timing() \{"} { set group [list $line]; continue }
        if {$group eq {}} { lappend items {} $line; continue }
        lappend group $line
        if {$line ne "      \}"} continue
        set text [join $group \n]
        set related ""
        regexp {related_pin : "([^"]*)"} $text -> related
        regexp {timing_type : ([a-z_]+);} $text -> type
        lappend items [list $pin $related $type] $text
        set group {}
    }
    close $file
    return $items
}

proc constraint {key} { return [regexp {^(setup|hold|recovery|removal|min_clock|max_clock)} [lindex $key 2]] }

set late  [read_model $out_dir/fuxin_sd_${step}_late.model]
set early [read_model $out_dir/fuxin_sd_${step}_early.model]
set late_keys  [lsort [lsearch -all -inline -not -exact [dict keys $late] {}]]
set early_keys [lsort [lsearch -all -inline -not -exact [dict keys $early] {}]]
if {$late_keys ne $early_keys} { error "the early and late models of $step have different arcs" }

set constraints {}
foreach {key text} $late {
    if {$key ne {} && [constraint $key]} { dict lappend constraints $key $text }
}

# write_timing_model takes a clock-to-output arc from the longest path, while
# hold is set by the shortest. Each early arc is therefore moved by the
# difference between the two early arrivals, measured at the load that the
# model was written with.
proc shift_delays {text key} {
    global shortest longest
    lassign $key pin clock
    set lines {}
    set table ""
    foreach line [split $text \n] {
        regexp {^ *(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {$table in {cell_rise cell_fall} && [regexp {^( *values\(")([^"]*)("\);)$} $line -> head values tail]} {
            set transition [string range $table 5 end]
            set arrival [list $pin $clock $transition]
            if {![dict exists $shortest $arrival] || ![dict exists $longest $arrival]} {
                error "no early arrival at $pin from $clock ($transition)"
            }
            set offset [expr {[dict get $shortest $arrival] - [dict get $longest $arrival]}]
            puts [format "early arc %-24s %-8s %-4s %8.2f" $pin $clock $transition $offset]
            set shifted {}
            foreach value [split $values ,] { lappend shifted [format %.5f [expr {$value + $offset}]] }
            set line "$head[join $shifted ,]$tail"
        }
        lappend lines $line
    }
    return [join $lines \n]
}

set output [open $out_dir/fuxin_sd_${step}_early.lib w]
puts $output [header fuxin_sd_${step}_early.lib "Timing model of fuxin_sd, $corner_tag, early paths" /*]
foreach {key text} $early {
    if {$key ne {} && [constraint $key]} {
        set texts [dict get $constraints $key]
        set text [lindex $texts 0]
        dict set constraints $key [lrange $texts 1 end]
    } elseif {$key ne {} && [lindex $key 2] in {rising_edge falling_edge}} {
        set text [shift_delays $text $key]
    }
    puts $output $text
}
close $output

file rename -force $out_dir/fuxin_sd_${step}_late.model $out_dir/fuxin_sd_${step}_late.lib
prepend $out_dir/fuxin_sd_${step}_late.lib [header fuxin_sd_${step}_late.lib "Timing model of fuxin_sd, $corner_tag, late paths" /*]
file delete $out_dir/fuxin_sd_${step}_early.model $sdf $out_dir/fuxin_sd_${step}_late.sdf $out_dir/fuxin_sd_${step}_early.sdf
