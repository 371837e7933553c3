source constraints/rce_func.sdc

# a response port spelt wrongly must fail the constraint check
set_input_delay -clock clk -max 480 [get_ports rsp_vaild]
