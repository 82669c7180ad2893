// Behavioural model of fakeram7_128x64, the kit's single-port SRAM, whose
// shipped model is an empty stub.
// At a rising clk with ce_in: a write (we_in) stores wd_in and leaves rd_out
// unknown; a read loads rd_out. Without ce_in, rd_out becomes unknown.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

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

endmodule
