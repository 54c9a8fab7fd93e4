// Beam scorer

module rce_scorer
  import rce_pkg::*;
#(
  parameter int MARCHERS = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [MARCHERS-1:0] result_valid,
  input  result_t [MARCHERS-1:0] result,
  output logic [MARCHERS-1:0] result_ack,
  input  config_t             config_bank0,
  input  config_t             config_bank1,
  output logic                beam_score_valid,
  output logic [1:0]          beam_score_ctx,
  output logic [31:0]         beam_score
);

  // Segment tables, segment 0 in the low bits
  localparam logic [127:0] EXP_BASE = {
    16'd17867, 16'd19484, 16'd21247, 16'd23170,
    16'd25268, 16'd27554, 16'd30048, 16'd32768
  };
  localparam logic [95:0] EXP_SLOPE = {
    12'd1483, 12'd1617, 12'd1763, 12'd1923,
    12'd2098, 12'd2286, 12'd2494, 12'd2720
  };
  localparam logic [127:0] LOG_BASE = {
    16'd59434, 16'd52911, 16'd45904, 16'd38336,
    16'd30109, 16'd21098, 16'd11136, 16'd0
  };
  localparam logic [111:0] LOG_SLOPE = {
    14'd6102, 14'd6523, 14'd7007, 14'd7568,
    14'd8227, 14'd9011, 14'd9962, 14'd11136
  };

  // Pick a result round-robin
  // The acknowledge is a register, so the marcher acknowledged in this cycle
  // still shows its result and is masked out of the next choice.
  logic [MARCHERS-1:0] request;
  logic [MARCHERS-1:0] above_last;
  logic [MARCHERS-1:0] request_above;
  logic [MARCHERS-1:0] grant;
  result_t             chosen;

  assign request = result_valid & ~result_ack;
  assign request_above = request & above_last;

  always_comb begin
    if (request_above != '0) begin
      grant = request_above & (~request_above + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  always_comb begin
    chosen = '0;
    for (int i = 0; i < MARCHERS; i++) begin
      chosen = chosen | (result[i] & {$bits(result_t){grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_ack <= '0;
      above_last <= '0;
    end else begin
      result_ack <= grant;
      if (grant != '0) begin
        above_last <= ~(grant | (grant - 1'b1));
      end
    end
  end

  // Stage 0: capture the chosen result
  logic    stage0_valid;
  result_t stage0;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    stage0 <= chosen;
  end

  // Multipliers
  // Every wide product is split into 4-bit slices of one operand in its
  // first stage and summed in the next, because a 16 x 8 slice does not fit
  // a 1 ns stage at the slow corner. Where a product is only needed shifted
  // right, the four low bits of slice 0 are dropped, since nothing else
  // lands on them and they cannot carry.

  // Stage 1: multiply K by secant slices
  logic [3:0][16:0] travel_slice;
  logic             stage1_valid;
  logic [1:0]       stage1_ctx;
  logic             stage1_bank;
  logic             stage1_hit;
  logic [15:0]      stage1_z;
  logic [3:0][16:0] stage1_travel;

  for (genvar i = 0; i < 4; i++) begin : g_travel
    assign travel_slice[i] = stage0.k * stage0.sec[4*i +: 4];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_ctx <= stage0.ctx;
    stage1_bank <= stage0.bank;
    stage1_hit <= stage0.hit;
    stage1_z <= stage0.z;
    stage1_travel <= travel_slice;
  end

  // Stage 2: find the expected range
  logic [15:0] stage1_range_max;
  logic [25:0] travel_sum;
  logic [15:0] hit_range;
  logic        stage2_valid;
  logic [1:0]  stage2_ctx;
  logic        stage2_bank;
  logic [15:0] stage2_z;
  logic [15:0] stage2_zexp;
  logic        stage2_beyond;

  assign stage1_range_max = stage1_bank ? config_bank1.range_max : config_bank0.range_max;

  // Round (K * sec + 512) >> 10 and saturate to 16 bits
  assign travel_sum = {13'd0, stage1_travel[0][16:4]} + {9'd0, stage1_travel[1]}
                      + {5'd0, stage1_travel[2], 4'd0} + {1'b0, stage1_travel[3], 8'd0}
                      + 26'd32;
  assign hit_range = (travel_sum[25:22] != 4'd0) ? 16'hFFFF : travel_sum[21:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_ctx <= stage1_ctx;
    stage2_bank <= stage1_bank;
    stage2_z <= stage1_z;
    stage2_zexp <= stage1_hit ? hit_range : stage1_range_max;
    stage2_beyond <= stage1_z >= stage1_range_max;
  end

  // Stage 3: take the range error and z slices of the short term
  logic [15:0]      stage2_lambda;
  logic             short;
  logic [15:0]      error_up;
  logic [15:0]      error_down;
  logic [15:0]      error;
  logic [3:0][19:0] decay_slice;
  logic             stage3_valid;
  logic [1:0]       stage3_ctx;
  logic             stage3_bank;
  logic             stage3_short;
  logic             stage3_beyond;
  logic             stage3_far;
  logic [9:0]       stage3_error;
  logic [3:0][19:0] stage3_decay;

  assign stage2_lambda = stage2_bank ? config_bank1.lambda_short : config_bank0.lambda_short;

  // Take |z - zexp| from whichever difference does not borrow
  assign short = stage2_z < stage2_zexp;
  assign error_up = stage2_z - stage2_zexp;
  assign error_down = stage2_zexp - stage2_z;
  assign error = short ? error_down : error_up;

  for (genvar i = 0; i < 4; i++) begin : g_decay
    assign decay_slice[i] = stage2_lambda * stage2_z[4*i +: 4];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  // Keep ten bits of the error, since any error of 1,024 or more saturates sq
  always_ff @(posedge clk) begin
    stage3_ctx <= stage2_ctx;
    stage3_bank <= stage2_bank;
    stage3_short <= short;
    stage3_beyond <= stage2_beyond;
    stage3_far <= error[15:10] != 6'd0;
    stage3_error <= error[9:0];
    stage3_decay <= decay_slice;
  end

  // Stage 4: square the error and find t_sh
  logic [19:0] square;
  logic [27:0] decay_sum;
  logic        stage4_valid;
  logic [1:0]  stage4_ctx;
  logic        stage4_bank;
  logic        stage4_short;
  logic        stage4_beyond;
  logic [15:0] stage4_square;
  logic [12:0] stage4_short_exponent;

  // Sum the diagonal and doubled cross terms
  // Written out this way the terms form one adder tree, which is much
  // shallower than a general 10 x 10 multiplier.
  always_comb begin
    square = 20'd0;
    for (int i = 0; i < 10; i++) begin
      square = square + (20'(stage3_error[i]) << (2 * i));
      for (int j = 0; j < 10; j++) begin
        if (j > i) begin
          square = square + (20'(stage3_error[i] & stage3_error[j]) << (i + j + 1));
        end
      end
    end
  end

  assign decay_sum = {12'd0, stage3_decay[0][19:4]} + {8'd0, stage3_decay[1]}
                     + {4'd0, stage3_decay[2], 4'd0} + {stage3_decay[3], 8'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_ctx <= stage3_ctx;
    stage4_bank <= stage3_bank;
    stage4_short <= stage3_short;
    stage4_beyond <= stage3_beyond;
    stage4_square <= stage3_far ? 16'hFFFF : square[19:4];
    stage4_short_exponent <= (decay_sum[27:21] != 7'd0) ? 13'h1FFF : decay_sum[20:8];
  end

  // Stage 5: multiply K_HIT by sq slices
  logic [15:0]      stage4_k_hit;
  logic [3:0][19:0] spread_slice;
  logic             stage5_valid;
  logic [1:0]       stage5_ctx;
  logic             stage5_bank;
  logic             stage5_short;
  logic             stage5_beyond;
  logic [12:0]      stage5_short_exponent;
  logic [3:0][19:0] stage5_spread;

  assign stage4_k_hit = stage4_bank ? config_bank1.k_hit : config_bank0.k_hit;

  for (genvar i = 0; i < 4; i++) begin : g_spread
    assign spread_slice[i] = stage4_k_hit * stage4_square[4*i +: 4];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_ctx <= stage4_ctx;
    stage5_bank <= stage4_bank;
    stage5_short <= stage4_short;
    stage5_beyond <= stage4_beyond;
    stage5_short_exponent <= stage4_short_exponent;
    stage5_spread <= spread_slice;
  end

  // Stage 6: find t_hit
  logic [27:0] spread_sum;
  logic        stage6_valid;
  logic [1:0]  stage6_ctx;
  logic        stage6_bank;
  logic        stage6_short;
  logic        stage6_beyond;
  logic [12:0] stage6_short_exponent;
  logic [12:0] stage6_hit_exponent;

  assign spread_sum = {12'd0, stage5_spread[0][19:4]} + {8'd0, stage5_spread[1]}
                      + {4'd0, stage5_spread[2], 4'd0} + {stage5_spread[3], 8'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_ctx <= stage5_ctx;
    stage6_bank <= stage5_bank;
    stage6_short <= stage5_short;
    stage6_beyond <= stage5_beyond;
    stage6_short_exponent <= stage5_short_exponent;
    stage6_hit_exponent <= (spread_sum[27:17] != 11'd0) ? 13'h1FFF : spread_sum[16:4];
  end

  // Stage 7: find the exp2n segment steps
  logic [16:0] hit_step;
  logic [16:0] short_step;
  logic        stage7_valid;
  logic [1:0]  stage7_ctx;
  logic        stage7_bank;
  logic        stage7_short;
  logic        stage7_beyond;
  logic [2:0]  stage7_hit_segment;
  logic [4:0]  stage7_hit_shift;
  logic [11:0] stage7_hit_step;
  logic [2:0]  stage7_short_segment;
  logic [4:0]  stage7_short_shift;
  logic [11:0] stage7_short_step;

  assign hit_step = EXP_SLOPE[12*stage6_hit_exponent[7:5] +: 12] * stage6_hit_exponent[4:0];
  assign short_step = EXP_SLOPE[12*stage6_short_exponent[7:5] +: 12] * stage6_short_exponent[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage7_ctx <= stage6_ctx;
    stage7_bank <= stage6_bank;
    stage7_short <= stage6_short;
    stage7_beyond <= stage6_beyond;
    stage7_hit_segment <= stage6_hit_exponent[7:5];
    stage7_hit_shift <= stage6_hit_exponent[12:8];
    stage7_hit_step <= hit_step[16:5];
    stage7_short_segment <= stage6_short_exponent[7:5];
    stage7_short_shift <= stage6_short_exponent[12:8];
    stage7_short_step <= short_step[16:5];
  end

  // Stage 8: finish exp2n
  logic [15:0] hit_mantissa;
  logic [15:0] short_mantissa;
  logic        stage8_valid;
  logic [1:0]  stage8_ctx;
  logic [15:0] stage8_hit_exp;
  logic [15:0] stage8_short_exp;
  logic [15:0] stage8_w_hit;
  logic [15:0] stage8_w_short;
  logic [16:0] stage8_fixed;
  logic [15:0] stage7_w_max;
  logic [15:0] stage7_w_rand;

  assign hit_mantissa = EXP_BASE[16*stage7_hit_segment +: 16] - {4'd0, stage7_hit_step};
  assign short_mantissa = EXP_BASE[16*stage7_short_segment +: 16] - {4'd0, stage7_short_step};
  assign stage7_w_max = stage7_bank ? config_bank1.w_max : config_bank0.w_max;
  assign stage7_w_rand = stage7_bank ? config_bank1.w_rand : config_bank0.w_rand;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
    end
  end

  // Select the weights a stage early to keep the bank mux out of stage 9
  always_ff @(posedge clk) begin
    stage8_ctx <= stage7_ctx;
    stage8_hit_exp <= hit_mantissa >> stage7_hit_shift;
    stage8_short_exp <= stage7_short ? short_mantissa >> stage7_short_shift : 16'd0;
    stage8_w_hit <= stage7_bank ? config_bank1.w_hit : config_bank0.w_hit;
    stage8_w_short <= stage7_bank ? config_bank1.w_short : config_bank0.w_short;
    stage8_fixed <= {1'b0, stage7_beyond ? stage7_w_max : 16'd0} + {1'b0, stage7_w_rand};
  end

  // Stage 9: multiply the weights by exp2n slices
  logic [3:0][19:0] hit_slice;
  logic [3:0][19:0] short_slice;
  logic             stage9_valid;
  logic [1:0]       stage9_ctx;
  logic [3:0][19:0] stage9_hit;
  logic [3:0][19:0] stage9_short;
  logic [16:0]      stage9_fixed;

  for (genvar i = 0; i < 4; i++) begin : g_weight
    assign hit_slice[i] = stage8_w_hit * stage8_hit_exp[4*i +: 4];
    assign short_slice[i] = stage8_w_short * stage8_short_exp[4*i +: 4];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage9_valid <= 1'b0;
    end else begin
      stage9_valid <= stage8_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage9_ctx <= stage8_ctx;
    stage9_hit <= hit_slice;
    stage9_short <= short_slice;
    stage9_fixed <= stage8_fixed;
  end

  // Sum the slices of each term
  logic        terms_valid;
  logic [1:0]  terms_ctx;
  logic [31:0] terms_hit;
  logic [31:0] terms_short;
  logic [16:0] terms_fixed;

  always_ff @(posedge clk) begin
    if (reset) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= stage9_valid;
    end
  end

  always_ff @(posedge clk) begin
    terms_ctx <= stage9_ctx;
    terms_hit <= {12'd0, stage9_hit[0]} + {8'd0, stage9_hit[1], 4'd0}
                 + {4'd0, stage9_hit[2], 8'd0} + {stage9_hit[3], 12'd0};
    terms_short <= {12'd0, stage9_short[0]} + {8'd0, stage9_short[1], 4'd0}
                   + {4'd0, stage9_short[2], 8'd0} + {stage9_short[3], 12'd0};
    terms_fixed <= stage9_fixed;
  end

  // Stage 10: sum p
  logic        stage10_valid;
  logic [1:0]  stage10_ctx;
  logic [32:0] stage10_p;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage10_valid <= 1'b0;
    end else begin
      stage10_valid <= terms_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage10_ctx <= terms_ctx;
    stage10_p <= {1'b0, terms_hit} + {1'b0, terms_short} + {1'b0, terms_fixed, 15'd0};
  end

  // Stage 11: normalize p and select the log segment
  // A zero p takes exponent -32 and a zero fraction, which gives 0xFFE00000.
  logic [5:0]  lead;
  logic [32:0] normal;
  logic        stage11_valid;
  logic [1:0]  stage11_ctx;
  logic [5:0]  stage11_exponent;
  logic [2:0]  stage11_segment;
  logic [12:0] stage11_offset;
  logic [13:0] stage11_slope;

  always_comb begin
    lead = 6'd0;
    for (int i = 1; i < 33; i++) begin
      if (stage10_p[i]) begin
        lead = 6'(i);
      end
    end
  end

  assign normal = stage10_p << (6'd32 - lead);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage11_valid <= 1'b0;
    end else begin
      stage11_valid <= stage10_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage11_ctx <= stage10_ctx;
    stage11_exponent <= (stage10_p == 33'd0) ? 6'h20 : lead - 6'd31;
    stage11_segment <= normal[31:29];
    stage11_offset <= normal[28:16];
    stage11_slope <= LOG_SLOPE[14*normal[31:29] +: 14];
  end

  // Stage 12: multiply the log slope by offset slices
  logic [17:0] slope_slice0;
  logic [17:0] slope_slice1;
  logic [18:0] slope_slice2;
  logic        stage12_valid;
  logic [1:0]  stage12_ctx;
  logic [5:0]  stage12_exponent;
  logic [2:0]  stage12_segment;
  logic [13:0] stage12_slope0;
  logic [17:0] stage12_slope1;
  logic [18:0] stage12_slope2;

  assign slope_slice0 = stage11_slope * stage11_offset[3:0];
  assign slope_slice1 = stage11_slope * stage11_offset[7:4];
  assign slope_slice2 = stage11_slope * stage11_offset[12:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage12_valid <= 1'b0;
    end else begin
      stage12_valid <= stage11_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage12_ctx <= stage11_ctx;
    stage12_exponent <= stage11_exponent;
    stage12_segment <= stage11_segment;
    stage12_slope0 <= slope_slice0[17:4];
    stage12_slope1 <= slope_slice1;
    stage12_slope2 <= slope_slice2;
  end

  // Stage 13: add the log base and the exponent
  // LB is added above the nine bits that the shift by 13 drops, so one adder
  // gives LB + ((LS * u) >> 13). lg stays below 2^16, so the exponent fills
  // the upper half with no carry.
  logic [24:0] log_sum;

  assign log_sum = {LOG_BASE[16*stage12_segment +: 16], 9'd0} + {11'd0, stage12_slope0}
                   + {7'd0, stage12_slope1} + {2'd0, stage12_slope2, 4'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      beam_score_valid <= 1'b0;
    end else begin
      beam_score_valid <= stage12_valid;
    end
  end

  always_ff @(posedge clk) begin
    beam_score_ctx <= stage12_ctx;
    beam_score <= {{10{stage12_exponent[5]}}, stage12_exponent, log_sum[24:9]};
  end

endmodule
