// Clock-gate case of the equivalence check
// A macro behind a clock gate on its clock pin, enabled by a superset of its enable built from register outputs;
// a unit behind a gate near its root, open while it holds work or reset is asserted; and a register with a load
// enable, which synthesis may gate with a gate of its own. The two RTL gates are the project's wrapper.
// A register on a second clock makes the proof's job that of frc: two clocks, the control rule off.

module gate_case (
  input  logic        clk,
  input  logic        clk2,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd,
  input  logic        wr,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  input  logic        in_valid,
  input  logic [3:0]  din,
  input  logic        load,
  output logic [27:0] rdata,
  output logic [3:0]  sum,
  output logic [3:0]  held,
  output logic        valid2
);

  // Macro: its enable is rd_q | wr_q; its gate opens on rd_q | wr_q | hold_q
  logic rd_q;
  logic wr_q;
  logic hold_q;
  logic ram_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_q   <= 1'b0;
      wr_q   <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      rd_q   <= rd;
      wr_q   <= wr;
      hold_q <= rd_q;
    end
  end

  frc_clock_gate u_ram_gate (
    .clk (clk),
    .en  (rd_q | wr_q | hold_q),
    .gclk(ram_clk)
  );

  frc_ram_64x28 u_ram (
    .clk  (ram_clk),
    .ce   (rd_q | wr_q),
    .we   (wr_q),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // Unit: its gate opens on the input valid, its stage valid or reset
  logic       unit_clk;
  logic       v_q;
  logic [3:0] din_q;
  logic [3:0] sum_q;

  frc_clock_gate u_unit_gate (
    .clk (clk),
    .en  (in_valid | v_q | !rst_n),
    .gclk(unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      v_q   <= 1'b0;
      din_q <= '0;
      sum_q <= '0;
    end else begin
      v_q   <= in_valid;
      din_q <= din;
      if (v_q) sum_q <= sum_q ^ din_q;
    end
  end

  assign sum = sum_q;

  // Register with a load enable
  logic       load_q;
  logic [3:0] held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) load_q <= 1'b0;
    else        load_q <= load;
    if (load_q) held_q <= din;
  end

  assign held = held_q;

  // Second clock
  always_ff @(posedge clk2) valid2 <= in_valid;

  // scan_en reaches the gates' test enables only after the scan step
  logic unused;
  assign unused = scan_en;

endmodule
