// Block assembly across clk_half and clk_dsp. The mapper writes slot pairs into
// four 32-entry buffers per polarization on clk_half, and at each slot start the
// clk_dsp side reads the block's X and Y entries once each and streams them as
// X0, Y0, X1, Y1, ... The two clocks are phase-aligned, so the slot start is
// taken from clk_half flops directly, in the first clk_dsp cycle of a clk_half
// cycle, which a clk_half toggle flop sampled on clk_dsp identifies.
module assembly
  import txdsp_pkg::*;
(
  input  logic                half_clk,
  input  logic                half_rst,
  input  logic                write_enable,
  input  logic [6:0]          write_address,
  input  logic [63:0]         write_x,
  input  logic [63:0]         write_y,
  input  logic                slot_start,
  input  logic [1:0]          slot_buffer,
  input  logic [15:0]         slot_block,

  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  output logic                out_valid,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic [15:0]         out_block
);

  logic        half_phase;
  logic        phase_sample;
  logic        phase_previous;
  logic        first_half;
  logic        start;

  logic        reading;
  logic [6:0]  position;
  logic [1:0]  buffer;
  logic [15:0] block;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        capture;
  logic        entry_clk;
  logic [63:0] read_x;
  logic [63:0] read_y;
  logic [63:0] entry_x;
  logic [63:0] entry_y;

  logic        fetch_valid;
  logic        fetch_first;
  logic [1:0]  fetch_lane;
  logic        hold_valid;
  logic        hold_first;
  logic [1:0]  hold_lane;
  logic [31:0] sample;

  // clk_half phase
  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= ~half_phase;
    end
  end

  always_ff @(posedge clk) begin
    phase_sample   <= half_phase;
    phase_previous <= phase_sample;
  end

  // The sample changes only on clk_dsp edges between clk_half edges, so an
  // unchanged sample marks the first clk_dsp cycle of a clk_half cycle.
  assign first_half = (phase_sample == phase_previous);
  assign start      = slot_start & first_half;

  // Buffers
  rf_128x64 u_buffer_x (
    .wclk (half_clk),
    .wen  (write_enable),
    .waddr(write_address),
    .wdata(write_x),
    .wmask({64{1'b1}}),
    .rclk (clk),
    .ren  (read_enable),
    .raddr(read_address),
    .rdata(read_x)
  );

  rf_128x64 u_buffer_y (
    .wclk (half_clk),
    .wen  (write_enable),
    .waddr(write_address),
    .wdata(write_y),
    .wmask({64{1'b1}}),
    .rclk (clk),
    .ren  (read_enable),
    .raddr(read_address),
    .rdata(read_y)
  );

  // Slot sequence, one entry pair every four cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      reading     <= 1'b0;
      position    <= '0;
      read_enable <= 1'b0;
      capture     <= 1'b0;
    end else begin
      if (start) begin
        reading  <= 1'b1;
        position <= '0;
      end else if (reading) begin
        reading  <= (position != 7'd127);
        position <= position + 7'd1;
      end
      read_enable <= start | (reading && position[1:0] == 2'd3 && position != 7'd127);
      capture     <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer       <= slot_buffer;
      block        <= slot_block;
      read_address <= {slot_buffer, 5'd0};
    end else begin
      read_address <= {buffer, position[6:2] + 5'd1};
    end
  end

  // Entry registers at the macros
  clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_x <= read_x;
    entry_y <= read_y;
  end

  // Sample order within an entry pair: X low, Y low, X high, Y high
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      fetch_valid <= reading;
      hold_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_first <= reading && position == 7'd0;
    fetch_lane  <= position[1:0];
    hold_first  <= fetch_first;
    hold_lane   <= fetch_lane;
  end

  always_comb begin
    case (hold_lane)
      2'd0:    sample = entry_x[31:0];
      2'd1:    sample = entry_y[31:0];
      2'd2:    sample = entry_x[63:32];
      default: sample = entry_y[63:32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= hold_valid;
      out_first <= hold_valid & hold_first;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= sample[W-1:0];
    out_im <= sample[16 +: W];
    if (hold_valid && hold_first) begin
      out_block <= block;
    end
  end

endmodule
