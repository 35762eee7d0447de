source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_DIR)/channel.tcl
set report $::env(REPORTS_DIR)/3_place_floorplan.rpt

# crossing nets
lassign [crossing_report] crossing tracks width
set out [open $report w]
puts $out "crossing nets $crossing, channel tracks $tracks (Metal2 and Metal4 over [format %.1f $width] um)"
close $out

# timing with placement parasitics
estimate_parasitics -placement
foreach corner {slow fast} {
    foreach check {max min} {
        puts "$corner $check"
        report_checks -corner $corner -path_delay $check -group_path_count 1 -format end >> $report
    }
}
report_tns >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $::env(REPORTS_DIR)/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# congestion estimate
set congestion $::env(REPORTS_DIR)/3_place_congestion.rpt
file delete $congestion
# bounded, so that a congested placement reports in minutes; the figure is then an estimate after 30 rounds
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion
set overflows 0
if {[file exists $congestion]} {
    set overflows [regexp -all {violation type} [exec cat $congestion]]
}
set out [open $report a]
puts $out "global route: $overflows overflowing gcells"
close $out
puts [exec cat $report]
