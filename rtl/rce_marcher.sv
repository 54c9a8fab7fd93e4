// Ray marcher

module rce_marcher
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         launch_valid,
  input  launch_t      launch,
  output logic         idle,
  output logic         fetch_req,
  output logic [2:0]   fetch_bank,
  output logic [7:0]   fetch_addr,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         result_valid,
  output result_t      result,
  input  logic         result_ack
);

  // Locate a tile's bank and address
  function automatic logic [10:0] tile_location(logic [4:0] tile_x, logic [5:0] tile_y);
    logic [2:0] bank;
    bank = tile_x[2:0] + {tile_y[1:0], 1'b0} + tile_y[2:0];
    return {bank, tile_y, tile_x[4:3]};
  endfunction

  // Gate the clocks
  // The tile register has its own gate, which opens only for a fill, so it
  // needs no load enable.
  logic busy_clock;
  logic busy_enable;
  logic tile_clock;
  logic tile_enable;

  assign busy_enable = ~idle | launch_valid | reset;
  assign tile_enable = fill_valid | reset;

  rce_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (busy_enable),
    .test_enable (test_mode),
    .gated_clk   (busy_clock)
  );

  rce_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_enable),
    .test_enable (test_mode),
    .gated_clk   (tile_clock)
  );

  // Hold the beam
  // The cell under test is (x, y). Bit 9 of either coordinate marks a cell
  // one step outside the window. The error term is held as D - 1, so that
  // the minor step (D > 0) is its sign bit alone.
  logic         stepping;
  logic [1:0]   ctx;
  logic         config_bank;
  logic [15:0]  measured_range;
  logic [15:0]  secant;
  logic         x_neg;
  logic         y_neg;
  logic         y_major;
  logic [9:0]   x;
  logic [9:0]   y;
  logic [14:0]  error;
  logic [12:0]  slope;
  logic [13:0]  difference;
  logic [12:0]  count;
  logic [12:0]  remaining;
  logic         hit;
  logic [127:0] tile;

  // Prepare the error term
  logic [14:0] error_start;
  logic [13:0] difference_start;

  assign error_start = {1'b0, launch.m, 1'b0} + ~{2'b0, launch.n};
  assign difference_start = {1'b0, launch.m} - {1'b0, launch.n};

  // Step to the next cell
  logic        minor_step;
  logic        x_moves;
  logic        y_moves;
  logic [9:0]  next_x;
  logic [9:0]  next_y;
  logic [14:0] next_error;

  assign minor_step = ~error[14];
  assign x_moves = ~y_major | minor_step;
  assign y_moves = y_major | minor_step;
  assign next_x = x_moves ? x + {{9{x_neg}}, 1'b1} : x;
  assign next_y = y_moves ? y + {{9{y_neg}}, 1'b1} : y;
  assign next_error = error + (minor_step ? {difference, 1'b0} : {1'b0, slope, 1'b0});

  // Check the next cell against the window and the held tile
  logic x_crosses;
  logic y_crosses;
  logic leaves_tile;
  logic next_outside;

  assign x_crosses = x_neg ? x[3:0] == 4'd0 : x[3:0] == 4'd15;
  assign y_crosses = y_neg ? y[2:0] == 3'd0 : y[2:0] == 3'd7;
  assign leaves_tile = (x_moves & x_crosses) | (y_moves & y_crosses);
  assign next_outside = next_x[9] | next_y[9];

  // Test the current cell
  logic outside;
  logic occupied;
  logic last;
  logic stop;

  assign outside = x[9] | y[9];
  assign occupied = tile[{y[2:0], x[3:0]}];
  assign last = remaining == 13'd0;
  assign stop = outside | occupied | last;

  // Sequence a beam
  // A next cell outside the window is stepped into without a fetch and ends
  // the beam in the following cycle.
  always_ff @(posedge busy_clock) begin
    if (reset) begin
      idle <= 1'b1;
      fetch_req <= 1'b0;
      stepping <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (launch_valid) begin
        idle <= 1'b0;
        fetch_req <= ~launch.outside;
        result_valid <= launch.outside;
      end
      if (fill_valid) begin
        fetch_req <= 1'b0;
        stepping <= 1'b1;
      end
      if (stepping) begin
        stepping <= ~stop & ~(leaves_tile & ~next_outside);
        fetch_req <= ~stop & leaves_tile & ~next_outside;
        result_valid <= stop;
      end
      if (result_ack) begin
        result_valid <= 1'b0;
        idle <= 1'b1;
      end
    end
  end

  // Load the beam, then advance one cell a cycle
  // The count starts at all ones, so that it reaches the index of the cell
  // under test in the cycle that tests it.
  always_ff @(posedge busy_clock) begin
    if (launch_valid) begin
      ctx <= launch.ctx;
      config_bank <= launch.bank;
      measured_range <= launch.z;
      secant <= launch.sec;
      x_neg <= launch.x_neg;
      y_neg <= launch.y_neg;
      y_major <= launch.y_major;
      x <= {1'b0, launch.sx};
      y <= {1'b0, launch.sy};
      error <= error_start;
      slope <= launch.m;
      difference <= difference_start;
      count <= {13{~launch.outside}};
      remaining <= launch.n;
      hit <= 1'b0;
    end
    if (stepping) begin
      x <= next_x;
      y <= next_y;
      error <= next_error;
      count <= count + 13'd1;
      remaining <= remaining - 13'd1;
      hit <= occupied & ~outside;
    end
  end

  // Address the tile to fetch
  always_ff @(posedge busy_clock) begin
    if (launch_valid) begin
      {fetch_bank, fetch_addr} <= tile_location(launch.sx[8:4], launch.sy[8:3]);
    end
    if (stepping & leaves_tile) begin
      {fetch_bank, fetch_addr} <= tile_location(next_x[8:4], next_y[8:3]);
    end
  end

  // Hold the fetched tile
  always_ff @(posedge tile_clock) begin
    tile <= fill_data;
  end

  // Pack the result in the field order of result_t
  assign result = {ctx, config_bank, hit, count, measured_range, secant};

endmodule
