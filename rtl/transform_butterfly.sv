// One radix-2 butterfly of a single-path delay feedback transform.
// In the first half of each run of 2 x DEPTH samples the input goes into the
// delay line and the line's earlier differences go out. In the second half the
// butterfly takes s from the line and t from the input, sends the sum out and
// the difference into the line. A stage with SECOND set is a BF2II and first
// rotates t by -j (+j when INVERSE) at positions with a = 1 and b = 1.
module transform_butterfly
  import txdsp_pkg::*;
#(
  parameter int DEPTH = 64,
  parameter bit SECOND = 1'b0,
  parameter bit INVERSE = 1'b0,
  parameter bit SCALE = 1'b1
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

  localparam int HALF_BIT = (DEPTH == 64) ? 6 :
                            (DEPTH == 32) ? 5 :
                            (DEPTH == 16) ? 4 :
                            (DEPTH == 8)  ? 3 :
                            (DEPTH == 4)  ? 2 : 1;
  localparam int GROUP_BIT = SECOND ? HALF_BIT + 1 : HALF_BIT;

  logic [6:0] count;
  logic [6:0] position;
  logic       pending;
  logic       combine;
  logic       rotate;

  logic [2*W-1:0]      line_in;
  logic [2*W-1:0]      line_out;
  logic signed [W-1:0] earlier_re;
  logic signed [W-1:0] earlier_im;
  logic signed [W-1:0] operand_re;
  logic signed [W-1:0] operand_im;
  logic                negate_re;
  logic                negate_im;
  logic                wrapped_re;
  logic                wrapped_im;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic signed [W:0]   difference_re;
  logic signed [W:0]   difference_im;
  logic signed [W-1:0] next_re;
  logic signed [W-1:0] next_im;

  function automatic logic signed [W-1:0] finish(logic signed [W:0] value);
    logic signed [W:0] rounded;
    if (SCALE) begin
      rounded = (value + 1) >>> 1;
    end else begin
      rounded = value;
    end
    return rounded[W-1:0];
  endfunction

  // position in the block, realigned at each first sample
  assign position = in_first ? '0 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      pending <= 1'b0;
      out_first <= 1'b0;
    end else begin
      count <= position + 1'b1;
      out_first <= pending && position == 7'(DEPTH);
      if (in_first) begin
        pending <= 1'b1;
      end else if (position == 7'(DEPTH)) begin
        pending <= 1'b0;
      end
    end
  end

  assign combine = position[HALF_BIT];
  assign rotate = SECOND && position[HALF_BIT] && position[GROUP_BIT];

  // trivial rotation
  // The negation is folded into the butterfly's add and subtract. Negating
  // -2^(W-1) wraps to itself, which moves a scaled result by 2^(W-1), so its
  // top bit is flipped in that case.
  always_comb begin
    operand_re = in_re;
    operand_im = in_im;
    negate_re = 1'b0;
    negate_im = 1'b0;
    if (rotate) begin
      operand_re = in_im;
      operand_im = in_re;
      negate_re = INVERSE;
      negate_im = !INVERSE;
    end
  end

  assign wrapped_re = SCALE && negate_re && operand_re == {1'b1, {(W - 1){1'b0}}};
  assign wrapped_im = SCALE && negate_im && operand_im == {1'b1, {(W - 1){1'b0}}};

  assign earlier_re = line_out[W-1:0];
  assign earlier_im = line_out[2*W-1:W];

  // s + t and s - t, each as one adder with a carry in
  assign sum_re = earlier_re + signed'(operand_re ^ {W{negate_re}}) + signed'({1'b0, negate_re});
  assign sum_im = earlier_im + signed'(operand_im ^ {W{negate_im}}) + signed'({1'b0, negate_im});
  assign difference_re = earlier_re + signed'(operand_re ^ {W{!negate_re}}) + signed'({1'b0, !negate_re});
  assign difference_im = earlier_im + signed'(operand_im ^ {W{!negate_im}}) + signed'({1'b0, !negate_im});

  always_comb begin
    if (combine) begin
      next_re = finish(sum_re) ^ {wrapped_re, {(W - 1){1'b0}}};
      next_im = finish(sum_im) ^ {wrapped_im, {(W - 1){1'b0}}};
      line_in = {finish(difference_im) ^ {wrapped_im, {(W - 1){1'b0}}},
                 finish(difference_re) ^ {wrapped_re, {(W - 1){1'b0}}}};
    end else begin
      next_re = earlier_re;
      next_im = earlier_im;
      line_in = {in_im, in_re};
    end
  end

  transform_delay_line #(
    .DEPTH(DEPTH),
    .WIDTH(2 * W)
  ) u_line (
    .clk     (clk),
    .rst     (rst),
    .in_data (line_in),
    .out_data(line_out)
  );

  always_ff @(posedge clk) begin
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
