// Delay line of a transform stage, DEPTH cycles from input to output register.
// The 64 and 32 lines are register-file macros, the shorter ones flip-flops.
module transform_delay_line #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 64 || DEPTH == 32) begin : g_macro

    // A write register, a ring of DEPTH - 2 entries and the read register make
    // up the DEPTH cycles. The read address is the one written next, so the two
    // ports never meet on one address.
    localparam int RING = DEPTH - 2;
    localparam int ADDRESS_BITS = (DEPTH == 64) ? 6 : 5;
    localparam int MACRO_WIDTH = (DEPTH == 64) ? 64 : 46;

    logic [WIDTH-1:0]        write_data;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [MACRO_WIDTH-1:0]  macro_wdata;
    logic [MACRO_WIDTH-1:0]  macro_wmask;
    logic [MACRO_WIDTH-1:0]  macro_rdata;

    always_ff @(posedge clk) begin
      write_data <= in_data;
    end

    // ring addresses
    always_ff @(posedge clk) begin
      if (rst) begin
        write_address <= '0;
        read_address <= ADDRESS_BITS'(1);
      end else begin
        write_address <= (write_address == ADDRESS_BITS'(RING - 1)) ? '0 : write_address + 1'b1;
        read_address <= (read_address == ADDRESS_BITS'(RING - 1)) ? '0 : read_address + 1'b1;
      end
    end

    assign macro_wdata = MACRO_WIDTH'(write_data);
    assign macro_wmask = MACRO_WIDTH'({WIDTH{1'b1}});

    if (DEPTH == 64) begin : g_64
      rf_64x64 u_ram (
        .wclk (clk),
        .wen  (1'b1),
        .waddr(write_address),
        .wdata(macro_wdata),
        .wmask(macro_wmask),
        .rclk (clk),
        .ren  (1'b1),
        .raddr(read_address),
        .rdata(macro_rdata)
      );
    end else begin : g_32
      rf_32x46 u_ram (
        .wclk (clk),
        .wen  (1'b1),
        .waddr(write_address),
        .wdata(macro_wdata),
        .wmask(macro_wmask),
        .rclk (clk),
        .ren  (1'b1),
        .raddr(read_address),
        .rdata(macro_rdata)
      );
    end

    // register next to the macro
    always_ff @(posedge clk) begin
      out_data <= macro_rdata[WIDTH-1:0];
    end

  end else begin : g_flops

    logic [WIDTH-1:0] line [DEPTH];

    always_ff @(posedge clk) begin
      line[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        line[i] <= line[i-1];
      end
    end

    assign out_data = line[DEPTH-1];

  end

endmodule
