source flow/common.tcl
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

# The reset synchronizers stay plain flops: their first stage samples an
# asynchronous pin, and in test mode the reset pins replace their output anyway.
set plain_pattern {^u_clk_ctrl\.(u_rst_core_sync|u_rst_ring_sync)\.}

set report [open $build/scan_swap.txt w]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
        error "$name ($master) has no scan twin of the same function"
    }
    if {[regexp $plain_pattern $name]} {
        puts $report "plain $name $master reset synchronizer, asynchronous input"
        incr kept
        continue
    }

    # same edge, drive and threshold flavour, QN output like the plain flop
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set original [$inst getName]
    set scan [odb::dbInst_create $block $twin ${original}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $original
    incr swapped
}
puts $report "swapped $swapped"
puts $report "plain $kept"
close $report

# A renamed synchronizer would otherwise be swapped and stitched like any flop.
if {$kept != 4} {
    error "$kept plain flops, where the two reset synchronizers have four"
}
puts "scan flops $swapped, plain flops $kept"

write_db $build/scan.odb
