// Configuration transfer into the core

module rce_config_sync
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        config_request,
  input  logic        trig_request,
  input  config_t     committed_set,
  input  logic [7:0]  trig_index,
  input  logic [63:0] trig_word,
  output logic        core_ack,
  output logic        core_ready,
  input  logic [1:0]  bank_in_use,
  input  logic        particles_in_flight,
  output logic        current_bank,
  output config_t     config_bank0,
  output config_t     config_bank1,
  output logic        trig_pending,
  output logic        trig_wr_en,
  output logic [7:0]  trig_wr_index,
  output logic [63:0] trig_wr_data
);

  // Request synchronizers
  logic config_request_sync;
  logic trig_request_sync;

  rce_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  rce_sync u_trig_request_sync (
    .clk (clk),
    .d   (trig_request),
    .q   (trig_request_sync)
  );

  // Apply conditions
  logic apply_config;
  logic apply_trig;
  logic write_bank0;
  logic write_bank1;

  assign apply_config = config_request_sync && !core_ack && !bank_in_use[!current_bank];
  assign apply_trig = trig_request_sync && !core_ack && !particles_in_flight;
  assign write_bank0 = apply_config && current_bank;
  assign write_bank1 = apply_config && !current_bank;
  assign trig_pending = (trig_request_sync && !core_ack) || trig_wr_en;

  // Handshake and bank state
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ack <= 1'b0;
      core_ready <= 1'b0;
      current_bank <= 1'b0;
      trig_wr_en <= 1'b0;
    end else begin
      if (!config_request_sync && !trig_request_sync) begin
        core_ack <= 1'b0;
      end else if (apply_config || apply_trig) begin
        core_ack <= 1'b1;
      end
      if (apply_config) begin
        core_ready <= 1'b1;
        current_bank <= !current_bank;
      end
      trig_wr_en <= apply_trig;
    end
  end

  // Gated bank registers
  logic bank0_clk;
  logic bank1_clk;
  logic trig_clk;

  rce_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (write_bank0 || reset),
    .test_enable (test_mode),
    .gated_clk   (bank0_clk)
  );

  rce_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (write_bank1 || reset),
    .test_enable (test_mode),
    .gated_clk   (bank1_clk)
  );

  rce_clock_gate u_trig_gate (
    .clk         (clk),
    .enable      (apply_trig || reset),
    .test_enable (test_mode),
    .gated_clk   (trig_clk)
  );

  // The committed set is held by the ring until the acknowledge, so it is
  // stable whenever a synchronized request opens these gates.
  always_ff @(posedge bank0_clk) begin
    if (reset) begin
      config_bank0 <= '0;
    end else begin
      config_bank0 <= committed_set;
    end
  end

  always_ff @(posedge bank1_clk) begin
    if (reset) begin
      config_bank1 <= '0;
    end else begin
      config_bank1 <= committed_set;
    end
  end

  always_ff @(posedge trig_clk) begin
    trig_wr_index <= trig_index;
    trig_wr_data <= trig_word;
  end

endmodule
