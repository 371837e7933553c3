source constraints/rce_func.sdc

# without the ring clock the ring node's registers are unclocked, which must fail the constraint check
delete_clock [get_clocks ring_clk]
