// Behavioural model of fakeregfile_128x64, the kit's two-port register file.
// Write: at a rising wclk with wen_in, bits set in wmask_in take wdata_in.
// Read: at a rising rclk with ren_in, rdata_out takes the addressed word; a
// cycle without ren_in leaves rdata_out unknown. A read of the address that
// the write port writes at the same instant returns unknown data, which
// marks a design that relies on either order.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] mem [0:127];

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

endmodule
