source flow/common.tcl

read_verilog $::env(NETLIST)
link_design rce
source flow/rc.tcl

# outline
# The die is an L drawn as one polygon, so rows, pins and the grid follow its
# edges and the notch has no rows at all.
set die [expr {[info exists ::env(DIE_SIZE)] ? $::env(DIE_SIZE) : 205.2}]
set notch [expr {[info exists ::env(NOTCH_SIZE)] ? $::env(NOTCH_SIZE) : $die / 2.0}]
set corner [expr {$die - $notch}]
set margin 2.16
set inner [expr {$corner - $margin}]
set outer [expr {$die - $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die 0 $die $corner $corner $corner $corner $die 0 $die] \
    -core_area [list $margin $margin $outer $margin $outer $inner $inner $inner $inner $outer $margin $outer]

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

set_routing_layers -signal M1-M7 -clock M2-M7

# pins
set block [ord::get_db_block]

proc bits {name high low} {
    set list {}
    for {set i $high} {$i >= $low} {incr i -1} {
        lappend list "$name\[$i\]"
    }
    return $list
}

# Places ports one after another along an edge, from start in steps of pitch.
# Edges on x are horizontal (pins on M5), edges on y vertical (pins on M4).
# A pin is centred on its location, so the location sits half a pin inside
# the edge: -force_to_die_boundary would move the notch's pins out to the
# bounding box.
# The start moves to the nearest track of the pin's layer, and the pitches
# (0.192 and 0.96 um) are whole multiples of the M4 and M5 track pitch
# (0.048 um), so every pin lies on a track; off-track pins left 77 allocate
# inputs open at detailed route (DRT-0421, DRT-0206).
proc on_track {layer value} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$layer eq "M5" ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set units [expr {round($value * 1000)}]
    return [expr {($first + round(double($units - $first) / $step) * $step) / 1000.0}]
}

proc place_along {ports edge position inward start pitch} {
    set at [on_track [expr {$edge eq "x" ? "M5" : "M4"}] $start]
    if {abs($pitch / 0.048 - round($pitch / 0.048)) > 1e-6} {
        error "pin pitch $pitch is not a multiple of the 0.048 um track pitch"
    }
    set depth 0.24
    set position [expr {$position + $inward * $depth / 2.0}]
    foreach port $ports {
        if {$edge eq "x"} {
            place_pin -pin_name $port -layer M5 -location [list $at $position] -pin_size [list 0.024 $depth]
        } else {
            place_pin -pin_name $port -layer M4 -location [list $position $at] -pin_size [list $depth 0.024]
        }
        set at [expr {$at + $pitch}]
    }
}

# response on the notch's horizontal inner edge, command identifier and queue
# pair nearest the inner corner, the pass-through fields further out
set response [list rsp_valid rsp_ready {*}[bits rsp_data 111 96] {*}[bits rsp_data 95 80] \
    {*}[bits rsp_data 160 128] {*}[bits rsp_data 127 112] {*}[bits rsp_data 79 0] {*}[bits rsp_data 191 161]]
place_along $response x $corner -1 [expr {$corner + 2.0}] 0.192

# allocate on the notch's vertical inner edge, index and generation nearest the corner
set allocate [list alc_valid alc_ready {*}[bits alc_data 15 0] {*}[bits alc_data 39 32] \
    {*}[bits alc_data 65 56] {*}[bits alc_data 98 66] {*}[bits alc_data 31 16] \
    {*}[bits alc_data 55 40] {*}[bits alc_data 127 99]]
place_along $allocate y $corner -1 [expr {$corner + 2.0}] 0.192

# completion centred under the staging banks, doorbell east of it
set stage_centre [expr {$corner / 2.0}]
set completion [list cpl_credit cpl_valid {*}[bits cpl_data 159 0]]
set completion_start [expr {$stage_centre - 0.192 * [llength $completion] / 2.0}]
place_along $completion x 0 1 $completion_start 0.192
set doorbell [list db_valid {*}[bits db_data 31 0]]
place_along $doorbell x 0 1 [expr {$completion_start + 0.192 * [llength $completion] + 2.0}] 0.192

