# the abstract (openroad, CHECK_VIEW lef) or the timing models (sta, CHECK_VIEW liberty) against the ports
# of the netlist view
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# top-level ports of the netlist, one name per bit; the declarations end at the first wire or instance
set channel [open $::env(CHECK_NETLIST) r]
set inside 0
set ports {}
while {[gets $channel line] >= 0} {
    if {!$inside} {
        set inside [regexp {^module barnacle_qm\M} $line]
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;} $line -> direction high low name]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    } elseif {[regexp {^\s*(input|output|inout)\s+(\w+)\s*;} $line -> direction name]} {
        lappend ports $name
    } elseif {[regexp {^\s*(wire|endmodule)\M|\($} $line]} {
        break
    }
}
close $channel
set supplies {VDD VSS IOVDD IOVSS}
if {[llength $ports] == 0} {
    puts "FAIL views: no module barnacle_qm with ports in $::env(CHECK_NETLIST)"
    exit 1
}

if {$::env(CHECK_VIEW) eq "lef"} {
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster barnacle_qm]
    if {$master eq "NULL"} {
        puts "FAIL abstract: no macro barnacle_qm in $::env(CHECK_LEF)"
        exit 1
    }

    # outline
    lassign $::env(CHECK_DIE) x0 y0 x1 y1
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {abs($width - ($x1 - $x0)) > 0.001 || abs($height - ($y1 - $y0)) > 0.001} {
        fail "abstract: size $width x $height um, the die is [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um"
    }
    if {[$master getType] ne "BLOCK"} {
        fail "abstract: class [$master getType], not BLOCK"
    }

    # pins
    set pins {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        lappend pins $name
        set shapes 0
        foreach pin [$term getMPins] {
            incr shapes [llength [$pin getGeometry]]
        }
        if {$shapes == 0} {
            fail "abstract: pin $name has no shape"
        }
        if {$name in $supplies && [$term getSigType] ni {POWER GROUND}} {
            fail "abstract: supply pin $name is [$term getSigType]"
        }
    }
    foreach name [concat $ports $supplies] {
        if {$name ni $pins} {
            fail "abstract: no pin $name"
        }
    }
    foreach name $pins {
        if {$name ni $ports && $name ni $supplies} {
            fail "abstract: pin $name is not a port of the netlist"
        }
    }

    set obstructions [llength [$master getObstructions]]
    if {$obstructions == 0} {
        fail "abstract: no obstruction"
    }
    puts "abstract: [file tail $::env(CHECK_LEF)], $width x $height um, [llength $pins] pins, $obstructions obstructions"
} else {
    # every signal pin but the test mode inputs, which the functional mode holds constant, has an arc
    set constant {test_mode scan_en}
    foreach library $::env(CHECK_LIBERTY) {
        set name [file tail $library]
        set channel [open $library r]
        set text [read $channel]
        close $channel
        if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library_name]} {
            fail "timing model $name: no library group"
            continue
        }
        if {[catch {read_liberty $library} message]} {
            fail "timing model $name: $message"
            continue
        }
        set library_cells [get_lib_cells -quiet $library_name/barnacle_qm]
        if {[llength $library_cells] != 1} {
            fail "timing model $name: no cell barnacle_qm in library $library_name"
            continue
        }
        set cell [lindex $library_cells 0]

        # bus pins are left out for their bits
        set names {}
        foreach pin [get_lib_pins -quiet $library_name/barnacle_qm/*] {
            lappend names [get_name $pin]
        }
        set pins {}
        foreach pin_name $names {
            if {"$pin_name\[0\]" ni $names} {
                lappend pins $pin_name
            }
        }
        set timed {}
        foreach arcs [$cell timing_arc_sets] {
            foreach end [list [$arcs from] [$arcs to]] {
                if {$end ne "NULL"} {
                    lappend timed [$end name]
                }
            }
        }
        foreach port $ports {
            if {$port ni $pins} {
                fail "timing model $name: no pin $port"
            } elseif {$port ni $timed && $port ni $constant} {
                fail "timing model $name: no timing arc at $port"
            }
        }
        foreach pin $pins {
            if {$pin ni $ports && $pin ni $supplies} {
                fail "timing model $name: pin $pin is not a port of the netlist"
            }
        }
        puts "timing model $name: [llength $pins] pins, [llength [$cell timing_arc_sets]] arc sets"
    }
}

if {$failures > 0} {
    puts "views check: $failures failures"
    exit 1
}
puts "views check: pass"
