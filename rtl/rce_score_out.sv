// Score accumulation and output

module rce_score_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        pose_start,
  input  logic [1:0]  start_context,
  input  logic [9:0]  start_beams,
  input  logic [15:0] start_tag,
  input  logic [3:0]  context_taken,
  input  logic        beam_score_valid,
  input  logic [1:0]  beam_score_ctx,
  input  logic [31:0] beam_score,
  output logic        score_valid,
  input  logic        score_ready,
  output logic [47:0] score_data,
  output logic        release_valid,
  output logic [1:0]  release_context,
  output logic        all_scored
);

  // Scorer output register
  logic        beam_valid;
  logic [1:0]  beam_context;
  logic [31:0] beam_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= beam_score_valid;
    end
  end

  always_ff @(posedge clk) begin
    beam_context <= beam_score_ctx;
    beam_value <= beam_score;
  end

  // Per-context accumulators
  logic [3:0][31:0] accumulator;
  logic [3:0][9:0]  remaining;
  logic [3:0][15:0] tag;
  logic [3:0]       done;
  logic [31:0]      beam_sum;
  logic [9:0]       beam_remaining;

  assign beam_sum = accumulator[beam_context] + beam_value;
  assign beam_remaining = remaining[beam_context] - 10'd1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (pose_start && start_context == 2'(c)) begin
        accumulator[c] <= '0;
        remaining[c] <= start_beams;
        tag[c] <= start_tag;
      end else if (beam_valid && beam_context == 2'(c)) begin
        accumulator[c] <= beam_sum;
        remaining[c] <= beam_remaining;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      done[c] = (remaining[c] == 10'd0);
    end
  end

  assign all_scored = &(~context_taken | done);

  // In-order score port
  logic [1:0] output_context;
  logic       load_score;
  logic       score_transfer;

  assign load_score = !score_valid && context_taken[output_context] && done[output_context];
  assign score_transfer = score_valid && score_ready;
  assign release_valid = score_transfer;
  assign release_context = output_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      score_valid <= 1'b0;
      output_context <= 2'd0;
    end else begin
      if (load_score) begin
        score_valid <= 1'b1;
      end else if (score_transfer) begin
        score_valid <= 1'b0;
        output_context <= output_context + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_score) begin
      score_data <= {tag[output_context], accumulator[output_context]};
    end
  end

endmodule
