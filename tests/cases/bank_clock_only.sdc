# The clock alone: every port path is unconstrained, so the placement stage must stop.
create_clock -name clk -period 943 [get_ports clk]
