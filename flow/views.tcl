set view $::env(VIEW)
set corner [expr {$view eq "abstract" ? "none" : $::env(VIEW_CORNER)}]
source flow/common.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEW_DB)

# abstract, and the shapes that its post-processing takes from the database
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/rce_abstract_raw.lef

    set block [ord::get_db_block]
    set shapes [open $views/rce_abstract_shapes.txt w]
    puts $shapes "units [$block getDbUnitsPerMicron]"
    set points [[$block getDieAreaPolygon] getPoints]
    set outline {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend outline [$point x] [$point y]
    }
    puts $shapes "outline $outline"
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer in {M8 M9}} {
                    puts $shapes "strap $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    close $shapes
    exit
}

# The port budgets take their reference register from the extracted clock
# arrivals as the SDC is read, so the parasitics come first.
source flow/rc.tcl
read_spef $::env(VIEW_SPEF)

# constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc from it, so
# a top would read the block's inputs one driver slower, and hold from them
# about as much better. The drivers are the top's to give.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output.
if {$view eq "sdc"} {
    write_sdc -no_timestamp $views/rce_$::env(VIEW_MODE).sdc
} else {
    set model $views/rce_$corner.lib
    write_timing_model -library_name rce_$corner -cell_name rce $model.raw
    # estimate note in the library header
    set note "estimate: the register file fakeregfile_128x64 has a typical view only, read here at $corner with the 10% sign-off derate"
    set source [open $model.raw]
    set text [read $source]
    close $source
    set header "library (rce_$corner) \{"
    set at [string first $header $text]
    if {$at < 0} {
        error "no library header in $model.raw"
    }
    set at [expr {$at + [string length $header]}]
    set target [open $model w]
    puts -nonewline $target [string range $text 0 [expr {$at - 1}]]
    puts -nonewline $target "\n  /* $note */"
    puts -nonewline $target [string range $text $at end]
    close $target
    file delete $model.raw
}
