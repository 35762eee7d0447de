read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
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

proc ns {value} {
    return [format %.3f $value]
}

# one corner a session: with both loaded, latencies of generated clocks mix the corners
set corner [expr {[info exists ::env(CORNERS)] ? [string trim $::env(CORNERS)] : ""}]
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    puts "FAIL corner: CORNERS is '$corner', not one corner of slow and fast"
    exit 1
}
lassign [dict get $views $corner] cells pads memory_corner
define_corners $corner
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty -corner $corner $library/$cells.lib
read_liberty -corner $corner $library/$pads.lib
foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -corner $corner $library/${memory}_$memory_corner.lib
}

# functional constraints with the tree built; tree figures are nominal, so the derates are taken off
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
unset_timing_derate

# wires at the corner's extraction factor, as sign-off reads them
source [file join [file dirname [info script]] .. flow rc_corners.tcl]
if {[info exists ::env(CHECK_SPEF)]} {
    read_corner_spef $::env(CHECK_SPEF)
    set parasitics "parasitics from $::env(CHECK_SPEF), capacitance times [rc_corner_scale $corner]"
} else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement, capacitance times [rc_corner_scale $corner]"
}
# a first search builds the timing graph, which pin properties need
find_timing_paths -path_delay max -group_path_count 1
puts "clock trees at the $corner corner, func mode, propagated clocks without derates, $parasitics"

# a leaf's latency is that of its rising edge; a rise that follows the clock's fall comes half a period later
proc latency {pin clock} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
        return ""
    }
    if {$rise > $fall} {
        set rise [expr {$rise - [get_property [get_clocks $clock] period] / 2.0}]
    }
    return $rise
}

