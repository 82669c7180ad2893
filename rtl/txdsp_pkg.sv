package txdsp_pkg;

  // transform word, set from the trial synthesis
  localparam int W = 12;

  localparam int BLOCK_BITS = 16;

endpackage
