// Four-state reset testbench

`timescale 1ns/1ps

module rce_reset_x_tb;

  localparam real RESET_NS = 80.0;
  localparam int MAX_REPORTS = 10;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_TRIG_INDEX = 8'h03;
  localparam logic [7:0] REG_TRIG_DATA0 = 8'h04;
  localparam logic [7:0] REG_CONFIG = 8'h10;
  localparam logic [7:0] REG_COMMITTED = 8'h20;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pose_valid = 1'b0;
  logic pose_ready;
  logic [63:0] pose_data = '0;
  logic score_valid;
  logic score_ready = 1'b0;
  logic [47:0] score_data;
  logic range_valid = 1'b0;
  logic range_ready;
  logic [63:0] range_data = '0;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [139:0] tile_data = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  rce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_data(score_data),
    .range_valid(range_valid),
    .range_ready(range_ready),
    .range_data(range_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks, with ring_clk slightly slow so that its edges drift across clk
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5.015 ring_clk = ~ring_clk;
  end

  // Run state
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int core_low_edges = 0;
  int ring_low_edges = 0;
  bit junk = 1'b1;
  logic [15:0] ring_words [$];
  logic [15:0] status_after_reset;

  function automatic void report(string name, string value);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("rce_reset_x_tb: %s is %s at %0.3f ns", name, value, $realtime);
  endfunction

  // Count edges in reset, so that checking starts once the reset has acted
  always @(posedge clk)
    core_low_edges = rst_n ? core_low_edges : core_low_edges + 1;

  always @(posedge ring_clk)
    ring_low_edges = ring_rst_n ? ring_low_edges : ring_low_edges + 1;

  // Check the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (core_low_edges >= 3) begin
      core_checks++;
      if ($isunknown(pose_ready))
        report("pose_ready", $sformatf("%b", pose_ready));
      if ($isunknown(score_valid))
        report("score_valid", $sformatf("%b", score_valid));
      if ($isunknown(range_ready))
        report("range_ready", $sformatf("%b", range_ready));
      if ($isunknown(tile_ready))
        report("tile_ready", $sformatf("%b", tile_ready));
      if (score_valid === 1'b1 && $isunknown(score_data))
        report("score_data", $sformatf("%h", score_data));
    end
  end

  // Check the ring outputs in the middle of every ring_clk cycle
  always @(negedge ring_clk) begin
    if (ring_low_edges >= 3) begin
      ring_checks++;
      if ($isunknown(ring_out_valid))
        report("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report("ring_out_data", $sformatf("%h", ring_out_data));
      if (ring_out_valid === 1'b1)
        ring_words.push_back(ring_out_data);
    end
  end

  // Offer random words on every input port while junk is set
  always @(posedge clk) begin
    if (junk) begin
      pose_valid <= 1'b1;
      range_valid <= 1'b1;
      tile_valid <= 1'b1;
      score_ready <= $urandom_range(0, 1);
      pose_data <= {$urandom, $urandom};
      range_data <= {$urandom, $urandom};
      tile_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge ring_clk) begin
    if (junk) begin
      ring_in_valid <= $urandom_range(0, 1);
      ring_in_data <= $urandom;
    end
  end

  // Ring access
  task automatic ring_send(logic [15:0] word);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'h0000;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    ring_send({2'd0, 6'd0, address});
    ring_send(data);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_words.delete();
    ring_send({2'd1, 6'd0, address});
    ring_send(16'h0000);
    repeat (2)
      @(posedge ring_clk);
    if (ring_words.size() != 2) begin
      report($sformatf("read of register %h", address), $sformatf("%0d ring words", ring_words.size()));
      value = 16'hxxxx;
    end else begin
      value = ring_words[1];
    end
  endtask

  task automatic wait_not_busy();
    logic [15:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      ring_read(REG_STATUS, status);
      if (status[1] === 1'b0)
        return;
    end
    report("STATUS busy", "stuck high");
  endtask

  // Core port transfers
  task automatic core_send_range(logic [63:0] word);
    @(posedge clk);
    range_valid <= 1'b1;
    range_data <= word;
    do
      @(posedge clk);
    while (range_ready !== 1'b1);
    range_valid <= 1'b0;
  endtask

  task automatic core_send_tile(logic [139:0] word);
    @(posedge clk);
    tile_valid <= 1'b1;
    tile_data <= word;
    do
      @(posedge clk);
    while (tile_ready !== 1'b1);
    tile_valid <= 1'b0;
  endtask

  task automatic core_send_pose(logic [63:0] word);
    @(posedge clk);
    pose_valid <= 1'b1;
    pose_data <= word;
    do
      @(posedge clk);
    while (pose_ready !== 1'b1);
    pose_valid <= 1'b0;
  endtask

  // Hold both resets for the minimum length with junk on every port
  task automatic reset_both();
    junk = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    junk = 1'b0;
    pose_valid = 1'b0;
    range_valid = 1'b0;
    tile_valid = 1'b0;
    score_ready = 1'b1;
    ring_in_valid = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Traffic that takes one particle through every unit
  task automatic one_particle();
    logic [15:0] value;
    logic [127:0] tile;

    // Read registers and pass frames through
    $display("rce_reset_x_tb: ring reads after release");
    repeat (4)
      @(posedge ring_clk);
    ring_read(REG_ID, value);
    $display("rce_reset_x_tb: ID reads %h", value);
    ring_read(REG_STATUS, value);
    ring_read(REG_TRIG_DATA0, value);
    ring_read(REG_COMMITTED, value);
    ring_read(8'h80, value);
    ring_send({2'd0, 6'd3, REG_CONFIG});
    ring_send(16'h1234);
    ring_send({2'd2, 6'd0, REG_STATUS});
    ring_send(16'h5678);

    // Write trig entry 0 and commit a configuration
    $display("rce_reset_x_tb: trig entry and configuration");
    ring_write(REG_TRIG_INDEX, 16'h0000);
    ring_write(REG_TRIG_DATA0, 16'h8000);
    ring_write(REG_TRIG_DATA0 + 1, 16'h0032);
    ring_write(REG_TRIG_DATA0 + 2, 16'h4000);
    ring_write(REG_TRIG_DATA0 + 3, 16'h0000);
    wait_not_busy();
    ring_write(REG_CONFIG + 2, 16'h0040);
    ring_write(REG_CONFIG + 3, 16'd2954);
    ring_write(REG_CONFIG + 4, 16'd945);
    ring_write(REG_CONFIG + 5, 16'h6000);
    ring_write(REG_CONFIG + 6, 16'h1800);
    ring_write(REG_CONFIG + 7, 16'h0800);
    ring_write(REG_CONFIG + 8, 16'h0400);
    ring_write(REG_COMMIT, 16'h0000);
    wait_not_busy();
    ring_read(REG_COMMITTED + 2, value);

    // Load the tile at cell (100, 100) with cell (103, 100) occupied, and a two-beam scan
    $display("rce_reset_x_tb: tile, scan and pose");
    tile = '0;
    tile[16 * 4 + 7] = 1'b1;
    core_send_tile({1'b0, 6'd12, 5'd6, tile});
    core_send_range({1'b1, 15'd160, 16'd20, 1'b0, 15'd48, 16'd0});
    core_send_pose({1'b1, 15'h1234, 16'h0000, 16'(100 * 16 + 8), 16'(100 * 16 + 8)});

    // Take the score
    fork
      begin
        while (score_valid !== 1'b1)
          @(posedge clk);
        $display("rce_reset_x_tb: score %h", score_data);
      end
      begin
        repeat (2000)
          @(posedge clk);
        report("score_valid", "never high");
      end
    join_any
    disable fork;
    repeat (20)
      @(posedge clk);
  endtask

  // Watchdog
  initial begin
    #50000;
    report("simulation", "stopped by the watchdog");
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

  initial begin
    $display("rce_reset_x_tb: both resets held for %0.1f ns from power-up", RESET_NS);
    reset_both();
    $display("rce_reset_x_tb: resets released at %0.3f ns", $realtime);
    one_particle();

    // Apply each reset alone after traffic
    $display("rce_reset_x_tb: core reset alone");
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk);
    $display("rce_reset_x_tb: ring reset alone");
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    repeat (6)
      @(posedge ring_clk);
    ring_read(REG_STATUS, status_after_reset);
    $display("rce_reset_x_tb: STATUS reads %h after the ring reset", status_after_reset);

    $display("rce_reset_x_tb: %0d core cycles and %0d ring cycles checked", core_checks, ring_checks);
    if (errors == 0 && core_checks > 0 && ring_checks > 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown values or faults", errors);
    $finish;
  end

endmodule
