// Widely-linear equalizer: out = A x + B conj(p) for each bin x and its partner p.
// The coefficients of the active bank are read at entry pol * 64 + k while the
// sample waits, and the other bank takes the entry writes of the feedback path.
// Each 16-bit coefficient is split into a signed high byte and an unsigned low
// byte, so that a multiply spans two short stages, and the sums are exact.
module equalizer
  import txdsp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic signed [W-1:0] in_partner_re,
  input  logic signed [W-1:0] in_partner_im,
  input  logic [15:0]         in_block,
  output logic                out_valid,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic [15:0]         out_block,

  input  logic                bank_rst,
  output logic                swap_check,
  output logic [15:0]         swap_block,
  input  logic                active_valid_next,
  input  logic                active_bank_next,
  input  logic                entry_write,
  input  logic                entry_bank,
  input  logic [6:0]          entry_address,
  input  logic [63:0]         entry_data
);

  localparam int HALF = W + 8;
  localparam int PARTIAL = W + 11;
  localparam int TOTAL = W + 19;
  localparam int ROUNDED = W + 5;

  // A = 1, B = 0
  localparam logic [63:0] PASS = 64'h0000_0000_0000_4000;

  // Input stage
  logic                receiving;
  logic                accept;
  logic                valid_1;
  logic                first_1;
  logic [15:0]         block_1;
  logic [6:0]          position_1;
  logic signed [W-1:0] sample_1 [4];

  assign accept = in_valid && (in_first || receiving);

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      position_1 <= '0;
    end else begin
      valid_1 <= accept;
      first_1 <= accept && in_first;
      if (accept) begin
        position_1 <= in_first ? 7'd0 : position_1 + 7'd1;
        receiving <= in_first || (position_1 != 7'd126);
      end
    end
  end

  always_ff @(posedge clk) begin
    block_1 <= in_block;
    sample_1[0] <= in_re;
    sample_1[1] <= in_im;
    sample_1[2] <= in_partner_re;
    sample_1[3] <= in_partner_im;
  end

  // The feedback path judges the swap on this block number, and the next
  // state it returns in the same cycle selects the bank for the whole block.
  assign swap_check = first_1;
  assign swap_block = block_1;

  // Bank ports
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write_enable;
  logic [6:0]  bank_address [2];
  logic [63:0] bank_write_data;
  logic [63:0] bank_data [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bank_read[i] = valid_1 && active_valid_next && (active_bank_next == i[0]);
      bank_write[i] = entry_write && (entry_bank == i[0]);
    end
  end

  // The write flops are on the bank reset, so that a block-path reset never
  // loses an entry that the feedback path has already counted as written.
  always_ff @(posedge clk) begin
    if (bank_rst) begin
      bank_enable <= '0;
      bank_write_enable <= '0;
    end else begin
      bank_enable <= bank_read | bank_write;
      bank_write_enable <= bank_write & ~bank_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      bank_address[i] <= bank_read[i] ? {position_1[0], position_1[6:1]} : entry_address;
    end
    bank_write_data <= entry_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sp_128x64 u_coefficients (
      .clk   (clk),
      .ce    (bank_enable[b]),
      .we    (bank_write_enable[b]),
      .addr  (bank_address[b]),
      .wdata (bank_write_data),
      .rdata (bank_data[b])
    );
  end

  // Stage tags and sample delay
  logic [8:2]          valid;
  logic [8:2]          first;
  logic [15:0]         block [2:8];
  logic [4:2]          use_bank;
  logic [4:2]          bank;
  logic signed [W-1:0] sample [2:6][4];
  logic [63:0]         coefficients_4 [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[7:2], valid_1};
      first <= {first[7:2], first_1};
    end
  end

  always_ff @(posedge clk) begin
    block[2] <= block_1;
    for (int n = 3; n <= 8; n++) begin
      block[n] <= block[n-1];
    end
    use_bank <= {use_bank[3:2], active_valid_next};
    bank <= {bank[3:2], active_bank_next};
    for (int i = 0; i < 4; i++) begin
      sample[2][i] <= sample_1[i];
      for (int n = 3; n <= 6; n++) begin
        sample[n][i] <= sample[n-1][i];
      end
    end
    coefficients_4[0] <= bank_data[0];
    coefficients_4[1] <= bank_data[1];
  end

  // Coefficient selection
  logic [63:0] coefficients_5;

  always_ff @(posedge clk) begin
    if (!use_bank[4]) begin
      coefficients_5 <= PASS;
    end else if (bank[4]) begin
      coefficients_5 <= coefficients_4[1];
    end else begin
      coefficients_5 <= coefficients_4[0];
    end
  end

  // Product terms, in the order of the sums below, term t at bits [2t+1:2t]:
  // re = Ar xr - Ai xi + Br pr + Bi pi, im = Ar xi + Ai xr + Bi pr - Br pi
  localparam logic [15:0] TERM_COEFFICIENT = {2'd2, 2'd3, 2'd1, 2'd0, 2'd3, 2'd2, 2'd1, 2'd0};
  localparam logic [15:0] TERM_SAMPLE = {2'd3, 2'd2, 2'd0, 2'd1, 2'd3, 2'd2, 2'd1, 2'd0};

  // Low products: sample times the unsigned low byte
  logic signed [HALF-1:0] low_6 [8];
  logic [7:0]             high_byte_6 [4];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      low_6[t] <= HALF'(sample[5][TERM_SAMPLE[2*t +: 2]] * $signed({1'b0, coefficients_5[16*TERM_COEFFICIENT[2*t +: 2] +: 8]}));
    end
    for (int c = 0; c < 4; c++) begin
      high_byte_6[c] <= coefficients_5[16*c+8 +: 8];
    end
  end

  // High products: sample times the signed high byte
  logic signed [HALF-1:0] high_7 [8];
  logic signed [HALF-1:0] low_7 [8];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      high_7[t] <= HALF'(sample[6][TERM_SAMPLE[2*t +: 2]] * $signed(high_byte_6[TERM_COEFFICIENT[2*t +: 2]]));
      low_7[t] <= low_6[t];
    end
  end

  // Partial sums, with the rounding constant in the low sums
  logic signed [PARTIAL-1:0] high_re_8;
  logic signed [PARTIAL-1:0] high_im_8;
  logic signed [PARTIAL-1:0] low_re_8;
  logic signed [PARTIAL-1:0] low_im_8;

  always_ff @(posedge clk) begin
    high_re_8 <= PARTIAL'(high_7[0]) - PARTIAL'(high_7[1]) + PARTIAL'(high_7[2]) + PARTIAL'(high_7[3]);
    high_im_8 <= PARTIAL'(high_7[4]) + PARTIAL'(high_7[5]) + PARTIAL'(high_7[6]) - PARTIAL'(high_7[7]);
    low_re_8 <= PARTIAL'(low_7[0]) - PARTIAL'(low_7[1]) + PARTIAL'(low_7[2]) + PARTIAL'(low_7[3]) + PARTIAL'(8192);
    low_im_8 <= PARTIAL'(low_7[4]) + PARTIAL'(low_7[5]) + PARTIAL'(low_7[6]) - PARTIAL'(low_7[7]) + PARTIAL'(8192);
  end

  // Total, rounding and saturation
  logic signed [TOTAL-1:0]   total_re;
  logic signed [TOTAL-1:0]   total_im;
  logic signed [ROUNDED-1:0] rounded_re;
  logic signed [ROUNDED-1:0] rounded_im;
  logic signed [W-1:0]       limited_re;
  logic signed [W-1:0]       limited_im;

  assign total_re = (TOTAL'(high_re_8) <<< 8) + TOTAL'(low_re_8);
  assign total_im = (TOTAL'(high_im_8) <<< 8) + TOTAL'(low_im_8);
  assign rounded_re = ROUNDED'(total_re >>> 14);
  assign rounded_im = ROUNDED'(total_im >>> 14);

  always_comb begin
    limited_re = rounded_re[W-1:0];
    if (rounded_re[ROUNDED-1:W-1] != {(ROUNDED - W + 1){rounded_re[ROUNDED-1]}}) begin
      limited_re = {rounded_re[ROUNDED-1], {(W - 1){!rounded_re[ROUNDED-1]}}};
    end
    limited_im = rounded_im[W-1:0];
    if (rounded_im[ROUNDED-1:W-1] != {(ROUNDED - W + 1){rounded_im[ROUNDED-1]}}) begin
      limited_im = {rounded_im[ROUNDED-1], {(W - 1){!rounded_im[ROUNDED-1]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= valid[8];
      out_first <= first[8];
    end
  end

  always_ff @(posedge clk) begin
    out_re <= limited_re;
    out_im <= limited_im;
    out_block <= block[8];
  end

endmodule
