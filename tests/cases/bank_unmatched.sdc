# An input delay on a port that the bank does not have: the placement stage must stop on the
# name that matches nothing.
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 300 -clock clk [get_ports req_address*]
