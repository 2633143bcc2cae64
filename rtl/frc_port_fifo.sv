// Port receive FIFO

module frc_port_fifo #(
  parameter int WIDTH   = 64,
  parameter int DEPTH   = 3,
  parameter int COUNT_W = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data,
  output logic [COUNT_W-1:0] level
);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [COUNT_W-1:0] head;
  logic [COUNT_W-1:0] tail;
  logic               pop;

  assign out_valid = level != '0;
  assign pop       = out_valid && out_ready;

  // Select the head with a loop, which keeps every index inside the array for any DEPTH
  always_comb begin
    out_data = entry[0];

    for (int i = 1; i < DEPTH; i++) begin
      if (head == COUNT_W'(i)) begin
        out_data = entry[i];
      end
    end
  end

  // Store
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && tail == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  // Pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      level <= '0;
    end else begin
      if (push) begin
        tail <= tail == COUNT_W'(DEPTH - 1) ? '0 : tail + COUNT_W'(1);
      end

      if (pop) begin
        head <= head == COUNT_W'(DEPTH - 1) ? '0 : head + COUNT_W'(1);
      end

      level <= level + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Check overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && level == COUNT_W'(DEPTH))) else $error("frc_port_fifo: push while full");
    end
  end

endmodule
