// Edge counts of one clock-gate cell, bound into every ICG cell of the kit
`timescale 1ns/1ps

// The enable is sampled at each rising clock edge, before any register
// behind that edge changes. Whether the gated clock rose in the same time
// step is judged at the falling clock edge, since the two rising edges may
// come in either order within one step.
module clock_gate_counter (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  longint clock_edges = 0;
  longint enabled_edges = 0;
  longint gated_edges = 0;
  longint matched = 0;
  longint test_edges = 0;
  longint scan_edges = 0;

  // Gated clock
  realtime gated_time = -1.0;

  always @(posedge gated_clock) begin
    gated_edges++;
    gated_time = $realtime;
  end

  // Clock edge
  realtime edge_time = -1.0;
  logic    edge_enable = 1'b0;
  logic    pending = 1'b0;

  always @(posedge clock) begin
    clock_edges++;
    if (enable === 1'b1) begin
      enabled_edges++;
    end
    if (test_enable !== 1'b0) begin
      test_edges++;
    end
    if (txdsp_tb.scan_en !== 1'b0) begin
      scan_edges++;
    end
    edge_time = $realtime;
    edge_enable = (enable === 1'b1);
    pending = 1'b1;
  end

  task automatic judge_edge();
    if (pending) begin
      if (edge_enable && gated_time == edge_time) begin
        matched++;
      end
      pending = 1'b0;
    end
  endtask

  always @(negedge clock) begin
    judge_edge();
  end

  // The bench's clocks, so that the gate's clock can be named
  longint dsp_edges = 0;
  longint half_edges = 0;
  longint rx_edges = 0;
  longint apb_edges = 0;

  always @(posedge txdsp_tb.clk_dsp) dsp_edges++;
  always @(posedge txdsp_tb.clk_half) half_edges++;
  always @(posedge txdsp_tb.clk_rx) rx_edges++;
  always @(posedge txdsp_tb.clk_apb) apb_edges++;

  final begin
    judge_edge();
    $display("CLOCK_GATE %m clock_edges=%0d enabled_edges=%0d gated_edges=%0d matched=%0d test_edges=%0d scan_edges=%0d clk_dsp=%0d clk_half=%0d clk_rx=%0d clk_apb=%0d",
             clock_edges, enabled_edges, gated_edges, matched, test_edges, scan_edges,
             dsp_edges, half_edges, rx_edges, apb_edges);
  end

endmodule
