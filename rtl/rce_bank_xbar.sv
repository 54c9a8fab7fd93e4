// Marcher-to-bank crossbar

module rce_bank_xbar #(
  parameter int MARCHERS = 8
) (
  input  logic                       clk,
  input  logic                       reset,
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

  // The tile writer is the last requester of every bank
  localparam int REQUESTERS = MARCHERS + 1;
  localparam int WRITER = MARCHERS;

  // Fetches in flight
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

  // Sort requests by bank
  logic [7:0][REQUESTERS-1:0] request;
  logic [7:0][REQUESTERS-1:0] grant;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int m = 0; m < MARCHERS; m++) begin
        request[b][m] = fetch_req[m] & ~in_flight[m] & (fetch_bank[m] == 3'(b));
      end
      request[b][WRITER] = write_req & (write_bank == 3'(b));
    end
  end

  // Arbitrate each bank
  logic [7:0] read_returning;
  logic [7:0][127:0] bank_out;

  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    logic [REQUESTERS-1:0] last_grant;
    logic [REQUESTERS-1:0] after_last;
    logic [REQUESTERS-1:0] preferred;
    logic [7:0]            address;

    // Rotate priority to the requesters after the last one granted
    assign after_last = ~(last_grant | (last_grant - 1'b1));

    assign preferred = request[b] & after_last;
    assign grant[b] = preferred != '0 ? preferred & (~preferred + 1'b1)
                                      : request[b] & (~request[b] + 1'b1);

    // Select the granted address
    always_comb begin
      address = write_addr & {8{grant[b][WRITER]}};
      for (int m = 0; m < MARCHERS; m++) begin
        address = address | (fetch_addr[m] & {8{grant[b][m]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        last_grant <= '0;
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        read_returning[b] <= 1'b0;
      end else begin
        if (request[b] != '0) begin
          last_grant <= grant[b];
        end
        bank_ce[b] <= request[b] != '0;
        bank_we[b] <= grant[b][WRITER];
        read_returning[b] <= bank_ce[b] & ~bank_we[b];
      end
    end

    // Capture read data in the only cycle in which it is valid
    always_ff @(posedge clk) begin
      bank_addr[b] <= address;
      if (read_returning[b]) begin
        bank_out[b] <= bank_rdata[b];
      end
    end
  end

  // Collect grants per requester
  always_comb begin
    granted = '0;
    write_grant = 1'b0;
    for (int b = 0; b < 8; b++) begin
      granted = granted | grant[b][MARCHERS-1:0];
      write_grant = write_grant | grant[b][WRITER];
    end
  end

  // Share one write-data register
  // It loads every cycle, because only a granted write reaches a bank.
  always_ff @(posedge clk) begin
    bank_wdata <= write_data;
  end

  // Return each fetch to its marcher
  // The select is one-hot and zero between fills, so the return wires only
  // toggle for a fill.
  logic [MARCHERS-1:0][7:0] fill_select;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MARCHERS; m++) begin
      for (int b = 0; b < 8; b++) begin
        fill_select[m][b] <= reading[m] & (fetch_bank[m] == 3'(b));
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MARCHERS; m++) begin
      fill_data[m] = '0;
      for (int b = 0; b < 8; b++) begin
        fill_data[m] = fill_data[m] | (bank_out[b] & {128{fill_select[m][b]}});
      end
    end
  end

endmodule
