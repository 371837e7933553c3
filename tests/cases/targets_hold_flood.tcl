read_db $::env(TARGETS_DB)
set block [ord::get_db_block]

# hold buffers as repair names them, for 12% of the cell area
set cell_area 0.0
set last 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
        set last [expr {max($last, $number)}]
    }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight])}]
set count [expr {int(ceil(0.12 * $cell_area / 0.88 / $buffer_area))}]
for {set i 1} {$i <= $count} {incr i} {
    odb::dbInst_create $block $buffer hold[expr {$last + $i}]
}

write_db $::env(TARGETS_BAD)
