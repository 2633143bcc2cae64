# The unit gate drops its stage valid: a block in the stage is not added when no new one comes
s/u_unit_gate_en (\.A(in_valid), \.B(v_q), \.C(rst)/u_unit_gate_en (.A(in_valid), .B(1'b0), .C(rst)/
