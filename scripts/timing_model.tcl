source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_corner_spef $::env(VIEW_SPEF)

set corner $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $corner -library_name barnacle_qm_$corner -cell_name barnacle_qm $::env(VIEW_LIBERTY)

# the corner's SPEF of the hand-off: the extraction with its C_UNIT line scaled by the corner's factor, as
# read_corner_spef reads it (flow/rc_corners.tcl), which deletes its own copy after reading
set scale [::rc_corner_scale $corner]
set in [open $::env(VIEW_SPEF) r]
set out [open [file rootname $::env(VIEW_SPEF)].$corner.spef w]
set replaced 0
while {[gets $in line] >= 0} {
    if {!$replaced && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit suffix]} {
        set line "*C_UNIT [expr {$unit * $scale}] $suffix"
        set replaced 1
    }
    puts $out $line
}
close $in
close $out
if {!$replaced} {
    error "timing_model: no C_UNIT line in $::env(VIEW_SPEF)"
}
utl::info FLW 140 "timing_model: [file tail $::env(VIEW_SPEF)] written at $corner, capacitance times $scale"
