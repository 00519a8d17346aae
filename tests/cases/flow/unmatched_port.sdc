source constraints/shrimp_mrn_func.sdc
set_input_delay -clock clk -max 500 [get_ports rn_valid_next]
