# traces the eight scan chains of a placed or routed database from their rx_data pads to their cb_data pads
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set chain_count 8
set spread_limit 2.0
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

# output functions and sequential cells from the kit's liberty
set drivers [dict create]
set functions [dict create]
set sequential [dict create]
set liberty [open $::env(CHECK_LIBERTY)]
set cell ""
set pin ""
while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line - cell]} {
        set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line - pin]} {
    } elseif {[regexp {^\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]} $line]} {
        dict set sequential $cell 1
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line - function]} {
        dict set functions $cell $pin $function
    }
}
close $liberty
if {[dict size $functions] < 50} {
    puts "FAIL liberty: only [dict size $functions] cells with functions in $::env(CHECK_LIBERTY)"
    exit 1
}

proc function_of {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $::sequential $cell] || ![dict exists $::functions $cell $pin]} {
        return ""
    }
    return [dict get $::functions $cell $pin]
}

proc driver {net} {
    set name [$net getName]
    if {[dict exists $::drivers $name]} {
        return [dict get $::drivers $name]
    }
    set result NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set result $iterm
            break
        }
    }
    dict set ::drivers $name $result
    return $result
}

proc pad_net {pad} {
    set instance [[ord::get_db_block] findInst $pad]
    if {$instance eq "NULL"} {
        error "no pad $pad"
    }
    set iterm [$instance findITerm p2c]
    if {$iterm eq "NULL"} {
        set iterm [$instance findITerm c2p]
    }
    return [$iterm getNet]
}

# values of nets under the given constants, 0, 1 or x; a flop or latch held in reset reads 0
proc value {net} {
    if {$net eq "NULL"} {
        return x
    }
    set name [$net getName]
    if {[dict exists $::constants $name]} {
        return [dict get $::constants $name]
    }
    if {[dict exists $::values $name]} {
        return [dict get $::values $name]
    }
    dict set ::values $name x
    set result x
    set source [driver $net]
    if {$source ne "NULL"} {
        set instance [$source getInst]
        set cell [[$instance getMaster] getName]
        if {[dict exists $::sequential $cell]} {
            set reset [$instance findITerm RESET_B]
            if {$reset ne "NULL" && [value [$reset getNet]] eq "0"} {
                set result 0
            }
        } else {
            set function [function_of $source]
            if {$function ne ""} {
                set result [evaluate $instance $function]
            }
        }
    }
    dict set ::values $name $result
    return $result
}

proc evaluate {instance function} {
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$level(&)}]]
    set known [dict create]
    set open {}
    foreach input $inputs {
        set iterm [$instance findITerm $input]
        set state [expr {$iterm eq "NULL" ? "x" : [value [$iterm getNet]]}]
        if {$state eq "x"} {
            lappend open $input
        } else {
            dict set known $input $state
        }
    }
    set results {}
    for {set case 0} {$case < (1 << [llength $open])} {incr case} {
        array unset level
        array set level $known
        set bit 0
        foreach input $open {
            set level($input) [expr {($case >> $bit) & 1}]
            incr bit
        }
        lappend results [expr {[expr $expression] ? 1 : 0}]
    }
    set results [lsort -unique $results]
    return [expr {[llength $results] == 1 ? $results : "x"}]
}

proc static_value {net} {
    set ::constants [dict create]
    set ::values [dict create]
    return [value $net]
}

# loads reached through buffers, each with its polarity
proc loads {net} {
    set found {}
    set queue [list $net 0]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current inverted]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set output ""
            foreach candidate [$instance getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output $candidate
                }
            }
            set function [expr {$output eq "" ? "" : [function_of $output]}]
            if {$function in {A (A)} && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet] $inverted
            } elseif {$function in {!A !(A)} && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet] [expr {!$inverted}]
            } else {
                lappend found $iterm $inverted
            }
        }
    }
    return $found
}

# the clock pad of a register, through the tree's buffers, inverters and clock gates
proc domain {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::clock_pads [$net getName]]} {
            set pad [dict get $::clock_pads [$net getName]]
            return [expr {$inverted ? "${pad}_fall" : $pad}]
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set instance [$source getInst]
        set cell [[$instance getMaster] getName]
        set function [function_of $source]
        if {$function in {A (A)}} {
            set net [[$instance findITerm A] getNet]
        } elseif {$function in {!A !(A)}} {
            set net [[$instance findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {lgcp} $cell]} {
            set net [[$instance findITerm CLK] getNet]
        } else {
            break
        }
    }
    return none
}

set clock_pads [dict create]
foreach pad {clk rx_clk tck} {
    dict set clock_pads [[pad_net u_pad_$pad] getName] $pad
}
set scan_enable [pad_net u_pad_scan_en]
set test_constants [dict create]
dict set test_constants [[pad_net u_pad_test_mode] getName] 1
dict set test_constants [[pad_net u_pad_scan_en] getName] 1
dict set test_constants [[pad_net u_pad_rst_n] getName] 1
dict set test_constants [[pad_net u_pad_trst_n] getName] 0

