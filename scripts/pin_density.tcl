set corner none
source flow/common.tcl
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]

# signal pins, cell area and three-pair cells of each 5 um bin
array set pins {}
array set area {}
array set wide {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    if {![info exists pins($key)]} {
        set pins($key) 0
        set area($key) 0.0
        set wide($key) 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr pins($key)
        }
    }
    set area($key) [expr {$area($key) + [$box getDX] * double([$box getDY]) / ($bin * double($bin))}]
    if {[regexp {^(OA|AO)222} [$master getName]]} {
        incr wide($key)
    }
}

set rows {}
foreach key [array names pins] {
    lappend rows [list $key $pins($key) $area($key) $wide($key)]
}
puts [format "%-14s %6s %8s %8s" "bin (um)" pins density "AO/OA222"]
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 14] {
    lassign $row key count density cells
    lassign $key x y
    puts [format "%-14s %6d %8.2f %8d" "([expr {$x * 5}], [expr {$y * 5}])" $count $density $cells]
}
