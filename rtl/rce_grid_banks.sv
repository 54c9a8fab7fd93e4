// Grid banks and tile-write port

module rce_grid_banks (
  input  logic                clk,
  input  logic                reset,
  input  logic                tile_valid,
  input  logic [139:0]        tile_data,
  output logic                tile_ready,
  input  logic                pose_transfer,
  input  logic                pose_start,
  input  logic                all_scored,
  output logic                barrier_block,
  output logic                write_req,
  output logic [2:0]          write_bank,
  output logic [7:0]          write_addr,
  output logic [127:0]        write_data,
  input  logic                write_grant,
  input  logic [7:0]          bank_ce,
  input  logic [7:0]          bank_we,
  input  logic [7:0][7:0]     bank_addr,
  input  logic [127:0]        bank_wdata,
  output logic [7:0][127:0]   bank_rdata
);

  // Place the bank macros
  for (genvar i = 0; i < 8; i++) begin : g_bank
    rce_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[i]),
      .we    (bank_we[i]),
      .addr  (bank_addr[i]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[i])
    );
  end

  // Count poses
  // The counts wrap. They stay correct while fewer than eight poses are
  // transferred but not yet started.
  logic [2:0] poses_transferred;
  logic [2:0] poses_started;
  logic [2:0] transferred_next;

  assign transferred_next = poses_transferred + 3'(pose_transfer);

  always_ff @(posedge clk) begin
    if (reset) begin
      poses_transferred <= '0;
      poses_started <= '0;
    end else begin
      poses_transferred <= transferred_next;
      poses_started <= poses_started + 3'(pose_start);
    end
  end

  // Register the arriving word
  // The word register loads every cycle and is read only with its valid
  // bit, so the port's valid is no load enable and the bank is decoded a
  // cycle after the port.
  logic         push;
  logic         arrival_valid;
  logic [139:0] arrival_word;
  logic [2:0]   arrival_snapshot;
  logic         tile_accept;

  assign tile_ready = tile_accept & ~reset;
  assign push = tile_valid & tile_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    arrival_word <= tile_data;
    arrival_snapshot <= transferred_next;
  end

  // Decode the tile index
  logic [4:0] tile_x;
  logic [5:0] tile_y;
  logic [2:0] tile_bank;
  logic [7:0] tile_address;

  assign tile_x = arrival_word[132:128];
  assign tile_y = arrival_word[138:133];
  assign tile_bank = tile_x[2:0] + {tile_y[1:0], 1'b0} + tile_y[2:0];
  assign tile_address = {tile_y, tile_x[4:3]};

  // Buffer two tile words
  // The arriving word and the two slots together never hold more than two
  // words, so an arriving word always finds a free slot.
  logic              pop;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        slot_valid;
  logic [1:0]        slot_valid_next;
  logic              held_next;
  logic              slot_barrier [2];
  logic [2:0]        slot_bank [2];
  logic [7:0]        slot_address [2];
  logic [2:0]        slot_snapshot [2];
  logic [127:0]      slot_data [2];

  assign pop = write_grant;

  always_comb begin
    slot_valid_next = slot_valid;
    if (arrival_valid) begin
      slot_valid_next[write_slot] = 1'b1;
    end
    if (pop) begin
      slot_valid_next[read_slot] = 1'b0;
    end
  end

  assign held_next = (slot_valid_next == 2'b11) | (push & (slot_valid_next != 2'b00));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      tile_accept <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ arrival_valid;
      read_slot <= read_slot ^ pop;
      tile_accept <= ~held_next;
    end
  end

  // Store a word with the count of poses transferred up to its own cycle
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      slot_barrier[write_slot] <= arrival_word[139];
      slot_bank[write_slot] <= tile_bank;
      slot_address[write_slot] <= tile_address;
      slot_snapshot[write_slot] <= arrival_snapshot;
      slot_data[write_slot] <= arrival_word[127:0];
    end
  end

  // Hold back poses behind a buffered barrier
  always_comb begin
    barrier_block = arrival_valid & arrival_word[139] & (arrival_snapshot == poses_started);
    for (int i = 0; i < 2; i++) begin
      barrier_block = barrier_block
                    | (slot_valid[i] & slot_barrier[i] & (slot_snapshot[i] == poses_started));
    end
  end

  // Release a barrier word once its earlier poses are scored
  // The release is registered to keep all_scored off the arbitration path.
  // It stays true while the word waits, because no pose can start then.
  logic barrier_released;

  always_ff @(posedge clk) begin
    if (reset) begin
      barrier_released <= 1'b0;
    end else begin
      barrier_released <= slot_valid[read_slot] & ~pop & all_scored
                        & (slot_snapshot[read_slot] == poses_started);
    end
  end

  // Request the head word's bank
  assign write_req = slot_valid[read_slot] & (~slot_barrier[read_slot] | barrier_released);
  assign write_bank = slot_bank[read_slot];
  assign write_addr = slot_address[read_slot];
  assign write_data = slot_data[read_slot];

endmodule