# scan enable tree
set enabled [dict create]
foreach {iterm inverted} [loads $scan_enable] {
    if {!$inverted && [[$iterm getMTerm] getName] eq "SCE"} {
        dict set enabled [[$iterm getInst] getName] 1
    }
}

# the enable tree within the kit's fanout limit
set fanout_limit 8
set largest 0
set tree_buffers 0
set queue [list $scan_enable]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        # antenna diodes are no fanout, as in the sign-off electrical check
        if {[[$instance getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr fanout
        foreach output [$instance getITerms] {
            if {[$output isOutputSignal] && [function_of $output] in {A (A)} && [$output getNet] ne "NULL"} {
                incr tree_buffers
                lappend queue [$output getNet]
            }
        }
    }
    set largest [expr {max($largest, $fanout)}]
}
verdict enable [expr {$largest <= $fanout_limit}] "[dict size $enabled] SCE pins on scan_en through $tree_buffers buffers, largest fanout $largest (limit $fanout_limit)"

# registers by clock
set flops [dict create]
set tck_flops {}
set ends [dict create]
set latches [dict create]
foreach instance [$block getInsts] {
    set cell [[$instance getMaster] getName]
    if {[string match sg13g2_dllrq_* $cell]} {
        dict set latches [$instance getName] $instance
        continue
    }
    if {![string match sg13g2_sdfrbpq_* $cell]} continue
    set clock [domain [$instance findITerm CLK]]
    if {[regexp {^u_scan_end_([0-9]+)\.} [$instance getName] - chain]} {
        dict set ends $chain $instance
    }
    switch -- $clock {
        clk - rx_clk {dict set flops [$instance getName] $clock}
        tck - tck_fall {lappend tck_flops $instance}
        default {verdict "clock [$instance getName]" 0 "clocked from $clock, which is neither clk, rx_clk nor tck"}
    }
}
puts "registers: [dict size $flops] on clk and rx_clk, [llength $tck_flops] on tck, [dict size $latches] lockup latches"

# synchronizer stages: a first stage's own second stage is the register whose D its output reaches
# directly or through a gate
set second_stage [dict create]
dict for {name clock} $flops {
    if {![regexp {\.stage1((?:\\\[[0-9]+\\\])?)\$} $name]} continue
    set frontier [list [[[$block findInst $name] findITerm Q] getNet]]
    for {set level 0} {$level < 2 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [$term getInst]
                if {[[$load getMaster] isSequential]} {
                    if {[[$term getMTerm] getName] eq "D" && [dict exists $flops [$load getName]]} {
                        dict lappend second_stage $name [$load getName]
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
}

# chains
set visited [dict create]
set used_latches [dict create]
set lengths {}
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set problems {}
    set net [pad_net u_pad_rx_data_$chain]
    set previous ""
    set lockup ""
    set lockup_list {}
    set length 0
    set last ""
    set end_cell ""
    for {set step 0} {$step < 100000} {incr step} {
        set links {}
        foreach {iterm inverted} [loads $net] {
            set instance [$iterm getInst]
            set cell [[$instance getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SCD" && [string match sg13g2_sdfrbpq_* $cell]) || ($pin eq "D" && [string match sg13g2_dllrq_* $cell])} {
                lappend links $iterm $inverted
            }
        }
        set from [expr {$previous eq "" ? "rx_data\[$chain\]" : [$previous getName]}]
        if {[llength $links] != 2} {
            lappend problems "[expr {[llength $links] / 2}] scan links after $from"
            break
        }
        lassign $links iterm inverted
        set instance [$iterm getInst]
        set name [$instance getName]
        if {$inverted} {
            lappend problems "inverted link after $from"
        }
        if {[string match sg13g2_dllrq_* [[$instance getMaster] getName]]} {
            if {$lockup ne "" || $previous eq ""} {
                lappend problems "lockup $name where no register launches into it"
                break
            }
            if {[static_value [[$instance findITerm RESET_B] getNet]] ne "1"} {
                lappend problems "lockup $name has RESET_B not tied high"
            }
            set gate [domain [$instance findITerm GATE_N]]
            set launch [dict get $flops [$previous getName]]
            if {$gate ne $launch} {
                lappend problems "lockup $name is gated by $gate, but [$previous getName] launches on $launch"
            }
            set lockup $instance
            dict set used_latches $name 1
            set net [[$instance findITerm Q] getNet]
            continue
        }
        if {[dict exists $visited $name]} {
            lappend problems "$name reached twice"
            break
        }
        dict set visited $name $chain
        incr length
        if {![dict exists $flops $name]} {
            lappend problems "$name is not a clk or rx_clk register"
            break
        }
        set clock [dict get $flops $name]
        if {$previous ne ""} {
            set launch [dict get $flops [$previous getName]]
            if {$launch ne $clock && $lockup eq ""} {
                lappend problems "$launch to $clock from [$previous getName] to $name without a lockup"
            }
            if {$launch eq $clock && $lockup ne ""} {
                lappend problems "lockup [$lockup getName] inside one clock ($clock)"
            }
            if {$lockup ne ""} {
                lappend lockup_list "[$lockup getName] ($launch to $clock)"
            }
            if {[dict exists $second_stage [$previous getName]] && [dict get $second_stage [$previous getName]] ne [list $name]} {
                lappend problems "synchronizer first stage [$previous getName] is followed by $name, not its own second stage"
            }
        }
        set lockup ""
        if {![dict exists $enabled $name]} {
            lappend problems "$name has SCE not driven by scan_en"
        }
        if {[regexp {^u_scan_end_[0-9]+\.} $name]} {
            set end_cell $name
            if {![string match "u_scan_end_$chain.*" $name]} {
                lappend problems "ends on $name, not u_scan_end_$chain"
            }
            break
        }
        set last $name
        set previous $instance
        set net [[$instance findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "$name has no output net"
            break
        }
    }
    if {$last ne "" && [regexp {\.stage1((?:\\\[[0-9]+\\\])?)\$} $last]} {
        lappend problems "last stitched register $last is a synchronizer first stage"
    }

    # scan-out through the test-mode muxes: the pad must follow the chain end under test mode alone
    if {$end_cell ne ""} {
        set out [[[$block findInst $end_cell] findITerm Q] getNet]
        set pad [pad_net u_pad_cb_data_$chain]
        set follows 1
        foreach level {0 1} {
            set ::constants $test_constants
            dict set ::constants [$out getName] $level
            set ::values [dict create]
            if {[value $pad] ne $level} {
                set follows 0
            }
        }
        if {!$follows} {
            lappend problems "cb_data\[$chain\] does not follow $end_cell with test_mode 1, scan_en 1 and trst_n 0"
        }
    }
    lappend lengths $length
    lappend report "chain $chain length $length lockups [llength $lockup_list] last $last end $end_cell"
    set detail "$length registers from rx_data\[$chain\], last stitched [expr {$last eq "" ? "none" : $last}], ends on [expr {$end_cell eq "" ? "none" : $end_cell}] to cb_data\[$chain\]"
    if {[llength $lockup_list] > 0} {
        append detail ", lockups [join $lockup_list {, }]"
    }
    if {[llength $problems] > 0} {
        append detail ": [join $problems {; }]"
    }
    verdict "chain $chain" [expr {[llength $problems] == 0}] $detail
}

# balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
verdict balance [expr {$spread <= $spread_limit}] "lengths $shortest to $longest, spread [format %.2f $spread]% (limit $spread_limit%)"

# every clk and rx_clk register on a chain, every lockup used
set missing {}
foreach name [dict keys $flops] {
    if {![dict exists $visited $name]} {
        lappend missing $name
    }
}
verdict coverage [expr {[llength $missing] == 0}] "[dict size $visited] of [dict size $flops] clk and rx_clk registers on chains[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"
set stray {}
foreach name [dict keys $latches] {
    if {![dict exists $used_latches $name]} {
        lappend stray $name
    }
}
verdict lockups [expr {[llength $stray] == 0}] "[dict size $used_latches] lockup latches on chains[expr {[llength $stray] ? ", off chains [lrange $stray 0 4]" : ""}]"

# tck registers: scan inputs tied low
set loose {}
foreach flop $tck_flops {
    foreach pin {SCE SCD} {
        if {[static_value [[$flop findITerm $pin] getNet]] ne "0"} {
            lappend loose "[$flop getName]/$pin"
        }
    }
}
verdict tck [expr {[llength $loose] == 0}] "[llength $tck_flops] tck registers with SCE and SCD tied low[expr {[llength $loose] ? ", not tied: [lrange $loose 0 4]" : ""}]"

# no open input on a register or latch
set open {}
foreach instance [$block getInsts] {
    if {![regexp {^sg13g2_(sdfrbpq|dllrq|slgcp)_} [[$instance getMaster] getName]]} continue
    foreach iterm [$instance getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [driver $net] eq "NULL"} {
            lappend open "[$instance getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict inputs [expr {[llength $open] == 0}] "[llength $open] open inputs on registers, latches and clock gates[expr {[llength $open] ? ": [lrange $open 0 4]" : ""}]"

if {[info exists ::env(CHECK_REPORT)]} {
    set file [open $::env(CHECK_REPORT) w]
    puts $file [join $report "\n"]
    close $file
}
puts "scan check: $failures failures"
exit [expr {$failures > 0}]
