// Beam setup

module rce_beam_setup
  import rce_pkg::*;
#(
  parameter int MARCHERS = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                particle_valid,
  input  particle_t           particle,
  output logic                particle_ready,
  output logic                beam_rd_en,
  output logic                beam_rd_buffer,
  output logic [7:0]          beam_rd_addr,
  input  logic [63:0]         beam_rd_data,
  input  config_t             config_bank0,
  input  config_t             config_bank1,
  input  logic                trig_wr_en,
  input  logic [7:0]          trig_wr_index,
  input  logic [63:0]         trig_wr_data,
  input  logic [MARCHERS-1:0] marcher_idle,
  output logic [MARCHERS-1:0] launch_valid,
  output launch_t             launch,
  output logic                busy
);

  // Pipeline advance
  // Every stage moves together when the launch register is empty or hands
  // its beam to a marcher in this cycle. The two SRAM reads keep a hold
  // register each, because read data is only valid in the cycle after the
  // read, and the pipeline can stop in exactly that cycle.
  logic launch_full;
  logic advance;

  assign advance = ~launch_full | (|launch_valid);

  // Hold the particle while its beams issue
  logic        issuing;
  logic [9:0]  beam_index;
  logic [9:0]  beam_following;
  logic        issue;
  particle_t   current;
  logic [15:0] range_max;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;
  logic        stage5_valid;
  logic        stage6_valid;

  assign particle_ready = ~(issuing | stage1_valid | stage2_valid | stage3_valid
                            | stage4_valid | stage5_valid | stage6_valid);
  assign busy = ~particle_ready | launch_full;

  assign beam_following = beam_index + 10'd1;
  assign issue = issuing & advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
    end else if (particle_valid && particle_ready) begin
      issuing <= particle.beams != 10'd0;
    end else if (issue && beam_following == current.beams) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (particle_valid && particle_ready) begin
      current <= particle;
      range_max <= particle.bank ? config_bank1.range_max : config_bank0.range_max;
      beam_index <= 10'd0;
    end else if (issue) begin
      beam_index <= beam_following;
    end
  end

  // Read the range buffer, two beams a word
  assign beam_rd_en = issue;
  assign beam_rd_buffer = current.buffer;
  assign beam_rd_addr = beam_index[8:1];

  // Stage 1: capture the beam word
  logic        stage1_half;
  logic        stage1_fresh;
  logic [30:0] beam_half;
  logic [30:0] beam_hold;
  logic [30:0] beam_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    stage1_fresh <= issue;
    if (advance) begin
      stage1_half <= beam_index[0];
    end
  end

  assign beam_half = stage1_half ? beam_rd_data[62:32] : beam_rd_data[30:0];

  always_ff @(posedge clk) begin
    if (stage1_fresh) begin
      beam_hold <= beam_half;
    end
  end

  assign beam_word = stage1_fresh ? beam_half : beam_hold;

  // Stage 2: add the heading and read the trig table
  logic [15:0] stage2_angle;
  logic [14:0] stage2_range;
  logic [15:0] theta;
  logic [7:0]  trig_index;
  logic        trig_rd;
  logic [63:0] trig_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_angle <= beam_word[15:0];
      stage2_range <= beam_word[30:16];
    end
  end

  // Fold the direction into the first octant
  assign theta = current.heading + stage2_angle;
  assign trig_index = theta[12:5] ^ {8{theta[13]}};
  assign trig_rd = stage2_valid & advance;

  // Share the table port with ring writes
  rce_sram_256x64 u_trig (
    .clk   (clk),
    .ce    (trig_rd | trig_wr_en),
    .we    (trig_wr_en),
    .addr  (trig_wr_en ? trig_wr_index : trig_index),
    .wdata (trig_wr_data),
    .rdata (trig_data)
  );

  // Stage 3: capture the trig word
  logic [2:0]  stage3_octant;
  logic [14:0] stage3_range;
  logic        stage3_fresh;
  logic [47:0] trig_hold;
  logic [47:0] trig_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_fresh <= trig_rd;
    if (advance) begin
      stage3_octant <= theta[15:13];
      stage3_range <= stage2_range;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_fresh) begin
      trig_hold <= trig_data[47:0];
    end
  end

  assign trig_word = stage3_fresh ? trig_data[47:0] : trig_hold;

  // Stage 4: split cosine, sine and secant
  logic [2:0]  stage4_octant;
  logic [14:0] stage4_range;
  logic [15:0] stage4_cos;
  logic [15:0] stage4_sin;
  logic [15:0] stage4_sec;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_octant <= stage3_octant;
      stage4_range <= stage3_range;
      stage4_cos <= trig_word[15:0];
      stage4_sin <= trig_word[31:16];
      stage4_sec <= trig_word[47:32];
    end
  end

  // Stage 5: multiply RANGE_MAX by cosine and sine slices
  // Each 16 x 16 product is split into 4-bit slices of the trig operand, so
  // that one slice fits the stage at the slow corner. The four low bits of
  // slice 0 cannot reach the rounded result and are not kept.
  logic [3:0][19:0] major_slice;
  logic [3:0][19:0] minor_slice;
  logic [2:0]       stage5_octant;
  logic [14:0]      stage5_range;
  logic [15:0]      stage5_sec;
  logic [15:0]      stage5_major_low;
  logic [2:0][19:0] stage5_major_high;
  logic [15:0]      stage5_minor_low;
  logic [2:0][19:0] stage5_minor_high;

  for (genvar i = 0; i < 4; i++) begin : g_range
    assign major_slice[i] = range_max * stage4_cos[4*i +: 4];
    assign minor_slice[i] = range_max * stage4_sin[4*i +: 4];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else if (advance) begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage5_octant <= stage4_octant;
      stage5_range <= stage4_range;
      stage5_sec <= stage4_sec;
      stage5_major_low <= major_slice[0][19:4];
      stage5_major_high <= major_slice[3:1];
      stage5_minor_low <= minor_slice[0][19:4];
      stage5_minor_high <= minor_slice[3:1];
    end
  end

  // Stage 6: round to whole cells
  // The sums hold the product shifted right by four, modulo 2^28, which is
  // the 32-bit product plus 2^18 modulo 2^32 without its four low bits.
  logic [27:0] major_sum;
  logic [27:0] minor_sum;
  logic [2:0]  stage6_octant;
  logic [14:0] stage6_range;
  logic [15:0] stage6_sec;
  logic [12:0] stage6_major;
  logic [12:0] stage6_minor;

  assign major_sum = {12'd0, stage5_major_low} + {8'd0, stage5_major_high[0]}
                     + {4'd0, stage5_major_high[1], 4'd0} + {stage5_major_high[2], 8'd0}
                     + 28'd16384;
  assign minor_sum = {12'd0, stage5_minor_low} + {8'd0, stage5_minor_high[0]}
                     + {4'd0, stage5_minor_high[1], 4'd0} + {stage5_minor_high[2], 8'd0}
                     + 28'd16384;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
    end else if (advance) begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage6_octant <= stage5_octant;
      stage6_range <= stage5_range;
      stage6_sec <= stage5_sec;
      stage6_major <= major_sum[27:15];
      stage6_minor <= minor_sum[27:15];
    end
  end

  // Find the start cell of the particle
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [16:0] offset_x;
  logic [16:0] offset_y;

  assign origin_x = current.bank ? config_bank1.origin_x : config_bank0.origin_x;
  assign origin_y = current.bank ? config_bank1.origin_y : config_bank0.origin_y;
  assign offset_x = {1'b0, current.x} - {1'b0, origin_x};
  assign offset_y = {1'b0, current.y} - {1'b0, origin_y};

  // Assemble the launch word
  launch_t launch_word;

  always_comb begin
    launch_word.ctx = current.ctx;
    launch_word.bank = current.bank;
    launch_word.outside = (offset_x[16:13] != 4'd0) | (offset_y[16:13] != 4'd0);
    launch_word.x_neg = stage6_octant[2] ^ stage6_octant[1];
    launch_word.y_neg = stage6_octant[2];
    launch_word.y_major = stage6_octant[1] ^ stage6_octant[0];
    launch_word.sx = offset_x[12:4];
    launch_word.sy = offset_y[12:4];
    launch_word.n = stage6_major;
    launch_word.m = (stage6_minor > stage6_major) ? stage6_major : stage6_minor;
    launch_word.z = {1'b0, stage6_range};
    launch_word.sec = stage6_sec;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_full <= 1'b0;
    end else if (advance) begin
      launch_full <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      launch <= launch_word;
    end
  end

  // Pick the lowest idle marcher
  // The marcher being launched still shows idle in this cycle, so it is
  // masked out before the lowest idle marcher is picked for the next beam.
  logic [MARCHERS-1:0] free;
  logic [MARCHERS-1:0] choice;
  logic                launch_pending;

  assign free = marcher_idle & ~launch_valid;
  assign choice = free & (~free + 1'b1);
  assign launch_pending = advance ? stage6_valid : launch_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= launch_pending ? choice : '0;
    end
  end

endmodule
