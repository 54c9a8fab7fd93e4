// Satinwood-RCE top level

module rce
  import rce_pkg::*;
#(
  parameter int MARCHERS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pose_valid,
  input  logic [63:0]  pose_data,
  output logic         pose_ready,
  output logic         score_valid,
  input  logic         score_ready,
  output logic [47:0]  score_data,
  input  logic         range_valid,
  input  logic [63:0]  range_data,
  output logic         range_ready,
  input  logic         tile_valid,
  input  logic [139:0] tile_data,
  output logic         tile_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Domain resets
  logic reset;
  logic ring_reset;

  rce_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  rce_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_reset)
  );

  // Register ring and configuration
  logic        config_request;
  logic        trig_request;
  config_t     committed_set;
  logic [7:0]  trig_index;
  logic [63:0] trig_word;
  logic        core_ack;
  logic        core_ready;

  rce_ring_node u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .config_request (config_request),
    .trig_request   (trig_request),
    .committed_set  (committed_set),
    .trig_index     (trig_index),
    .trig_word      (trig_word),
    .core_ack       (core_ack),
    .core_ready     (core_ready)
  );

  logic [1:0]  bank_in_use;
  logic        particles_in_flight;
  logic        current_bank;
  config_t     config_bank0;
  config_t     config_bank1;
  logic        trig_pending;
  logic        trig_wr_en;
  logic [7:0]  trig_wr_index;
  logic [63:0] trig_wr_data;

  rce_config_sync u_config_sync (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .config_request      (config_request),
    .trig_request        (trig_request),
    .committed_set       (committed_set),
    .trig_index          (trig_index),
    .trig_word           (trig_word),
    .core_ack            (core_ack),
    .core_ready          (core_ready),
    .bank_in_use         (bank_in_use),
    .particles_in_flight (particles_in_flight),
    .current_bank        (current_bank),
    .config_bank0        (config_bank0),
    .config_bank1        (config_bank1),
    .trig_pending        (trig_pending),
    .trig_wr_en          (trig_wr_en),
    .trig_wr_index       (trig_wr_index),
    .trig_wr_data        (trig_wr_data)
  );

  // Poses and contexts
  logic        pose_transfer;
  logic        barrier_block;
  logic        front_buffer;
  logic [9:0]  front_beams;
  logic        back_complete;
  logic [9:0]  back_beams;
  logic        pose_start;
  logic        scan_swap;
  logic [1:0]  start_context;
  logic [9:0]  start_beams;
  logic [15:0] start_tag;
  logic        particle_valid;
  particle_t   particle;
  logic        particle_ready;
  logic        release_valid;
  logic [1:0]  release_context;
  logic [3:0]  context_taken;
  logic [1:0]  buffer_in_use;

  rce_pose_in u_pose_in (
    .clk                 (clk),
    .reset               (reset),
    .pose_valid          (pose_valid),
    .pose_data           (pose_data),
    .pose_ready          (pose_ready),
    .pose_transfer       (pose_transfer),
    .core_ready          (core_ready),
    .trig_pending        (trig_pending),
    .barrier_block       (barrier_block),
    .current_bank        (current_bank),
    .front_buffer        (front_buffer),
    .front_beams         (front_beams),
    .back_complete       (back_complete),
    .back_beams          (back_beams),
    .pose_start          (pose_start),
    .scan_swap           (scan_swap),
    .start_context       (start_context),
    .start_beams         (start_beams),
    .start_tag           (start_tag),
    .particle_valid      (particle_valid),
    .particle            (particle),
    .particle_ready      (particle_ready),
    .release_valid       (release_valid),
    .release_context     (release_context),
    .context_taken       (context_taken),
    .bank_in_use         (bank_in_use),
    .buffer_in_use       (buffer_in_use),
    .particles_in_flight (particles_in_flight)
  );

  // Scan buffers
  logic        beam_rd_en;
  logic        beam_rd_buffer;
  logic [7:0]  beam_rd_addr;
  logic [63:0] beam_rd_data;

  rce_range_buffer u_range_buffer (
    .clk            (clk),
    .reset          (reset),
    .range_valid    (range_valid),
    .range_data     (range_data),
    .range_ready    (range_ready),
    .scan_swap      (scan_swap),
    .buffer_in_use  (buffer_in_use),
    .front_buffer   (front_buffer),
    .front_beams    (front_beams),
    .back_complete  (back_complete),
    .back_beams     (back_beams),
    .beam_rd_en     (beam_rd_en),
    .beam_rd_buffer (beam_rd_buffer),
    .beam_rd_addr   (beam_rd_addr),
    .beam_rd_data   (beam_rd_data)
  );

  // Beam setup
  logic [MARCHERS-1:0] marcher_idle;
  logic [MARCHERS-1:0] launch_valid;
  launch_t             launch;

  rce_beam_setup #(
    .MARCHERS (MARCHERS)
  ) u_beam_setup (
    .clk            (clk),
    .reset          (reset),
    .particle_valid (particle_valid),
    .particle       (particle),
    .particle_ready (particle_ready),
    .beam_rd_en     (beam_rd_en),
    .beam_rd_buffer (beam_rd_buffer),
    .beam_rd_addr   (beam_rd_addr),
    .beam_rd_data   (beam_rd_data),
    .config_bank0   (config_bank0),
    .config_bank1   (config_bank1),
    .trig_wr_en     (trig_wr_en),
    .trig_wr_index  (trig_wr_index),
    .trig_wr_data   (trig_wr_data),
    .marcher_idle   (marcher_idle),
    .launch_valid   (launch_valid),
    .launch         (launch),
    .busy           ()
  );

  // Marchers
  logic [MARCHERS-1:0]        fetch_req;
  logic [MARCHERS-1:0][2:0]   fetch_bank;
  logic [MARCHERS-1:0][7:0]   fetch_addr;
  logic [MARCHERS-1:0]        fill_valid;
  logic [MARCHERS-1:0][127:0] fill_data;
  logic [MARCHERS-1:0]        result_valid;
  result_t [MARCHERS-1:0]     result;
  logic [MARCHERS-1:0]        result_ack;

  for (genvar i = 0; i < MARCHERS; i++) begin : g_marcher
    rce_marcher u_marcher (
      .clk          (clk),
      .reset        (reset),
      .test_mode    (test_mode),
      .launch_valid (launch_valid[i]),
      .launch       (launch),
      .idle         (marcher_idle[i]),
      .fetch_req    (fetch_req[i]),
      .fetch_bank   (fetch_bank[i]),
      .fetch_addr   (fetch_addr[i]),
      .fill_valid   (fill_valid[i]),
      .fill_data    (fill_data[i]),
      .result_valid (result_valid[i]),
      .result       (result[i]),
      .result_ack   (result_ack[i])
    );
  end

  // Grid banks and crossbar
  logic                   write_req;
  logic [2:0]             write_bank;
  logic [7:0]             write_addr;
  logic [127:0]           write_data;
  logic                   write_grant;
  logic [7:0]             bank_ce;
  logic [7:0]             bank_we;
  logic [7:0][7:0]        bank_addr;
  logic [127:0]           bank_wdata;
  logic [7:0][127:0]      bank_rdata;
  logic                   all_scored;

  rce_bank_xbar #(
    .MARCHERS (MARCHERS)
  ) u_bank_xbar (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .fetch_req   (fetch_req),
    .fetch_bank  (fetch_bank),
    .fetch_addr  (fetch_addr),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .write_req   (write_req),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_grant (write_grant),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata)
  );

  rce_grid_banks u_grid_banks (
    .clk           (clk),
    .reset         (reset),
    .tile_valid    (tile_valid),
    .tile_data     (tile_data),
    .tile_ready    (tile_ready),
    .pose_transfer (pose_transfer),
    .pose_start    (pose_start),
    .all_scored    (all_scored),
    .barrier_block (barrier_block),
    .write_req     (write_req),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata)
  );

  // Scoring
  logic        beam_score_valid;
  logic [1:0]  beam_score_ctx;
  logic [31:0] beam_score;

  rce_scorer #(
    .MARCHERS (MARCHERS)
  ) u_scorer (
    .clk              (clk),
    .reset            (reset),
    .result_valid     (result_valid),
    .result           (result),
    .result_ack       (result_ack),
    .config_bank0     (config_bank0),
    .config_bank1     (config_bank1),
    .beam_score_valid (beam_score_valid),
    .beam_score_ctx   (beam_score_ctx),
    .beam_score       (beam_score)
  );

  rce_score_out u_score_out (
    .clk              (clk),
    .reset            (reset),
    .pose_start       (pose_start),
    .start_context    (start_context),
    .start_beams      (start_beams),
    .start_tag        (start_tag),
    .context_taken    (context_taken),
    .beam_score_valid (beam_score_valid),
    .beam_score_ctx   (beam_score_ctx),
    .beam_score       (beam_score),
    .score_valid      (score_valid),
    .score_ready      (score_ready),
    .score_data       (score_data),
    .release_valid    (release_valid),
    .release_context  (release_context),
    .all_scored       (all_scored)
  );

endmodule