# west edge, south to north: scan, clocks and resets, send retire and freed
# key level with the inner corner, then the ring
set scan {}
for {set i 0} {$i < 16} {incr i} {
    lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
place_along [list test_mode scan_en {*}$scan] y 0 1 12.0 0.192
place_along {rst_n ring_rst_n test_clk0 test_clk1 test_clk2 test_clk3 ring_clk clk} y 0 1 [expr {$corner - 24.0}] 0.96
set links [list sr_valid sr_ready {*}[bits sr_data 31 0] key_valid key_ready {*}[bits key_data 31 0]]
place_along $links y 0 1 [expr {$corner - 8.0}] 0.192
set ring [list rng_in_valid {*}[bits rng_in_data 63 0] {*}[bits rng_node_id 5 0] rng_out_valid {*}[bits rng_out_data 63 0]]
place_along $ring y 0 1 [expr {$corner + 16.0}] 0.192

# every port left over goes on the west edge above the ring
set rest {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend rest [$bterm getName]
    }
}
if {[llength $rest] > 0} {
    puts "ports without a listed place, put on the west edge: $rest"
    place_along [lsort -dictionary $rest] y 0 1 [expr {$corner + 48.0}] 0.192
}

# macros
set macro_width 0
set macro_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_width [expr {[[$inst getMaster] getWidth] / 1000.0}]
        set macro_height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    }
}

# Snaps x to the site grid and y to every eighth row, where the macro's M4
# pins (0.144 um apart, 0.060 um above a multiple of 0.048) meet the M4 tracks.
proc place_bank {pattern x y orientation} {
    set found [get_cells -quiet -filter "ref_name == fakeregfile_128x64" $pattern]
    if {[llength $found] != 1} {
        error "macro $pattern matches [llength $found] instances"
    }
    set x [expr {$::margin + 0.054 * round(($x - $::margin) / 0.054)}]
    set y [expr {$::margin + 2.16 * floor(($y - $::margin) / 2.16 + 1e-6)}]
    place_macro -macro_name [get_full_name $found] -location [list $x $y] -orientation $orientation -exact
}

# The banks leave a channel of at least 12 um on their pin side and 16 um
# between columns, so that no 50 um bump cell holds more than two bank centres.
set channel 12.0
set column_pitch [expr {$macro_width + 16.0}]
set south_top [expr {$inner - $macro_height}]
# Banks snap down to the grid, so the west arm's low row aims one step above the corner.
set west_bottom [expr {$corner + 2.16}]
# The rows left above the west arm's top banks must reach an M8 strap, so
# the banks stay one M8 pitch (5.4 um) below the core's top edge.
set west_top [expr {$outer - $macro_height - 5.4}]

# south arm, pins west toward the inner corner
set x [expr {$corner + $channel}]
place_bank *u_cmd_bank0* $x $south_top R0
place_bank *u_cmd_bank2* $x $margin R0
set x [expr {$x + $column_pitch}]
place_bank *u_cmd_bank1* $x $south_top R0
place_bank *u_cmd_bank3* $x $margin R0
set x [expr {$x + $column_pitch}]
place_bank *u_key_bank0* $x $south_top R0
place_bank *u_key_bank1* $x $margin R0

# west arm, pins east toward the allocate pins and the corner
set x [expr {$inner - $channel - $macro_width}]
place_bank *u_cmd_bank4* $x $west_bottom MY
place_bank *u_cmd_bank6* $x $west_top MY
set x [expr {$x - $column_pitch}]
place_bank *u_cmd_bank5* $x $west_bottom MY
place_bank *u_cmd_bank7* $x $west_top MY
set x [expr {$x - $column_pitch}]
place_bank *u_key_bank2* $x $west_bottom MY
place_bank *u_key_bank3* $x $west_top MY

# staging banks face each other across the completion channel
set completion_channel 20.0
place_bank *u_stage_lo* [expr {$stage_centre - $completion_channel / 2.0 - $macro_width}] $margin MY
place_bank *u_stage_hi* [expr {$stage_centre + $completion_channel / 2.0}] $margin R0

# keep-outs
# Rows are cut 2.16 um around every macro, so the pin side keeps its M4 access
# free of cells and each short row left beside a macro ends on a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 -halo_width_y 1.08

write_db $build/floorplan.odb
