// Inverse transform: natural order in, bit-reversed order out
module ifft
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
  output logic [15:0]         out_block
);

  transform_pipeline #(
    .INVERSE(1'b1)
  ) u_pipeline (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_re    (in_re),
    .in_im    (in_im),
    .in_block (in_block),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_re   (out_re),
    .out_im   (out_im),
    .out_block(out_block)
  );

endmodule
