# Delay cells taken out of failing setup paths where hold can spare them.
#
# A delay cell that an earlier hold repair put on a path stays there when the
# clocks or the port budgets that called for it move. Run 22's ECO read the
# -min port budgets from a register earlier at FF than sign-off's and put a
# 174.9 ps (SS) delay cell on the path from key_ready into
# u_key_table.key_accept_count[5]_reg, which then failed setup at SS by
# 39.9 ps in sign-off, while sign-off's fast session read 107.3 ps of hold
# slack through the cell. So before the setup repair, each delay cell on a
# path that fails setup at the slow corner goes, one at a time and worst path
# first, when the worst hold slack through its output less its own delay on
# that path leaves at least the margin at every hold corner. The stage's
# hold repair then runs as before and puts back what hold needs.

# a hold repair's delay cell: a hold<N> or hold_mend_<N> instance, or an HB
# cell of any name
proc hold_unwind_is_delay_cell {inst} {
    return [expr {[regexp {^hold(\d+|_mend_\d+)$} [$inst getName]] \
        || [string match HB* [[$inst getMaster] getName]]}]
}

# {instance setup slack} of the delay cells on failing setup paths at the
# corner, worst first; each path is read before the next search frees it
proc hold_unwind_candidates {corner} {
    set found {}
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            if {![hold_unwind_is_delay_cell $inst]} {
                continue
            }
            set name [$inst getName]
            if {![dict exists $found $name] || $slack < [dict get $found $name]} {
                dict set found $name $slack
            }
        }
    }
    set ranked {}
    dict for {name slack} $found {
        lappend ranked [list $name $slack]
    }
    return [lsort -real -index 1 $ranked]
}

# hold slack through the cell's output at the corner, less the cell's own
# delay on that path, in ps; {} where no hold path runs through it
proc hold_unwind_spare {inst corner} {
    set name [$inst getName]
    set paths [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set input {}
    set output {}
    foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {$pin_name eq "$name/A"} {
            set input [get_property $point arrival]
        } elseif {$pin_name eq "$name/Y"} {
            set output [get_property $point arrival]
        }
    }
    if {$input eq {} || $output eq {}} {
        error "hold_unwind_spare: the hold path through $name/Y does not show both of its pins"
    }
    return [expr {$slack - ($output - $input)}]
}

# Returns the number of cells taken out; each one is written to the report.
proc unwind_hold_cells {setup_corner hold_corners margin_ps report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    set candidates [hold_unwind_candidates $setup_corner]
    puts $report "delay cells on failing setup paths at $setup_corner: [llength $candidates]"
    set removed 0
    foreach candidate $candidates {
        lassign $candidate name setup
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "unwind_hold_cells: $name is gone"
        }
        set spares {}
        foreach corner $hold_corners {
            set spare [hold_unwind_spare $inst $corner]
            if {$spare eq {}} {
                error "unwind_hold_cells: no hold path through $name/Y at $corner"
            }
            lappend spares $corner [format %.1f $spare]
        }
        set least [tcl::mathfunc::min {*}[dict values $spares]]
        if {$least < $margin_ps} {
            puts $report [format "kept %s (%s): setup %.1f ps, hold left without it %s" \
                $name [[$inst getMaster] getName] $setup $spares]
            continue
        }
        puts $report [format "removed %s (%s): setup %.1f ps, hold left without it %s" \
            $name [[$inst getMaster] getName] $setup $spares]
        remove_buffers [get_cells $name]
        incr removed
    }
    puts $report "removed $removed"
    close $report
    puts "hold unwind: $removed of [llength $candidates] delay cells on failing setup paths removed"
    return $removed
}
