set corner $::env(VIEW_CORNER)
source flow/common.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEW_DB)
source flow/rc.tcl

# functional constraints, without the port drivers
# write_timing_model counts a port's driving cell into every arc from it, so
# a top would read the block's inputs one driver slower, and hold from them
# about as much better. The drivers are the top's to give.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/rce_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output.
if {[info exists ::env(VIEW_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $views/rce.lef
    write_sdc -no_timestamp $views/rce_func.sdc
} else {
    write_timing_model -library_name rce_$corner -cell_name rce $views/rce_$corner.lib
}
