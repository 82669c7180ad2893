// Edge and toggle counts of one macro port, for the edge-count check
`timescale 1ns/1ps

module macro_port_counter #(
  parameter string PIN = "clk",
  parameter string ENABLE = "ce_in",
  parameter int ADDRESS_BITS = 1,
  parameter int DATA_BITS = 1,
  parameter int MASK_BITS = 1,
  parameter int CONTROL_BITS = 1
) (
  input logic                    pin_clock,
  input logic                    enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    data,
  input logic [MASK_BITS-1:0]    mask,
  input logic [CONTROL_BITS-1:0] control
);

  // Edges at the pin, and those without an access
  longint pin_edges = 0;
  longint idle_edges = 0;

  always @(posedge pin_clock) begin
    pin_edges++;
    if (enable !== 1'b1) begin
      idle_edges++;
    end
  end

  // The bench's clocks, reached from here
  macro_reference_counter #(
    .PIN(PIN), .ENABLE(ENABLE), .CLOCK("clk_dsp"),
    .ADDRESS_BITS(ADDRESS_BITS), .DATA_BITS(DATA_BITS), .MASK_BITS(MASK_BITS), .CONTROL_BITS(CONTROL_BITS)
  ) u_clk_dsp (
    .reference_clock(txdsp_tb.clk_dsp),
    .pin_clock, .enable, .address, .data, .mask, .control,
    .pin_edges, .idle_edges
  );

  macro_reference_counter #(
    .PIN(PIN), .ENABLE(ENABLE), .CLOCK("clk_half"),
    .ADDRESS_BITS(ADDRESS_BITS), .DATA_BITS(DATA_BITS), .MASK_BITS(MASK_BITS), .CONTROL_BITS(CONTROL_BITS)
  ) u_clk_half (
    .reference_clock(txdsp_tb.clk_half),
    .pin_clock, .enable, .address, .data, .mask, .control,
    .pin_edges, .idle_edges
  );

  macro_reference_counter #(
    .PIN(PIN), .ENABLE(ENABLE), .CLOCK("clk_rx"),
    .ADDRESS_BITS(ADDRESS_BITS), .DATA_BITS(DATA_BITS), .MASK_BITS(MASK_BITS), .CONTROL_BITS(CONTROL_BITS)
  ) u_clk_rx (
    .reference_clock(txdsp_tb.clk_rx),
    .pin_clock, .enable, .address, .data, .mask, .control,
    .pin_edges, .idle_edges
  );

endmodule
