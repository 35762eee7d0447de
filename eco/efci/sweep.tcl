# Gates of the old cones that drive nothing once the changed inputs have left them, from the nets that
# the patch stage cut back through their fan-in; a gate goes when none of its outputs has a load, and its
# inputs are looked at again. Registers, latches, clock gates, memories and pads stay, and so do cells
# without an output (antenna diodes, fillers), ties and every cell of the clock tree and the held bus
# paths; a tie that loses its loads is listed.
source $::env(EFCI_SCRIPTS)/common.tcl
read_db $::env(EFCI_INPUT)
set block [ord::get_db_block]
set record $::env(EFCI_RECORD)

proc removable {instance} {
    set master [[$instance getMaster] getName]
    if {[$instance isDoNotTouch] || [[$instance getMaster] isBlock] || [[$instance getMaster] isPad]} {
        return 0
    }
    if {[regexp {^sg13g2_(sdf|df|dl|lgcp|slgcp|tie|antenna|fill|decap)} $master]} {
        return 0
    }
    if {[regexp {^(clkbuf|clkload|clock_|memory_register_)} [$instance getName]]} {
        return 0
    }
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

set queue [efci_read_lines $record/cut_nets.txt]
set removed {}
set kept {}
set diodes {}
set touched [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [efci_loads $net] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [efci_driver $net]
    if {$driver eq "NULL"} continue
    set instance [$driver getInst]
    if {[regexp {^sg13g2_tie} [[$instance getMaster] getName]]} {
        lappend kept [$instance getName]
        continue
    }
    if {![removable $instance]} continue
    set loaded 0
    foreach term [$instance getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [efci_loads [$term getNet]] > 0} {
            set loaded 1
        }
    }
    if {$loaded} continue

    set inputs [lmap term [efci_signal_inputs $instance] {[$term getNet] getName}]
    lappend removed "[$instance getName] [[$instance getMaster] getName]"
    foreach term [$instance getITerms] {
        set output [$term getNet]
        if {![$term isOutputSignal] || $output eq "NULL"} continue
        foreach other [$output getITerms] {
            if {[$other getInst] ne $instance} {
                lappend diodes [[$other getInst] getName]
                $other disconnect
            }
        }
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $instance
    foreach input $inputs {
        dict set touched $input 1
        lappend queue $input
    }
}

efci_write_lines $record/removed_cells.txt $removed
efci_write_lines $record/sweep_nets.txt [dict keys $touched]
utl::info FLW 330 "efci sweep: [llength $removed] gates removed, [llength [lsort -unique $kept]] ties kept without\
    loads, [llength $diodes] antenna diodes left without a net, [dict size $touched] nets lost a load"
foreach name [lsort -unique $kept] {
    utl::info FLW 331 "efci sweep: tie $name kept without loads"
}
foreach name $diodes {
    utl::info FLW 332 "efci sweep: antenna diode $name kept without a net"
}
write_db $::env(EFCI_OUTPUT)
