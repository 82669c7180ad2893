// clk_rx register: FIFO overflow count and flag
module regs_rx (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        write,

  input  logic [15:0] overflow_count,
  input  logic        overflow_flag,
  output logic        clear_overflow
);

  logic access;

  reg_port u_port (
    .clk             (clk),
    .rst             (rst),
    .request         (request),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .access          (access),
    .access_done     (access),
    .access_read_data({overflow_flag, 15'd0, overflow_count})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_overflow <= 1'b0;
    end else begin
      clear_overflow <= access & write;
    end
  end

endmodule
