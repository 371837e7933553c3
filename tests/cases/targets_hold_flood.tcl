read_db $::env(TARGETS_DB)
set block [ord::get_db_block]

# Hold buffers for 12% of the cell area, under the name that the case gives
# (TARGETS_HOLD_PREFIX, followed by a number; hold by default, as
# repair_timing -hold names them) and of its master (TARGETS_HOLD_MASTER,
# BUFx2 by default)
set prefix hold
if {[info exists ::env(TARGETS_HOLD_PREFIX)]} {
    set prefix $::env(TARGETS_HOLD_PREFIX)
}
set master_name BUFx2_ASAP7_75t_R
if {[info exists ::env(TARGETS_HOLD_MASTER)]} {
    set master_name $::env(TARGETS_HOLD_MASTER)
}
set cell_area 0.0
set last 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    if {[regexp "^[string map {. \\.} $prefix](\\d+)\$" [$inst getName] -> number]} {
        set last [expr {max($last, $number)}]
    }
}
set buffer [[ord::get_db] findMaster $master_name]
if {$buffer eq "NULL"} {
    error "no master $master_name"
}
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight])}]
set count [expr {int(ceil(0.12 * $cell_area / 0.88 / $buffer_area))}]
for {set i 1} {$i <= $count} {incr i} {
    odb::dbInst_create $block $buffer $prefix[expr {$last + $i}]
}
puts "$count cells $prefix<N> of $master_name added"

write_db $::env(TARGETS_BAD)
