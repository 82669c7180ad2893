// State of the two coefficient banks: which one is active, which are loaded,
// the armed swap, and the update in progress.
// Every message from the FIFO is judged against the state at the start of its
// cycle and either staged or dropped and counted. The fourth field of an entry
// sends the whole staged entry to the equalizer's shadow bank. The swap is
// checked at the first bin of each block, and an arm is checked after that
// block and after the message of the same cycle.
module bank_state (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        message_valid,
  input  logic [31:0] message,

  input  logic        arm_request,
  input  logic        arm_cancel,
  input  logic        arm_bank,
  input  logic [15:0] arm_block,
  input  logic        clear_drop_active,
  input  logic        clear_drop_sequence,

  input  logic        swap_check,
  input  logic [15:0] swap_block,
  output logic        active_valid_next,
  output logic        active_bank_next,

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

  output logic        entry_write,
  output logic        entry_bank,
  output logic [6:0]  entry_address,
  output logic [63:0] entry_data
);

  // Message fields
  logic [15:0] value;
  logic [8:0]  index;
  logic [1:0]  field;
  logic        message_bank;

  assign value = message[15:0];
  assign index = message[24:16];
  assign field = index[1:0];
  assign message_bank = message[25];

  // Judging
  logic       updating;
  logic       update_bank;
  logic [8:0] expected_index;
  logic       accepted;
  logic       start;
  logic       proceed;
  logic       stage;
  logic       complete;
  logic       drop_active;
  logic       drop_sequence;

  assign accepted = !(active_valid && active_bank == message_bank) && !(armed && armed_bank == message_bank);
  assign start = message_valid && accepted && index == 9'd0;
  assign proceed = message_valid && accepted && index != 9'd0 && updating && update_bank == message_bank
                   && index == expected_index;
  assign stage = start || proceed;
  assign complete = proceed && index == 9'd511;
  assign drop_active = message_valid && !accepted;
  assign drop_sequence = message_valid && accepted && !stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      updating <= 1'b0;
      update_bank <= 1'b0;
      expected_index <= '0;
    end else if (stage) begin
      updating <= !complete;
      update_bank <= message_bank;
      expected_index <= index + 9'd1;
    end
  end

  // Staging register
  logic        staging_clk;
  logic [15:0] staging [4];

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int f = 0; f < 4; f++) begin
      if (field == f[1:0]) begin
        staging[f] <= value;
      end
    end
  end

  assign entry_data = {staging[3], staging[2], staging[1], staging[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= stage && field == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    entry_bank <= message_bank;
    entry_address <= index[8:2];
  end

  // Swap check
  logic        swap;
  logic [15:0] swap_distance;

  assign swap_distance = swap_block - armed_block;
  assign swap = swap_check && armed && swap_distance < 16'd64;
  assign active_valid_next = active_valid || swap;
  assign active_bank_next = swap ? armed_bank : active_bank;

  // Loaded flags: a swap clears the bank it deactivates, and the first
  // message of an update clears its bank.
  logic [1:0] loaded_cleared;
  logic [1:0] loaded_next;

  always_comb begin
    loaded_cleared = loaded;
    if (swap && active_valid) begin
      loaded_cleared[active_bank] = 1'b0;
    end
    if (start) begin
      loaded_cleared[message_bank] = 1'b0;
    end
    loaded_next = loaded_cleared;
    if (complete) begin
      loaded_next[message_bank] = 1'b1;
    end
  end

  // Arm check, after this cycle's block and message. A flag set by this
  // cycle's last message counts only from the next cycle, because the entry it
  // completes is still on its way to the bank.
  logic        arm;
  logic        refuse_unloaded;
  logic        refuse_late;
  logic        last_valid_next;
  logic [15:0] last_next;
  logic [15:0] arm_lead;

  assign arm = arm_request && !arm_cancel;
  assign last_valid_next = last_block_valid || swap_check;
  assign last_next = swap_check ? swap_block : last_block;
  assign arm_lead = arm_block - last_next - 16'd1;
  assign refuse_unloaded = !loaded_cleared[arm_bank] || (active_valid_next && active_bank_next == arm_bank);
  assign refuse_late = last_valid_next && arm_lead[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_bank <= 1'b0;
      loaded <= '0;
      armed <= 1'b0;
      armed_bank <= 1'b0;
      armed_block <= '0;
      refused_late <= 1'b0;
      refused_unloaded <= 1'b0;
      last_swap_block <= '0;
      last_block <= '0;
      last_block_valid <= 1'b0;
    end else begin
      active_valid <= active_valid_next;
      active_bank <= active_bank_next;
      loaded <= loaded_next;
      last_block_valid <= last_valid_next;
      last_block <= last_next;
      if (swap) begin
        last_swap_block <= swap_block;
      end

      if (arm_cancel) begin
        armed <= 1'b0;
      end else if (arm && !refuse_unloaded && !refuse_late) begin
        armed <= 1'b1;
        armed_bank <= arm_bank;
        armed_block <= arm_block;
        refused_late <= 1'b0;
        refused_unloaded <= 1'b0;
      end else begin
        if (swap) begin
          armed <= 1'b0;
        end
        if (arm) begin
          refused_unloaded <= refuse_unloaded;
          refused_late <= !refuse_unloaded;
        end
      end
    end
  end

  // Drop counts, 16-bit saturating; a drop in the cycle of a clear counts
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_active_count <= '0;
      drop_sequence_count <= '0;
    end else begin
      if (clear_drop_active) begin
        drop_active_count <= {15'd0, drop_active};
      end else if (drop_active && drop_active_count != 16'hFFFF) begin
        drop_active_count <= drop_active_count + 16'd1;
      end
      if (clear_drop_sequence) begin
        drop_sequence_count <= {15'd0, drop_sequence};
      end else if (drop_sequence && drop_sequence_count != 16'hFFFF) begin
        drop_sequence_count <= drop_sequence_count + 16'd1;
      end
    end
  end

endmodule
