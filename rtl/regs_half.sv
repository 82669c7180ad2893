// clk_half registers: framer errors, block count and the pilot RAM window
module regs_half (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,

  input  logic [15:0] error_count,
  output logic        clear_errors,
  input  logic [15:0] block_count,

  output logic        pilot_request,
  output logic        pilot_write,
  output logic [7:0]  pilot_address,
  output logic [31:0] pilot_write_data,
  input  logic        pilot_done,
  input  logic [31:0] pilot_read_data
);

  logic        access;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        ram_access;

  reg_port u_port (
    .clk             (clk),
    .rst             (rst),
    .request         (request),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .access          (access),
    .access_done     (access_done),
    .access_read_data(access_read_data)
  );

  // Address bit 8 selects the pilot RAM, bit 0 the block count.
  assign ram_access = address[8];

  assign pilot_request    = access & ram_access;
  assign pilot_write      = write;
  assign pilot_address    = address[7:0];
  assign pilot_write_data = write_data;

  assign access_done = ram_access ? pilot_done : access;

  always_comb begin
    if (ram_access) begin
      access_read_data = pilot_read_data;
    end else if (address[0]) begin
      access_read_data = {16'd0, block_count};
    end else begin
      access_read_data = {16'd0, error_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_errors <= 1'b0;
    end else begin
      clear_errors <= access & write & ~ram_access & ~address[0];
    end
  end

endmodule
