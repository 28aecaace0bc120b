create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_SL -pin Y [get_ports clk]

# Tighter than the kit, so that the long clock wire breaks it
set_max_transition -clock_path 20 [all_clocks]
