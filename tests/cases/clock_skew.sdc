# Written by tests/cases/make_clock_skew_cases.py.
create_clock -name core_clk -period 851 [get_ports clk]
set_input_delay -clock core_clk 100 [get_ports in_a]
set_output_delay -clock core_clk 100 [get_ports out_y]
