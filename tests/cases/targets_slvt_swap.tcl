read_db $::env(TARGETS_DB)
set db [ord::get_db]

# two of every five logic cells turned to their SLVT twin
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} twin]} {
        continue
    }
    set slvt [$db findMaster $twin]
    if {$slvt ne "NULL" && [incr count] % 5 < 2} {
        $inst swapMaster $slvt
    }
}

write_db $::env(TARGETS_BAD)
