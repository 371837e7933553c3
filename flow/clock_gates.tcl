# Clock gate cloning, ahead of the tree.
#
# Synthesis gives one clock gate to each enable, and the widest of them
# drive 150 to 219 registers spread over up to 150 x 95 um. The tree builder
# balances each gate's branch against the free registers, so such a gate's
# clock pin arrived 280 ps ahead of the registers that launch its enable
# (run 7: gate at 291 ps, registers at 574 ps, SS), and the enable paths lost
# that much. Each gate here is split into clones of at most max_sinks
# registers, grouped by place (k-means from an even split along the longer
# side), and each clone stands at the centre of its group. A clone takes the
# same clock, enable and test enable as its gate, so the function and the test
# control are unchanged; only the gated clock net is divided.

proc sink_centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    set n [llength $points]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# groups of the points {iterm x y}, k of them, in a fixed order
proc place_groups {points k} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set n [llength $sorted]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
        set first [expr {$i * $n / $k}]
        set last [expr {($i + 1) * $n / $k - 1}]
        lappend centres [sink_centre [lrange $sorted $first $last]]
    }
    for {set round 0} {$round < 10} {incr round} {
        set groups [lrepeat $k {}]
        foreach point $sorted {
            set best 0
            set best_distance inf
            for {set i 0} {$i < $k} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set groups [lsearch -all -inline -not -exact $groups {}]
        set k [llength $groups]
        set centres [lmap group $groups {sink_centre $group}]
    }
    return $groups
}

proc clone_clock_gates {max_sinks report} {
    set block [ord::get_db_block]
    set out [open $report w]
    puts $out [format "%-32s %7s %6s %8s" gate sinks clones "max span"]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set points {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend points [list $iterm $x $y]
            }
        }
        set n [llength $points]
        set k [expr {($n + $max_sinks - 1) / $max_sinks}]
        if {$k < 2} {
            continue
        }
        set groups [place_groups $points $k]
        set span 0.0
        set index 0
        foreach group $groups {
            lassign [sink_centre $group] cx cy
            set xs [lmap point $group {lindex $point 1}]
            set ys [lmap point $group {lindex $point 2}]
            set span [expr {max($span, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0)}]
            if {$index == 0} {
                # the gate itself keeps the first group
                set target $gate
            } else {
                set name "[$gate getName]_clone$index"
                set target [odb::dbInst_create $block [$gate getMaster] $name]
                foreach iterm [$gate getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK" && ![$iterm isSpecial]} {
                        [$target findITerm [[$iterm getMTerm] getName]] connect $net
                    }
                }
                set net [odb::dbNet_create $block "${name}_gclk"]
                $net setSigType CLOCK
                [$target findITerm GCLK] connect $net
                foreach point $group {
                    set sink [lindex $point 0]
                    $sink disconnect
                    $sink connect $net
                }
                incr clones
            }
            $target setLocation [expr {round($cx)}] [expr {round($cy)}]
            $target setPlacementStatus PLACED
            incr index
        }
        puts $out [format "%-32s %7d %6d %8.1f" [$gate getName] $n [llength $groups] $span]
    }
    puts $out "clones added: $clones"
    close $out
    return $clones
}
