// Model of fakeram7_256x32 as in macros/, with edge and toggle counts of its port
`timescale 1ns/1ps

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  macro_port_counter #(
    .PIN("clk"), .ENABLE("ce_in"),
    .ADDRESS_BITS(8), .DATA_BITS(32), .MASK_BITS(1), .CONTROL_BITS(1)
  ) u_clk (
    .pin_clock(clk),
    .enable   (ce_in),
    .address  (addr_in),
    .data     (wd_in),
    .mask     (1'b0),
    .control  (we_in)
  );

endmodule
