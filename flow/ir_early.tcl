# the solver reads no Liberty, so each cell draws exactly the estimated power
set corner none
source flow/common.tcl
read_db $build/place.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply 0.7

# Sheet and cut resistances are the platform's per-length figures times each
# layer's minimum width. The kit has none for M8 and M9, which take M7's.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# power map of the estimate, without Liberty
set map [open $build/ir_early_power.tsv]
while {[gets $map line] >= 0} {
    lassign [split $line \t] name watts
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
}
close $map

# sources at the bumps
# The grid's M9 pins become plain straps, and each feed point of bumps.txt a
# pin square of the strap's width, so the solver feeds the net only there.
set feeds {}
set input [open $build/bumps.txt]
while {[gets $input line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lappend feeds $line
}
close $input

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
foreach net {VDD VSS} {
    set supply_net [$block findNet $net]
    set strap [odb::dbSWire_create $supply_net ROUTED]
    foreach port [$supply_net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$supply_net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set half [expr {round(1000 * 1.6 / 2)}]
    foreach feed $feeds {
        lassign $feed feed_net layer x y
        if {$feed_net ne $net} {
            continue
        }
        set x [expr {round($x * 1000)}]
        set y [expr {round($y * 1000)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM

    analyze_power_grid -net $net -voltage_file $build/ir_early_$net.csv
    set worst 0.0
    set input [open $build/ir_early_$net.csv]
    gets $input
    while {[gets $input line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $input
    lappend results $net $worst
}

set record [open $build/ir_early.txt a]
foreach {net worst} $results {
    puts $record [format "%s worst drop %.2f mV, %.2f%% of %.2f V (limit 3%% at 1.25 times)" $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
close $record

