read_db $::env(PNR_BUILD)/place.odb

# command bank 0 turned to face the south arm's far end, pins away from the corner
set bank [[ord::get_db_block] findInst u_cmd_table.u_cmd_bank0.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus LOCKED

write_db $::env(PNR_BUILD)/bad/place.odb
