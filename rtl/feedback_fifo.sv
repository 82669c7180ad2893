// Feedback message FIFO from clk_rx to clk_dsp, 32 messages deep.
// The write side registers the port and writes every message that finds room,
// counting those that do not. The pointers cross in Gray code, and the read
// side takes one message per clk_dsp cycle and presents it from a register.
module feedback_fifo (
  input  logic        rx_clk,
  input  logic        rx_fifo_rst,
  input  logic        fb_valid,
  input  logic [31:0] fb_data,
  output logic [15:0] overflow_count,
  output logic        overflow_flag,
  input  logic        clear_overflow,

  input  logic        clk,
  input  logic        rst,
  output logic        message_valid,
  output logic [31:0] message
);

  // Write side hold
  logic [1:0] reset_delay;
  logic       write_hold;

  always_ff @(posedge rx_clk) begin
    reset_delay <= {reset_delay[0], rx_fifo_rst};
  end

  // The pointer is cleared only from the third clk_rx edge of a reset, and
  // writing stays off until it has been cleared. The read side then sees the
  // acknowledge before the cleared pointer, and the pointer before the
  // acknowledge ends, even with clk_rx stopped during the reset.
  assign write_hold = rx_fifo_rst || (reset_delay != 2'b00);

  // Port registers
  logic        port_valid;
  logic [31:0] port_data;

  always_ff @(posedge rx_clk) begin
    if (write_hold) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fb_valid;
    end
    port_data <= fb_data;
  end

  // Write pointer
  logic [5:0] write_pointer;
  logic [5:0] write_gray;
  logic [5:0] read_gray_rx;
  logic       full;
  logic       write;
  logic       overflow;
  logic [5:0] write_next;

  assign full = write_gray == {~read_gray_rx[5:4], read_gray_rx[3:0]};
  assign write = port_valid && !full && !write_hold;
  assign overflow = port_valid && full && !write_hold;
  assign write_next = write_pointer + 6'd1;

  always_ff @(posedge rx_clk) begin
    if (reset_delay[1]) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Overflow count
  always_ff @(posedge rx_clk) begin
    if (rx_fifo_rst) begin
      overflow_count <= '0;
      overflow_flag <= 1'b0;
    end else if (clear_overflow) begin
      overflow_count <= {15'd0, overflow};
      overflow_flag <= overflow;
    end else if (overflow) begin
      if (overflow_count != 16'hFFFF) begin
        overflow_count <= overflow_count + 16'd1;
      end
      overflow_flag <= 1'b1;
    end
  end

  // Pointer crossings
  logic [5:0] read_gray;
  logic [5:0] write_gray_dsp;
  logic       write_reset_ack;

  sync_2ff #(.WIDTH(6)) u_read_pointer_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  sync_2ff #(.WIDTH(6)) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_dsp)
  );

  sync_2ff #(.WIDTH(1)) u_write_reset_sync (
    .clk (clk),
    .d   (rx_fifo_rst),
    .q   (write_reset_ack)
  );

  // Read side hold: the acknowledge is stretched by four cycles, so that the
  // write pointer cleared near the end of the write side's reset has crossed
  // before the first read.
  logic [3:0] ack_delay;
  logic       read_hold;

  always_ff @(posedge clk) begin
    ack_delay <= {ack_delay[2:0], write_reset_ack};
  end

  assign read_hold = rst || write_reset_ack || (ack_delay != 4'd0);

  // Read pointer
  logic [5:0] read_pointer;
  logic       empty;
  logic       read;
  logic [5:0] read_next;

  assign empty = read_gray == write_gray_dsp;
  assign read = !empty && !read_hold;
  assign read_next = read_pointer + 6'd1;

  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Macro, bits [45:32] unused
  logic [45:0] read_data;

  rf_32x46 u_messages (
    .wclk  (rx_clk),
    .wen   (write),
    .waddr (write_pointer[4:0]),
    .wdata ({14'd0, port_data}),
    .wmask ({46{1'b1}}),
    .rclk  (clk),
    .ren   (read),
    .raddr (read_pointer[4:0]),
    .rdata (read_data)
  );

  // Output register
  logic fetch_valid;

  always_ff @(posedge clk) begin
    if (read_hold) begin
      fetch_valid <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      fetch_valid <= read;
      message_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    message <= read_data[31:0];
  end

endmodule
