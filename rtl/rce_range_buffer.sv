// Range scan buffers

module rce_range_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        range_valid,
  input  logic [63:0] range_data,
  output logic        range_ready,
  input  logic        scan_swap,
  input  logic [1:0]  buffer_in_use,
  output logic        front_buffer,
  output logic [9:0]  front_beams,
  output logic        back_complete,
  output logic [9:0]  back_beams,
  input  logic        beam_rd_en,
  input  logic        beam_rd_buffer,
  input  logic [7:0]  beam_rd_addr,
  output logic [63:0] beam_rd_data
);

  // Port word capture
  logic        range_transfer;
  logic        transfer_ends;
  logic [7:0]  load_address;
  logic        word_valid;
  logic        word_ends;
  logic [7:0]  word_address;
  logic [63:0] word_data;

  // The port is refused in every cycle of reset, the first included
  logic range_accept;

  assign range_ready = range_accept && !reset;
  assign range_transfer = range_valid && range_ready;
  assign transfer_ends = range_data[31] || range_data[63] || (load_address == 8'hFF);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      load_address <= 8'd0;
    end else begin
      word_valid <= range_transfer;
      if (range_transfer) begin
        load_address <= transfer_ends ? 8'd0 : load_address + 8'd1;
      end
    end
  end

  // Load the word register every cycle, since it is read only with
  // word_valid. An enable here would put the port's valid on 64 loads.
  always_ff @(posedge clk) begin
    word_data <= range_data;
    word_address <= load_address;
    word_ends <= transfer_ends;
  end

  // Scan state
  always_ff @(posedge clk) begin
    if (reset) begin
      front_buffer <= 1'b0;
      front_beams <= 10'd0;
      back_complete <= 1'b0;
    end else if (scan_swap) begin
      front_buffer <= !front_buffer;
      front_beams <= back_beams;
      back_complete <= 1'b0;
    end else if (word_valid && word_ends) begin
      back_complete <= 1'b1;
    end
  end

  // A scan ends on beam 2k (2k + 1 beams) or on beam 2k + 1 (2k + 2 beams)
  always_ff @(posedge clk) begin
    if (word_valid && word_ends) begin
      back_beams <= {1'b0, word_address, !word_data[31]} + 10'd1;
    end
  end

  // Drop ready in the cycle after the word that completes the scan, before
  // the completion itself is registered.
  always_ff @(posedge clk) begin
    if (reset) begin
      range_accept <= 1'b0;
    end else begin
      range_accept <= !(range_transfer && transfer_ends) && !(word_valid && word_ends) &&
                     !back_complete && !buffer_in_use[!front_buffer];
    end
  end

  // Buffer SRAMs
  // A load and a beam read never meet on one SRAM, because the back buffer
  // is loaded only while no particle uses it.
  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic        read_buffer;

  assign write0 = word_valid && front_buffer;
  assign write1 = word_valid && !front_buffer;
  assign read0 = beam_rd_en && !beam_rd_buffer;
  assign read1 = beam_rd_en && beam_rd_buffer;

  rce_sram_256x64 u_sram0 (
    .clk   (clk),
    .ce    (write0 || read0),
    .we    (write0),
    .addr  (write0 ? word_address : beam_rd_addr),
    .wdata (word_data),
    .rdata (rdata0)
  );

  rce_sram_256x64 u_sram1 (
    .clk   (clk),
    .ce    (write1 || read1),
    .we    (write1),
    .addr  (write1 ? word_address : beam_rd_addr),
    .wdata (word_data),
    .rdata (rdata1)
  );

  always_ff @(posedge clk) begin
    if (beam_rd_en) begin
      read_buffer <= beam_rd_buffer;
    end
  end

  assign beam_rd_data = read_buffer ? rdata1 : rdata0;

endmodule
