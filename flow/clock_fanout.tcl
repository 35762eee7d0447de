# clock fanout: the cells' Liberty gives every output a max_fanout of 8, and sign-off holds clock nets to it
# too. On gated clocks of 16 registers (the ingress banks' and the management words' clocks) the tree
# builder puts the 16 clock pins under one root buffer, since they fit one cluster's diameter: nine such
# nets read fanout 16 at sign-off on the build of 11699ca. Each clock net whose driver is a buffer and that
# has more than 8 loads gets copies of that buffer on the same input net, so that the tree keeps its
# depth; the loads are dealt out in bands along the wider side of their bounding box, at most 8 to a
# buffer, and each copy sits at its band's centre.
proc split_wide_clock_nets {{limit 8}} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                lappend loads $term
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit || [llength [$net getBTerms]] > 0} continue
        set source_instance [$driver getInst]
        set master [$source_instance getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_clkbuf_* [$master getName]]} continue
        set input [[$source_instance findITerm A] getNet]
        if {$input eq "NULL"} continue
        # order the loads along the wider side of their box
        set points {}
        foreach term $loads {
            lassign [$term getAvgXY] ok x y
            if {!$ok} {
                lassign [[$term getInst] getLocation] x y
            }
            lappend points [list $term $x $y]
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
        set groups [expr {([llength $points] + $limit - 1) / $limit}]
        set size [expr {([llength $points] + $groups - 1) / $groups}]
        set name [$net getName]
        for {set group 1} {$group < $groups} {incr group} {
            set band [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $band {lindex $point 1}]]] / [llength $band])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $band {lindex $point 2}]]] / [llength $band])}]
            set copy [odb::dbInst_create $block $master "[$source_instance getName]_fanout_$group"]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            set output [odb::dbNet_create $block "${name}_fanout_$group"]
            $output setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $output
            foreach point $band {
                set term [lindex $point 0]
                $term disconnect
                $term connect $output
            }
        }
        # the source buffer moves to the centre of the loads it keeps
        set band [lrange $points 0 [expr {$size - 1}]]
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $band {lindex $point 1}]]] / [llength $band])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $band {lindex $point 2}]]] / [llength $band])}]
        $source_instance setLocation $x $y
        utl::info FLW 97 "clock net $name: [llength $loads] loads shared by $groups buffers"
        incr split
    }
    utl::info FLW 98 "$split clock nets over $limit loads split"
}
