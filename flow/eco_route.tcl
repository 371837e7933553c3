proc remove_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# nets named by the router's stops at pin access
proc access_nets {text} {
    set block [ord::get_db_block]
    set nets {}
    set pins [concat \
        [regexp -all -inline {Pin ([^ /]+)/([^ ]+) does not have access point} $text] \
        [regexp -all -inline {No access point for ([^ /]+)/([^ ]+) \(} $text]]
    foreach {match inst term} $pins {
        set iterm [$block findITerm $inst/$term]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    foreach {match name} [regexp -all -inline {on net ([^ ]+)\.} $text] {
        lappend nets $name
    }
    return [lsort -unique $nets]
}

# signal nets of two or more pins without a wire
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# ECO route
# The router lays every net that has guides, and keeps no wire of its own,
# so the guides go from each net that keeps its wire (none, once the ECO has
# removed every wire). With all the guides
# kept, run 12's ECO rerouted the whole die over the kept wires (4,782,481
# violations in iteration 0) and then broke on 13,486 nets. The router can
# also stop at pin access (DRT-1231) on a net that the repair did not touch;
# that net's wire goes too, its guides come back from the file, and the route
# runs again, at most three times.
proc route_eco {guide_file drc_file end_iteration} {
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                $net clearGuides
                incr cleared
            }
        }
        puts "eco route attempt $attempt: [llength [unrouted_nets]] nets to route, guides cleared on $cleared"
        utl::teeStringBegin
        set failed [catch {
            detailed_route -droute_end_iter $end_iteration -output_drc $drc_file \
                -drc_report_iter_step 4 -verbose 1
        } message]
        set text "[utl::teeStringEnd]\n$message"
        if {!$failed} {
            break
        }
        set nets [access_nets $text]
        if {$attempt >= 3 || ![string match *DRT-1231* $text] || [llength $nets] == 0} {
            error $message
        }
        puts "pin access stop: wires of [llength $nets] nets removed: [lrange $nets 0 9]"
        remove_wires $nets
        foreach net [$block getNets] {
            $net clearGuides
        }
        read_guides $guide_file
    }
    set left [unrouted_nets]
    if {[llength $left] > 0} {
        error "[llength $left] nets left without a wire: [lrange $left 0 9]"
    }
}
