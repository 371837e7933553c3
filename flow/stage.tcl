# Every SDC warning is a name that matched nothing, so the stage stops on one.
# Once the tree is built the port budgets count from the propagated mean
# arrival.
proc read_constraints {built} {
    set ::clock_tree_built $built
    utl::teeStringBegin
    read_sdc $::env(SDC)
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING STA} $messages]} {
        error "the SDC names objects that are not in the design"
    }
    if {$built} {
        set_propagated_clock [all_clocks]
    }
}

# slack at both corners, cell count and area, written to one file a stage
proc report_stage {stage file} {
    set out [open $file w]
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts $out [format "%s %s %s wns %.1f tns %.1f ps" $stage $corner $check \
                [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        }
    }
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / 1e6}]
    }
    puts $out [format "%s cells %d area %.1f um2" $stage $count $area]
    close $out
    puts [exec cat $file]
}

# earliest clock arrival, by the given property, of the registers that launch
# into a macro's data, address and enable pins
proc macro_launch {macro property} {
    set inputs {}
    foreach pin [get_pins $macro/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {wclk rclk}} {
            lappend inputs $pin
        }
    }
    set launch inf
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin] == 1} {
            set launch [expr {min($launch, [get_property $clock_pin $property])}]
        }
    }
    return $launch
}

# extracted parasitics, written once and read at both corners, since the kit
# has one extraction rule set
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner SS $spef
    read_spef -corner FF $spef
}

# Repair after the tree keeps to LVT and RVT, adds no flops or gates, and may
# take the HB delay cells for hold, which placement kept out.
proc repair_cells {} {
    set_dont_use [get_lib_cells [concat *_ASAP7_75t_SL $::dont_use_cells]]
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
}

# Setup repair runs with clock reconvergence pessimism removal off, and over
# every failing endpoint. With it on, each move retimed for about a minute on
# run 16's tree (five moves in 285 to 461 s at two threads), so a bounded run
# reached only the worst endpoint. With it off a move takes well under a
# second, and on that tree the repair of all 3,510 endpoints took 17 minutes
# (-93.5 ps and TNS -108.5 ns to -33.2 ps and -0.3 ns, hold repaired after).
# Without the credit the repair sees each path worse than it is by its credit
# (25.4 ps on that tree's worst path), so it overshoots a little. Hold is
# repaired with the credit. The iteration bound did not stop a repair over
# every endpoint (2,900 iterations ran under a bound of 200), so a stage gives a
# bound of zero to leave setup alone.
# The port budgets count from a register chosen at the mean arrival, which
# with both corners loaded is not the one that a fast-corner session picks:
# on run 7's tree the flow read scan_in[8] at -44.1 ps and a one-corner FF
# session at -54.4. The hold margin of 12 ps covers that difference.
proc repair_slack {setup_iterations {hold 1} {setup_margin 0}} {
    if {$setup_iterations > 0} {
        set ::sta_crpr_enabled 0
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_iterations
        set ::sta_crpr_enabled 1
    }
    if {$hold} {
        repair_timing -hold -hold_margin 12 -verbose
    }
}

# Seven of the eleven places of run 11's last router markers were on OA222x2
# cells, 275 of them packed into a 12 x 24 um window of the south arm. The
# tree and global-route stages give them a site of room on each side for pin
# access when they legalize.
set ::pin_heavy_cells {OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_R OA222x2_ASAP7_75t_SL}
