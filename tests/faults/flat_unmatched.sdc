source constraints/accordion_cal_func.sdc

# A name with a typo (cfg_adr for cfg_addr) matches no port, so its budget would silently fall away.
set_input_delay -clock clk_cfg -max 10.0 [get_ports cfg_adr*]
