set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
source flow/common.tcl
source flow/stage.tcl
if {[info exists ::env(CLOCK_THREADS)]} {
    set_thread_count $::env(CLOCK_THREADS)
}
read_db $::env(CLOCK_DB)
source flow/rc.tcl

# mode constraints on the built tree
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/rce_$mode.sdc
if {[regexp {WARNING STA} [utl::teeStringEnd]]} {
    error "constraints/rce_$mode.sdc names objects that are not in the design"
}
set_propagated_clock [all_clocks]

# An ICG whose SE is held high passes no rising edge in OpenSTA, which would
# leave every gated register of shift without a clock. The gate passes the
# clock through the same arcs whatever its enables, so scan_en is left free
# here and shift reads the arrivals that the gates give with their enable high.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# group clocks and their first rising edge
set test [expr {$mode ne "func"}]
set groups {g0 g1 g2 g3 ring}
foreach group $groups {
    if {$test} {
        set clock [expr {$group eq "ring" ? "test_clk3" : "test_clk[string index $group 1]"}]
    } else {
        set clock [expr {$group eq "ring" ? "ring_clk" : "clk"}]
    }
    set edge($group) [expr {1e12 * [lindex [[get_clocks $clock] waveform] 0]}]
}
set mux_input [expr {$test ? "B1" : "A1"}]

proc late {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

proc driver_of {pin} {
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            return [get_cells -of_objects $other]
        }
    }
    return ""
}

# tree levels
# Each cell of the tree is split from its clock port into the delay that each
# level adds: the clock's own buffers ahead of the root mux (port), the
# balancing buffers of the tree builder (delay), the mux, the buffers below
# it (tree), the clock gates (gate) and the buffer that drives the sinks
# (leaf). A cell's output wire counts with the cell.
set levels {port delay mux tree gate leaf}
proc climb {cell} {
    set name [get_full_name $cell]
    if {[info exists ::climbed($name)]} {
        return $::climbed($name)
    }
    set ::climbed($name) {0 "" "" {} 0 0}
    set master [get_property $cell ref_name]
    set root ""
    if {[regexp {^u_clk_ctrl\.u_mux_(g[0-3]|ring)\.u_cell$} $name -> root]} {
        set level mux
        set input [pin_of $cell $::mux_input]
    } elseif {[string match ICG* $master]} {
        set level gate
        set input [pin_of $cell CLK]
    } elseif {[string match BUF* $master]} {
        set level [expr {[string match delaybuf_* $name] ? "delay" : "tree"}]
        set input [pin_of $cell A]
    } else {
        return $::climbed($name)
    }
    set in [late $input]
    set out [late [pin_of $cell [expr {$level eq "gate" ? "GCLK" : "Y"}]]]
    if {$in eq "" || $out eq ""} {
        return $::climbed($name)
    }

    set before {}
    set driver [driver_of $input]
    if {$driver eq ""} {
        dict set before port $in
    } else {
        lassign [climb $driver] valid upper_root upper_level before upper_in
        if {!$valid} {
            return $::climbed($name)
        }
        if {$root eq ""} {
            set root $upper_root
        }
        dict update before $upper_level delay {
            set delay [expr {[info exists delay] ? $delay + $in - $upper_in : $in - $upper_in}]
        }
    }
    if {$level eq "tree" && $root eq ""} {
        set level port
    }
    set ::climbed($name) [list 1 $root $level $before $in $out]
    return $::climbed($name)
}

