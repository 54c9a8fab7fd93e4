// Marcher-to-bank crossbar

module rce_bank_xbar #(
  parameter int MARCHERS = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_mode,
  input  logic [MARCHERS-1:0]        fetch_req,
  input  logic [MARCHERS-1:0][2:0]   fetch_bank,
  input  logic [MARCHERS-1:0][7:0]   fetch_addr,
  output logic [MARCHERS-1:0]        fill_valid,
  output logic [MARCHERS-1:0][127:0] fill_data,
  input  logic                       write_req,
  input  logic [2:0]                 write_bank,
  input  logic [7:0]                 write_addr,
  input  logic [127:0]               write_data,
  output logic                       write_grant,
  output logic [7:0]                 bank_ce,
  output logic [7:0]                 bank_we,
  output logic [7:0][7:0]            bank_addr,
  output logic [127:0]               bank_wdata,
  input  logic [7:0][127:0]          bank_rdata
);

  // Rank the tile writer after the marchers
  localparam int REQUESTERS = MARCHERS + 1;
  localparam int WRITER = MARCHERS;

  // Track fetches in flight
  // A granted fetch returns exactly three cycles later: bank inputs, bank
  // read, bank output register. Its marcher asks no other bank meanwhile.
  logic [MARCHERS-1:0] granted;
  logic [MARCHERS-1:0] issued;
  logic [MARCHERS-1:0] reading;
  logic [MARCHERS-1:0] in_flight;

  assign in_flight = issued | reading | fill_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      reading <= '0;
      fill_valid <= '0;
    end else begin
      issued <= granted;
      reading <= issued;
      fill_valid <= reading;
    end
  end

  // Arbitrate each bank
  logic [REQUESTERS-1:0][7:0] grant_by_requester;
  logic [MARCHERS*8-1:0]      requester_addr;
  logic [1023:0]              bank_out;
  logic [7:0]                 read_returning;

  assign requester_addr = fetch_addr;

  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    logic [REQUESTERS-1:0] bank_request;
    logic [REQUESTERS-1:0] bank_grant;
    logic [REQUESTERS-1:0] last_grant;
    logic [REQUESTERS-1:0] after_last;
    logic [REQUESTERS-1:0] preferred;
    logic [7:0]            address;

    // Sort requests by bank
    for (genvar m = 0; m < MARCHERS; m++) begin : g_request
      assign bank_request[m] = fetch_req[m] & ~in_flight[m] & (fetch_bank[m] == 3'(b));
    end
    assign bank_request[WRITER] = write_req & (write_bank == 3'(b));

    // Rotate priority to the requesters after the last one granted
    assign after_last = ~(last_grant | (last_grant - 1'b1));
    assign preferred = bank_request & after_last;
    assign bank_grant = preferred != '0 ? preferred & (~preferred + 1'b1)
                                        : bank_request & (~bank_request + 1'b1);

    for (genvar r = 0; r < REQUESTERS; r++) begin : g_grant
      assign grant_by_requester[r][b] = bank_grant[r];
    end

    // Select the granted address
    logic [7:0] writer_address;

    assign writer_address = write_addr & {8{bank_grant[WRITER]}};

    always_comb begin
      address = writer_address;
      for (int m = 0; m < MARCHERS; m++) begin
        address = address | (requester_addr[m*8 +: 8] & {8{bank_grant[m]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        last_grant <= '0;
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        read_returning[b] <= 1'b0;
      end else begin
        if (bank_request != '0) begin
          last_grant <= bank_grant;
        end
        bank_ce[b] <= bank_request != '0;
        bank_we[b] <= bank_grant[WRITER];
        read_returning[b] <= bank_ce[b] & ~bank_we[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[b] <= address;
    end

    // Capture read data in the only cycle in which it is valid
    logic         output_clock;
    logic [127:0] output_word;

    rce_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (read_returning[b] | reset),
      .test_enable (test_mode),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_word <= bank_rdata[b];
    end

    assign bank_out[b*128 +: 128] = output_word;
  end

  // Collect the grants of each requester
  for (genvar m = 0; m < MARCHERS; m++) begin : g_granted
    assign granted[m] = grant_by_requester[m] != '0;
  end

  assign write_grant = grant_by_requester[WRITER] != '0;

  // Share one write-data register
  // It loads every cycle, because only a granted write reaches a bank.
  always_ff @(posedge clk) begin
    bank_wdata <= write_data;
  end

  // Return each fetch to its marcher
  // The select is one-hot and zero between fills, so the return wires only
  // toggle for a fill.
  for (genvar m = 0; m < MARCHERS; m++) begin : g_return
    logic [7:0]   fill_select;
    logic [127:0] returned;

    always_ff @(posedge clk) begin
      fill_select <= {7'd0, reading[m]} << fetch_bank[m];
    end

    always_comb begin
      returned = '0;
      for (int b = 0; b < 8; b++) begin
        returned = returned | (bank_out[b*128 +: 128] & {128{fill_select[b]}});
      end
    end

    assign fill_data[m] = returned;
  end

endmodule
