// Model of fakeregfile_64x64 as in macros/, with edge and toggle counts of both ports
`timescale 1ns/1ps

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] mem [0:63];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (wen_in && waddr_in == raddr_in && wclk) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

  macro_port_counter #(
    .PIN("wclk"), .ENABLE("wen_in"),
    .ADDRESS_BITS(6), .DATA_BITS(64), .MASK_BITS(64), .CONTROL_BITS(1)
  ) u_wclk (
    .pin_clock(wclk),
    .enable   (wen_in),
    .address  (waddr_in),
    .data     (wdata_in),
    .mask     (wmask_in),
    .control  (1'b0)
  );

  macro_port_counter #(
    .PIN("rclk"), .ENABLE("ren_in"),
    .ADDRESS_BITS(6), .DATA_BITS(1), .MASK_BITS(1), .CONTROL_BITS(1)
  ) u_rclk (
    .pin_clock(rclk),
    .enable   (ren_in),
    .address  (raddr_in),
    .data     (1'b0),
    .mask     (1'b0),
    .control  (1'b0)
  );

endmodule
