// Register port side of the four-phase register handshake, clocked by reg_clk.
module epi_top_reg_side (
  input  logic reg_clk,
  input  logic rst_n,
  input  logic core_up,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic request_level,
  input  logic acknowledge_level,
  output logic held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic [31:0] core_rdata
);

  logic acknowledge_seen;
  logic finishing;                          // acknowledge taken, waiting for it to fall
  logic take_request;
  logic take_answer;

  epi_sync2 u_ack_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .async_in(acknowledge_level),
    .sync_out(acknowledge_seen)
  );

  // HANDSHAKE
  // A new request starts only while the core side is seen idle and out of reset
  assign take_request = reg_req & ~request_level & ~finishing & ~acknowledge_seen & core_up;
  assign take_answer = request_level & acknowledge_seen & core_up;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      finishing <= 1'b0;
    end else begin
      if (take_request) begin
        request_level <= 1'b1;
      end else if (take_answer) begin
        request_level <= 1'b0;
      end
      if (take_answer) begin
        finishing <= 1'b1;
      end else if (!acknowledge_seen) begin
        finishing <= 1'b0;
      end
    end
  end

  // REQUEST HOLDING
  // These take the port directly, so they use an enable rather than a gated clock to avoid a
  // race with inputs that change at the clock edge in simulation
  always_ff @(posedge reg_clk) begin
    if (take_request) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // ANSWER
  // The core holds its read data until it sees the request fall
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= take_answer;
      reg_rdata <= take_answer ? core_rdata : '0;
    end
  end

endmodule
