// AHB-Lite register file

module aq_ahb_regs
  import aq_pkg::*;
(
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic [31:0]         hrdata,
  output logic                hresp,
  output logic                commit_req,
  output logic [THRESH_W-1:0] commit_set,
  input  logic                commit_ack,
  input  logic                core_unconfigured,
  input  logic                err_req,
  output logic                err_ack,
  input  logic [15:0]         results_gray,
  input  logic [15:0]         stripes_gray
);

  // Register words, haddr[4:2] below 0x020
  localparam logic [2:0] COH_ACORR_WORD = 3'd0;
  localparam logic [2:0] FLOOR_WORD = 3'd1;
  localparam logic [2:0] QP_BASE_WORD = 3'd2;
  localparam logic [2:0] STRENGTH_WORD = 3'd3;
  localparam logic [2:0] COMMIT_WORD = 3'd4;
  localparam logic [2:0] STATUS_WORD = 3'd5;
  localparam logic [2:0] RESULTS_WORD = 3'd6;
  localparam logic [2:0] STRIPES_WORD = 3'd7;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int QP_W = 6;
  localparam int STRENGTH_W = 6;
  localparam int STATUS_FRAME_ERROR = 3;
  localparam int READ_W = 30;

  logic                address_phase;
  logic                address_mapped;
  logic [2:0]          address_word;
  logic                commit_address;
  logic                commit_busy;
  logic                word_access;
  logic                commit_refused;
  logic                transfer_error;
  logic                read_accept;
  logic                write_accept;

  logic                data_write;
  logic [2:0]          data_word;
  logic                error_first;
  logic                error_second;

  logic [THRESH_W-1:0] working_set;
  logic [THRESH_W-1:0] working_next;
  logic                commit_write;
  logic                commit_pending_next;
  logic                committed_next;
  logic                core_unconfigured_sync;
  logic                status_clear;
  logic                frame_error_next;
  logic [15:0]         results_count;
  logic [15:0]         stripes_count;
  logic [READ_W-1:0]   read_value;
  logic [READ_W-1:0]   read_data;

  // Decode the address phase
  assign address_phase = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
  assign address_mapped = haddr[11:5] == '0;
  assign address_word = haddr[4:2];
  assign commit_address = address_phase & hwrite & address_mapped & (address_word == COMMIT_WORD);

  // Decide ERROR from the address phase and registered state
  // A read never meets the COMMIT check, so its accept stays off that path
  // and the 1.25 ns input budget is spent on the read data mux.
  assign word_access = (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
  assign commit_refused = commit_address & commit_busy;
  assign transfer_error = (address_phase & ~word_access) | commit_refused;
  assign read_accept = address_phase & ~hwrite & word_access;
  assign write_accept = address_phase & hwrite & word_access & ~commit_refused;

  // Hold a mapped write for its data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
    end else begin
      data_write <= write_accept & address_mapped;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_accept) begin
      data_word <= address_word;
    end
  end

  // Sequence the two-cycle ERROR
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= transfer_error;
      error_second <= error_first;
    end
  end

  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // Merge the data-phase write into the working set
  always_comb begin
    working_next = working_set;
    if (data_write) begin
      case (data_word)
        COH_ACORR_WORD: begin
          working_next[COH_TH_LSB +: CODE_W] = hwdata[11:0];
          working_next[ACORR_TH_LSB +: CODE_W] = hwdata[27:16];
        end
        FLOOR_WORD: begin
          working_next[FLOOR_LO_LSB +: CODE_W] = hwdata[11:0];
          working_next[FLOOR_HI_LSB +: CODE_W] = hwdata[27:16];
        end
        QP_BASE_WORD: begin
          working_next[QP_FLAT_LSB +: QP_W] = hwdata[5:0];
          working_next[QP_GRAIN_LSB +: QP_W] = hwdata[13:8];
          working_next[QP_TEXTURE_LSB +: QP_W] = hwdata[21:16];
          working_next[QP_BUSY_LSB +: QP_W] = hwdata[29:24];
        end
        STRENGTH_WORD: begin
          working_next[STRENGTH_LSB +: STRENGTH_W] = hwdata[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      working_set <= THRESH_DEFAULT;
    end else begin
      working_set <= working_next;
    end
  end

  // Decode the other writes
  assign commit_write = data_write & (data_word == COMMIT_WORD);
  assign status_clear = data_write & (data_word == STATUS_WORD) & hwdata[STATUS_FRAME_ERROR];

  // Commit handshake
  aq_commit_fabric u_commit (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .commit_write           (commit_write),
    .commit_address         (commit_address),
    .working_set            (working_set),
    .commit_ack             (commit_ack),
    .core_unconfigured      (core_unconfigured),
    .commit_req             (commit_req),
    .commit_set             (commit_set),
    .commit_busy            (commit_busy),
    .commit_pending_next    (commit_pending_next),
    .committed_next         (committed_next),
    .core_unconfigured_sync (core_unconfigured_sync)
  );

  // Framing error flag
  aq_error_flag u_error (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .err_req   (err_req),
    .clear     (status_clear),
    .err_ack   (err_ack),
    .flag_next (frame_error_next)
  );

  // Core counters
  aq_gray_sync #(
    .WIDTH (16)
  ) u_results_sync (
    .clk    (hclk),
    .gray   (results_gray),
    .binary (results_count)
  );

  aq_gray_sync #(
    .WIDTH (16)
  ) u_stripes_sync (
    .clk    (hclk),
    .gray   (stripes_gray),
    .binary (stripes_count)
  );

  // Select the read value
  // Reads take each register's value after the write in the data phase, which
  // gives the write-then-read bypass without comparing addresses. No register
  // has a field above bit 29, so only 30 bits are held.
  always_comb begin
    read_value = '0;
    if (address_mapped) begin
      case (address_word)
        COH_ACORR_WORD: read_value = {2'b0, working_next[ACORR_TH_LSB +: CODE_W], 4'b0, working_next[COH_TH_LSB +: CODE_W]};
        FLOOR_WORD: read_value = {2'b0, working_next[FLOOR_HI_LSB +: CODE_W], 4'b0, working_next[FLOOR_LO_LSB +: CODE_W]};
        QP_BASE_WORD: read_value = {working_next[QP_BUSY_LSB +: QP_W], 2'b0, working_next[QP_TEXTURE_LSB +: QP_W], 2'b0, working_next[QP_GRAIN_LSB +: QP_W], 2'b0, working_next[QP_FLAT_LSB +: QP_W]};
        STRENGTH_WORD: read_value = {24'b0, working_next[STRENGTH_LSB +: STRENGTH_W]};
        COMMIT_WORD: read_value = '0;
        STATUS_WORD: read_value = {26'b0, frame_error_next, core_unconfigured_sync, committed_next, commit_pending_next};
        RESULTS_WORD: read_value = {14'b0, results_count};
        STRIPES_WORD: read_value = {14'b0, stripes_count};
      endcase
    end
  end

  // Load the read data register
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_data <= '0;
    end else if (read_accept) begin
      read_data <= read_value;
    end
  end

  assign hrdata = {2'b0, read_data};

  // Check that the bus stalls while this slave signals a wait state
  assert property (@(posedge hclk) disable iff (hresetn !== 1'b1) !(error_first && hready));

endmodule
