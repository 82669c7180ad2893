// Scan shift through every chain of the netlist
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD_PS = 10000;
  localparam int PATTERN_BITS = 256;
  localparam int MOST_CYCLES = 16384;

  // Clocks clk_dsp, clk_half, clk_rx and clk_apb. Chains 0 to 4 are on
  // clk_dsp and 5, 6 and 7 on the other three.
  localparam int DOMAINS = 4;

  function automatic int chain_domain(int chain);
    return (chain < 5) ? 0 : chain - 4;
  endfunction

  logic [DOMAINS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  txdsp dut (
    .clk_dsp    (clocks[0]),
    .clk_half   (clocks[1]),
    .clk_rx     (clocks[2]),
    .clk_apb    (clocks[3]),
    .rst_dsp_n  (1'b1),
    .rst_half_n (1'b1),
    .rst_rx_n   (1'b1),
    .rst_apb_n  (1'b1),
    .fr_valid   (1'b0),
    .fr_first   (1'b0),
    .fr_data    (16'h0),
    .fr_ready   (),
    .fb_valid   (1'b0),
    .fb_data    (32'h0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'h0),
    .apb_pwdata (32'h0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .dac_valid  (),
    .dac_xi     (),
    .dac_xq     (),
    .dac_yi     (),
    .dac_yq     (),
    .dac_tag    (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  logic pattern [CHAINS][MOST_CYCLES];
  logic seen [CHAINS][MOST_CYCLES];
  int given_length;
  int given_invert;
  int cycles;
  int errors;
  int chain_errors;
  string lengths;
  int spares;
  int used_spares;
  string outside;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("MISS scan_shift: no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] + PATTERN_BITS > MOST_CYCLES) begin
        $display("MISS scan_shift: chain %0d of %0d flops is longer than this bench allows", chain, length[chain]);
        $finish;
      end
    end

    // Spare flops and used spare flops outside the chains
    outside = "";
    if ($value$plusargs("spares=%d", spares) && spares > 0) begin
      outside = $sformatf(", %0d spare flops outside the chains", spares);
    end
    if ($value$plusargs("used_spares=%d", used_spares) && used_spares > 0) begin
      outside = {outside, $sformatf(", %0d used spare flops outside the chains", used_spares)};
    end

    // A random pattern for each chain, one bit per cycle
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < MOST_CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom & 1;
      end
    end

    // Each domain in turn shifts its own chains at 100 MHz while the other
    // clocks stand still, so a flop of another domain breaks the chain.
    for (int domain = 0; domain < DOMAINS; domain++) begin
      cycles = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain(chain) == domain && length[chain] + PATTERN_BITS > cycles) begin
          cycles = length[chain] + PATTERN_BITS;
        end
      end

      // Outputs read and inputs driven at the falling edge
      for (int cycle = 0; cycle < cycles; cycle++) begin
        #(PERIOD_PS / 2) clocks[domain] = 1'b1;
        #(PERIOD_PS / 2) clocks[domain] = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_domain(chain) == domain && cycle < length[chain] + PATTERN_BITS) begin
            seen[chain][cycle] = scan_out[chain];
            scan_in[chain] = pattern[chain][cycle];
          end
        end
      end
    end

    // Each bit must leave its chain exactly its length later, inverted
    // once for each inversion along the chain.
    errors = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors = 0;
      for (int cycle = length[chain]; cycle < length[chain] + PATTERN_BITS; cycle++) begin
        if (seen[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ invert[chain][0])) begin
          chain_errors++;
        end
      end
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", chain_errors, PATTERN_BITS);
      errors += chain_errors;
      lengths = {lengths, $sformatf(" %0d", length[chain])};
    end

    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains shift %0d bits each at 100 MHz, lengths%0s%0s", CHAINS, PATTERN_BITS, lengths,
               outside);
    end else begin
      $display("MISS scan_shift: %0d bits wrong over %0d chains, lengths%0s%0s", errors, CHAINS, lengths, outside);
    end
    $finish;
  end

endmodule
