source flow/common.tcl
set_thread_count 2
set out $::env(MACRO_PINS_DIR)

read_verilog tests/cases/macro_pins.v
link_design macro_pins
set db [ord::get_db]
set block [ord::get_db_block]

# cells
# Each macro gets 15 buffers, each driving ten of its inputs in a row along
# the edge, and 14 gates that load rdata_out[0] to [55]. rdata_out[56] to [63]
# stay open, as the unused command bits do in the design.
set macro [$db findMaster fakeregfile_128x64]
set inputs {}
foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [list [[$mterm getBBox] yMin] [$mterm getName]]
    }
}
set inputs [lsort -integer -index 0 $inputs]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set gate [$db findMaster NAND4xp75_ASAP7_75t_R]
set drive 0
set sense 0
foreach side {west east} {
    set inst [$block findInst $side]
    for {set group 0} {$group < 15} {incr group} {
        set driver [odb::dbInst_create $block $buffer ${side}_drive_$group]
        [$driver findITerm A] connect [$block findNet "drive\[$drive\]"]
        incr drive
        set net [odb::dbNet_create $block ${side}_in_$group]
        [$driver findITerm Y] connect $net
        foreach entry [lrange $inputs [expr {10 * $group}] [expr {10 * $group + 9}]] {
            [$inst findITerm [lindex $entry 1]] connect $net
        }
    }
    for {set group 0} {$group < 14} {incr group} {
        set load [odb::dbInst_create $block $gate ${side}_sense_$group]
        foreach input {A B C D} offset {0 1 2 3} {
            set bit [expr {4 * $group + $offset}]
            set net [odb::dbNet_create $block ${side}_out_$bit]
            [$inst findITerm "rdata_out\[$bit\]"] connect $net
            [$load findITerm $input] connect $net
        }
        [$load findITerm Y] connect [$block findNet "sense\[$sense\]"]
        incr sense
    }
}
foreach name {VDD VSS} type {POWER GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}

# floorplan
# The west macro is flipped (FN) so that its pins face the east one's across
# a 10.8 um channel, with the flow's margin, site and row snapping.
set margin 2.16
set width [expr {[$macro getWidth] / 1000.0}]
set height [expr {[$macro getHeight] / 1000.0}]
set east_x [expr {$margin + 0.054 * round(($width + 10.8) / 0.054)}]
set die_x [expr {0.054 * ceil(($east_x + $width + $margin) / 0.054)}]
set die_y [expr {2.0 * $margin + 2.16 * ceil($height / 2.16)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $margin $margin [expr {$die_x - $margin}] [expr {$die_y - $margin}]]

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

place_macro -macro_name west -location [list $margin $margin] -orientation MY -exact
place_macro -macro_name east -location [list $east_x $margin] -orientation R0 -exact
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 -halo_width_y 1.08

# grid
# The macros take the flow's M5 straps and their M4 connection, so the
# router meets the same straps beside the pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -spacing 1.23 -offset 1.08
add_pdn_connect -grid core -layers {M1 M5}
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -pitch 2.16 -spacing 0.96 -offset 0.54
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# M4 blockages on the tracks of every sixth input, from 0.1 to 3 um out from
# the pin, so that the router must land on those pins from M5 through a via
set m4 [[ord::get_db_tech] findLayer M4]
set blocked 0
foreach side {west east} {
    set inst [$block findInst $side]
    for {set index 0} {$index < [llength $inputs]} {incr index 6} {
        set pin [[$inst findITerm [lindex $inputs $index 1]] getBBox]
        if {$side eq "west"} {
            set left [expr {[$pin xMax] + 100}]
            set right [expr {[$pin xMax] + 3000}]
        } else {
            set left [expr {[$pin xMin] - 3000}]
            set right [expr {[$pin xMin] - 100}]
        }
        odb::dbObstruction_create $block $m4 $left [$pin yMin] $right [$pin yMax]
        incr blocked
    }
}
puts "M4 blockages in front of $blocked pins"

# ports on the north and south edges, clear of the macros' backs
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:*

# placement
global_placement -density 0.5
detailed_placement
check_placement

# routing, with the flow's layers
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_iterations 50
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set report [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$markers > 0} {
    error "the router left $markers markers ($out/route_drc.rpt)"
}

write_db $out/macro_pins.odb
write_def $out/macro_pins.def
