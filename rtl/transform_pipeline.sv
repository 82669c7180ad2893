// 64-point radix-2^2 single-path delay feedback transform, X and Y interleaved.
// Three stage pairs of BF2I and BF2II butterflies, with delay lines of 64 to 2
// samples, and twiddle multiplies after the first two pairs. The pipeline runs
// every cycle, each unit realigns its position at the first sample of a block,
// and the output comes in bit-reversed order. INVERSE selects the inverse
// transform (+j rotation, conjugate twiddles, BF2II without scaling).
module transform_pipeline
  import txdsp_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [15:0]         in_block,
  output logic                out_valid,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic [15:0]         out_block
);

  localparam int STAGES = 8;

  logic                first  [STAGES+1];
  logic signed [W-1:0] real_part [STAGES+1];
  logic signed [W-1:0] imaginary [STAGES+1];

  logic [15:0] block_queue [2];
  logic        queue_write;
  logic        queue_read;
  logic [6:0]  out_count;
  logic [1:0]  last_first;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      first[0] <= 1'b0;
    end else begin
      first[0] <= in_valid && in_first;
    end
  end

  always_ff @(posedge clk) begin
    real_part[0] <= in_re;
    imaginary[0] <= in_im;
  end

  // stage pair 0
  transform_butterfly #(
    .DEPTH  (64),
    .SECOND (1'b0),
    .INVERSE(INVERSE),
    .SCALE  (1'b1)
  ) u_pair0_first (
    .clk      (clk),
    .rst      (rst),
    .in_first (first[0]),
    .in_re    (real_part[0]),
    .in_im    (imaginary[0]),
    .out_first(first[1]),
    .out_re   (real_part[1]),
    .out_im   (imaginary[1])
  );

  transform_butterfly #(
    .DEPTH  (32),
    .SECOND (1'b1),
    .INVERSE(INVERSE),
    .SCALE  (!INVERSE)
  ) u_pair0_second (
    .clk      (clk),
    .rst      (rst),
    .in_first (first[1]),
    .in_re    (real_part[1]),
    .in_im    (imaginary[1]),
    .out_first(first[2]),
    .out_re   (real_part[2]),
    .out_im   (imaginary[2])
  );

  transform_twiddle #(
    .PAIR   (0),
    .INVERSE(INVERSE)
  ) u_pair0_twiddle (
    .clk      (clk),
    .rst      (rst),
    .in_first (first[2]),
    .in_re    (real_part[2]),
    .in_im    (imaginary[2]),
    .out_first(first[3]),
    .out_re   (real_part[3]),
    .out_im   (imaginary[3])
  );

  // stage pair 1
  transform_butterfly #(
    .DEPTH  (16),
    .SECOND (1'b0),
    .INVERSE(INVERSE),
    .SCALE  (1'b1)
  ) u_pair1_first (
    .clk      (clk),
    .rst      (rst),
    .in_first (first[3]),
    .in_re    (real_part[3]),
    .in_im    (imaginary[3]),
    .out_first(first[4]),
    .out_re   (real_part[4]),
    .out_im   (imaginary[4])
  );

  transform_butterfly #(
    .DEPTH  (8),
    .SECOND (1'b1),
    .INVERSE(INVERSE),
    .SCALE  (!INVERSE)
  ) u_pair1_second (
    .clk      (clk),
    .rst      (rst),
    .in_first (first[4]),
    .in_re    (real_part[4]),
    .in_im    (imaginary[4]),
    .out_first(first[5]),
    .out_re   (real_part[5]),
    .out_im   (imaginary[5])
  );

  transform_twiddle #(
    .PAIR   (1),
    .INVERSE(INVERSE)
  ) u_pair1_twiddle (
    .clk      (clk),
    .rst      (rst),
    .in_first (first[5]),
    .in_re    (real_part[5]),
    .in_im    (imaginary[5]),
    .out_first(first[6]),
    .out_re   (real_part[6]),
    .out_im   (imaginary[6])
  );

  // stage pair 2
  transform_butterfly #(
    .DEPTH  (4),
    .SECOND (1'b0),
    .INVERSE(INVERSE),
    .SCALE  (1'b1)
  ) u_pair2_first (
    .clk      (clk),
    .rst      (rst),
    .in_first (first[6]),
    .in_re    (real_part[6]),
    .in_im    (imaginary[6]),
    .out_first(first[7]),
    .out_re   (real_part[7]),
    .out_im   (imaginary[7])
  );

  transform_butterfly #(
    .DEPTH  (2),
    .SECOND (1'b1),
    .INVERSE(INVERSE),
    .SCALE  (!INVERSE)
  ) u_pair2_second (
    .clk      (clk),
    .rst      (rst),
    .in_first (first[7]),
    .in_re    (real_part[7]),
    .in_im    (imaginary[7]),
    .out_first(first[8]),
    .out_re   (real_part[8]),
    .out_im   (imaginary[8])
  );

  assign out_first = first[STAGES];
  assign out_re = real_part[STAGES];
  assign out_im = imaginary[STAGES];

  // block numbers in flight
  // The latency is under 256 cycles and blocks start at least 128 apart, so at
  // most two blocks are inside at once. out_block takes its entry a cycle
  // early, which is safe because the entry was written long before.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (in_valid && in_first) begin
        queue_write <= !queue_write;
      end
      if (out_first) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      block_queue[queue_write] <= in_block;
    end
    out_block <= block_queue[queue_read];
  end

  // 128-cycle output window
  // The last butterfly raises out_first three cycles after its first input, so
  // the window starts from that input delayed by two and rises with out_first.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_first <= '0;
      out_valid <= 1'b0;
      out_count <= '0;
    end else begin
      last_first <= {last_first[0], first[STAGES-1]};
      if (last_first[1]) begin
        out_valid <= 1'b1;
        out_count <= '0;
      end else if (out_valid) begin
        out_count <= out_count + 1'b1;
        if (out_count == 7'd127) begin
          out_valid <= 1'b0;
        end
      end
    end
  end

endmodule
