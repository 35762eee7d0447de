set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set chain_count 8
set band_height [ord::microns_to_dbu 30]

proc scan_pad_net {pad} {
    set instance [$::scan_block findInst $pad]
    if {$instance eq "NULL"} {
        utl::error FLW 101 "scan stitch: no pad $pad"
    }
    set net [[$instance findITerm p2c] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 102 "scan stitch: pad $pad drives no net"
    }
    return $net
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the pad that clocks a flop, through buffers, inverters and clock gates; falling edges get a suffix
proc scan_domain {instance} {
    set net [[$instance findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $::scan_pads [$net getName]]} {
            set domain [dict get $::scan_pads [$net getName]]
            return [expr {$inverted ? "${domain}_fall" : $domain}]
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        switch -regexp -- [$master getName] {
            {^sg13g2_(buf|clkbuf)_} {set input A}
            {^sg13g2_(inv|clkinv)_} {set input A; set inverted [expr {!$inverted}]}
            {^sg13g2_(s)?lgcp_} {set input CLK}
            default {break}
        }
        set net [[[$driver getInst] findITerm $input] getNet]
        if {$net eq "NULL"} break
    }
    utl::error FLW 103 "scan stitch: no clock pad found for [$instance getName]"
}

proc scan_cell {master name x y} {
    set instance [odb::dbInst_create $::scan_block [$::scan_db findMaster $master] $name]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    return $instance
}

proc scan_tie_low {flop} {
    lassign [$flop getLocation] x y
    set tie [scan_cell sg13g2_tielo "[$flop getName]_scan_tie" $x $y]
    set net [odb::dbNet_create $::scan_block "[$flop getName]_scan_low"]
    [$tie findITerm L_LO] connect $net
    [$flop findITerm SCE] connect $net
    [$flop findITerm SCD] connect $net
}

proc scan_output {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block "[$flop getName]_scan_out"]
        [$flop findITerm Q] connect $net
    }
    return $net
}

# sort by bands of rows, west to east and back
proc scan_serpentine {flops band_height} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {$y / $band_height}]
        set position [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $position $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# pads
set ::scan_pads [dict create]
dict set ::scan_pads [[scan_pad_net u_pad_clk] getName] clk
dict set ::scan_pads [[scan_pad_net u_pad_rx_clk] getName] rx_clk
dict set ::scan_pads [[scan_pad_net u_pad_tck] getName] tck
set scan_enable [scan_pad_net u_pad_scan_en]

# the scan enable tree's root delay (specification, section Scan test, scan enable timing): in shift the
# tester drives scan_en with the clocks, and the enable tree reached the SCE pins up to 0.95 ns (slow)
# and 0.69 ns (fast) before the clock tree reached their registers (review entry 64). Five delay stages
# after the pad, on a net of their own that every SCE pin takes, delay the whole tree by 3.0, 1.9 and
# 1.3 ns at the slow, typical and fast corners, which shift's 40 ns period leaves room for; no leaf gets
# a hold buffer of its own. The pad's own net keeps its other readers.
set scan_enable_stages 5
set scan_enable_cell sg13g2_dlygate4sd3_1
lassign [[[$::scan_block findInst u_pad_scan_en] findITerm p2c] getAvgXY] - pad_x pad_y
set core [$::scan_block getCoreArea]
set root_x [expr {min(max($pad_x, [$core xMin] + 2000), [$core xMax] - 2000)}]
set root_y [expr {min(max($pad_y, [$core yMin] + 2000), [$core yMax] - 2000)}]
set net $scan_enable
for {set stage 0} {$stage < $scan_enable_stages} {incr stage} {
    set cell [scan_cell $scan_enable_cell scan_enable_delay_$stage $root_x $root_y]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::scan_block scan_enable_stage_$stage]
    [$cell findITerm X] connect $net
    $cell setDoNotTouch 1
}
set scan_enable $net
utl::info FLW 112 "scan stitch: $scan_enable_stages $scan_enable_cell stages at the scan_en pad's root ([format %.1f [ord::dbu_to_microns $root_x]], [format %.1f [ord::dbu_to_microns $root_y]] um)"
set scan_in {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend scan_in [scan_pad_net u_pad_rx_data_$chain]
}

# flops by domain
set ends [lrepeat $chain_count NULL]
set groups [dict create clk {} rx_clk {}]
set tck_flops {}
foreach instance [$::scan_block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$instance getMaster] getName]]} continue
    foreach pin {SCE SCD} {
        if {[[$instance findITerm $pin] getNet] ne "NULL"} {
            utl::error FLW 104 "scan stitch: [$instance getName] already has $pin connected"
        }
    }
    set domain [scan_domain $instance]
    if {[regexp {^u_scan_end_([0-9]+)\.} [$instance getName] - chain]} {
        if {$domain ne "clk" || $chain >= $chain_count} {
            utl::error FLW 105 "scan stitch: unexpected chain end [$instance getName] on $domain"
        }
        lset ends $chain $instance
        continue
    }
    switch -- $domain {
        clk - rx_clk {dict lappend groups $domain $instance}
        tck - tck_fall {lappend tck_flops $instance}
        default {utl::error FLW 106 "scan stitch: [$instance getName] is clocked on $domain, which no chain takes"}
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $ends $chain] eq "NULL"} {
        utl::error FLW 107 "scan stitch: no chain end u_scan_end_$chain"
    }
}

# tck registers are not scanned
foreach flop $tck_flops {
    scan_tie_low $flop
}

