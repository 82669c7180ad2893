// Output reorder, DAC rounding and skew delays of the inverse transform's blocks.
// Each block is written in bit-reversed order into one half of two register
// files (X and Y, one sample per entry) and read back in natural order from
// sample 9 to 63, both polarizations at once. Every tributary goes through its
// own 0 to 7 sample delay, and the DAC port shows undelayed samples 16 to 63.
module output_stage
  import txdsp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [15:0]         in_block,
  input  logic [2:0]          skew_xi,
  input  logic [2:0]          skew_xq,
  input  logic [2:0]          skew_yi,
  input  logic [2:0]          skew_yq,
  output logic                dac_valid,
  output logic [7:0]          dac_xi,
  output logic [7:0]          dac_xq,
  output logic [7:0]          dac_yi,
  output logic [7:0]          dac_yq,
  output logic [11:0]         dac_tag
);

  // The read of a block starts 116 cycles after its first write, 11 before its
  // last. Sample s of Y is written 2 rev6(s) + 1 cycles after the first write
  // and read 116 + s - 9 cycles after it. The closest pair is s = 15, written
  // at 121 and read at 122, so every read comes at least one cycle after its
  // write and the two ports never meet on one address.
  localparam logic [6:0] READ_START = 7'd115;
  localparam int SHIFT = W - 10;
  localparam int HALF = (1 << SHIFT) >> 1;

  logic                start;
  logic                writing;
  logic [6:0]          position;
  logic                write_bank;
  logic [11:0]         write_tag;
  logic signed [W-1:0] sample_re;
  logic signed [W-1:0] sample_im;
  logic [5:0]          write_sample;
  logic [63:0]         write_data;
  logic [63:0]         write_mask;

  logic        reading;
  logic [5:0]  read_sample;
  logic        read_bank;
  logic [11:0] read_tag;
  logic [2:0]  delay_xi;
  logic [2:0]  delay_xq;
  logic [2:0]  delay_yi;
  logic [2:0]  delay_yq;
  logic [2:0]  window;
  logic [63:0] rdata_x;
  logic [63:0] rdata_y;
  logic [2*W-1:0] read_x;
  logic [2*W-1:0] read_y;

  logic [7:0] tap_xi [8];
  logic [7:0] tap_xq [8];
  logic [7:0] tap_yi [8];
  logic [7:0] tap_yq [8];

  // sat8(floor((y + HALF) / 2^SHIFT))
  function automatic logic [7:0] dac_code(logic signed [W-1:0] value);
    logic signed [W:0] rounded;
    rounded = (value + HALF) >>> SHIFT;
    if (rounded > 127) begin
      return 8'h7f;
    end else if (rounded < -128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // write side
  assign start = in_valid && in_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      position <= '0;
      write_bank <= 1'b0;
    end else begin
      if (start) begin
        writing <= 1'b1;
        position <= '0;
        write_bank <= !write_bank;
      end else begin
        position <= position + 1'b1;
        if (position == 7'd127) begin
          writing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_tag <= in_block[11:0];
    end
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // bit-reversed position to sample index
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_sample[i] = position[6-i];
    end
  end

  assign write_data = 64'({sample_im, sample_re});
  assign write_mask = 64'({2 * W{1'b1}});

  rf_128x64 u_ram_x (
    .wclk (clk),
    .wen  (writing && !position[0]),
    .waddr({write_bank, write_sample}),
    .wdata(write_data),
    .wmask(write_mask),
    .rclk (clk),
    .ren  (reading),
    .raddr({read_bank, read_sample}),
    .rdata(rdata_x)
  );

  rf_128x64 u_ram_y (
    .wclk (clk),
    .wen  (writing && position[0]),
    .waddr({write_bank, write_sample}),
    .wdata(write_data),
    .wmask(write_mask),
    .rclk (clk),
    .ren  (reading),
    .raddr({read_bank, read_sample}),
    .rdata(rdata_y)
  );

  // read side
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_sample <= '0;
      read_bank <= 1'b0;
      window <= '0;
    end else begin
      if (writing && position == READ_START) begin
        reading <= 1'b1;
        read_sample <= 6'd9;
        read_bank <= write_bank;
      end else if (reading) begin
        read_sample <= read_sample + 1'b1;
        if (read_sample == 6'd63) begin
          reading <= 1'b0;
        end
      end
      window <= {window[1:0], reading && read_sample >= 6'd16};
    end
  end

  // skew and tag held for the whole read
  always_ff @(posedge clk) begin
    if (writing && position == READ_START) begin
      read_tag <= write_tag;
      delay_xi <= skew_xi;
      delay_xq <= skew_xq;
      delay_yi <= skew_yi;
      delay_yq <= skew_yq;
    end
  end

  // registers next to the macros
  always_ff @(posedge clk) begin
    read_x <= rdata_x[2*W-1:0];
    read_y <= rdata_y[2*W-1:0];
  end

  // rounding and skew delay lines
  always_ff @(posedge clk) begin
    tap_xi[0] <= dac_code(read_x[W-1:0]);
    tap_xq[0] <= dac_code(read_x[2*W-1:W]);
    tap_yi[0] <= dac_code(read_y[W-1:0]);
    tap_yq[0] <= dac_code(read_y[2*W-1:W]);
    for (int i = 1; i < 8; i++) begin
      tap_xi[i] <= tap_xi[i-1];
      tap_xq[i] <= tap_xq[i-1];
      tap_yi[i] <= tap_yi[i-1];
      tap_yq[i] <= tap_yq[i-1];
    end
  end

  // DAC port registers
  always_ff @(posedge clk) begin
    if (rst || !window[2]) begin
      dac_valid <= 1'b0;
      dac_xi <= '0;
      dac_xq <= '0;
      dac_yi <= '0;
      dac_yq <= '0;
      dac_tag <= '0;
    end else begin
      dac_valid <= 1'b1;
      dac_xi <= tap_xi[delay_xi];
      dac_xq <= tap_xq[delay_xq];
      dac_yi <= tap_yi[delay_yi];
      dac_yq <= tap_yq[delay_yq];
      dac_tag <= read_tag;
    end
  end

endmodule
