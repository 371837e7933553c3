set ::so::net "VSS"
set ::so::stem "VSS"
set ::so::volts "0.7"
set ::so::watts [list "u_bank.u_macro" "0.003001" "_1_" "8.001e-06" "_2_" "5.0005e-07"]
set ::so::sources [list [list "M9" [list "1200" "1200" "2800" "2800"]] [list "M9" [list "6600" "1200" "8200" "2800"]]]
