// Framer port and symbol mapper. After a block's first header word the mapper
// reads the pilot map, writes every non-data slot pair one per cycle, then takes
// the block number and the data words of one or two slot pairs each. All slot
// pairs pass one four-stage write pipeline (issue, pilot RAM read, RAM data,
// coding), so they land in order. A block completes no sooner than 64 cycles
// after the one before it, and its slot starts SLOT_DELAY cycles later.
module mapper
  import txdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fr_valid,
  input  logic        fr_first,
  input  logic [15:0] fr_data,
  output logic        ready,

  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_x,
  output logic [63:0] write_y,

  output logic        slot_start,
  output logic [1:0]  slot_buffer,
  output logic [15:0] slot_block,

  output logic [15:0] error_count,
  input  logic        clear_errors,
  output logic [15:0] block_count,

  input  logic        pilot_request,
  input  logic        pilot_write,
  input  logic [7:0]  pilot_address,
  input  logic [31:0] pilot_write_data,
  output logic        pilot_done,
  output logic [31:0] pilot_read_data
);

  // Slot start in clk_half cycles after the last word. The word's first slot
  // pair is written 4 cycles after it and its second (entry 1 or later) 5
  // cycles after. The read side reads entry j at 5 + 2j, after both.
  localparam int SLOT_DELAY = 4;

  // Block pacing in clk_half cycles
  localparam int PACE_CYCLES = 64;

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_PREAMBLE = 2'd1;

  localparam logic [7:0] PILOT_WORD    = 8'd1;
  localparam logic [7:0] PREAMBLE_WORD = 8'd14;

  localparam logic signed [15:0] LEVEL_ONE   = 16'(7 * (2 ** (W - 6)));
  localparam logic signed [15:0] LEVEL_THREE = 16'(21 * (2 ** (W - 6)));

  typedef enum logic [2:0] {
    WAIT_HEADER,
    READ_MAP,
    FILL,
    WAIT_NUMBER,
    WAIT_DATA
  } state_t;

  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] count;
    count = '0;
    for (int i = 0; i < 32; i++) begin
      count = count + 6'(bits[i]);
    end
    return count;
  endfunction

  // Gray-coded 16-QAM level, sign extended
  function automatic logic [15:0] level(input logic [1:0] code);
    case (code)
      2'b00:   return -LEVEL_THREE;
      2'b01:   return -LEVEL_ONE;
      2'b11:   return LEVEL_ONE;
      default: return LEVEL_THREE;
    endcase
  endfunction

  state_t      state;
  state_t      state_next;

  logic        accept;
  logic        take_header;
  logic        take_number;
  logic        take_data;
  logic        drop_word;
  logic        framer_error;
  logic        block_done;

  logic [1:0]  overlap_kind;
  logic [1:0]  new_kind;
  logic [7:0]  preamble_base;
  logic [15:0] block_number;
  logic [1:0]  write_buffer;
  logic        header_clk;

  logic [1:0]  map_wait;
  logic [31:0] data_slots;
  logic [5:0]  data_count;
  logic [31:0] fill_remaining;
  logic [31:0] data_remaining;
  logic [4:0]  words_left;
  logic [4:0]  words_left_next;
  logic        map_ready;

  logic [4:0]  fill_index;
  logic [31:0] fill_rest;
  logic [1:0]  fill_kind;
  logic        fill_last;
  logic [4:0]  data_index;
  logic [31:0] data_rest;

  logic        second_pending;
  logic [7:0]  second_byte;

  logic [5:0]  since_last;
  logic [5:0]  since_last_next;
  logic        last_word_next;
  logic [SLOT_DELAY-1:0] slot_pipe;

  // write pipeline stages
  logic        issue_valid;
  logic        issue_zero;
  logic        issue_from_ram;
  logic [1:0]  issue_select;
  logic [7:0]  issue_byte;
  logic [6:0]  issue_address;
  logic        read_valid;
  logic        read_zero;
  logic        read_from_ram;
  logic [1:0]  read_select;
  logic [7:0]  read_byte;
  logic [6:0]  read_address;
  logic        data_valid;
  logic        data_zero;
  logic        data_from_ram;
  logic [1:0]  data_select;
  logic [7:0]  data_byte;
  logic [6:0]  data_address;

  logic [7:0]  pair;
  logic [3:0]  first_symbol;
  logic [3:0]  second_symbol;

  // pilot RAM port
  logic        mapper_ram;
  logic [7:0]  mapper_ram_address;
  logic        pilot_issue;
  logic [2:0]  pilot_stage;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read;
  logic [31:0] ram_data;

  // Word acceptance
  assign accept       = fr_valid & ready;
  assign take_header  = accept & fr_first
                      & (state == WAIT_HEADER || state == WAIT_NUMBER || state == WAIT_DATA);
  assign drop_word    = accept & ~fr_first & (state == WAIT_HEADER);
  assign take_number  = accept & ~fr_first & (state == WAIT_NUMBER);
  assign take_data    = accept & ~fr_first & (state == WAIT_DATA);
  assign framer_error = drop_word | (take_header & (state != WAIT_HEADER));
  assign block_done   = (take_number & (words_left == 5'd0)) | (take_data & (words_left == 5'd1));

  // Pilot map to data slots
  assign data_slots[7:0]  = (overlap_kind == KIND_DATA) ? ~ram_data[7:0] : 8'd0;
  assign data_slots[31:8] = (new_kind == KIND_DATA) ? ~ram_data[31:8] : 24'd0;
  assign data_count       = count_ones(data_slots);
  assign map_ready        = (state == READ_MAP) && (map_wait == 2'd2);

  // Next slot pairs
  assign fill_index = lowest_index(fill_remaining);
  assign fill_rest  = fill_remaining & (fill_remaining - 32'd1);
  assign fill_kind  = (fill_index < 5'd8) ? overlap_kind : new_kind;
  assign fill_last  = (state == FILL) && (fill_rest == 32'd0);
  assign data_index = lowest_index(data_remaining);
  assign data_rest  = data_remaining & (data_remaining - 32'd1);

  always_comb begin
    state_next = state;
    case (state)
      WAIT_HEADER: begin
        if (take_header) begin
          state_next = READ_MAP;
        end
      end
      READ_MAP: begin
        if (map_ready && data_slots == 32'hFFFF_FFFF) begin
          state_next = WAIT_NUMBER;
        end else if (map_ready) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (fill_last) begin
          state_next = WAIT_NUMBER;
        end
      end
      WAIT_NUMBER: begin
        if (take_header) begin
          state_next = READ_MAP;
        end else if (block_done) begin
          state_next = WAIT_HEADER;
        end else if (take_number) begin
          state_next = WAIT_DATA;
        end
      end
      WAIT_DATA: begin
        if (take_header) begin
          state_next = READ_MAP;
        end else if (block_done) begin
          state_next = WAIT_HEADER;
        end
      end
      default: begin
        state_next = WAIT_HEADER;
      end
    endcase
  end

  always_comb begin
    words_left_next = words_left;
    if (map_ready) begin
      words_left_next = 5'((data_count + 6'd1) >> 1);
    end else if (take_data) begin
      words_left_next = words_left - 5'd1;
    end
  end

  // Pacing
  always_comb begin
    if (block_done) begin
      since_last_next = '0;
    end else if (since_last == 6'(PACE_CYCLES - 1)) begin
      since_last_next = since_last;
    end else begin
      since_last_next = since_last + 6'd1;
    end
  end

  assign last_word_next = ((state_next == WAIT_NUMBER) && (words_left_next == 5'd0))
                        | ((state_next == WAIT_DATA) && (words_left_next == 5'd1));

  // Block control
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= WAIT_HEADER;
      ready          <= 1'b0;
      map_wait       <= '0;
      fill_remaining <= '0;
      data_remaining <= '0;
      words_left     <= '0;
      second_pending <= 1'b0;
      since_last     <= 6'(PACE_CYCLES - 1);
      block_count    <= '0;
      slot_pipe      <= '0;
      slot_start     <= 1'b0;
    end else begin
      state      <= state_next;
      words_left <= words_left_next;
      since_last <= since_last_next;

      // A data word leaves a cycle for its second slot pair.
      ready <= ((state_next == WAIT_HEADER) || (state_next == WAIT_NUMBER) || (state_next == WAIT_DATA))
             & ~take_data
             & ~(last_word_next & (since_last_next != 6'(PACE_CYCLES - 1)));

      if (take_header) begin
        map_wait <= '0;
      end else if (state == READ_MAP) begin
        map_wait <= map_wait + 2'd1;
      end

      if (map_ready) begin
        fill_remaining <= ~data_slots;
        data_remaining <= data_slots;
      end else begin
        if (state == FILL) begin
          fill_remaining <= fill_rest;
        end
        if (take_data || second_pending) begin
          data_remaining <= data_rest;
        end
      end

      second_pending <= take_data & (data_rest != 32'd0);

      if (block_done) begin
        block_count <= block_count + 16'd1;
      end

      slot_pipe  <= {slot_pipe[SLOT_DELAY-2:0], block_done};
      slot_start <= slot_pipe[SLOT_DELAY-1];
    end
  end

  // Slot buffer and number, stable from completion until the next block completes
  always_ff @(posedge clk) begin
    if (block_done) begin
      slot_buffer <= write_buffer;
      slot_block  <= take_number ? fr_data : block_number;
    end
    if (take_data) begin
      second_byte <= fr_data[15:8];
    end
  end

  // Header fields
  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (take_header | take_number),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (take_header) begin
      overlap_kind  <= fr_data[1:0];
      new_kind      <= fr_data[3:2];
      preamble_base <= PREAMBLE_WORD + 8'(fr_data[9:4]) * 8'd6;
      write_buffer  <= block_count[1:0];
    end
    if (take_number) begin
      block_number <= fr_data;
    end
  end

  // Framer errors
  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
    end else if (clear_errors) begin
      error_count <= {15'd0, framer_error};
    end else if (framer_error && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

  // Issue stage
  assign mapper_ram         = take_header | ((state == FILL) && (fill_kind != 2'd2) && (fill_kind != 2'd3));
  assign mapper_ram_address = (fill_kind == KIND_PREAMBLE) ? preamble_base + 8'(fill_index[4:2])
                                                           : PILOT_WORD + 8'(fill_index[4:2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (state == FILL) | take_data | second_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL) begin
      issue_zero     <= (fill_kind == 2'd2) || (fill_kind == 2'd3);
      issue_from_ram <= 1'b1;
      issue_select   <= fill_index[1:0];
      issue_address  <= {write_buffer, fill_index};
    end else begin
      issue_zero     <= 1'b0;
      issue_from_ram <= 1'b0;
      issue_select   <= '0;
      issue_address  <= {write_buffer, data_index};
    end
    issue_byte <= second_pending ? second_byte : fr_data[7:0];
  end

  // Pilot RAM, shared with register accesses; the mapper has priority
  assign pilot_issue = pilot_request & ~mapper_ram & (pilot_stage == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce      <= 1'b0;
      ram_we      <= 1'b0;
      pilot_stage <= '0;
    end else begin
      ram_ce      <= mapper_ram | pilot_issue;
      ram_we      <= pilot_issue & pilot_write;
      pilot_stage <= {pilot_stage[1:0], pilot_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      ram_address <= '0;
    end else if (mapper_ram) begin
      ram_address <= mapper_ram_address;
    end else if (pilot_issue) begin
      ram_address <= pilot_address;
    end

    // register address and data from clk_apb, stable while the request is seen
    if (pilot_issue) begin
      ram_write_data <= pilot_write_data;
    end
  end

  sp_256x32 u_pilot_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_address),
    .wdata(ram_write_data),
    .rdata(ram_read)
  );

  always_ff @(posedge clk) begin
    ram_data <= ram_read;
  end

  assign pilot_done      = pilot_stage[2];
  assign pilot_read_data = ram_data;

  // Read and data stages
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_zero     <= issue_zero;
    read_from_ram <= issue_from_ram;
    read_select   <= issue_select;
    read_byte     <= issue_byte;
    read_address  <= issue_address;
    data_zero     <= read_zero;
    data_from_ram <= read_from_ram;
    data_select   <= read_select;
    data_byte     <= read_byte;
    data_address  <= read_address;
  end

  // Coding stage: Alamouti pair of the symbol pair byte
  assign pair          = data_from_ram ? ram_data[8 * data_select +: 8] : data_byte;
  assign first_symbol  = pair[3:0];
  assign second_symbol = pair[7:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= data_address;
    if (data_zero) begin
      write_x <= '0;
      write_y <= '0;
    end else begin
      write_x <= {level(second_symbol[3:2]), level(second_symbol[1:0] ^ 2'b10),
                  level(first_symbol[3:2]), level(first_symbol[1:0])};
      write_y <= {level(first_symbol[3:2] ^ 2'b10), level(first_symbol[1:0]),
                  level(second_symbol[3:2]), level(second_symbol[1:0])};
    end
  end

endmodule
