// Register ring node

module rce_ring_node
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        config_request,
  output logic        trig_request,
  output config_t     committed_set,
  output logic [7:0]  trig_index,
  output logic [63:0] trig_word,
  input  logic        core_ack,
  input  logic        core_ready
);

  localparam logic [1:0] CommandRead = 2'd1;
  localparam logic [1:0] CommandResponse = 2'd2;
  localparam logic [15:0] BlockId = 16'h5243;

  localparam logic [7:0] AddressId = 8'h00;
  localparam logic [7:0] AddressStatus = 8'h01;
  localparam logic [7:0] AddressCommit = 8'h02;
  localparam logic [7:0] AddressTrigIndex = 8'h03;
  localparam logic [7:0] AddressTrigData3 = 8'h07;

  // Core handshake synchronizers
  logic ack_sync;
  logic ready_sync;

  rce_sync u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  rce_sync u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Frame tracking
  logic       expect_data;
  logic       frame_passes;
  logic       frame_read;
  logic [7:0] frame_address;

  logic [1:0] in_command;
  logic [5:0] in_hops;
  logic       in_passes;

  assign in_command = ring_in_data[15:14];
  assign in_hops = ring_in_data[13:8];
  assign in_passes = in_command[1] || (in_hops != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_data <= 1'b0;
    end else if (ring_in_valid) begin
      expect_data <= !expect_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && !expect_data) begin
      frame_passes <= in_passes;
      frame_read <= (in_command == CommandRead);
      frame_address <= ring_in_data[7:0];
    end
  end

  // Register storage
  logic [7:0]       trig_index_staged;
  logic [3:0][15:0] trig_data_staged;
  logic [8:0][15:0] config_staged;
  logic [8:0][15:0] config_committed;
  logic             busy;
  logic             committed;
  logic             refused;
  logic             send_trig;

  // Decode local writes
  logic       local_write;
  logic       config_address;
  logic [3:0] config_index;
  logic       trig_data_address;

  assign local_write = ring_in_valid && expect_data && !frame_passes && !frame_read;
  assign config_index = frame_address[3:0];
  assign config_address = (frame_address[7:4] == 4'h1) && (config_index <= 4'd8);
  assign trig_data_address = (frame_address[7:2] == 6'b000001);

  logic commit_write;
  logic trig_write;
  logic accept_commit;
  logic accept_trig;
  logic resend;

  assign commit_write = local_write && (frame_address == AddressCommit);
  assign trig_write = local_write && (frame_address == AddressTrigData3);
  assign accept_commit = commit_write && !busy;
  assign accept_trig = trig_write && !busy;

  // The core lost its banks in its own reset, so the last committed set is
  // sent again. Waiting for the acknowledge to fall first keeps the lagging
  // core-ready bit from starting a second copy after a normal commit.
  assign resend = committed && !ready_sync && !busy && !ack_sync && !local_write;

  // Staged registers
  always_ff @(posedge clk) begin
    if (reset) begin
      trig_index_staged <= '0;
      trig_data_staged <= '0;
      config_staged <= '0;
    end else if (local_write) begin
      if (frame_address == AddressTrigIndex) begin
        trig_index_staged <= ring_in_data[7:0];
      end
      if (trig_data_address && (frame_address != AddressTrigData3 || !busy)) begin
        trig_data_staged[frame_address[1:0]] <= ring_in_data;
      end
      if (config_address) begin
        config_staged[config_index] <= ring_in_data;
      end
    end
  end

  // Held sets for the core
  always_ff @(posedge clk) begin
    if (accept_commit) begin
      config_committed <= config_staged;
    end
    if (accept_trig) begin
      trig_index <= trig_index_staged;
      trig_word <= {ring_in_data, trig_data_staged[2], trig_data_staged[1], trig_data_staged[0]};
    end
  end

  // Committed set in register order
  assign committed_set = {
    config_committed[0],
    config_committed[1],
    config_committed[2],
    config_committed[3],
    config_committed[4],
    config_committed[5],
    config_committed[6],
    config_committed[7],
    config_committed[8]
  };

  // Status bits
  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (accept_commit) begin
        committed <= 1'b1;
      end
      if ((commit_write || trig_write) && busy) begin
        refused <= 1'b1;
      end else if (local_write && frame_address == AddressStatus) begin
        refused <= 1'b0;
      end
    end
  end

  // Four-phase handshake with the core
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      send_trig <= 1'b0;
      config_request <= 1'b0;
      trig_request <= 1'b0;
    end else begin
      if (accept_commit || resend) begin
        busy <= 1'b1;
        send_trig <= 1'b0;
      end else if (accept_trig) begin
        busy <= 1'b1;
        send_trig <= 1'b1;
      end

      if (config_request || trig_request) begin
        if (ack_sync) begin
          busy <= 1'b0;
          config_request <= 1'b0;
          trig_request <= 1'b0;
        end
      end else if (busy && !ack_sync) begin
        config_request <= !send_trig;
        trig_request <= send_trig;
      end
    end
  end

  // Read mux
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (frame_address == AddressId) begin
      read_value = BlockId;
    end else if (frame_address == AddressStatus) begin
      read_value = {12'd0, refused, committed, busy, ready_sync};
    end else if (frame_address == AddressTrigIndex) begin
      read_value = {8'd0, trig_index_staged};
    end else if (trig_data_address) begin
      read_value = trig_data_staged[frame_address[1:0]];
    end else if (config_address) begin
      read_value = config_staged[config_index];
    end else if (frame_address[7:4] == 4'h2 && config_index <= 4'd8 && committed) begin
      read_value = config_committed[config_index];
    end
  end

  // Ring output
  logic        out_valid;
  logic [15:0] out_data;

  always_comb begin
    out_valid = 1'b0;
    out_data = ring_in_data;
    if (!expect_data) begin
      if (in_command[1]) begin
        out_valid = 1'b1;
      end else if (in_hops != 6'd0) begin
        out_valid = 1'b1;
        out_data = {in_command, in_hops - 6'd1, ring_in_data[7:0]};
      end else if (in_command == CommandRead) begin
        out_valid = 1'b1;
        out_data = {CommandResponse, in_hops, ring_in_data[7:0]};
      end
    end else if (frame_passes) begin
      out_valid = 1'b1;
    end else if (frame_read) begin
      out_valid = 1'b1;
      out_data = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid && out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      ring_out_data <= out_data;
    end
  end

endmodule
