// Scan shift testbench

`timescale 1ns / 1ps

module rce_scan_tb;

  localparam int Chains = 16;
  localparam int PatternBits = 64;
  localparam int MaxLength = 2048;
  localparam int MaxCycles = MaxLength + PatternBits;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Hold the design in shift mode with every reset released
  rce dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pose_valid    (1'b0),
    .pose_data     (64'd0),
    .pose_ready    (),
    .range_valid   (1'b0),
    .range_data    (64'd0),
    .range_ready   (),
    .tile_valid    (1'b0),
    .tile_data     (140'd0),
    .tile_ready    (),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .score_ready   (1'b1),
    .score_valid   (),
    .score_data    ()
  );

  // Shift clock of 100 MHz on both domains
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int length [Chains];
  logic stimulus [Chains][MaxCycles + 2];
  logic observed [Chains][MaxCycles + 1];
  int cycles;
  int failures;

  // Read the chain lengths that the driver wrote
  task automatic read_lengths();
    string file_name;
    int file;
    int index;
    int value;
    int seen;
    if (!$value$plusargs("chain_lengths=%s", file_name)) begin
      $display("scan_tb: no +chain_lengths file given");
      $display("SCAN-SHIFT NOT RUN");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_tb: cannot open %s", file_name);
      $display("SCAN-SHIFT NOT RUN");
      $finish;
    end
    for (int chain = 0; chain < Chains; chain++)
      length[chain] = 0;
    seen = 0;
    while ($fscanf(file, "%d %d", index, value) == 2) begin
      if (index < 0 || index >= Chains || value < 1 || value > MaxLength || length[index] != 0) begin
        $display("scan_tb: bad line for chain %0d with length %0d", index, value);
        $display("SCAN-SHIFT NOT RUN");
        $finish;
      end
      length[index] = value;
      seen++;
    end
    $fclose(file);
    if (seen != Chains) begin
      $display("scan_tb: %s gives %0d chains, the design has %0d", file_name, seen, Chains);
      $display("SCAN-SHIFT NOT RUN");
      $finish;
    end
  endtask

  // Fill each chain with its own pseudo-random stream
  task automatic make_stimulus();
    logic [31:0] state;
    for (int chain = 0; chain < Chains; chain++) begin
      state = 32'h1357_9bdf ^ (chain * 32'h0101_0101);
      for (int cycle = 0; cycle <= MaxCycles + 1; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        stimulus[chain][cycle] = state[0];
      end
    end
  endtask

  // Count the stages that reproduce the stream, starting at the longest
  function automatic int measured_length(int chain, int parity);
    bit match;
    for (int delay = cycles; delay >= 1; delay--) begin
      match = 1'b1;
      for (int cycle = delay; cycle <= cycles; cycle++)
        if (observed[chain][cycle] !== (stimulus[chain][cycle - delay + 1] ^ parity[0]))
          match = 1'b0;
      if (match && cycles - delay + 1 >= PatternBits)
        return delay;
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int parity;
    int errors;
    int first_error;
    int found_even;
    int found_odd;
    read_lengths();
    make_stimulus();
    longest = 0;
    for (int chain = 0; chain < Chains; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    cycles = longest + PatternBits;
    $display("scan_tb: shifting %0d cycles through %0d chains, longest %0d", cycles, Chains, longest);

    // Drive at the falling edge and sample after the rising edge
    for (int chain = 0; chain < Chains; chain++)
      scan_in[chain] = stimulus[chain][1];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle + 1];
      end
      if (cycle % 100 == 0)
        $display("scan_tb: cycle %0d", cycle);
    end

    // Each scan_out must give the stream after exactly its length, inverted once per flop
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      parity = length[chain] % 2;
      errors = 0;
      first_error = 0;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        if (observed[chain][cycle] !== (stimulus[chain][cycle - length[chain] + 1] ^ parity[0])) begin
          if (errors == 0)
            first_error = cycle;
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan_tb: chain %0d passed, %0d flops, %0d bits checked", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        found_even = measured_length(chain, 0);
        found_odd = measured_length(chain, 1);
        failures++;
        $display("scan_tb: chain %0d FAILED, %0d of %0d bits wrong from cycle %0d", chain, errors,
                 cycles - length[chain] + 1, first_error);
        $display("scan_tb: chain %0d expected %0d flops, the stream appears after %0d (even inversions) or %0d (odd), 0 meaning never",
                 chain, length[chain], found_even, found_odd);
      end
    end

    if (failures == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL %0d of %0d chains", failures, Chains);
    $finish;
  end

endmodule
