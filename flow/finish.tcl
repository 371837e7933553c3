set corner none
source flow/common.tcl
source flow/corners.tcl
source flow/stage.tcl
source flow/port_reference.tcl
set_thread_count 8
set finish $::env(FINISH_DIR)

read_db $::env(FINISH_DB)
source flow/rc.tcl
read_constraints 1

# fill and supplies
# The placer fills each gap with cells of its neighbours' implant, so every
# threshold flavour in the design needs its own decap and filler cells (with
# LVT ones only, it stops on the first RVT gap: DPL-0050).
set fill {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $finish/final.odb
write_def $finish/final.def
# The netlist is for the scan and reset simulations, so fill, decap and taps
# are left out.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $finish/final.v
set netlist [open $finish/final.v]
if {[regexp {\m(FILLER|DECAP|TAPCELL)\w*_ASAP7} [read $netlist]]} {
    error "fill, decap or tap cells are left in the netlist"
}
close $netlist

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
read_extracted $finish/final.spef
apply_port_reference [port_reference_clocks] {SS FF} $finish/final_ports.sdc
report_stage final $finish/final_timing.txt
report_checks -path_delay max -group_path_count 10 -format end -scenes SS
report_checks -path_delay min -group_path_count 10 -format end -scenes FF
