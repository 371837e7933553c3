read_db $::env(TARGETS_DB)

# a response pin on the west edge and a completion pin on the notch
place_pin -pin_name rsp_valid -layer M4 -location {0.12 190.0} -pin_size {0.24 0.024}
set corner [expr {[[[[ord::get_db_block] findBTerm rsp_ready] getBBox] yMax] / 1000.0}]
place_pin -pin_name cpl_valid -layer M5 -location [list 190.0 [expr {$corner - 0.12}]] -pin_size {0.024 0.24}

write_db $::env(TARGETS_BAD)
