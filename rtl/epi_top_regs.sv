// Core side of the register handshake and the register file in the clk domain.
module epi_top_regs
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // handshake with the register port side
  input  logic register_side_up,
  input  logic request_level,
  output logic acknowledge_level,
  input  logic held_write,
  input  logic [15:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic [31:0] core_rdata,

  // commands and configuration
  output logic command_start,
  output logic command_end,
  output logic [12:0] columns,
  output logic [15:0] tokens,
  output logic [3:0] outliers,
  output logic [6:0] layer,
  output logic bank,
  output logic [8:0] alpha,

  // statistics entry reads
  output logic stat_read,
  output logic [11:0] stat_channel,
  output logic stat_bank,
  input  logic stat_done,
  input  logic [31:0] stat_data,

  // status and errors
  input  logic [5:0] status,
  input  logic error_overrun,
  input  logic error_start_refused,
  input  logic error_beat_without_credit,
  input  logic error_command_refused,
  input  logic [23:0] beats,
  input  logic [15:0] groups
);

  logic request_seen;
  logic capture;
  logic captured;
  logic core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic start_access;
  logic write_access;
  logic stat_access;
  logic answer_ready;
  logic config_write;
  logic [3:0] error;
  logic [3:0] error_raised;
  logic [3:0] error_cleared;
  logic [31:0] read_value;
  logic [31:0] answer_value;
  logic config_clk;
  logic answer_clk;

  epi_sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  // HANDSHAKE
  // The held fields are stable while the request level is up. The core copies them once
  // the synchronized request is seen and decodes only its copy, so the crossing ends at
  // these registers.
  assign capture = request_seen & register_side_up & ~acknowledge_level & ~captured & ~stat_read;
  assign start_access = captured & ~stat_read;
  assign write_access = start_access & core_write;
  assign stat_access = start_access & ~core_write & (core_addr == REG_STAT_DATA);
  assign answer_ready = (start_access & ~stat_access) | (stat_read & stat_done);

  always_ff @(posedge clk) begin
    if (capture) begin
      core_write <= held_write;
      core_addr <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end else if (answer_ready) begin
      captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_level <= 1'b0;
      stat_read <= 1'b0;
    end else begin
      if (answer_ready) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen || !register_side_up) begin
        acknowledge_level <= 1'b0;
      end
      if (stat_access) begin
        stat_read <= 1'b1;
      end else if (stat_done) begin
        stat_read <= 1'b0;
      end
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_start <= 1'b0;
      command_end <= 1'b0;
    end else begin
      command_start <= write_access & (core_addr == REG_COMMAND) & core_wdata[0];
      command_end <= write_access & (core_addr == REG_COMMAND) & core_wdata[1] & ~core_wdata[0];
    end
  end

  // CONFIGURATION
  assign config_write = write_access & (core_addr >= REG_COLUMNS) & (core_addr <= REG_STAT_INDEX);

  epi_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      columns <= '0;
      tokens <= '0;
      outliers <= '0;
      layer <= '0;
      bank <= 1'b0;
      alpha <= '0;
      stat_channel <= '0;
      stat_bank <= 1'b0;
    end else begin
      if (core_addr == REG_COLUMNS) begin
        columns <= core_wdata[12:0];
      end
      if (core_addr == REG_TOKENS) begin
        tokens <= core_wdata[15:0];
      end
      if (core_addr == REG_OUTLIERS) begin
        outliers <= core_wdata[3:0];
      end
      if (core_addr == REG_LAYER) begin
        layer <= core_wdata[6:0];
      end
      if (core_addr == REG_BANK) begin
        bank <= core_wdata[0];
      end
      if (core_addr == REG_ALPHA) begin
        alpha <= core_wdata[8:0];
      end
      if (core_addr == REG_STAT_INDEX) begin
        stat_channel <= core_wdata[11:0];
        stat_bank <= core_wdata[12];
      end
    end
  end

  // ERRORS
  // A one written in the cycle an error is raised leaves the error set
  assign error_raised[ERR_OVERRUN] = error_overrun;
  assign error_raised[ERR_START_REFUSED] = error_start_refused;
  assign error_raised[ERR_BEAT_WITHOUT_CREDIT] = error_beat_without_credit;
  assign error_raised[ERR_COMMAND] = error_command_refused;
  assign error_cleared = (write_access & (core_addr == REG_ERROR)) ? core_wdata[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_cleared) | error_raised;
    end
  end

  // READ DATA
  always_comb begin
    case (core_addr)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {26'b0, status};
      REG_ERROR: read_value = {28'b0, error};
      REG_COLUMNS: read_value = {19'b0, columns};
      REG_TOKENS: read_value = {16'b0, tokens};
      REG_OUTLIERS: read_value = {28'b0, outliers};
      REG_LAYER: read_value = {25'b0, layer};
      REG_BANK: read_value = {31'b0, bank};
      REG_ALPHA: read_value = {23'b0, alpha};
      REG_STAT_INDEX: read_value = {19'b0, stat_bank, stat_channel};
      REG_BEATS: read_value = {8'b0, beats};
      REG_GROUPS: read_value = {16'b0, groups};
      default: read_value = '0;
    endcase
  end

  always_comb begin
    if (stat_read) begin
      answer_value = stat_data;
    end else if (core_write) begin
      answer_value = '0;
    end else begin
      answer_value = read_value;
    end
  end

  // Held until the register side has taken it, through a core reset too, so it loads only
  // with an answer and has no reset
  epi_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_ready),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    core_rdata <= answer_value;
  end

endmodule
