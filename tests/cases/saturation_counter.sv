// Saturated equalizer outputs by component and sign, bound into the equalizer
`timescale 1ns/1ps

module saturation_counter #(
  parameter int W = 12
) (
  input logic                  clk,
  input logic                  valid,
  input logic signed [W+4:0]   rounded_re,
  input logic signed [W+4:0]   rounded_im,
  input logic signed [W-1:0]   limited_re,
  input logic signed [W-1:0]   limited_im
);

  longint samples = 0;
  longint re_high = 0;
  longint re_low = 0;
  longint im_high = 0;
  longint im_low = 0;

  // The sum that reaches the output register on this edge
  always @(posedge clk) begin
    if (valid === 1'b1) begin
      samples++;
      if (rounded_re != (W+5)'(limited_re)) begin
        if (rounded_re < 0) begin
          re_low++;
        end else begin
          re_high++;
        end
      end
      if (rounded_im != (W+5)'(limited_im)) begin
        if (rounded_im < 0) begin
          im_low++;
        end else begin
          im_high++;
        end
      end
    end
  end

  final begin
    $display("SATURATION %m samples=%0d re_high=%0d re_low=%0d im_high=%0d im_low=%0d",
             samples, re_high, re_low, im_high, im_low);
  end

endmodule

bind equalizer saturation_counter #(
  .W(W)
) u_saturation (
  .clk       (clk),
  .valid     (valid[8]),
  .rounded_re(rounded_re),
  .rounded_im(rounded_im),
  .limited_re(limited_re),
  .limited_im(limited_im)
);
