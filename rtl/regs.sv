// APB3 register slave on clk_apb. ID and RESET_STATUS are answered in the
// first access cycle, and the registers of clk_half, clk_dsp and clk_rx through
// one four-phase request and acknowledge handshake per domain. A transfer to a
// domain seen in reset ends with PSLVERR, and its request stays raised until
// the domain acknowledges it, so a handshake never loses step with the domain.
module regs
  import txdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,

  input  logic [1:0]  half_reset_n,
  input  logic        dsp_reset_n,
  input  logic [1:0]  rx_reset_n,

  output logic        half_request,
  input  logic        half_acknowledge,
  input  logic [31:0] half_read_data,
  output logic        half_write,
  output logic [8:0]  half_address,
  output logic [31:0] half_write_data,

  output logic        dsp_request,
  input  logic        dsp_acknowledge,
  input  logic [31:0] dsp_read_data,
  output logic        dsp_write,
  output logic [2:0]  dsp_address,
  output logic [31:0] dsp_write_data,

  output logic        rx_request,
  input  logic        rx_acknowledge,
  input  logic [31:0] rx_read_data,
  output logic        rx_write
);

  localparam int HALF = 0;
  localparam int DSP  = 1;
  localparam int RX   = 2;

  localparam logic [31:0] IDENTITY = {16'h5458, 8'h01, 8'(W)};

  logic [2:0]  acknowledge_seen;
  logic [4:0]  reset_seen_n;
  logic [2:0]  domain_reset;

  logic        begin_transfer;
  logic        id_hit;
  logic        status_hit;
  logic [2:0]  domain_hit;
  logic        unmapped;

  logic        busy;
  logic        started;
  logic [2:0]  target;
  logic [2:0]  request;
  logic [2:0]  request_next;
  logic        waiting_reset;
  logic        waiting_done;
  logic        start;
  logic [2:0]  load;
  logic        hold_clk;
  logic [31:0] domain_read_data;

  // Domain state seen on clk_apb
  sync_2ff #(
    .WIDTH(3)
  ) u_acknowledge_sync (
    .clk(clk),
    .d  ({rx_acknowledge, dsp_acknowledge, half_acknowledge}),
    .q  (acknowledge_seen)
  );

  sync_2ff #(
    .WIDTH(5)
  ) u_reset_sync (
    .clk(clk),
    .d  ({rx_reset_n, dsp_reset_n, half_reset_n}),
    .q  (reset_seen_n)
  );

  assign domain_reset[HALF] = ~&reset_seen_n[1:0];
  assign domain_reset[DSP]  = ~reset_seen_n[2];
  assign domain_reset[RX]   = ~&reset_seen_n[4:3];

  // Address decode
  // Normally the setup cycle. A transfer whose setup cycle fell in the reset
  // is taken up in its access phase instead of being left waiting.
  assign begin_transfer = psel & ~busy & ~pready;
  assign id_hit     = (paddr[11:2] == 10'h000);
  assign status_hit = (paddr[11:2] == 10'h001);

  assign domain_hit[HALF] = (paddr[11:2] == 10'h040) | (paddr[11:2] == 10'h041) | (paddr[11:10] == 2'b01);
  assign domain_hit[DSP]  = (paddr[11:5] == 7'h10) & (paddr[4:2] <= 3'd5);
  assign domain_hit[RX]   = (paddr[11:2] == 10'h0C0);

  assign unmapped = ~id_hit & ~status_hit & ~|domain_hit;

  // Handshake of the transfer in progress
  assign waiting_done  = busy & started & |(target & acknowledge_seen);
  assign waiting_reset = busy & ~waiting_done & |(target & domain_reset);
  assign start         = busy & ~started & ~waiting_reset & ~|(target & (request | acknowledge_seen));
  assign load          = start ? target : 3'd0;

  // A request stays raised until acknowledged, even after its transfer ended in error.
  always_comb begin
    request_next = request | load;
    for (int d = 0; d < 3; d++) begin
      if (request[d] && acknowledge_seen[d]) begin
        request_next[d] = 1'b0;
      end
    end
  end

  always_comb begin
    domain_read_data = '0;
    if (target[HALF]) begin
      domain_read_data = half_read_data;
    end
    if (target[DSP]) begin
      domain_read_data = dsp_read_data;
    end
    if (target[RX]) begin
      domain_read_data = rx_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      started <= 1'b0;
      target  <= '0;
      request <= '0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      request <= request_next;
      pready  <= 1'b0;

      if (begin_transfer) begin
        if (unmapped) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end else if (id_hit) begin
          pready  <= 1'b1;
          pslverr <= 1'b0;
          prdata  <= IDENTITY;
        end else if (status_hit) begin
          pready  <= 1'b1;
          pslverr <= 1'b0;
          prdata  <= {29'd0, domain_reset};
        end else if (|(domain_hit & domain_reset)) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end else begin
          busy    <= 1'b1;
          started <= 1'b0;
          target  <= domain_hit;
        end
      end else if (waiting_done) begin
        busy    <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b0;
        prdata  <= domain_read_data;
      end else if (waiting_reset) begin
        busy    <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= '0;
      end else if (start) begin
        started <= 1'b1;
      end
    end
  end

  assign half_request = request[HALF];
  assign dsp_request  = request[DSP];
  assign rx_request   = request[RX];

  // Holding registers, stable while a request is raised
  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (load[HALF]) begin
      half_write      <= pwrite;
      half_address    <= {paddr[10], paddr[9:2]};
      half_write_data <= pwdata;
    end
    if (load[DSP]) begin
      dsp_write      <= pwrite;
      dsp_address    <= paddr[4:2];
      dsp_write_data <= pwdata;
    end
    if (load[RX]) begin
      rx_write <= pwrite;
    end
  end

endmodule
