set ::so::net "VDD"
set ::so::stem "VDD"
set ::so::volts "0.7"
set ::so::watts [list "u_bank.u_macro" "0.003001" "_1_" "8.001e-06" "_2_" "5.0005e-07"]
set ::so::sources [list [list "M9" [list "24200" "4200" "25800" "5800"]] [list "M9" [list "24200" "9600" "25800" "11200"]]]
