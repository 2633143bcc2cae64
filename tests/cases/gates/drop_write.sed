# The macro gate drops the write term of its enable: a write with no read in its cycle or the one before is lost
s/u_ram_gate_en (\.A(rd_q), \.B(wr_q), \.C(hold_q)/u_ram_gate_en (.A(rd_q), .B(1'b0), .C(hold_q)/