# every chain starts on rx_clk flops, beside the scan-in pads, and changes clock once: a chain head in the
# clk tree (3.5 ns from its pad at the slow corner) needs more delay after its scan-in pad for hold in shift
# than rx_data's 5.5 ns line budget and the 10 ns bound to clk leave in func; the rx_clk tree is 1.2 ns deep
set order [concat [scan_serpentine [dict get $groups rx_clk] $band_height] [scan_serpentine [dict get $groups clk] $band_height]]

# a synchronizer's first stage is followed by its own second stage, the one register whose D its output
# reaches directly or through a gate (a reset synchronizer's clear), so that its output feeds nothing
# else; synthesis names a sync2 second stage after its output (q), so the pair is found by connection
proc scan_second_stage {flop in_order} {
    set found {}
    set frontier [list [[$flop findITerm Q] getNet]]
    for {set level 0} {$level < 2 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [$term getInst]
                if {[[$load getMaster] isSequential]} {
                    if {[[$term getMTerm] getName] eq "D" && [dict exists $in_order [$load getName]]} {
                        lappend found $load
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}

set in_order [dict create]
foreach flop $order {
    dict set in_order [$flop getName] $flop
}
set second_of [dict create]
set placed_second [dict create]
foreach flop $order {
    if {![regexp {\.stage1((?:\\\[[0-9]+\\\])?)\$} [$flop getName]]} continue
    set loads [scan_second_stage $flop $in_order]
    if {[llength $loads] != 1} {
        utl::error FLW 108 "scan stitch: synchronizer first stage [$flop getName] reaches [llength $loads] registers"
    }
    dict set second_of [$flop getName] [lindex $loads 0]
    dict set placed_second [[lindex $loads 0] getName] [lindex $loads 0]
}
set paired {}
foreach flop $order {
    if {[dict exists $placed_second [$flop getName]]} continue
    lappend paired $flop
    if {[dict exists $second_of [$flop getName]]} {
        lappend paired [dict get $second_of [$flop getName]]
    }
}
set order $paired

# equal shares of each clock's flops, never cut between the two stages of a synchronizer
set domain_of [dict create]
foreach domain {clk rx_clk} {
    foreach flop [dict get $groups $domain] {
        dict set domain_of [$flop getName] $domain
    }
}
set total [llength $order]
set slices [dict create clk {} rx_clk {}]
foreach flop $order {
    dict lappend slices [dict get $domain_of [$flop getName]] $flop
}
proc scan_cuts {flops chain_count placed_second} {
    set count [llength $flops]
    set cuts {0}
    for {set chain 1} {$chain < $chain_count} {incr chain} {
        set cut [expr {($count * $chain + $chain_count / 2) / $chain_count}]
        if {$cut < $count && [dict exists $placed_second [[lindex $flops $cut] getName]]} {
            incr cut
        }
        lappend cuts $cut
    }
    lappend cuts $count
    return $cuts
}
set chain_flops [lrepeat $chain_count {}]
foreach domain {rx_clk clk} {
    set flops [dict get $slices $domain]
    set cuts [scan_cuts $flops $chain_count $placed_second]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set share [lrange $flops [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
        lset chain_flops $chain [concat [lindex $chain_flops $chain] $share]
    }
}

# stitch
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chain_flops $chain]
    set end [lindex $ends $chain]
    set previous NULL
    set net [lindex $scan_in $chain]
    set wire 0
    foreach flop [concat $flops [list $end]] {
        if {$previous ne "NULL"} {
            lassign [$previous getLocation] x y
            lassign [$flop getLocation] next_x next_y
            incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        }
        set domain [expr {$flop eq $end ? "clk" : [dict get $domain_of [$flop getName]]}]
        if {$previous ne "NULL" && [dict get $domain_of [$previous getName]] ne $domain} {
            lassign [$previous getLocation] x y
            set name "u_scan_lockup_${chain}_$lockups"
            set latch [scan_cell sg13g2_dllrq_1 $name $x $y]
            set high [scan_cell sg13g2_tiehi "${name}_tie" $x $y]
            set tie [odb::dbNet_create $::scan_block "scan_lockup_${chain}_${lockups}_high"]
            [$high findITerm L_HI] connect $tie
            [$latch findITerm RESET_B] connect $tie
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $::scan_block "scan_lockup_${chain}_$lockups"]
            [$latch findITerm Q] connect $net
            utl::info FLW 108 "scan chain $chain: lockup $name from [dict get $domain_of [$previous getName]] to $domain after [$previous getName]"
            incr lockups
        }
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm SCD] connect $net
        set net [scan_output $flop]
        dict set domain_of [$flop getName] $domain
        set previous $flop
    }
    utl::info FLW 109 "scan chain $chain: [expr {[llength $flops] + 1}] flops from rx_data\[$chain\] to [$end getName], [format %.0f [ord::dbu_to_microns $wire]] um between them"
}
utl::info FLW 110 "scan stitch: $total flops on $chain_count chains, $lockups lockups, [llength $tck_flops] tck flops tied off"

# repair_design skips the scan enable net, which the flow's case analysis holds constant, so its tree is
# built here with the case analysis lifted; only the database is written after this hook
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set before [llength [$::scan_block getInsts]]
rsz::repair_net_cmd [get_nets [$scan_enable getName]] 0 0 0
utl::info FLW 111 "scan stitch: [expr {[llength [$::scan_block getInsts]] - $before}] buffers on the scan enable net"

global_connect
