// Four-state start from all-X: no control output is unknown after reset
`timescale 1ps/1ps

module xprop_tb;

  localparam int DSP_PS = 960;
  localparam int HALF_PS = 1920;
  localparam int RX_PS = 1280;
  localparam int APB_PS = 10000;
  localparam int END_PS = 3000000;

  // Minimum reset lengths of the specification
  localparam int DSP_RESET_PS = 40000;
  localparam int HALF_RESET_PS = 40000;
  localparam int RX_RESET_PS = 40000;
  localparam int APB_RESET_PS = 80000;

  logic clk_dsp = 1'b0;
  logic clk_half = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_apb = 1'b0;
  always #(DSP_PS / 2) clk_dsp = ~clk_dsp;
  always #(HALF_PS / 2) clk_half = ~clk_half;
  always #(RX_PS / 2) clk_rx = ~clk_rx;
  always #(APB_PS / 2) clk_apb = ~clk_apb;

  logic rst_dsp_n = 1'bx;
  logic rst_half_n = 1'bx;
  logic rst_rx_n = 1'bx;
  logic rst_apb_n = 1'bx;

  wire        fr_ready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        dac_valid;
  wire [7:0]  dac_xi;
  wire [7:0]  dac_xq;
  wire [7:0]  dac_yi;
  wire [7:0]  dac_yq;
  wire [11:0] dac_tag;
  wire [7:0]  scan_out;

  txdsp dut (
    .clk_dsp    (clk_dsp),
    .clk_half   (clk_half),
    .clk_rx     (clk_rx),
    .clk_apb    (clk_apb),
    .rst_dsp_n  (rst_dsp_n),
    .rst_half_n (rst_half_n),
    .rst_rx_n   (rst_rx_n),
    .rst_apb_n  (rst_apb_n),
    .fr_valid   (1'b0),
    .fr_first   (1'b0),
    .fr_data    (16'h0),
    .fr_ready   (fr_ready),
    .fb_valid   (1'b0),
    .fb_data    (32'h0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'h0),
    .apb_pwdata (32'h0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .dac_valid  (dac_valid),
    .dac_xi     (dac_xi),
    .dac_xq     (dac_xq),
    .dac_yi     (dac_yi),
    .dac_yq     (dac_yq),
    .dac_tag    (dac_tag),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out)
  );

  // Resets asserted together after a first nanosecond of unknown, each
  // released after its minimum length
  logic checking = 1'b0;
  int check_start_ns;
  initial begin
    #1000;
    rst_dsp_n = 1'b0;
    rst_half_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_apb_n = 1'b0;
    fork
      #DSP_RESET_PS rst_dsp_n = 1'b1;
      #HALF_RESET_PS rst_half_n = 1'b1;
      #RX_RESET_PS rst_rx_n = 1'b1;
      #APB_RESET_PS rst_apb_n = 1'b1;
    join
    checking = 1'b1;
    check_start_ns = $time / 1000;
  end

  // The outputs are judged at every clock edge of any domain from the last
  // release on.
  int samples = 0;
  int misses = 0;
  string fault;
  string first_miss = "";

  always @(clk_dsp or clk_half or clk_rx or clk_apb) begin
    if (checking) begin
      fault = "";
      if ((^{fr_ready, apb_pready, apb_pslverr, dac_valid, scan_out}) === 1'bx) begin
        fault = $sformatf("fr_ready %b apb_pready %b apb_pslverr %b dac_valid %b scan_out %b",
                          fr_ready, apb_pready, apb_pslverr, dac_valid, scan_out);
      end else if (dac_valid === 1'b0 && {dac_xi, dac_xq, dac_yi, dac_yq, dac_tag} !== '0) begin
        fault = $sformatf("codes %h %h %h %h and tag %h without dac_valid", dac_xi, dac_xq, dac_yi, dac_yq, dac_tag);
      end else if (dac_valid === 1'b1 && (^{dac_xi, dac_xq, dac_yi, dac_yq, dac_tag}) === 1'bx) begin
        fault = $sformatf("codes %h %h %h %h and tag %h with dac_valid", dac_xi, dac_xq, dac_yi, dac_yq, dac_tag);
      end

      samples++;
      if (fault != "") begin
        misses++;
        if (first_miss == "") begin
          first_miss = $sformatf("%0s at %0d ns", fault, $time / 1000);
        end
      end
    end
  end

  initial begin
    #END_PS;
    if (samples == 0) begin
      $display("MISS xprop: nothing was judged");
    end else if (misses == 0) begin
      $display("PASS xprop: control outputs known at all %0d clock edges from %0d to %0d ns", samples,
               check_start_ns, END_PS / 1000);
    end else begin
      $display("MISS xprop: %0d of %0d clock edges with unknown outputs, first %0s", misses, samples, first_miss);
    end
    $finish;
  end

endmodule
