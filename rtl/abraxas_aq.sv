// ABRAXAS-AQ texture masking estimator

module abraxas_aq
  import aq_pkg::*;
(
  // Luma
  input  logic        in_valid,
  input  logic        in_sos,
  input  logic [63:0] in_data,

  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Results
  output logic        out_valid,
  output logic [31:0] out_result,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Scan, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  output logic [8:0]  scan_out
);

  localparam int ROWS = 4;
  localparam int HALVES = 2;
  localparam int WORD_W = 64;
  localparam int WIDE_W = 256;
  localparam int COUNT_W = 16;

  // Resets and clocks
  logic                      rst_stage1_n;
  logic                      rst_core_n;
  logic                      gate_enable;
  logic                      clk_core;

  // Front end status
  logic                      capture_busy;
  logic                      front_busy;
  logic                      front_sos_in_flight;
  logic                      sos_taken;
  logic                      frame_error;

  // Back end status
  logic                      back_busy;
  logic                      back_sos_in_flight;

  // Front to back bundle
  logic                      fe_valid;
  logic                      fe_sos;
  logic [7:0]                fe_beat;
  logic [3:0]                fe_row;
  logic [5*OPERAND_W-1:0]    fe_qh;
  logic [4*OPERAND_W-1:0]    fe_qv;
  logic [4*OPERAND_W-1:0]    fe_qd;
  logic [4*OPERAND_W-1:0]    fe_qa;
  logic [4*OPERAND_W-1:0]    fe_qv_next;
  logic [2*OPERAND_W-1:0]    fe_ph;
  logic [2*OPERAND_W-1:0]    fe_pv;
  logic [2*OPERAND_W-1:0]    fe_pd;
  logic [2*OPERAND_W-1:0]    fe_pa;

  // Row and half buffer ports
  logic [ROWS-1:0]           row_ce;
  logic [ROWS-1:0]           row_we;
  logic [ROWS*8-1:0]         row_addr;
  logic [ROWS*WORD_W-1:0]    row_wdata;
  logic [ROWS*WORD_W-1:0]    row_rdata;
  logic [HALVES-1:0]         half_ce;
  logic [HALVES-1:0]         half_we;
  logic [HALVES*8-1:0]       half_addr;
  logic [HALVES*WORD_W-1:0]  half_wdata;
  logic [HALVES*WORD_W-1:0]  half_rdata;

  // Accumulator memory ports
  logic                      pe_ce;
  logic                      pe_we;
  logic [6:0]                pe_addr;
  logic [WORD_W-1:0]         pe_wdata;
  logic [WORD_W-1:0]         pe_rdata;
  logic                      bs_ce;
  logic                      bs_we;
  logic [5:0]                bs_addr;
  logic [WIDE_W-1:0]         bs_wdata;
  logic [WIDE_W-1:0]         bs_rdata;
  logic                      se_ce;
  logic                      se_we;
  logic [5:0]                se_addr;
  logic [WIDE_W-1:0]         se_wdata;
  logic [WIDE_W-1:0]         se_rdata;

  // Configuration and crossings
  logic [THRESH_W-1:0]       waiting_set;
  logic [THRESH_W-1:0]       commit_set;
  logic                      commit_req;
  logic                      commit_ack;
  logic                      commit_waiting;
  logic                      core_unconfigured;
  logic                      err_req;
  logic                      err_ack;
  logic [COUNT_W-1:0]        results_gray;
  logic [COUNT_W-1:0]        stripes_gray;

  // Stage the core reset
  // rst_n is synchronous to clk, so these are pipeline stages and not a
  // synchronizer. Each releases its part of the pipeline a cycle later.
  always_ff @(posedge clk) begin
    rst_stage1_n <= rst_n;
    rst_core_n <= rst_stage1_n;
  end

  // Gate the core clock
  aq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_core)
  );

  aq_wake u_wake (
    .clk_free       (clk),
    .rst_stage1_n   (rst_stage1_n),
    .capture_busy   (capture_busy),
    .front_busy     (front_busy),
    .back_busy      (back_busy),
    .commit_waiting (commit_waiting),
    .gate_enable    (gate_enable)
  );

  // Front end
  aq_front u_front (
    .clk_free      (clk),
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .rst_stage1_n  (rst_stage1_n),
    .rst_core_n    (rst_core_n),
    .in_valid      (in_valid),
    .in_sos        (in_sos),
    .in_data       (in_data),
    .row_ce        (row_ce),
    .row_we        (row_we),
    .row_addr      (row_addr),
    .row_wdata     (row_wdata),
    .row_rdata     (row_rdata),
    .half_ce       (half_ce),
    .half_we       (half_we),
    .half_addr     (half_addr),
    .half_wdata    (half_wdata),
    .half_rdata    (half_rdata),
    .capture_busy  (capture_busy),
    .front_busy    (front_busy),
    .sos_in_flight (front_sos_in_flight),
    .sos_taken     (sos_taken),
    .frame_error   (frame_error),
    .fe_valid      (fe_valid),
    .fe_sos        (fe_sos),
    .fe_beat       (fe_beat),
    .fe_row        (fe_row),
    .fe_qh         (fe_qh),
    .fe_qv         (fe_qv),
    .fe_qd         (fe_qd),
    .fe_qa         (fe_qa),
    .fe_qv_next    (fe_qv_next),
    .fe_ph         (fe_ph),
    .fe_pv         (fe_pv),
    .fe_pd         (fe_pd),
    .fe_pa         (fe_pa)
  );

  // Row buffers
  aq_sram_256x64 u_row_sram0 (
    .clk   (clk_core),
    .ce    (row_ce[0]),
    .we    (row_we[0]),
    .addr  (row_addr[0*8 +: 8]),
    .wdata (row_wdata[0*WORD_W +: WORD_W]),
    .rdata (row_rdata[0*WORD_W +: WORD_W])
  );

  aq_sram_256x64 u_row_sram1 (
    .clk   (clk_core),
    .ce    (row_ce[1]),
    .we    (row_we[1]),
    .addr  (row_addr[1*8 +: 8]),
    .wdata (row_wdata[1*WORD_W +: WORD_W]),
    .rdata (row_rdata[1*WORD_W +: WORD_W])
  );

  aq_sram_256x64 u_row_sram2 (
    .clk   (clk_core),
    .ce    (row_ce[2]),
    .we    (row_we[2]),
    .addr  (row_addr[2*8 +: 8]),
    .wdata (row_wdata[2*WORD_W +: WORD_W]),
    .rdata (row_rdata[2*WORD_W +: WORD_W])
  );

  aq_sram_256x64 u_row_sram3 (
    .clk   (clk_core),
    .ce    (row_ce[3]),
    .we    (row_we[3]),
    .addr  (row_addr[3*8 +: 8]),
    .wdata (row_wdata[3*WORD_W +: WORD_W]),
    .rdata (row_rdata[3*WORD_W +: WORD_W])
  );

  // Half buffers
  aq_sram_256x64 u_half_sram0 (
    .clk   (clk_core),
    .ce    (half_ce[0]),
    .we    (half_we[0]),
    .addr  (half_addr[0*8 +: 8]),
    .wdata (half_wdata[0*WORD_W +: WORD_W]),
    .rdata (half_rdata[0*WORD_W +: WORD_W])
  );

  aq_sram_256x64 u_half_sram1 (
    .clk   (clk_core),
    .ce    (half_ce[1]),
    .we    (half_we[1]),
    .addr  (half_addr[1*8 +: 8]),
    .wdata (half_wdata[1*WORD_W +: WORD_W]),
    .rdata (half_rdata[1*WORD_W +: WORD_W])
  );

  // Back end
  aq_back u_back (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fe_valid      (fe_valid),
    .fe_sos        (fe_sos),
    .fe_beat       (fe_beat),
    .fe_row        (fe_row),
    .fe_qh         (fe_qh),
    .fe_qv         (fe_qv),
    .fe_qd         (fe_qd),
    .fe_qa         (fe_qa),
    .fe_qv_next    (fe_qv_next),
    .fe_ph         (fe_ph),
    .fe_pv         (fe_pv),
    .fe_pd         (fe_pd),
    .fe_pa         (fe_pa),
    .waiting_set   (waiting_set),
    .pe_ce         (pe_ce),
    .pe_we         (pe_we),
    .pe_addr       (pe_addr),
    .pe_wdata      (pe_wdata),
    .pe_rdata      (pe_rdata),
    .bs_ce         (bs_ce),
    .bs_we         (bs_we),
    .bs_addr       (bs_addr),
    .bs_wdata      (bs_wdata),
    .bs_rdata      (bs_rdata),
    .se_ce         (se_ce),
    .se_we         (se_we),
    .se_addr       (se_addr),
    .se_wdata      (se_wdata),
    .se_rdata      (se_rdata),
    .out_valid     (out_valid),
    .out_result    (out_result),
    .back_busy     (back_busy),
    .sos_in_flight (back_sos_in_flight)
  );

  // Accumulator memories
  aq_sram_128x64 u_pe_sram (
    .clk   (clk_core),
    .ce    (pe_ce),
    .we    (pe_we),
    .addr  (pe_addr),
    .wdata (pe_wdata),
    .rdata (pe_rdata)
  );

  aq_sram_64x256 u_bs_sram (
    .clk   (clk_core),
    .ce    (bs_ce),
    .we    (bs_we),
    .addr  (bs_addr),
    .wdata (bs_wdata),
    .rdata (bs_rdata)
  );

  aq_sram_64x256 u_se_sram (
    .clk   (clk_core),
    .ce    (se_ce),
    .we    (se_we),
    .addr  (se_addr),
    .wdata (se_wdata),
    .rdata (se_rdata)
  );

  // Core side of the threshold commit
  aq_core_config u_core_config (
    .clk_free            (clk),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .gate_enable         (gate_enable),
    .front_sos_in_flight (front_sos_in_flight),
    .back_sos_in_flight  (back_sos_in_flight),
    .commit_req          (commit_req),
    .commit_set          (commit_set),
    .commit_ack          (commit_ack),
    .commit_waiting      (commit_waiting),
    .core_unconfigured   (core_unconfigured),
    .waiting_set         (waiting_set)
  );

  // Count results and stripes for the fabric
  aq_gray_counter #(
    .WIDTH (COUNT_W)
  ) u_results_counter (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .increment (out_valid),
    .gray      (results_gray)
  );

  aq_gray_counter #(
    .WIDTH (COUNT_W)
  ) u_stripes_counter (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .increment (sos_taken),
    .gray      (stripes_gray)
  );

  // Report framing errors to the fabric
  aq_error_report u_error_report (
    .clk_free    (clk),
    .rst_core_n  (rst_core_n),
    .frame_error (frame_error),
    .err_ack     (err_ack),
    .err_req     (err_req)
  );

  // Register file
  aq_ahb_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp),
    .commit_req        (commit_req),
    .commit_set        (commit_set),
    .commit_ack        (commit_ack),
    .core_unconfigured (core_unconfigured),
    .err_req           (err_req),
    .err_ack           (err_ack),
    .results_gray      (results_gray),
    .stripes_gray      (stripes_gray)
  );

  assign scan_out = '0;

endmodule
