# clock sink pins over the clock slew aim at the typical corner, where sign-off judges clock slew (150 ps in
# the specification's limits), for the slew mending stage (flow/mend.tcl), which buffers each beside its
# cell. The flow's own sessions time the slow and fast corners only, and a wire-dominated edge does not
# rank alike there: on the build of 0f1ec50 sign-off read 151.94 ps at u_core.u_frame_tx.staged_sop's clock
# pin at the typical corner, a register that the tree builder hung on the trunk net clknet_3_4_0 about
# 570 um from its buf_16, while the 16 worst clock pins at the slow corner were memory pin registers'
# delay nets (0.22 to 0.24 ns, each under 150 ps at typical).
# Reads the repaired database and its extraction; writes one pin name a line to CLOCK_SLEW_PINS.
read_db $::env(ECO_INPUT)
set library $::env(PLATFORM_DIR)/lib
define_corners typ
read_liberty -corner typ $library/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $library/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory $::env(ADDITIONAL_TYP_LIBS) {
    read_liberty -corner typ $memory
}
set ::env(CORNERS) typ
source $::env(FLOW_DIR)/rc_corners.tcl
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
read_corner_spef $::env(ECO_SPEF)

set aim $::env(CLOCK_SLEW_AIM)
set over {}
set worst 0.0
# register, lockup latch, clock gate and macro clock pins (a clock gate's GATE is its enable, not a clock
# pin); OpenSTA's slews are in ns
foreach pin [get_pins -hierarchical -quiet {*/CLK */A_CLK */B_CLK */GATE_N}] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $worst} {
        set worst $slew
    }
    if {$slew > $aim} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
set channel [open $::env(CLOCK_SLEW_PINS) w]
foreach item $over {
    lassign $item name slew
    puts $channel $name
    utl::info FLW 149 "clock pin $name [format %.1f [expr {$slew * 1e3}]] ps at the typical corner, over the aim"
}
close $channel
utl::info FLW 150 "[llength $over] clock pins over [format %.0f [expr {$aim * 1e3}]] ps at the typical corner; worst\
    [format %.1f [expr {$worst * 1e3}]] ps"
