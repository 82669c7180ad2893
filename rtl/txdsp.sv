// Rathlin-TXDSP transmit engine
module txdsp
  import txdsp_pkg::*;
(
  input  logic        clk_dsp,
  input  logic        clk_half,
  input  logic        clk_rx,
  input  logic        clk_apb,
  input  logic        rst_dsp_n,
  input  logic        rst_half_n,
  input  logic        rst_rx_n,
  input  logic        rst_apb_n,

  input  logic        fr_valid,
  input  logic        fr_first,
  input  logic [15:0] fr_data,
  output logic        fr_ready,

  input  logic        fb_valid,
  input  logic [31:0] fb_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        dac_valid,
  output logic [7:0]  dac_xi,
  output logic [7:0]  dac_xq,
  output logic [7:0]  dac_yi,
  output logic [7:0]  dac_yq,
  output logic [11:0] dac_tag,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers, one per raw reset and clock that it clears
  logic half_reset_half_n;
  logic half_reset_dsp_n;
  logic dsp_reset_dsp_n;
  logic dsp_reset_half_n;
  logic rx_reset_rx_n;
  logic rx_reset_dsp_n;
  logic apb_reset_n;

  logic half_rst;
  logic block_rst;
  logic dsp_rst;
  logic rx_fifo_rst;
  logic apb_rst;

  reset_sync u_half_reset_half (
    .clk      (clk_half),
    .rst_n_in (rst_half_n),
    .scan_mode(scan_mode),
    .rst_n_out(half_reset_half_n)
  );

  reset_sync u_half_reset_dsp (
    .clk      (clk_half),
    .rst_n_in (rst_dsp_n),
    .scan_mode(scan_mode),
    .rst_n_out(half_reset_dsp_n)
  );

  reset_sync u_dsp_reset_dsp (
    .clk      (clk_dsp),
    .rst_n_in (rst_dsp_n),
    .scan_mode(scan_mode),
    .rst_n_out(dsp_reset_dsp_n)
  );

  reset_sync u_dsp_reset_half (
    .clk      (clk_dsp),
    .rst_n_in (rst_half_n),
    .scan_mode(scan_mode),
    .rst_n_out(dsp_reset_half_n)
  );

  reset_sync u_rx_reset_rx (
    .clk      (clk_rx),
    .rst_n_in (rst_rx_n),
    .scan_mode(scan_mode),
    .rst_n_out(rx_reset_rx_n)
  );

  reset_sync u_rx_reset_dsp (
    .clk      (clk_rx),
    .rst_n_in (rst_dsp_n),
    .scan_mode(scan_mode),
    .rst_n_out(rx_reset_dsp_n)
  );

  reset_sync u_apb_reset (
    .clk      (clk_apb),
    .rst_n_in (rst_apb_n),
    .scan_mode(scan_mode),
    .rst_n_out(apb_reset_n)
  );

  // The block path on both sides of the assembly is cleared by either
  // reset, and the bank state and skew by rst_dsp_n alone.
  assign half_rst    = ~(half_reset_half_n & half_reset_dsp_n);
  assign block_rst   = ~(dsp_reset_dsp_n & dsp_reset_half_n);
  assign dsp_rst     = ~dsp_reset_dsp_n;
  assign rx_fifo_rst = ~(rx_reset_rx_n & rx_reset_dsp_n);
  assign apb_rst     = ~apb_reset_n;

  // Chain signals
  logic                framer_ready;
  logic                write_enable;
  logic [6:0]          write_address;
  logic [63:0]         write_x;
  logic [63:0]         write_y;
  logic                slot_start;
  logic [1:0]          slot_buffer;
  logic [15:0]         slot_block;

  logic                assembly_valid;
  logic                assembly_first;
  logic signed [W-1:0] assembly_re;
  logic signed [W-1:0] assembly_im;
  logic [15:0]         assembly_block;

  logic                fft_valid;
  logic                fft_first;
  logic signed [W-1:0] fft_re;
  logic signed [W-1:0] fft_im;
  logic [15:0]         fft_block;

  logic                reorder_valid;
  logic                reorder_first;
  logic signed [W-1:0] reorder_re;
  logic signed [W-1:0] reorder_im;
  logic signed [W-1:0] reorder_partner_re;
  logic signed [W-1:0] reorder_partner_im;
  logic [15:0]         reorder_block;

  logic                equalizer_valid;
  logic                equalizer_first;
  logic signed [W-1:0] equalizer_re;
  logic signed [W-1:0] equalizer_im;
  logic [15:0]         equalizer_block;

  logic                ifft_valid;
  logic                ifft_first;
  logic signed [W-1:0] ifft_re;
  logic signed [W-1:0] ifft_im;
  logic [15:0]         ifft_block;

  // Coefficient banks and bank state
  logic                swap_check;
  logic [15:0]         swap_block;
  logic                active_valid_next;
  logic                active_bank_next;
  logic                entry_write;
  logic                entry_bank;
  logic [6:0]          entry_address;
  logic [63:0]         entry_data;

  // Register side
  logic [15:0]         error_count;
  logic                clear_errors;
  logic [15:0]         block_count;
  logic                pilot_request;
  logic                pilot_write;
  logic [7:0]          pilot_address;
  logic [31:0]         pilot_write_data;
  logic                pilot_done;
  logic [31:0]         pilot_read_data;

  logic [2:0]          skew_xi;
  logic [2:0]          skew_xq;
  logic [2:0]          skew_yi;
  logic [2:0]          skew_yq;
  logic                arm_request;
  logic                arm_cancel;
  logic                arm_bank;
  logic [15:0]         arm_block;
  logic                clear_drop_active;
  logic                clear_drop_sequence;
  logic                active_valid;
  logic                active_bank;
  logic [1:0]          loaded;
  logic                armed;
  logic                armed_bank;
  logic [15:0]         armed_block;
  logic                refused_late;
  logic                refused_unloaded;
  logic [15:0]         last_swap_block;
  logic [15:0]         last_block;
  logic                last_block_valid;
  logic [15:0]         drop_active_count;
  logic [15:0]         drop_sequence_count;

  logic [15:0]         overflow_count;
  logic                overflow_flag;
  logic                clear_overflow;

  logic                half_request;
  logic                half_acknowledge;
  logic [31:0]         half_read_data;
  logic                half_write;
  logic [8:0]          half_address;
  logic [31:0]         half_write_data;
  logic                dsp_request;
  logic                dsp_acknowledge;
  logic [31:0]         dsp_read_data;
  logic                dsp_write;
  logic [2:0]          dsp_address;
  logic [31:0]         dsp_write_data;
  logic                rx_request;
  logic                rx_acknowledge;
  logic [31:0]         rx_read_data;
  logic                rx_write;
  logic                apb_ready;

  // Framer port and block assembly
  mapper u_mapper (
    .clk             (clk_half),
    .rst             (half_rst),
    .scan_en         (scan_en),
    .fr_valid        (fr_valid),
    .fr_first        (fr_first),
    .fr_data         (fr_data),
    .ready           (framer_ready),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_x         (write_x),
    .write_y         (write_y),
    .slot_start      (slot_start),
    .slot_buffer     (slot_buffer),
    .slot_block      (slot_block),
    .error_count     (error_count),
    .clear_errors    (clear_errors),
    .block_count     (block_count),
    .pilot_request   (pilot_request),
    .pilot_write     (pilot_write),
    .pilot_address   (pilot_address),
    .pilot_write_data(pilot_write_data),
    .pilot_done      (pilot_done),
    .pilot_read_data (pilot_read_data)
  );

  // No word is taken on the edge at which either reset asserts.
  assign fr_ready = framer_ready & half_reset_half_n & half_reset_dsp_n;

  assembly u_assembly (
    .half_clk     (clk_half),
    .half_rst     (half_rst),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_x      (write_x),
    .write_y      (write_y),
    .slot_start   (slot_start),
    .slot_buffer  (slot_buffer),
    .slot_block   (slot_block),
    .clk          (clk_dsp),
    .rst          (block_rst),
    .scan_en      (scan_en),
    .out_valid    (assembly_valid),
    .out_first    (assembly_first),
    .out_re       (assembly_re),
    .out_im       (assembly_im),
    .out_block    (assembly_block)
  );

  // Transform chain
  fft u_fft (
    .clk      (clk_dsp),
    .rst      (block_rst),
    .in_valid (assembly_valid),
    .in_first (assembly_first),
    .in_re    (assembly_re),
    .in_im    (assembly_im),
    .in_block (assembly_block),
    .out_valid(fft_valid),
    .out_first(fft_first),
    .out_re   (fft_re),
    .out_im   (fft_im),
    .out_block(fft_block)
  );

  reorder u_reorder (
    .clk           (clk_dsp),
    .rst           (block_rst),
    .in_valid      (fft_valid),
    .in_first      (fft_first),
    .in_re         (fft_re),
    .in_im         (fft_im),
    .in_block      (fft_block),
    .out_valid     (reorder_valid),
    .out_first     (reorder_first),
    .out_re        (reorder_re),
    .out_im        (reorder_im),
    .out_partner_re(reorder_partner_re),
    .out_partner_im(reorder_partner_im),
    .out_block     (reorder_block)
  );

  equalizer u_equalizer (
    .clk              (clk_dsp),
    .rst              (block_rst),
    .in_valid         (reorder_valid),
    .in_first         (reorder_first),
    .in_re            (reorder_re),
    .in_im            (reorder_im),
    .in_partner_re    (reorder_partner_re),
    .in_partner_im    (reorder_partner_im),
    .in_block         (reorder_block),
    .out_valid        (equalizer_valid),
    .out_first        (equalizer_first),
    .out_re           (equalizer_re),
    .out_im           (equalizer_im),
    .out_block        (equalizer_block),
    .bank_rst         (dsp_rst),
    .swap_check       (swap_check),
    .swap_block       (swap_block),
    .active_valid_next(active_valid_next),
    .active_bank_next (active_bank_next),
    .entry_write      (entry_write),
    .entry_bank       (entry_bank),
    .entry_address    (entry_address),
    .entry_data       (entry_data)
  );

  ifft u_ifft (
    .clk      (clk_dsp),
    .rst      (block_rst),
    .in_valid (equalizer_valid),
    .in_first (equalizer_first),
    .in_re    (equalizer_re),
    .in_im    (equalizer_im),
    .in_block (equalizer_block),
    .out_valid(ifft_valid),
    .out_first(ifft_first),
    .out_re   (ifft_re),
    .out_im   (ifft_im),
    .out_block(ifft_block)
  );

  output_stage u_output_stage (
    .clk      (clk_dsp),
    .rst      (block_rst),
    .in_valid (ifft_valid),
    .in_first (ifft_first),
    .in_re    (ifft_re),
    .in_im    (ifft_im),
    .in_block (ifft_block),
    .skew_xi  (skew_xi),
    .skew_xq  (skew_xq),
    .skew_yi  (skew_yi),
    .skew_yq  (skew_yq),
    .dac_valid(dac_valid),
    .dac_xi   (dac_xi),
    .dac_xq   (dac_xq),
    .dac_yi   (dac_yi),
    .dac_yq   (dac_yq),
    .dac_tag  (dac_tag)
  );

  // Receiver feedback and bank state
  feedback u_feedback (
    .rx_clk             (clk_rx),
    .rx_fifo_rst        (rx_fifo_rst),
    .fb_valid           (fb_valid),
    .fb_data            (fb_data),
    .overflow_count     (overflow_count),
    .overflow_flag      (overflow_flag),
    .clear_overflow     (clear_overflow),
    .clk                (clk_dsp),
    .rst                (dsp_rst),
    .scan_en            (scan_en),
    .arm_request        (arm_request),
    .arm_cancel         (arm_cancel),
    .arm_bank           (arm_bank),
    .arm_block          (arm_block),
    .clear_drop_active  (clear_drop_active),
    .clear_drop_sequence(clear_drop_sequence),
    .active_valid       (active_valid),
    .active_bank        (active_bank),
    .loaded             (loaded),
    .armed              (armed),
    .armed_bank         (armed_bank),
    .armed_block        (armed_block),
    .refused_late       (refused_late),
    .refused_unloaded   (refused_unloaded),
    .last_swap_block    (last_swap_block),
    .last_block         (last_block),
    .last_block_valid   (last_block_valid),
    .drop_active_count  (drop_active_count),
    .drop_sequence_count(drop_sequence_count),
    .swap_check         (swap_check),
    .swap_block         (swap_block),
    .active_valid_next  (active_valid_next),
    .active_bank_next   (active_bank_next),
    .entry_write        (entry_write),
    .entry_bank         (entry_bank),
    .entry_address      (entry_address),
    .entry_data         (entry_data)
  );

  // Registers
  regs u_regs (
    .clk             (clk_apb),
    .rst             (apb_rst),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pready          (apb_ready),
    .prdata          (apb_prdata),
    .pslverr         (apb_pslverr),
    .half_reset_n    ({half_reset_dsp_n, half_reset_half_n}),
    .dsp_reset_n     (dsp_reset_dsp_n),
    .rx_reset_n      ({rx_reset_dsp_n, rx_reset_rx_n}),
    .half_request    (half_request),
    .half_acknowledge(half_acknowledge),
    .half_read_data  (half_read_data),
    .half_write      (half_write),
    .half_address    (half_address),
    .half_write_data (half_write_data),
    .dsp_request     (dsp_request),
    .dsp_acknowledge (dsp_acknowledge),
    .dsp_read_data   (dsp_read_data),
    .dsp_write       (dsp_write),
    .dsp_address     (dsp_address),
    .dsp_write_data  (dsp_write_data),
    .rx_request      (rx_request),
    .rx_acknowledge  (rx_acknowledge),
    .rx_read_data    (rx_read_data),
    .rx_write        (rx_write)
  );

  assign apb_pready = apb_ready & apb_reset_n;

  regs_half u_regs_half (
    .clk             (clk_half),
    .rst             (half_rst),
    .request         (half_request),
    .acknowledge     (half_acknowledge),
    .read_data       (half_read_data),
    .write           (half_write),
    .address         (half_address),
    .write_data      (half_write_data),
    .error_count     (error_count),
    .clear_errors    (clear_errors),
    .block_count     (block_count),
    .pilot_request   (pilot_request),
    .pilot_write     (pilot_write),
    .pilot_address   (pilot_address),
    .pilot_write_data(pilot_write_data),
    .pilot_done      (pilot_done),
    .pilot_read_data (pilot_read_data)
  );

  regs_dsp u_regs_dsp (
    .clk                (clk_dsp),
    .rst                (dsp_rst),
    .scan_en            (scan_en),
    .request            (dsp_request),
    .acknowledge        (dsp_acknowledge),
    .read_data          (dsp_read_data),
    .write              (dsp_write),
    .address            (dsp_address),
    .write_data         (dsp_write_data),
    .skew_xi            (skew_xi),
    .skew_xq            (skew_xq),
    .skew_yi            (skew_yi),
    .skew_yq            (skew_yq),
    .arm_request        (arm_request),
    .arm_cancel         (arm_cancel),
    .arm_bank           (arm_bank),
    .arm_block          (arm_block),
    .clear_drop_active  (clear_drop_active),
    .clear_drop_sequence(clear_drop_sequence),
    .active_valid       (active_valid),
    .active_bank        (active_bank),
    .loaded             (loaded),
    .armed              (armed),
    .armed_bank         (armed_bank),
    .armed_block        (armed_block),
    .refused_late       (refused_late),
    .refused_unloaded   (refused_unloaded),
    .last_swap_block    (last_swap_block),
    .last_block         (last_block),
    .last_block_valid   (last_block_valid),
    .drop_active_count  (drop_active_count),
    .drop_sequence_count(drop_sequence_count)
  );

  regs_rx u_regs_rx (
    .clk           (clk_rx),
    .rst           (rx_fifo_rst),
    .request       (rx_request),
    .acknowledge   (rx_acknowledge),
    .read_data     (rx_read_data),
    .write         (rx_write),
    .overflow_count(overflow_count),
    .overflow_flag (overflow_flag),
    .clear_overflow(clear_overflow)
  );

  // Chains are stitched by the scan insertion step.
  assign scan_out = '0;

endmodule
