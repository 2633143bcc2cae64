// AXI4 read master

module frc_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_up,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // Line requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_data,

  // Read data FIFO
  output logic         data_valid,
  input  logic         data_ready,
  output logic [127:0] data,

  // Status
  input  logic         quiesce,
  output logic         drained,
  output logic         rresp_err_set
);

  localparam int DEPTH = 3;

  logic         flush;
  logic         address_sent;
  logic [12:0]  in_flight;
  logic         beat;
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;
  logic         keep;
  logic [1:0]   level;
  logic         pop;
  logic [2:0]   promised;

  // Every burst is INCR with 16-byte beats
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;

  // Discard the beats of bursts issued before the core domain last went down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (!core_up) begin
      flush <= 1'b1;
    end else if (!m_axi_arvalid && !address_sent && in_flight == '0) begin
      flush <= 1'b0;
    end
  end

  // Issue a burst as each request arrives. ARVALID must fall at the edge of its
  // handshake, so ARREADY drives this one flop directly. The address registers
  // load only while ARVALID is low, which leaves one idle cycle after each burst.
  assign req_ready = rst_n && core_up && !flush && !quiesce && !m_axi_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (m_axi_arvalid) begin
      m_axi_arvalid <= !m_axi_arready;
    end else begin
      m_axi_arvalid <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      m_axi_araddr <= {req_data[35:0], 4'b0000};
      m_axi_arlen  <= {4'b0000, req_data[39:36]};
    end
  end

  // Count beats in flight, one cycle after each handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_sent <= 1'b0;
    end else begin
      address_sent <= m_axi_arvalid && m_axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + (address_sent ? 13'(m_axi_arlen) + 13'd1 : 13'd0) - 13'(beat);
    end
  end

  // Register the read data channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_resp <= m_axi_rresp;
  end

  // Flag response errors
  assign keep = beat && core_up && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rresp_err_set <= 1'b0;
    end else begin
      rresp_err_set <= keep && beat_resp != 2'b00;
    end
  end

  frc_port_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n && core_up),
    .push      (keep),
    .push_data (beat_data),
    .out_valid (data_valid),
    .out_ready (data_ready),
    .out_data  (data),
    .level     (level)
  );

  // Lower RREADY only when the beats that may still arrive would not fit
  assign pop      = data_valid && data_ready;
  assign promised = 3'(level) + 3'(beat) + 3'(m_axi_rready) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || !core_up) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= flush || promised < 3'(DEPTH);
    end
  end

  // Report drained once quiesce holds and nothing is outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= quiesce && !m_axi_arvalid && !address_sent && in_flight == '0;
    end
  end

  // AXI rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(req_valid && req_ready) || 9'(req_data[7:0]) + 9'(req_data[39:36]) <= 9'd255)
        else $error("frc_axi: burst crosses a 4 KB boundary");
      assert (!m_axi_arvalid || m_axi_arlen <= 8'd15) else $error("frc_axi: arlen above 15");
      assert (!beat || in_flight != '0) else $error("frc_axi: beat without a burst");
      assert (!address_sent || in_flight <= 13'd8176) else $error("frc_axi: beat count overflow");
    end
  end

  property stable_address;
    @(posedge clk) disable iff (!rst_n)
      m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr) && $stable(m_axi_arlen);
  endproperty

  assert property (stable_address) else $error("frc_axi: address changed while waiting");

  // The master counts beats itself
  logic unused_rlast;
  assign unused_rlast = m_axi_rlast;

endmodule
