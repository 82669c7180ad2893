// clk_dsp registers: skew, swap arming and coefficient bank status
module regs_dsp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [2:0]  address,
  input  logic [31:0] write_data,

  output logic [2:0]  skew_xi,
  output logic [2:0]  skew_xq,
  output logic [2:0]  skew_yi,
  output logic [2:0]  skew_yq,

  output logic        arm_request,
  output logic        arm_cancel,
  output logic        arm_bank,
  output logic [15:0] arm_block,
  output logic        clear_drop_active,
  output logic        clear_drop_sequence,

  input  logic        active_valid,
  input  logic        active_bank,
  input  logic [1:0]  loaded,
  input  logic        armed,
  input  logic        armed_bank,
  input  logic [15:0] armed_block,
  input  logic        refused_late,
  input  logic        refused_unloaded,
  input  logic [15:0] last_swap_block,
  input  logic [15:0] last_block,
  input  logic        last_block_valid,
  input  logic [15:0] drop_active_count,
  input  logic [15:0] drop_sequence_count
);

  localparam logic [2:0] SKEW          = 3'd0;
  localparam logic [2:0] ARM           = 3'd1;
  localparam logic [2:0] SWAP_STATUS   = 3'd2;
  localparam logic [2:0] LAST_BLOCK    = 3'd3;
  localparam logic [2:0] DROP_ACTIVE   = 3'd4;
  localparam logic [2:0] DROP_SEQUENCE = 3'd5;

  logic        access;
  logic [31:0] access_read_data;
  logic        skew_write;
  logic        arm_write;
  logic        config_clk;

  reg_port u_port (
    .clk             (clk),
    .rst             (rst),
    .request         (request),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .access          (access),
    .access_done     (access),
    .access_read_data(access_read_data)
  );

  assign skew_write = access & write & (address == SKEW);
  assign arm_write  = access & write & (address == ARM);

  always_comb begin
    case (address)
      SKEW:          access_read_data = {17'd0, skew_yq, 1'b0, skew_yi, 1'b0, skew_xq, 1'b0, skew_xi};
      ARM:           access_read_data = {armed, 14'd0, armed_bank, armed_block};
      SWAP_STATUS:   access_read_data = {last_swap_block, 9'd0, refused_unloaded, refused_late, armed,
                                         loaded[1], loaded[0], active_bank, active_valid};
      LAST_BLOCK:    access_read_data = {15'd0, last_block_valid, last_block};
      DROP_ACTIVE:   access_read_data = {16'd0, drop_active_count};
      DROP_SEQUENCE: access_read_data = {16'd0, drop_sequence_count};
      default:       access_read_data = '0;
    endcase
  end

  // Skew and arm fields
  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (rst | skew_write | arm_write),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      skew_xi <= '0;
      skew_xq <= '0;
      skew_yi <= '0;
      skew_yq <= '0;
    end else if (skew_write) begin
      skew_xi <= write_data[2:0];
      skew_xq <= write_data[6:4];
      skew_yi <= write_data[10:8];
      skew_yq <= write_data[14:12];
    end
  end

  always_ff @(posedge config_clk) begin
    if (arm_write) begin
      arm_cancel <= write_data[31];
      arm_bank   <= write_data[16];
      arm_block  <= write_data[15:0];
    end
  end

  // One-cycle requests to the bank state
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_request         <= 1'b0;
      clear_drop_active   <= 1'b0;
      clear_drop_sequence <= 1'b0;
    end else begin
      arm_request         <= arm_write;
      clear_drop_active   <= access & write & (address == DROP_ACTIVE);
      clear_drop_sequence <= access & write & (address == DROP_SEQUENCE);
    end
  end

endmodule
