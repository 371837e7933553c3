set block [ord::get_db_block]
set db [ord::get_db]
set chains_per_group 4

# clock groups
# A flop belongs to the group whose root mux its clock pin reaches through
# clock gates and buffers. The mux must also select that group's test clock.
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[info exists ::group_of_net($net)]} {
            return $::group_of_net($net)
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] is driven by a port, not by a group root"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_clk_ctrl\.u_mux_(g([0-3])|ring)\.} $name -> root index]} {
            set group [expr {$root eq "ring" ? 3 : $index}]
            set selects 0
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL"} {
                    foreach port [[$pin getNet] getBTerms] {
                        if {[$port getName] eq "test_clk$group"} {
                            set selects 1
                        }
                    }
                }
            }
            if {!$selects} {
                error "group root $name does not select test_clk$group"
            }
            set ::group_of_net([$iterm getNet]) $group
            return $group
        }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of a flop passes $name ($master), which is neither a gate, a buffer nor a group root"
        }
    }
    error "a flop has an unconnected clock pin"
}

# Index of a point along a Hilbert curve over the die, so that flops close
# along the curve are close on the die.
proc hilbert {x y} {
    set side 1024
    set index 0
    for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
        set right [expr {($x & $half) > 0}]
        set up [expr {($y & $half) > 0}]
        set index [expr {$index + $half * $half * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# shift units
# A synchronizer's stages travel together, first stage first, so a chain
# never ends on a first stage and the stages stay consecutive.
set die [$block getDieArea]
set scale [expr {1023.0 / max([$die dx], [$die dy])}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set group [clock_group [$inst findITerm CLK]]
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    if {[regexp {^(.*sync[^.]*)\.stage\[([0-9]+)\](_reg)?$} $name -> synchronizer stage]} {
        set key "$group $synchronizer"
        lappend stages($key) [list $stage $inst]
        if {$stage == 0} {
            set anchor($key) [list $x $y]
        }
        continue
    }

    # a synchronizer flop under another name would lose its first-stage guard
    if {[regexp {sync[^.]*\.} $name]} {
        error "$name looks like a synchronizer flop but not like a stage"
    }
    lappend units($group) [list [hilbert [expr {int($x * $scale)}] [expr {int($y * $scale)}]] [list $inst]]
}
foreach key [array names stages] {
    set group [lindex $key 0]
    if {![info exists anchor($key)]} {
        error "synchronizer [lindex $key 1] has no first stage"
    }
    lassign $anchor($key) x y
    set ordered {}
    foreach entry [lsort -integer -index 0 $stages($key)] {
        lappend ordered [lindex $entry 1]
    }
    lappend units($group) [list [hilbert [expr {int($x * $scale)}] [expr {int($y * $scale)}]] $ordered]
}

# Connects a flop's QN to the next scan input, making a net if QN drives nothing.
proc scan_output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# chains
set listing [open $build/chains.txt w]
puts $listing "# chain group length, then the flops from scan_in to scan_out"
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set group 0} {$group < 4} {incr group} {
    if {![info exists units($group)]} {
        error "clock group $group has no scan flop"
    }
    set ordered [lsort -integer -index 0 $units($group)]
    set total 0
    foreach unit $ordered {
        incr total [llength [lindex $unit 1]]
    }

    # cut the curve into chains of equal length
    set chain_flops {}
    set current {}
    set done 0
    set boundary 1
    foreach unit $ordered {
        set flops [lindex $unit 1]
        if {$done + [llength $flops] / 2.0 > $total * $boundary / double($chains_per_group) && $boundary < $chains_per_group} {
            lappend chain_flops $current
            set current {}
            incr boundary
        }
        lappend current {*}$flops
        incr done [llength $flops]
    }
    lappend chain_flops $current

    for {set i 0} {$i < $chains_per_group} {incr i} {
        set chain [expr {$chains_per_group * $group + $i}]
        set flops [lindex $chain_flops $i]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL" || [llength $flops] == 0} {
            error "chain $chain has no ports or no flops"
        }

        # scan input
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $flops {
            [$inst findITerm SI] connect $net
            set net [scan_output_net $inst]
        }

        # The port's old net held only a tie cell, which goes. A buffer then
        # drives the port on a net of its own, so the port's load never slows
        # the last flop's functional net.
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set ties {}
            foreach iterm [$old getITerms] {
                lappend ties [$iterm getInst]
            }
            if {[llength [lsearch -all -not -glob [lmap tie $ties {[$tie getMaster] getName}] TIE*]] == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old
            }
        }
        set port_net [odb::dbNet_create $block "scan_out_chain$chain"]
        $scan_out connect $port_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[[lindex $flops end] getLocation]
        $buffer setPlacementStatus PLACED

        set names {}
        foreach inst $flops {
            lappend names [string map {\\ {}} [$inst getName]]
        }
        puts $listing "$chain $group [llength $flops] [join $names { }]"
        puts "chain $chain, group $group, [llength $flops] flops"
    }
}
close $listing
