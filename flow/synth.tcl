yosys -import

set out $::env(SYNTH_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
# abc reads no compressed Liberty, so the kit's files are unpacked into the build folder
proc unpacked {pattern} {
    global kit out
    set found [glob $kit/$pattern]
    set name [file rootname [file tail $found]]
    if {[file extension $found] ne ".gz"} {
        return $found
    }
    file mkdir $out/lib
    if {![file exists $out/lib/$name]} {
        exec zcat $found > $out/lib/$name.part
        file rename -force $out/lib/$name.part $out/lib/$name
    }
    return $out/lib/$name
}

# flops, tie cells and the first choice of gates come from the first threshold
set thresholds [split $::env(SYNTH_VT)]
set first [lindex $thresholds 0]
set suffix(LVT) L
set suffix(RVT) R
set suffix(SLVT) SL

set gate_libs {}
foreach vt $thresholds {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend gate_libs [unpacked asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set flop_lib [unpacked asap7sc7p5t_SEQ_${first}_SS_nldm_*.lib]

# the rtl instantiates rvt clock gates and mux gates, so rvt is always read
set declared $gate_libs
foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend declared [unpacked asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
foreach lib [lsort -unique [concat $declared $flop_lib]] {
    read_liberty -lib $lib
}
read_liberty -lib $kit/fakeregfile_128x64.lib

# elaboration
set sources [list rtl/rce_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
read_slang --threads 1 {*}$sources --top rce
hierarchy -check -top rce

# register arrays
# arrays are mapped to registers before the generic passes, which would widen
# a fully read array into one word and lose the word index in the names
yosys proc
flatten
memory_collect
memory_map
opt_clean

# generic synthesis
synth -top rce -flatten -nordff -run begin:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# clock gates
# clockgate can only tie SE, so the inferred gates are moved onto scan_en afterwards
set gate_cell ICGx1_ASAP7_75t_R
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_GATE_MIN)
tee -q -o $out/inferred_gates.txt select -list t:$gate_cell n:*clockgate* %i
set inferred 0
foreach gate [split [string trim [exec cat $out/inferred_gates.txt]] "\n"] {
    set gate [lindex [split $gate /] end]
    connect -port $gate SE scan_en
    incr inferred
}
puts "inferred clock gates: $inferred"

# flops
# names follow the registers' output nets, so equivalence and scan lists can find them
dfflegalize -cell {$_DFF_P_} 01
opt_clean
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan swap turns into SDFH
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* \
    -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*

# gates
# abc maps by delay and buffers nothing, because its buffer chains ignore the
# wires, so the high-fanout trees are left to repair after placement
set abc_libs {}
foreach lib $gate_libs {
    lappend abc_libs -liberty $lib
}
abc {*}$abc_libs -D $::env(SYNTH_DELAY_PS) \
    -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use FAx1* -dont_use HAxp5* \
    -dont_use SDF* -dont_use ICG* -dont_use DFF* -dont_use DHL* -dont_use DLL*
opt_clean -purge

# port names
# a register's own net name would win over a bus port and leave an assign, which
# costs a buffer, so the names that alias output ports are dropped first
yosys rename -hide o:* %a o:* %d
opt_clean -purge

# ties
hilomap -hicell TIEHIx1_ASAP7_75t_$suffix($first) H -locell TIELOx1_ASAP7_75t_$suffix($first) L
opt_clean

# idle clock gates
# clock gates whose enable abc reduced to a tie-high serve no function, and the
# timer passes no rising edge through them, so their registers go back onto the
# ungated clock
select -set high t:TIEHI* {%x:+[H]} t:TIEHI* %d
tee -q -o $out/idle_gates.txt select -list @high {%co:+[ENA]} t:$gate_cell %i n:*clockgate* %i
set idle 0
foreach gate [split [string trim [exec cat $out/idle_gates.txt]] "\n"] {
    tee -q -o $out/gate_net.txt select -list $gate {%x:+[CLK]} $gate %d
    set clock [lindex [split [string trim [exec cat $out/gate_net.txt]] /] end]
    tee -q -o $out/gate_net.txt select -list $gate {%x:+[GCLK]} $gate %d
    set gated [lindex [split [string trim [exec cat $out/gate_net.txt]] /] end]
    delete $gate
    connect -set $gated $clock
    incr idle
}
opt_clean

# port buffers
insbuf -buf BUFx2_ASAP7_75t_$suffix($first) A Y
opt_clean -purge

# checks
check -assert
select -assert-none {t:$_DLATCH*} {t:$_SR*} {t:$_DFF*} {t:$_SDFF*} {t:$_ALDFF*}
select -assert-none t:DHL* t:DLL*

# report
set area_libs {}
foreach lib [lsort -unique [concat $declared $flop_lib $kit/fakeregfile_128x64.lib]] {
    lappend area_libs -liberty $lib
}
tee -q -o $out/stat_cells.txt stat {*}$area_libs

proc counted {selection} {
    global out
    tee -q -o $out/count.txt select -count {*}$selection
    regexp {(\d+) objects} [exec cat $out/count.txt] -> count
    return $count
}
set file [open $out/stat.txt w]
puts $file "cells [counted {t:*_ASAP7_75t_* t:fakeregfile_128x64}]"
puts $file "flops [counted {t:DFF*}]"
puts $file "clock_gates [counted {t:ICG*}]"
puts $file "inferred_clock_gates $inferred"
puts $file "idle_clock_gates_removed $idle"
puts $file "macros [counted {t:fakeregfile_128x64}]"
puts $file "buffers [counted {t:BUF* t:HB*}]"
puts $file "ties [counted {t:TIE*}]"
foreach vt {LVT RVT SLVT} {
    puts $file "[string tolower $vt] [counted t:*_ASAP7_75t_$suffix($vt)]"
}
close $file
exec cat $out/stat_cells.txt >> $out/stat.txt

# netlist
write_verilog -noattr -noexpr -nohex -nodec $out/rce.v
