// Twiddle multiply after the BF2II of stage pair PAIR (0 or 1), three cycles.
// The twiddle index follows the position in the block, realigned at each first
// sample. The first cycle looks up the twiddle. The second forms the radix-4
// Booth rows of both products of each part and reduces them to three words,
// and the third adds those with the rounding constant.
module transform_twiddle
  import txdsp_pkg::*;
#(
  parameter int PAIR = 0,
  parameter bit INVERSE = 1'b0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // products are kept modulo 2^(2W-1), enough for the wrapped result
  localparam int PRODUCT = 2 * W - 1;
  localparam int DIGITS = (W + 2) / 2;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int ROUND = 1 << (W - 2);

  logic [6:0] count;
  logic [6:0] position;
  logic [5:0] sample;
  logic [1:0] column;
  logic [3:0] row;
  logic [5:0] index;
  logic [1:0] first_delay;

  logic signed [W:0]   table_re;
  logic signed [W:0]   table_im;
  logic signed [W-1:0] z_re;
  logic signed [W-1:0] z_im;
  logic signed [W:0]   twiddle_re;
  logic signed [W:0]   twiddle_im;

  logic [2*ROWS-1:0][PRODUCT-1:0] terms;
  logic [2:0][PRODUCT-1:0] partial_re;
  logic [2:0][PRODUCT-1:0] partial_im;
  logic [PRODUCT-1:0] product_re;
  logic [PRODUCT-1:0] product_im;

  // C(e) = round(2^(W-1) cos(2 pi e / 64)) from the quarter-wave table
  function automatic logic signed [W:0] cosine(logic [5:0] e);
    int value;
    if (e <= 6'd16) begin
      value = twiddle_pkg::quarter_cosine(W, int'(e));
    end else if (e <= 6'd32) begin
      value = -twiddle_pkg::quarter_cosine(W, 32 - int'(e));
    end else if (e <= 6'd48) begin
      value = -twiddle_pkg::quarter_cosine(W, int'(e) - 32);
    end else begin
      value = twiddle_pkg::quarter_cosine(W, 64 - int'(e));
    end
    return (W + 1)'(value);
  endfunction

  // position in the block, realigned at each first sample
  assign position = in_first ? '0 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      first_delay <= '0;
      out_first <= 1'b0;
    end else begin
      count <= position + 1'b1;
      first_delay <= {first_delay[0], in_first};
      out_first <= first_delay[1];
    end
  end

  // twiddle index e = c (a + 2b)
  assign sample = position[6:1];

  if (PAIR == 0) begin : g_pair0
    assign column = {sample[4], sample[5]};
    assign row = sample[3:0];
    assign index = {2'b00, row} * {4'b0000, column};
  end else begin : g_pair1
    assign column = {sample[2], sample[3]};
    assign row = {2'b00, sample[1:0]};
    assign index = ({2'b00, row} * {4'b0000, column}) << 2;
  end

  // S(e) is C(16 - e); the forward twiddle is C - jS, the inverse C + jS
  always_comb begin
    table_re = cosine(index);
    if (INVERSE) begin
      table_im = cosine(6'd16 - index);
    end else begin
      table_im = -cosine(6'd16 - index);
    end
  end

  always_ff @(posedge clk) begin
    z_re <= in_re;
    z_im <= in_im;
    twiddle_re <= table_re;
    twiddle_im <= table_im;
  end

  // Radix-4 Booth rows of z t, with the sign of t's digits flipped when NEGATE
  // is set. A negative row is inverted here, and its +1 goes into the last row.
  function automatic logic [DIGITS:0][PRODUCT-1:0] booth_rows(logic signed [W-1:0] z,
                                                              logic signed [W:0] t,
                                                              logic negate);
    logic [W+2:0]       extended;
    logic [2:0]         bits;
    logic signed [W:0]  magnitude;
    logic [PRODUCT-1:0] term;
    logic               negative;
    logic [DIGITS:0][PRODUCT-1:0] rows;
    extended = {t[W], t, 1'b0};
    rows = '0;
    for (int k = 0; k < DIGITS; k++) begin
      bits = extended[2*k +: 3];
      case (bits)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = z;
        3'b011, 3'b100: magnitude = z <<< 1;
        default: magnitude = '0;
      endcase
      negative = bits[2] ^ negate;
      term = PRODUCT'(magnitude) ^ {PRODUCT{negative}};
      rows[k] = term << (2 * k);
      rows[DIGITS][2*k] = negative;
    end
    return rows;
  endfunction

  // 3:2 reduction of ROWS terms to three words
  function automatic logic [2:0][PRODUCT-1:0] reduce(logic [ROWS-1:0][PRODUCT-1:0] rows);
    logic [ROWS-1:0][PRODUCT-1:0] work;
    logic [ROWS-1:0][PRODUCT-1:0] next;
    int active;
    int kept;
    work = rows;
    active = ROWS;
    while (active > 3) begin
      next = '0;
      kept = 0;
      for (int i = 0; i + 2 < active; i += 3) begin
        next[kept] = work[i] ^ work[i+1] ^ work[i+2];
        next[kept+1] = ((work[i] & work[i+1]) | (work[i] & work[i+2]) | (work[i+1] & work[i+2])) << 1;
        kept += 2;
      end
      for (int i = active - active % 3; i < active; i++) begin
        next[kept] = work[i];
        kept += 1;
      end
      work = next;
      active = kept;
    end
    return {work[2], work[1], work[0]};
  endfunction

  // pr = zr tr - zi ti and pi = zr ti + zi tr
  assign terms = {booth_rows(z_re, twiddle_im, 1'b0), booth_rows(z_im, twiddle_re, 1'b0),
                  booth_rows(z_re, twiddle_re, 1'b0), booth_rows(z_im, twiddle_im, 1'b1)};

  always_ff @(posedge clk) begin
    partial_re <= reduce(terms[ROWS-1:0]);
    partial_im <= reduce(terms[2*ROWS-1:ROWS]);
  end

  // sum and round, wrapped to W bits
  assign product_re = partial_re[0] + partial_re[1] + partial_re[2] + PRODUCT'(ROUND);
  assign product_im = partial_im[0] + partial_im[1] + partial_im[2] + PRODUCT'(ROUND);

  always_ff @(posedge clk) begin
    out_re <= product_re[2*W-2:W-1];
    out_im <= product_im[2*W-2:W-1];
  end

endmodule
