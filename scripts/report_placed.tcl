# ----------------------------------------------------------------------------
# report_placed.tcl  Setup slack by clock on a placed database
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
    if {![string match *250407* $lib]} { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(REPORT_DB)
read_sdc constraints/fuxin_sd_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Slack by clock
# ============================================================================

foreach clock {clk_core clk_cfg} {
    set ends [find_timing_paths -path_delay max -to [get_clocks $clock] \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%-9s WNS %8.1f ps  TNS %10.1f ps  %d of %d endpoints failing" \
              $clock $worst $total $failing [llength $ends]]
}

# ============================================================================
# Worst paths
# ============================================================================

set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 9] {
    puts [format "%8.1f ps  %s -> %s" [get_property $end slack] \
              [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
