// Hand-written netlist of gate_case.sv in the kit's cells
// Each flop holds its value on QN, so its D takes the complement (DFFHQNx1). Synchronous resets are a NAND2
// with rst_n. The clock gates' test enables are tied low, as synthesis leaves them before the scan step.

module gate_case (clk, clk2, rst_n, scan_en, rd, wr, addr, wdata, in_valid, din, load, rdata, sum, held, valid2);
  input clk;
  input clk2;
  input rst_n;
  input scan_en;
  input rd;
  input wr;
  input [5:0] addr;
  input [27:0] wdata;
  input in_valid;
  input [3:0] din;
  input load;
  output [27:0] rdata;
  output [3:0] sum;
  output [3:0] held;
  output valid2;

  wire test_en;
  wire rst;
  wire rd_n, wr_n, hold_n;
  wire rd_q, wr_q, hold_q;
  wire ram_ce, ram_gate_en, ram_clk;
  wire unit_gate_en, unit_clk;
  wire v_n, v_q;
  wire [3:0] din_n, din_q, sum_t, sum_x, sum_n, sum_q;
  wire load_n, load_q, load_clk;
  wire [3:0] held_n, held_q;
  wire valid2_n;

  TIELOx1_ASAP7_75t_R u_test_tie (.L(test_en));
  INVx1_ASAP7_75t_R u_rst_inv (.A(rst_n), .Y(rst));

  // Macro and its gate
  NAND2x1_ASAP7_75t_R u_rd_d (.A(rst_n), .B(rd), .Y(rd_n));
  NAND2x1_ASAP7_75t_R u_wr_d (.A(rst_n), .B(wr), .Y(wr_n));
  NAND2x1_ASAP7_75t_R u_hold_d (.A(rst_n), .B(rd_q), .Y(hold_n));
  DFFHQNx1_ASAP7_75t_R rd_q_reg (.D(rd_n), .CLK(clk), .QN(rd_q));
  DFFHQNx1_ASAP7_75t_R wr_q_reg (.D(wr_n), .CLK(clk), .QN(wr_q));
  DFFHQNx1_ASAP7_75t_R hold_q_reg (.D(hold_n), .CLK(clk), .QN(hold_q));
  OR2x2_ASAP7_75t_R u_ram_ce (.A(rd_q), .B(wr_q), .Y(ram_ce));
  OR3x1_ASAP7_75t_R u_ram_gate_en (.A(rd_q), .B(wr_q), .C(hold_q), .Y(ram_gate_en));
  ICGx2_ASAP7_75t_R u_ram_gate (.CLK(clk), .ENA(ram_gate_en), .SE(test_en), .GCLK(ram_clk));
  fakeram7_64x28 u_ram (.clk(ram_clk), .ce_in(ram_ce), .we_in(wr_q), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));

  // Unit and its gate
  OR3x1_ASAP7_75t_R u_unit_gate_en (.A(in_valid), .B(v_q), .C(rst), .Y(unit_gate_en));
  ICGx2_ASAP7_75t_R u_unit_gate (.CLK(clk), .ENA(unit_gate_en), .SE(test_en), .GCLK(unit_clk));
  NAND2x1_ASAP7_75t_R u_v_d (.A(rst_n), .B(in_valid), .Y(v_n));
  DFFHQNx1_ASAP7_75t_R v_q_reg (.D(v_n), .CLK(unit_clk), .QN(v_q));
  NAND2x1_ASAP7_75t_R u_din_d_0 (.A(rst_n), .B(din[0]), .Y(din_n[0]));
  NAND2x1_ASAP7_75t_R u_din_d_1 (.A(rst_n), .B(din[1]), .Y(din_n[1]));
  NAND2x1_ASAP7_75t_R u_din_d_2 (.A(rst_n), .B(din[2]), .Y(din_n[2]));
  NAND2x1_ASAP7_75t_R u_din_d_3 (.A(rst_n), .B(din[3]), .Y(din_n[3]));
  DFFHQNx1_ASAP7_75t_R din_q_reg_0 (.D(din_n[0]), .CLK(unit_clk), .QN(din_q[0]));
  DFFHQNx1_ASAP7_75t_R din_q_reg_1 (.D(din_n[1]), .CLK(unit_clk), .QN(din_q[1]));
  DFFHQNx1_ASAP7_75t_R din_q_reg_2 (.D(din_n[2]), .CLK(unit_clk), .QN(din_q[2]));
  DFFHQNx1_ASAP7_75t_R din_q_reg_3 (.D(din_n[3]), .CLK(unit_clk), .QN(din_q[3]));
  AND2x2_ASAP7_75t_R u_sum_t_0 (.A(v_q), .B(din_q[0]), .Y(sum_t[0]));
  AND2x2_ASAP7_75t_R u_sum_t_1 (.A(v_q), .B(din_q[1]), .Y(sum_t[1]));
  AND2x2_ASAP7_75t_R u_sum_t_2 (.A(v_q), .B(din_q[2]), .Y(sum_t[2]));
  AND2x2_ASAP7_75t_R u_sum_t_3 (.A(v_q), .B(din_q[3]), .Y(sum_t[3]));
  XOR2x1_ASAP7_75t_R u_sum_x_0 (.A(sum_q[0]), .B(sum_t[0]), .Y(sum_x[0]));
  XOR2x1_ASAP7_75t_R u_sum_x_1 (.A(sum_q[1]), .B(sum_t[1]), .Y(sum_x[1]));
  XOR2x1_ASAP7_75t_R u_sum_x_2 (.A(sum_q[2]), .B(sum_t[2]), .Y(sum_x[2]));
  XOR2x1_ASAP7_75t_R u_sum_x_3 (.A(sum_q[3]), .B(sum_t[3]), .Y(sum_x[3]));
  NAND2x1_ASAP7_75t_R u_sum_d_0 (.A(rst_n), .B(sum_x[0]), .Y(sum_n[0]));
  NAND2x1_ASAP7_75t_R u_sum_d_1 (.A(rst_n), .B(sum_x[1]), .Y(sum_n[1]));
  NAND2x1_ASAP7_75t_R u_sum_d_2 (.A(rst_n), .B(sum_x[2]), .Y(sum_n[2]));
  NAND2x1_ASAP7_75t_R u_sum_d_3 (.A(rst_n), .B(sum_x[3]), .Y(sum_n[3]));
  DFFHQNx1_ASAP7_75t_R sum_q_reg_0 (.D(sum_n[0]), .CLK(unit_clk), .QN(sum_q[0]));
  DFFHQNx1_ASAP7_75t_R sum_q_reg_1 (.D(sum_n[1]), .CLK(unit_clk), .QN(sum_q[1]));
  DFFHQNx1_ASAP7_75t_R sum_q_reg_2 (.D(sum_n[2]), .CLK(unit_clk), .QN(sum_q[2]));
  DFFHQNx1_ASAP7_75t_R sum_q_reg_3 (.D(sum_n[3]), .CLK(unit_clk), .QN(sum_q[3]));
  assign sum = sum_q;

  // Load enable as a gate of synthesis' own kind (ICGx1), the register's D straight from din
  NAND2x1_ASAP7_75t_R u_load_d (.A(rst_n), .B(load), .Y(load_n));
  DFFHQNx1_ASAP7_75t_R load_q_reg (.D(load_n), .CLK(clk), .QN(load_q));
  ICGx1_ASAP7_75t_R u_load_gate (.CLK(clk), .ENA(load_q), .SE(test_en), .GCLK(load_clk));
  INVx1_ASAP7_75t_R u_held_d_0 (.A(din[0]), .Y(held_n[0]));
  INVx1_ASAP7_75t_R u_held_d_1 (.A(din[1]), .Y(held_n[1]));
  INVx1_ASAP7_75t_R u_held_d_2 (.A(din[2]), .Y(held_n[2]));
  INVx1_ASAP7_75t_R u_held_d_3 (.A(din[3]), .Y(held_n[3]));
  DFFHQNx1_ASAP7_75t_R held_q_reg_0 (.D(held_n[0]), .CLK(load_clk), .QN(held_q[0]));
  DFFHQNx1_ASAP7_75t_R held_q_reg_1 (.D(held_n[1]), .CLK(load_clk), .QN(held_q[1]));
  DFFHQNx1_ASAP7_75t_R held_q_reg_2 (.D(held_n[2]), .CLK(load_clk), .QN(held_q[2]));
  DFFHQNx1_ASAP7_75t_R held_q_reg_3 (.D(held_n[3]), .CLK(load_clk), .QN(held_q[3]));
  assign held = held_q;

  // Second clock
  INVx1_ASAP7_75t_R u_valid2_d (.A(in_valid), .Y(valid2_n));
  DFFHQNx1_ASAP7_75t_R valid2_reg (.D(valid2_n), .CLK(clk2), .QN(valid2));
endmodule
