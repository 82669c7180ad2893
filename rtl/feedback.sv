// Receiver feedback: the message FIFO from clk_rx and the coefficient bank state
module feedback (
  input  logic        rx_clk,
  input  logic        rx_fifo_rst,
  input  logic        fb_valid,
  input  logic [31:0] fb_data,
  output logic [15:0] overflow_count,
  output logic        overflow_flag,
  input  logic        clear_overflow,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        arm_request,
  input  logic        arm_cancel,
  input  logic        arm_bank,
  input  logic [15:0] arm_block,
  input  logic        clear_drop_active,
  input  logic        clear_drop_sequence,
  output logic        active_valid,
  output logic        active_bank,
  output logic [1:0]  loaded,
  output logic        armed,
  output logic        armed_bank,
  output logic [15:0] armed_block,
  output logic        refused_late,
  output logic        refused_unloaded,
  output logic [15:0] last_swap_block,
  output logic [15:0] last_block,
  output logic        last_block_valid,
  output logic [15:0] drop_active_count,
  output logic [15:0] drop_sequence_count,

  input  logic        swap_check,
  input  logic [15:0] swap_block,
  output logic        active_valid_next,
  output logic        active_bank_next,
  output logic        entry_write,
  output logic        entry_bank,
  output logic [6:0]  entry_address,
  output logic [63:0] entry_data
);

  logic        message_valid;
  logic [31:0] message;

  feedback_fifo u_fifo (
    .rx_clk         (rx_clk),
    .rx_fifo_rst    (rx_fifo_rst),
    .fb_valid       (fb_valid),
    .fb_data        (fb_data),
    .overflow_count (overflow_count),
    .overflow_flag  (overflow_flag),
    .clear_overflow (clear_overflow),
    .clk            (clk),
    .rst            (rst),
    .message_valid  (message_valid),
    .message        (message)
  );

  bank_state u_banks (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .message_valid       (message_valid),
    .message             (message),
    .arm_request         (arm_request),
    .arm_cancel          (arm_cancel),
    .arm_bank            (arm_bank),
    .arm_block           (arm_block),
    .clear_drop_active   (clear_drop_active),
    .clear_drop_sequence (clear_drop_sequence),
    .swap_check          (swap_check),
    .swap_block          (swap_block),
    .active_valid_next   (active_valid_next),
    .active_bank_next    (active_bank_next),
    .active_valid        (active_valid),
    .active_bank         (active_bank),
    .loaded              (loaded),
    .armed               (armed),
    .armed_bank          (armed_bank),
    .armed_block         (armed_block),
    .refused_late        (refused_late),
    .refused_unloaded    (refused_unloaded),
    .last_swap_block     (last_swap_block),
    .last_block          (last_block),
    .last_block_valid    (last_block_valid),
    .drop_active_count   (drop_active_count),
    .drop_sequence_count (drop_sequence_count),
    .entry_write         (entry_write),
    .entry_bank          (entry_bank),
    .entry_address       (entry_address),
    .entry_data          (entry_data)
  );

endmodule
