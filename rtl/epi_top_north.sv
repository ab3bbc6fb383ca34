// North strip with beat sampling, credit grants and beat counts.
module epi_top_north
  import epi_pkg::*;
#(
  parameter int GROUP_BEATS_W = 11
) (
  input  logic clk,
  input  logic rst_n,
  input  logic north_psum_valid,
  output logic north_credit,
  input  logic layer_start,
  input  logic layer_live,
  input  logic layer_running,               // from start until the layer's groups are drained
  input  logic [GROUP_BEATS_W-1:0] group_beats,
  input  logic [13:0] layer_groups,
  input  logic group_loaded,
  output logic group_taken,
  output logic [23:0] beats_accepted,
  output logic beat_without_credit
);

  localparam int COUNT_W = GROUP_BEATS_W + 15;

  logic beat;
  logic credit_before;                      // north_credit of the previous cycle
  logic signed [COUNT_W-1:0] held;          // credits the array held before the sampled beat
  logic signed [COUNT_W-1:0] outstanding;   // credits granted and not yet spent
  logic [GROUP_BEATS_W:0] available;        // beats of loaded groups not yet granted
  logic [GROUP_BEATS_W-1:0] granted;        // credits granted in the current group
  logic [13:0] groups_granted;              // groups whose every beat has a credit
  logic [GROUP_BEATS_W-1:0] group_position;
  logic spent;
  logic grant;

  // BEAT SAMPLING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
      credit_before <= 1'b0;
    end else begin
      beat <= north_psum_valid;
      credit_before <= north_credit;
    end
  end

  // ARRAY CREDIT MODEL
  // A credit can be spent from the cycle after north_credit, so each beat is checked against
  // the credits given before the cycle in which it was sent. In a layer every beat spends one,
  // so a beat without credit takes the count below zero as it does in the array, and the
  // layer's later grants bring both back level. A stray beat between layers spends only a
  // credit that the array still holds.
  assign spent = beat & (layer_running | (held > 0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      outstanding <= '0;
      beat_without_credit <= 1'b0;
    end else begin
      held <= held + COUNT_W'(credit_before) - COUNT_W'(spent);
      outstanding <= outstanding + COUNT_W'(grant) - COUNT_W'(spent);
      beat_without_credit <= beat & (held <= 0);
    end
  end

  // GRANTS
  // Credits stay within the beats accepted plus 15, the beats of loaded groups and the beats
  // of the layer. A group counts from the cycle in which its last activation beat is at the
  // slice inputs.
  assign grant = layer_live
               & (outstanding < COUNT_W'(CREDITS))
               & ((available != '0) | group_loaded)
               & (groups_granted != layer_groups);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_credit <= 1'b0;
      available <= '0;
      granted <= '0;
      groups_granted <= '0;
    end else begin
      north_credit <= grant;
      if (layer_start) begin
        available <= '0;
        granted <= '0;
        groups_granted <= '0;
      end else begin
        available <= available + (group_loaded ? {1'b0, group_beats} : '0) - {{GROUP_BEATS_W{1'b0}}, grant};
        if (grant && (granted == group_beats - 1'b1)) begin
          granted <= '0;
          groups_granted <= groups_granted + 14'd1;
        end else if (grant) begin
          granted <= granted + 1'b1;
        end
      end
    end
  end

  // BEAT AND GROUP COUNTS
  assign group_taken = beat & (group_position == group_beats - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_accepted <= '0;
      group_position <= '0;
    end else begin
      if (layer_start) begin
        beats_accepted <= '0;
        group_position <= '0;
      end else if (beat) begin
        beats_accepted <= beats_accepted + 24'd1;
        if (group_taken) begin
          group_position <= '0;
        end else begin
          group_position <= group_position + 1'b1;
        end
      end
    end
  end

endmodule