proc is_repeater {instance} {
    return [regexp {^sg13g2_(buf|inv)_} [[$instance getMaster] getName]]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# the trunk runs from a clock pad through single repeaters to the first net with several loads
proc trunk {pad} {
    set nets {}
    set net [[[ord::get_db_block] findInst $pad] findITerm p2c]
    set net [$net getNet]
    while {$net ne "NULL"} {
        lappend nets [string map {\\ {}} [$net getName]]
        set sinks [loads $net]
        if {[llength $sinks] != 1 || ![is_repeater [[lindex $sinks 0] getInst]]} break
        set output [[[lindex $sinks 0] getInst] findITerm X]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    return $nets
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set macro_pins {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        foreach pin {A_CLK A_BIST_CLK} {
            lappend macro_pins [get_pins [$instance getName]/$pin]
        }
    }
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

# register leaves of each tree: insertion delay from the port and from the pad, and skew; a built tree
# leaves no register on its trunk
foreach clock {clk rx_clk tck} {
    set trunk($clock) [trunk u_pad_$clock]
    set on_trunk 0
    set pad [get_pins u_pad_$clock/p2c]
    set root($clock) [get_property $pad arrival_max_rise]
    set arrivals {}
    set unclocked 0
    set nets {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {[get_full_name $pin] in $macro_names} continue
        set value [latency $pin $clock]
        if {$value eq ""} {
            incr unclocked
            continue
        }
        dict set leaf($clock) [get_full_name $pin] $value
        lappend arrivals $value
        set net [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
        dict set nets $net 1
        if {$net in $trunk($clock)} {
            incr on_trunk
        }
    }
    if {[llength $arrivals] == 0 || $unclocked > 0} {
        verdict "tree $clock" 0 "[llength $arrivals] register leaves with an arrival, $unclocked without"
        continue
    }
    set low($clock) [tcl::mathfunc::min {*}$arrivals]
    set high($clock) [tcl::mathfunc::max {*}$arrivals]
    set average($clock) [mean $arrivals]
    verdict "tree $clock" [expr {$on_trunk == 0}] \
        "[llength $arrivals] register leaves on [dict size $nets] leaf nets, $on_trunk on the trunk; insertion from the port [ns $low($clock)] to [ns $high($clock)] ns, mean [ns $average($clock)]; from the pad output [ns [expr {$low($clock) - $root($clock)}]] to [ns [expr {$high($clock) - $root($clock)}]] ns; skew [ns [expr {$high($clock) - $low($clock)}]] ns"
}
if {![info exists average(clk)]} {
    puts "clock tree check failed: no clk leaves"
    exit 1
}

# rx_clk insertion that the line inputs' window leaves for hold, counting the delay cells that shift's 0 ns
# minimum puts on every line input
if {[info exists high(rx_clk)]} {
    set insertion_limit [dict get {slow 2.64 fast 1.51} $corner]
    set depth [expr {$high(rx_clk) - $root(rx_clk)}]
    verdict "rx_clk insertion" [expr {$depth <= $insertion_limit}] "[ns $depth] ns from the pad output to the latest leaf, limit $insertion_limit ns"
}

# each memory's pin registers: those that drive its inputs and those that take A_DOUT
proc pin_registers {macro} {
    global leaf
    set inputs {}
    foreach pin [get_pins $macro/A_* -filter "direction == input"] {
        if {![string match *CLK [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set pins [get_fanin -to $inputs -startpoints_only -flat]
    foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat] {
        lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "direction == input"]
    }
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $leaf(clk) $name]} {
            dict set found $name [dict get $leaf(clk) $name]
        }
    }
    return $found
}

# macro clock pins ahead of the mean of their own memory's pin registers, inside the window where every
# memory path closes, with a sharp edge
lassign [dict get {slow {1.11 5.45} fast {0.54 1.97}} $corner] offset_low offset_high
set slew_limit 0.2
set offsets {}
set slews {}
foreach pin $macro_pins {
    set name [get_full_name $pin]
    set macro [file dirname $name]
    if {![info exists own_mean($macro)]} {
        set registers [pin_registers $macro]
        if {[dict size $registers] == 0} {
            verdict "pin registers $macro" 0 "no clk register drives or takes a pin of the memory"
            set own_mean($macro) ""
        } else {
            set own_mean($macro) [mean [dict values $registers]]
            set own_count($macro) [dict size $registers]
        }
    }
    set value [latency $pin clk]
    set slew [get_property $pin slew_max]
    if {$value eq "" || $slew eq "" || $own_mean($macro) eq ""} {
        verdict "macro clock $name" 0 "no clk arrival, slew or pin registers"
        continue
    }
    set offset [expr {$own_mean($macro) - $value}]
    lappend offsets $offset
    lappend slews $slew
    if {$offset < $offset_low || $offset > $offset_high} {
        lappend offset_misses "$name [ns $offset]"
    }
    if {$slew > $slew_limit} {
        lappend slew_misses "$name [ns $slew]"
    }
}
if {[llength $offsets] != 26} {
    verdict "macro clock pins" 0 "[llength $offsets] of the 26 macro clock pins timed"
}
if {[llength $offsets]} {
    set counts [lmap macro [array names own_count] {set own_count($macro)}]
    verdict "macro clock offset" [expr {![info exists offset_misses]}] \
        "macro clock pins [ns [tcl::mathfunc::min {*}$offsets]] to [ns [tcl::mathfunc::max {*}$offsets]] ns ahead of the mean of their memory's [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] pin registers, window $offset_low to $offset_high ns[expr {[info exists offset_misses] ? "; [llength $offset_misses] of [llength $offsets] pins miss: [join $offset_misses {, }]" : ", every pin inside"}]"
    verdict "macro clock slew" [expr {![info exists slew_misses]}] \
        "largest [ns [tcl::mathfunc::max {*}$slews]] ns, limit $slew_limit ns[expr {[info exists slew_misses] ? "; [llength $slew_misses] pins over: [join [lrange $slew_misses 0 5] {, }]" : ""}]"
}

# hold at the macro inputs follows the earliest register that drives them
set nearest {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set name [$instance getName]
    set macro_clock [latency [get_pins $name/A_CLK] clk]
    set earliest ""
    foreach pin [get_fanin -to [get_pins $name/A_* -filter "direction == input"] -startpoints_only -flat] {
        set pin_name [get_full_name $pin]
        if {[dict exists $leaf(clk) $pin_name]} {
            set value [dict get $leaf(clk) $pin_name]
            if {$earliest eq "" || $value < $earliest} {
                set earliest $value
            }
        }
    }
    if {$earliest ne "" && $macro_clock ne ""} {
        lappend nearest [expr {$earliest - $macro_clock}]
    }
}
if {[llength $nearest]} {
    puts "INFO macro input registers: the earliest register driving each macro is [ns [tcl::mathfunc::min {*}$nearest]] to [ns [tcl::mathfunc::max {*}$nearest]] ns behind its clock pin"
}

# registers at the bus and line ports, against the mean of their tree; sign-off's clocks check judges this
# spread after routing, so it is reported here as a figure only
proc port_registers {ports clock direction} {
    global leaf
    set found {}
    foreach port $ports {
        if {$direction eq "out"} {
            set pins [get_fanin -to [get_ports $port] -startpoints_only -flat]
        } else {
            set pins {}
            foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
                set instance [get_cells -quiet -of_objects $end]
                if {$instance ne ""} {
                    lappend pins {*}[get_pins -quiet -of_objects $instance -filter "direction == input"]
                }
            }
        }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $leaf($clock) $name]} {
                dict set found $name [dict get $leaf($clock) $name]
            }
        }
    }
    return $found
}
set groups {
    "frame and cell bus" clk out {fb_data[*] fb_sop fb_eop fb_err fb_valid cb_data[*] cb_soc cb_valid cb_parity}
    "line receive" rx_clk in {rx_data[*] rx_valid rx_parity}
    "jtag inputs" tck in {tdi tms}
    "jtag output" tck out {tdo}
}
foreach {group clock direction ports} $groups {
    if {![info exists average($clock)]} continue
    set registers [port_registers $ports $clock $direction]
    if {[dict size $registers] == 0} {
        verdict "port registers $group" 0 "no $clock register found at the ports"
        continue
    }
    set deviations [lmap value [dict values $registers] {expr {abs($value - $average($clock))}}]
    puts "INFO port registers $group: [dict size $registers] registers, [ns [tcl::mathfunc::min {*}[dict values $registers]]] to [ns [tcl::mathfunc::max {*}[dict values $registers]]] ns, up to [ns [tcl::mathfunc::max {*}$deviations]] ns from the mean $clock leaf (sign-off's bar with macros: 3% of the period or 500 ps)"
}

