// Counts of one macro port against one of the bench's clocks
`timescale 1ns/1ps

// Inputs are sampled at each rising reference edge, before any register
// behind that edge changes, and a toggle counts towards the edge that takes
// it in. Whether the pin saw an edge at the same instant is judged at the
// falling reference edge, since the pin's edge may come before or after the
// reference edge within one time step.
module macro_reference_counter #(
  parameter string PIN = "clk",
  parameter string ENABLE = "ce_in",
  parameter string CLOCK = "clk_dsp",
  parameter int ADDRESS_BITS = 1,
  parameter int DATA_BITS = 1,
  parameter int MASK_BITS = 1,
  parameter int CONTROL_BITS = 1
) (
  input logic                    reference_clock,
  input logic                    pin_clock,
  input logic                    enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    data,
  input logic [MASK_BITS-1:0]    mask,
  input logic [CONTROL_BITS-1:0] control,
  input longint                  pin_edges,
  input longint                  idle_edges
);

  longint edges = 0;
  longint accesses = 0;
  longint matched = 0;
  longint matched_accesses = 0;
  longint enable_toggles = 0;
  longint address_access = 0;
  longint address_idle = 0;
  longint data_access = 0;
  longint data_idle = 0;
  longint mask_access = 0;
  longint mask_idle = 0;
  longint control_access = 0;
  longint control_idle = 0;

  logic                    sampled = 1'b0;
  logic                    enable_before = 1'b0;
  logic [ADDRESS_BITS-1:0] address_before = '0;
  logic [DATA_BITS-1:0]    data_before = '0;
  logic [MASK_BITS-1:0]    mask_before = '0;
  logic [CONTROL_BITS-1:0] control_before = '0;

  // Pin edge times, the last two distinct instants
  realtime pin_time = -1.0;
  realtime pin_time_before = -1.0;

  always @(posedge pin_clock) begin
    if ($realtime != pin_time) begin
      pin_time_before = pin_time;
      pin_time = $realtime;
    end
  end

  // Reference edge
  realtime edge_time = -1.0;
  logic    edge_enable = 1'b0;
  logic    pending = 1'b0;

  always @(posedge reference_clock) begin
    edges++;
    if (enable === 1'b1) begin
      accesses++;
    end
    if (sampled && enable === 1'b1) begin
      address_access += $countones(address ^ address_before);
      data_access += $countones(data ^ data_before);
      mask_access += $countones(mask ^ mask_before);
      control_access += $countones(control ^ control_before);
    end else if (sampled) begin
      address_idle += $countones(address ^ address_before);
      data_idle += $countones(data ^ data_before);
      mask_idle += $countones(mask ^ mask_before);
      control_idle += $countones(control ^ control_before);
    end
    if (sampled && enable !== enable_before) begin
      enable_toggles++;
    end
    sampled = 1'b1;
    enable_before = enable;
    address_before = address;
    data_before = data;
    mask_before = mask;
    control_before = control;
    edge_time = $realtime;
    edge_enable = (enable === 1'b1);
    pending = 1'b1;
  end

  task automatic judge_edge();
    if (pending) begin
      if (pin_time == edge_time || pin_time_before == edge_time) begin
        matched++;
        if (edge_enable) begin
          matched_accesses++;
        end
      end
      pending = 1'b0;
    end
  endtask

  always @(negedge reference_clock) begin
    judge_edge();
  end

  final begin
    judge_edge();
    $display("MACRO_PORT %m pin=%s enable=%s clock=%s pin_edges=%0d idle_edges=%0d edges=%0d accesses=%0d matched=%0d matched_accesses=%0d enable_toggles=%0d address=%0d/%0d data=%0d/%0d mask=%0d/%0d control=%0d/%0d",
             PIN, ENABLE, CLOCK, pin_edges, idle_edges, edges, accesses, matched, matched_accesses, enable_toggles,
             address_access, address_idle, data_access, data_idle, mask_access, mask_idle, control_access, control_idle);
  end

endmodule
