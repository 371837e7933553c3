source flow/common.tcl
read_db $build/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes come from the early IR run on this grid, at 1.25 times the
# flood power; each figure is a pitch of one rail, the other rail sits half
# a pitch away. The M5 pitch was halved from 5.4 um after run 10, whose flood
# drop peaked at clock buffers on row ends beside the banks, fed along M1 from
# one strap up to 5.4 um away.
set m5_width 0.12
set m5_pitch 2.7
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 5.4

# standard cell grid
# M5 and M7 both run north to south in this kit, so M7 straps could reach M5
# only through straps on M6. M5 climbs to the M8 mesh on stacked vias instead,
# two cuts high, which leaves M6 and M7 to signals apart from small via pads.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset 1.08
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset 1.08

# The kit's default via arrays break the cut spacing above M5 (V6 at 34 nm,
# V8 against the GDS rules), so those connections take an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, fed on their M4 rails from M5 straps over them
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width $m5_width -pitch 2.16 -spacing [expr {1.08 - $m5_width}] -offset 0.54
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# bumps
# Each rail has a bump every 50 um over the whole outline, VDD at the centres
# of the 50 um cells counted from the block's origin and VSS at their corners.
# A bump feeds every M9 strap of its rail under its 20 um pad, one feed point
# each M9 pitch along the strap; pads that overhang the outline or the notch
# keep the points that land on the straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set bump_pitch 50.0
set pad 20.0
set feeds [open $build/bumps.txt w]
puts $feeds "# net layer x y of each feed point, in um"
foreach {net offset} {VDD 25.0 VSS 0.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set count 0
    for {set x $offset} {$x <= [$die xMax] / 1000.0} {set x [expr {$x + $bump_pitch}]} {
        for {set y $offset} {$y <= [$die yMax] / 1000.0} {set y [expr {$y + $bump_pitch}]} {
            set low_x [expr {round(($x - $pad / 2) * 1000)}]
            set high_x [expr {round(($x + $pad / 2) * 1000)}]
            set low_y [expr {round(($y - $pad / 2) * 1000)}]
            set high_y [expr {round(($y + $pad / 2) * 1000)}]
            foreach strap $straps {
                lassign $strap strap_low_x strap_low_y strap_high_x strap_high_y
                set centre [expr {($strap_low_x + $strap_high_x) / 2}]
                if {$centre < $low_x || $centre > $high_x} {
                    continue
                }
                set width [expr {$strap_high_x - $strap_low_x}]
                set first [expr {max($low_y, $strap_low_y) + $width / 2}]
                set last [expr {min($high_y, $strap_high_y) - $width / 2}]
                for {set point $first} {$point <= $last} {incr point [expr {round($m9_pitch * 1000)}]} {
                    puts $feeds [format "%s M9 %.3f %.3f" $net [expr {$centre / 1000.0}] [expr {$point / 1000.0}]]
                    incr count
                }
            }
        }
    }
    puts "$net feed points: $count"
}
close $feeds

write_db $build/pdn.odb
