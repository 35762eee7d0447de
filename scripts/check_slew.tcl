# every pin inside the pad ring within the design's maximum transition (constraints/flow.sdc) at the slow
# corner, on the final database and its extraction at sign-off's capacitance factor
read_db $::env(CHECK_DATABASE)
set failures 0

proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

set limit 1.0
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow
read_liberty -corner slow $library/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $library/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -corner slow $library/${memory}_slow_1p08V_125C.lib
}
set ::env(CORNERS) slow
source [file join [file dirname [info script]] .. flow rc_corners.tcl]

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_corner_spef $::env(CHECK_SPEF)
    set parasitics "extraction [file tail $::env(CHECK_SPEF)] at 1.12 times its capacitance"
} else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set_max_transition $limit [current_design]

# violators, less the ports and the pads' board-facing pins, which the board load sets
set report [file join $::env(CHECK_WORK) check_slew_violators.rpt]
file mkdir [file dirname $report]
report_check_types -max_slew -violators -digits 4 > $report
set channel [open $report r]
set over {}
set board 0
set unread 0
while {[gets $channel line] >= 0} {
    if {![regexp {VIOLATED} $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line - pin pin_limit slew slack]} {
        incr unread
        puts "unread line: $line"
        continue
    }
    if {[string first / $pin] < 0 || [string match u_pad_*/pad $pin] || [string match IO_BOND_* $pin]} {
        incr board
        continue
    }
    dict set over $pin [list $slew $pin_limit]
}
close $channel
verdict "report lines" [expr {$unread == 0}] "$unread violator lines not read"

set worst ""
set worst_slew 0.0
dict for {pin figures} $over {
    lassign $figures slew pin_limit
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst "$pin [format %.3f $slew] ns (limit [format %.3f $pin_limit])"
    }
}
puts "slew: $parasitics, limit $limit ns or the pin's tighter Liberty limit; $board board-facing ports and pad pins left out"
verdict slew [expr {[dict size $over] == 0}] "[dict size $over] pins inside the pad ring over their limit[expr {$worst ne {} ? ", worst $worst" : {}}]"

if {$failures > 0} {
    puts "check_slew: FAIL"
    exit 1
}
puts "check_slew: PASS"
