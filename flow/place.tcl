source flow/common.tcl
read_db $build/pdn.odb
source flow/rc.tcl

# constraints
# Every SDC warning is a name that matched nothing, so the stage stops on one.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA} $sdc_messages]} {
    error "the SDC names objects that are not in the design"
}

set_routing_layers -signal M1-M7 -clock M2-M7

# Buffers from synthesis are sized without placement. A trial netlist's
# trees of BUFx2, ten loads each, put one path 2.3 ns over the period, so
# any that synthesis leaves go, and repair buffers each net as placed.
remove_buffers

# Repair keeps to LVT and RVT buffers and never adds flops or gates, so the
# SLVT share stays for timing repair to spend.
set_dont_use [get_lib_cells [concat *_ASAP7_75t_SL $::dont_use_cells]]

# global placement
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.64 -pad_left 1 -pad_right 1
write_db $build/global_place.odb

# utilization over the L, counted before any repair
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY])}]
}
set outline [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
for {set i 0} {$i < [$outline size]} {incr i} {
    set a [$outline get $i]
    set b [$outline get [expr {($i + 1) % [$outline size]}]]
    set core_area [expr {$core_area + ([$a x] * double([$b y]) - [$b x] * double([$a y])) / 2.0}]
}
puts [format "utilization at global placement %.2f%% (%.0f of %.0f um2)" \
    [expr {100.0 * $cell_area / abs($core_area)}] [expr {$cell_area / 1e6}] [expr {abs($core_area) / 1e6}]]

# scan chains, stitched by placement so that repair sees their wires
source flow/scan_stitch.tcl

# electrical repair and legalization
# Without a fanout limit, repair_design strings a wide net's loads on one
# serial chain of slew buffers (18 deep on a lookup address), which only
# timing repair undoes. A limit of 16 gives it a tree instead.
set_max_fanout 16 [current_design]
estimate_parasitics -placement

# A buffer at each port that switches, as sign-off's electrical check asks.
# In run 11 scan_in[2] drove its first flop's SI straight from the port (229 ps
# of slew at SS), and hold repair stalled there at -57.1 ps.
buffer_ports -inputs -outputs
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS

# clock roots
# Timing repair after placement may spend SLVT, and on run 12 it gave g0's
# root mux an SLVT master (AO22x2_ASAP7_75t_SL), although no timed path
# passes through the mux. Nothing later undoes the swap, so the roots are
# kept from repair here until the tree stage clears the flag.
foreach root {g0 g1 g2 g3 ring} {
    set_dont_touch [get_cells u_clk_ctrl.u_mux_$root.u_cell]
}

write_db $build/place.odb
write_def $build/place.def

# slow corner timing with estimated parasitics
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_messages [utl::teeStringEnd]
if {[regexp {unconstrained|unclocked} $setup_messages]} {
    error "the design has unconstrained endpoints or unclocked registers"
}

source flow/setup_report.tcl
report_setup $build/place_timing.txt
