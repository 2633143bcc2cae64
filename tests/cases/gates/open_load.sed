# The load gate is tied open: the held register loads on every edge
s/u_load_gate (\.CLK(clk), \.ENA(load_q)/u_load_gate (.CLK(clk), .ENA(1'b1)/
