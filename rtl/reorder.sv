// Bin reorder between the forward transform and the equalizer.
// Bins arrive in bit-reversed order and each is written into the half of an
// entry that pairs bin k with bin 64 - k, so that one read later gives a bin
// and its partner. Each polarization has its own macro, two blocks deep, and a
// block is read in natural order from the cycle after its last bin is written.
module reorder
  import txdsp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [15:0]         in_block,
  output logic                out_valid,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic signed [W-1:0] out_partner_re,
  output logic signed [W-1:0] out_partner_im,
  output logic [15:0]         out_block
);

  // Half-entry layout: real part in [W-1:0], imaginary part in [16+W-1:16]
  localparam logic [31:0] HALF_MASK = {{(16 - W){1'b0}}, {W{1'b1}}, {(16 - W){1'b0}}, {W{1'b1}}};

  // Write position
  logic       write_active;
  logic [6:0] write_count;
  logic       write_buffer;
  logic [15:0] write_block;
  logic [6:0] position;
  logic       accept;
  logic [5:0] write_bin;
  logic [4:0] write_entry;

  assign accept = in_valid && (in_first || write_active);
  assign position = in_first ? 7'd0 : write_count;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_bin[i] = position[6 - i];
    end
  end

  assign write_entry = write_bin[5] ? 5'(6'd0 - write_bin) : write_bin[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_count <= '0;
      write_buffer <= 1'b0;
    end else if (accept) begin
      write_active <= (position != 7'd127);
      write_count <= position + 7'd1;
      if (position == 7'd127) begin
        write_buffer <= !write_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      write_block <= in_block;
    end
  end

  // Macro write registers
  logic [1:0]         write_enable;
  logic [6:0]         write_address;
  logic               write_upper;
  logic               write_last;
  logic signed [W-1:0] write_re;
  logic signed [W-1:0] write_im;
  logic [31:0]        write_half;
  logic [63:0]        write_data;
  logic [63:0]        write_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
      write_last <= 1'b0;
    end else begin
      write_enable[0] <= accept && !position[0];
      write_enable[1] <= accept && position[0];
      write_last <= accept && (position == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_buffer, 1'b0, write_entry};
    write_upper <= write_bin[5];
    write_re <= in_re;
    write_im <= in_im;
  end

  assign write_half = {{(16 - W){1'b0}}, write_im, {(16 - W){1'b0}}, write_re};
  assign write_data = {write_half, write_half};
  assign write_mask = write_upper ? {HALF_MASK, 32'd0} : {32'd0, HALF_MASK};

  // Read sequence
  logic        read_valid;
  logic [6:0]  read_position;
  logic        read_buffer;
  logic [15:0] read_block;
  logic        next_valid;
  logic [6:0]  next_position;
  logic        next_buffer;
  logic [5:0]  next_bin;
  logic [4:0]  next_entry;
  logic [6:0]  read_address;
  logic [1:0]  read_enable;
  logic        read_upper;
  logic        read_partner_upper;

  // A block's read starts on the cycle after its last write, and the next
  // block's last write comes 128 cycles or more after that, so reads never
  // overlap.
  always_comb begin
    if (write_last) begin
      next_valid = 1'b1;
      next_position = '0;
      next_buffer = write_address[6];
    end else begin
      next_valid = read_valid && (read_position != 7'd127);
      next_position = read_position + 7'd1;
      next_buffer = read_buffer;
    end
  end

  assign next_bin = next_position[6:1];
  assign next_entry = next_bin[5] ? 5'(6'd0 - next_bin) : next_bin[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_enable <= '0;
    end else begin
      read_valid <= next_valid;
      read_enable[0] <= next_valid && !next_position[0];
      read_enable[1] <= next_valid && next_position[0];
    end
  end

  always_ff @(posedge clk) begin
    read_position <= next_position;
    read_buffer <= next_buffer;
    read_address <= {next_buffer, 1'b0, next_entry};
    read_upper <= next_bin[5];
    read_partner_upper <= (next_bin != 6'd0) && (next_bin <= 6'd32);
    if (write_last) begin
      read_block <= write_block;
    end
  end

  // Macros, X then Y
  logic [63:0] read_data [2];

  for (genvar p = 0; p < 2; p++) begin : g_macro
    rf_128x64 u_bins (
      .wclk  (clk),
      .wen   (write_enable[p]),
      .waddr (write_address),
      .wdata (write_data),
      .wmask (write_mask),
      .rclk  (clk),
      .ren   (read_enable[p]),
      .raddr (read_address),
      .rdata (read_data[p])
    );
  end

  // Read tags, aligned with the macro output and its register
  logic       macro_valid;
  logic       macro_first;
  logic       macro_polarization;
  logic       macro_upper;
  logic       macro_partner_upper;
  logic       held_valid;
  logic       held_first;
  logic       held_polarization;
  logic       held_upper;
  logic       held_partner_upper;
  logic [63:0] held_data [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      held_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_first <= read_position == 7'd0;
    macro_polarization <= read_position[0];
    macro_upper <= read_upper;
    macro_partner_upper <= read_partner_upper;
    held_first <= macro_first;
    held_polarization <= macro_polarization;
    held_upper <= macro_upper;
    held_partner_upper <= macro_partner_upper;
    held_data[0] <= read_data[0];
    held_data[1] <= read_data[1];
  end

  // Half selection
  logic [63:0] entry;
  logic [31:0] bin_half;
  logic [31:0] partner_half;

  assign entry = held_polarization ? held_data[1] : held_data[0];
  assign bin_half = held_upper ? entry[63:32] : entry[31:0];
  assign partner_half = held_partner_upper ? entry[63:32] : entry[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= held_valid;
      out_first <= held_valid && held_first;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= bin_half[W-1:0];
    out_im <= bin_half[16+W-1:16];
    out_partner_re <= partner_half[W-1:0];
    out_partner_im <= partner_half[16+W-1:16];
    out_block <= read_block;
  end

endmodule