# nets and cells from the clk pad to the pad of a forwarded clock, shortest first
proc clock_source {iterm} {
    set start [$iterm getNet]
    if {$start eq "NULL"} {
        return ""
    }
    set queue [list $start]
    set parent [dict create $start ""]
    while {[llength $queue] && [dict size $parent] < 50000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set instance [$driver getInst]
            if {[$instance getName] eq "u_pad_clk"} {
                set path {}
                while {[dict get $parent $net] ne ""} {
                    set input $net
                    lassign [dict get $parent $net] net cell
                    lappend path $input $cell
                }
                return $path
            }
            foreach input [$instance getITerms] {
                if {![$input isInputSignal]} continue
                set source [$input getNet]
                if {$source eq "NULL" || [dict exists $parent $source]} continue
                dict set parent $source [list $net $instance]
                lappend queue $source
            }
        }
    }
    return ""
}

# forwarded clocks leave from the root: the first cell on their path, their own repeater or the mux, reads a
# trunk net
foreach forward {fb_clk cb_clk} {
    set pad [$block findInst u_pad_$forward]
    set path [expr {$pad eq "NULL" ? "" : [clock_source [$pad findITerm c2p]]}]
    if {[llength $path] < 2} {
        verdict "forwarded $forward" 0 "no path from the clk pad to the $forward pad"
        continue
    }
    set repeaters 0
    foreach {net instance} $path {
        if {![is_repeater $instance]} break
        incr repeaters
    }
    set tap [string map {\\ {}} [[lindex $path 0] getName]]
    set cells [lmap {net instance} $path {format "%s (%s)" [$instance getName] [[$instance getMaster] getName]}]
    set ends [find_timing_paths -to [get_ports [expr {$forward eq "fb_clk" ? "fb_valid" : "cb_valid"}]] -path_delay max]
    set port_latency [expr {[llength $ends] ? [ns [expr {[[lindex $ends 0] target_clk_delay] * 1e9}]] : "not timed"}]
    verdict "forwarded $forward" [expr {$tap in $trunk(clk)}] \
        "taps net $tap after $repeaters repeaters, trunk ends at net [lindex $trunk(clk) end]; path [join $cells {, }]; clk reaches the $forward port at $port_latency ns against a mean clk leaf of [ns $average(clk)] ns"
}

puts "[expr {$failures == 0 ? {clock tree check passed} : "clock tree check failed: $failures items"}] ($corner corner)"
exit [expr {$failures > 0}]
