// Pose input and particle contexts

module rce_pose_in
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        pose_valid,
  input  logic [63:0] pose_data,
  output logic        pose_ready,
  output logic        pose_transfer,
  input  logic        core_ready,
  input  logic        trig_pending,
  input  logic        barrier_block,
  input  logic        current_bank,
  input  logic        front_buffer,
  input  logic [9:0]  front_beams,
  input  logic        back_complete,
  input  logic [9:0]  back_beams,
  output logic        pose_start,
  output logic        scan_swap,
  output logic [1:0]  start_context,
  output logic [9:0]  start_beams,
  output logic [15:0] start_tag,
  output logic        particle_valid,
  output particle_t   particle,
  input  logic        particle_ready,
  input  logic        release_valid,
  input  logic [1:0]  release_context,
  output logic [3:0]  context_taken,
  output logic [1:0]  bank_in_use,
  output logic [1:0]  buffer_in_use,
  output logic        particles_in_flight
);

  // Skid buffer
  logic        head_valid;
  logic [63:0] head_word;
  logic        skid_valid;
  logic [63:0] skid_word;
  logic        skid_next;

  // The port is refused in every cycle of reset, the first included
  logic pose_accept;

  assign pose_ready = pose_accept && !reset;
  assign pose_transfer = pose_valid && pose_ready;
  assign skid_next = skid_valid ? (head_valid && !pose_start) : (pose_transfer && head_valid && !pose_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pose_accept <= 1'b0;
    end else begin
      if (!head_valid || pose_start) begin
        head_valid <= skid_valid || pose_transfer;
      end
      skid_valid <= skid_next;
      pose_accept <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pose_start) begin
      head_word <= skid_valid ? skid_word : pose_data;
    end
    if (!skid_valid) begin
      skid_word <= pose_data;
    end
  end

  // Start conditions
  logic       new_scan;
  logic [1:0] next_context;
  logic       start_buffer;

  assign new_scan = head_word[63];
  assign pose_start = head_valid && !context_taken[next_context] && core_ready && !trig_pending &&
                      !barrier_block && (!new_scan || back_complete);
  assign scan_swap = pose_start && new_scan;
  assign start_context = next_context;
  assign start_buffer = new_scan ? !front_buffer : front_buffer;
  assign start_beams = new_scan ? back_beams : front_beams;
  assign start_tag = head_word[63:48];

  // Context table
  logic [3:0] context_buffer;
  logic [3:0] context_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_context <= 2'd0;
      context_taken <= '0;
    end else begin
      if (pose_start) begin
        next_context <= next_context + 2'd1;
        context_taken[next_context] <= 1'b1;
      end
      if (release_valid) begin
        context_taken[release_context] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pose_start) begin
      context_buffer[next_context] <= start_buffer;
      context_bank[next_context] <= current_bank;
    end
  end

  assign bank_in_use[0] = |(context_taken & ~context_bank);
  assign bank_in_use[1] = |(context_taken & context_bank);
  assign buffer_in_use[0] = |(context_taken & ~context_buffer);
  assign buffer_in_use[1] = |(context_taken & context_buffer);
  assign particles_in_flight = |context_taken;

  // Particle queue to beam setup
  // Started particles wait here while setup works through an earlier one, so
  // a pose takes its context and bank without waiting for setup. A particle on
  // an empty scan is not queued, because its score is complete when it starts.
  particle_t       queue [4];
  particle_t       entry;
  logic [1:0]      queue_write;
  logic [1:0]      queue_read;
  logic [2:0]      queue_count;
  logic            queue_push;
  logic            queue_pop;

  assign queue_push = pose_start && (start_beams != 10'd0);
  assign queue_pop = particle_valid && particle_ready;
  assign particle_valid = (queue_count != 3'd0);
  assign particle = queue[queue_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_comb begin
    entry.ctx = next_context;
    entry.buffer = start_buffer;
    entry.bank = current_bank;
    entry.beams = start_beams;
    entry.heading = head_word[47:32];
    entry.y = head_word[31:16];
    entry.x = head_word[15:0];
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= entry;
    end
  end

endmodule
