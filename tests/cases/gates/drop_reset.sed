# The unit gate drops reset: with no input valid, the unit keeps its power-up state through reset
s/u_unit_gate_en (\.A(in_valid), \.B(v_q), \.C(rst)/u_unit_gate_en (.A(in_valid), .B(v_q), .C(1'b0)/