# sinks by group
# Registers and macro clock pins count apart, and a macro row is named after
# the group whose tree feeds it. Registers clocked from the root mux itself
# (the reset synchronizer) get a row of their own, since they are meant to
# lead their group. Clock gates are tree cells, not sinks.
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fakeregfile* $master]} {
        lappend register_pins $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [string map {\\ {}} [$inst getName]]
        lappend macro_pins [get_pins $macro/wclk] [get_pins $macro/rclk]
    }
}
set unclocked {}
foreach {kind pins} [list registers $register_pins macros $macro_pins] {
    foreach pin $pins {
        set arrival [late $pin]
        set driver [driver_of $pin]
        if {$arrival eq "" || $driver eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lassign [climb $driver] valid root level before in
        if {!$valid || $root eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {$level eq "tree"} {
            set level leaf
        }
        dict update before $level delay {
            set delay [expr {[info exists delay] ? $delay + $arrival - $in : $arrival - $in}]
        }
        if {$kind eq "macros"} {
            set row $root.macros
        } elseif {$level eq "mux"} {
            set row $root.root
        } else {
            set row $root
        }
        set group_of([get_full_name $pin]) $row
        lappend arrivals($row) [expr {$arrival - $edge($root)}]
        lappend slews($row) [get_property $pin slew_max]
        dict set before port [expr {[dict get $before port] - $edge($root)}]
        foreach level $levels {
            lappend portion($row,$level) [expr {[dict exists $before $level] ? [dict get $before $level] : 0.0}]
        }
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {![info exists latest($row)] || $arrival > [lindex $latest($row) 1]} {
            set latest($row) [list $name $arrival]
        }
        if {![info exists slowest($row)] || $slew > [lindex $slowest($row) 1]} {
            set slowest($row) [list $name $slew [get_property $driver ref_name]]
        }
        incr gated($row) [dict exists $before gate]
    }
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

set out [open $::env(CLOCK_OUT) w]

# insertion delay, skew and slew
# Arrivals are late and rising, from the group clock's own edge, in ps.
puts $out [format "%-6s %-6s %-8s %-10s %7s %8s %8s %8s %7s %6s" sinks corner mode group count min mean max skew slew]
set rows {}
foreach group $groups {
    lappend rows $group
}
foreach group $groups {
    foreach part {root macros} {
        if {[info exists arrivals($group.$part)]} {
            lappend rows $group.$part
        }
    }
}
foreach row $rows {
    if {![info exists arrivals($row)]} {
        puts $out [format "%-6s %-6s %-8s %-10s %7d %8s %8s %8s %7s %6s" sinks $corner $mode $row 0 - - - - -]
        continue
    }
    set times [lsort -real $arrivals($row)]
    set first [lindex $times 0]
    set last [lindex $times end]
    set average($row) [mean $times]
    puts $out [format "%-6s %-6s %-8s %-10s %7d %8.1f %8.1f %8.1f %7.1f %6.1f" sinks $corner $mode $row \
        [llength $times] $first $average($row) $last [expr {$last - $first}] [tcl::mathfunc::max {*}$slews($row)]]
}
puts $out [format "%-6s %-6s %-8s %-10s %7d %s" unclocked $corner $mode - [llength $unclocked] [lrange $unclocked 0 4]]

# levels of the tree, mean ps a sink
puts $out ""
puts $out [format "%-6s %-6s %-8s %-10s %7s %7s %7s %7s %7s %7s %7s" levels corner mode group {*}$levels gated]
foreach row $rows {
    if {![info exists arrivals($row)]} {
        continue
    }
    set figures {}
    foreach level $levels {
        lappend figures [format %7.1f [mean $portion($row,$level)]]
    }
    puts $out [format "%-6s %-6s %-8s %-10s %s %7d" levels $corner $mode $row [join $figures " "] $gated($row)]
}

# latest and slowest sink of each row
puts $out ""
puts $out [format "%-6s %-6s %-8s %-10s %-44s %8s %-44s %6s %s" worst corner mode group latest arrival slowest slew driver]
foreach row $rows {
    if {[info exists latest($row)]} {
        lassign $latest($row) late_pin late_time
        lassign $slowest($row) slew_pin slew slew_driver
        puts $out [format "%-6s %-6s %-8s %-10s %-44s %8.1f %-44s %6.1f %s" worst $corner $mode $row $late_pin \
            [expr {$late_time - $edge([lindex [split $row .] 0])}] $slew_pin $slew $slew_driver]
    }
}

# offsets between group means
puts $out ""
puts $out [format "%-6s %-6s %-8s %-10s %8s" offset corner mode pair mean]
foreach first $groups {
    foreach second $groups {
        if {[lsearch $groups $second] <= [lsearch $groups $first]} {
            continue
        }
        if {[info exists average($first)] && [info exists average($second)]} {
            puts $out [format "%-6s %-6s %-8s %-10s %8.1f" offset $corner $mode $first-$second \
                [expr {$average($first) - $average($second)}]]
        }
    }
}

# skew on the worst setup paths
# Launch late against capture early, as the timer counts it on each path
# (clk_skew), by launching and capturing group. The path objects are read out
# before any property query, since a query may free them.
set path_count 1000
set found {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$path_end path] start_path] pin]
    set capture [$path_end target_clk_path]
    lappend found [expr {1e12 * [$path_end slack]}] [expr {1e12 * [$path_end clk_skew]}] $start \
        [expr {$capture eq "NULL" ? "" : [$capture pin]}]
}
foreach {slack skew start capture_pin} $found {
    set launch port
    if {[string match */* [get_full_name $start]]} {
        set launch other
        foreach name {CLK rclk} {
            set clock_pin [get_full_name [get_cells -of_objects $start]]/$name
            if {[info exists group_of($clock_pin)]} {
                set launch $group_of($clock_pin)
            }
        }
    }
    # a gate's enable is captured at its own clock pin
    set captured other
    set capture [expr {$capture_pin eq "" ? "" : [get_full_name $capture_pin]}]
    if {[info exists group_of($capture)]} {
        set captured $group_of($capture)
    } elseif {[string match */* $capture]} {
        lassign [climb [get_cells -of_objects $capture_pin]] valid root level
        if {$valid && $level eq "gate"} {
            set captured $root.gate
        }
    }
    set pair $launch>$captured
    if {![info exists pair_slack($pair)]} {
        set pair_slack($pair) $slack
        set pair_skew($pair) {}
    }
    set pair_slack($pair) [expr {min($pair_slack($pair), $slack)}]
    lappend pair_skew($pair) $skew
}
puts $out ""
puts $out [format "%-6s %-6s %-8s %-20s %6s %8s %8s %8s" paths corner mode launch>capture count slack skew mean]
foreach pair [lsort [array names pair_skew]] {
    puts $out [format "%-6s %-6s %-8s %-20s %6d %8.1f %8.1f %8.1f" paths $corner $mode $pair [llength $pair_skew($pair)] \
        $pair_slack($pair) [tcl::mathfunc::max {*}$pair_skew($pair)] [mean $pair_skew($pair)]]
}

# macro lead
# The earliest register launching into a macro, early and derated, against
# the macro's clock pins, late and derated. Only func clocks the macros and
# their launching registers from one edge.
if {$mode eq "func"} {
    puts $out ""
    puts $out [format "%-6s %-6s %-8s %-36s %8s %8s %8s" lead corner mode macro launch macro lead]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [string map {\\ {}} [$inst getName]]
        set launch [macro_launch $macro arrival_min_rise]
        set arrival [expr {max([get_property [get_pins $macro/wclk] arrival_max_rise], \
            [get_property [get_pins $macro/rclk] arrival_max_rise])}]
        puts $out [format "%-6s %-6s %-8s %-36s %8.1f %8.1f %8.1f" lead $corner $mode $macro $launch $arrival \
            [expr {$launch - $arrival}]]
    }
}
close $out
