# Constraints that the CI gate must reject: pclk and the port delays are
# missing, so endpoints go unconstrained, and one port name matches nothing.
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 400 [get_ports in0_keys*]
