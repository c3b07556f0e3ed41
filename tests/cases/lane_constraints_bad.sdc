# Lane constraints that the CI gate must reject: the port delays are missing,
# so endpoints go unconstrained, and one port takes the block's name, which
# the lane does not have.
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 450 [get_ports in0_key*]
