// Domain end of a register handshake with clk_apb
module reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        access,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic request_seen;

  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // The address and data from clk_apb are stable while the request is seen,
  // and the access is made once per request.
  assign access = request_seen & ~acknowledge & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (access_done) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access && access_done) begin
      read_data <= access_read_data;
    end
  end

endmodule
