# 80 ps more on the clock wire of P2's credit_data[3] port register.
set sink [get_pins {u_credit_port?2?.u_port.credit_data?3?$_DFF_P_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 80
