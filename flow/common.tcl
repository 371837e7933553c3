set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]

# cells that no stage adds: the weakest drives, flops, clock gates and latches
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFF* ICG* DHL* DLL*}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# The register file is read from the run-time copy of its view (make
# macro-lef), because the kit's pins break the M4 width and spacing rules.
set macro_lef [expr {[info exists ::env(MACRO_LEF)] ? $::env(MACRO_LEF) : "build/macro/fakeregfile_128x64.lef"}]
if {![file exists $macro_lef]} {
    error "no register file view at $macro_lef (make macro-lef writes it)"
}
read_lef $macro_lef

# one corner a session, the slow one (0.63 V, 100 C) unless a stage sets
# another, or none where no Liberty may be read
if {![info exists corner]} {
    set corner SS
}
if {$corner ne "none"} {
    foreach flavour {LVT RVT SLVT} {
        foreach library {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${library}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}
