// AHB-Lite response and register checker

`timescale 1ns/1ps

module aq_ahb_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata
);
  import aq_model_pkg::*;
  import aq_bench_pkg::*;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  localparam bit [11:0] COH_ACORR = 12'h000;
  localparam bit [11:0] FLOOR = 12'h004;
  localparam bit [11:0] QP_BASE = 12'h008;
  localparam bit [11:0] STRENGTH = 12'h00C;
  localparam bit [11:0] COMMIT = 12'h010;
  localparam bit [11:0] STATUS = 12'h014;
  localparam bit [11:0] RESULTS = 12'h018;
  localparam bit [11:0] STRIPES = 12'h01C;

  // This slave's transfer in its data phase
  bit phase_active = 0;
  bit phase_write = 0;
  bit [11:0] phase_address = 12'd0;
  int phase_response = OKAY;
  bit phase_second = 0;
  bit [31:0] phase_value = 32'd0;
  bit [31:0] phase_mask = 32'd0;
  realtime phase_time = 0.0;

  // Reset and hrdata history
  bit started = 0;
  bit previous_reset = 0;
  int reset_edges = 0;
  bit [31:0] last_hrdata = 32'd0;
  bit hrdata_may_change = 1;
  realtime last_clear_write = -1.0;

  // Counts
  int transfers = 0;
  int reads = 0;
  int writes = 0;
  int error_responses = 0;

  function automatic string name_of(bit [11:0] address);
    case (address)
      COH_ACORR: return "COH_ACORR";
      FLOOR: return "FLOOR";
      QP_BASE: return "QP_BASE";
      STRENGTH: return "STRENGTH";
      COMMIT: return "COMMIT";
      STATUS: return "STATUS";
      RESULTS: return "RESULTS";
      STRIPES: return "STRIPES";
      default: return $sformatf("offset %03h", address);
    endcase
  endfunction

  function automatic void check_reset_outputs();
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0)
      bench_fail($sformatf("in fabric reset: hreadyout %b hresp %b hrdata %08h, expected 1, 0 and 0",
                           hreadyout, hresp, hrdata));
  endfunction

  // A COMMIT right behind a COMMIT is decided before the first lands, so either answer is taken
  function automatic int commit_response(realtime now);
    if (tracker.last_commit == now)
      return EITHER;
    case (tracker.expected_pending(now))
      aq_tracker::KNOWN1: return ERROR;
      aq_tracker::KNOWN0: return OKAY;
      default: return EITHER;
    endcase
  endfunction

  function automatic void put_bit(int index, int state);
    if (state == aq_tracker::UNKNOWN) begin
      phase_mask[index] = 1'b0;
    end else begin
      phase_mask[index] = 1'b1;
      phase_value[index] = state == aq_tracker::KNOWN1;
    end
  endfunction

  // Bits that cross from the core are checked only while their state is certain
  function automatic void expect_status(realtime now);
    int pending = tracker.expected_pending(now);
    int committed = tracker.committed ? aq_tracker::KNOWN1 : aq_tracker::KNOWN0;
    int frame_error = tracker.expected_frame_error(now);
    if (tracker.last_commit == now) begin
      pending = aq_tracker::UNKNOWN;
      committed = aq_tracker::UNKNOWN;
    end
    if (last_clear_write == now)
      frame_error = aq_tracker::UNKNOWN;
    phase_value = 32'd0;
    phase_mask = 32'hFFFF_FFFF;
    put_bit(0, pending);
    put_bit(1, committed);
    put_bit(2, tracker.expected_unconfigured(now));
    put_bit(3, frame_error);
  endfunction

  function automatic void expect_read(bit [11:0] address, realtime now);
    phase_mask = 32'hFFFF_FFFF;
    case (address)
      COH_ACORR: phase_value = tracker.coh_acorr;
      FLOOR: phase_value = tracker.floor_word;
      QP_BASE: phase_value = tracker.qp_base;
      STRENGTH: phase_value = tracker.strength;
      STATUS: expect_status(now);
      default: phase_value = 32'd0;
    endcase
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] data, realtime now);
    writes++;
    case (address)
      COH_ACORR: tracker.coh_acorr = data & 32'h0FFF_0FFF;
      FLOOR: tracker.floor_word = data & 32'h0FFF_0FFF;
      QP_BASE: tracker.qp_base = data & 32'h3F3F_3F3F;
      STRENGTH: tracker.strength = data & 32'h0000_003F;
      COMMIT: begin
        tracker.commit(now);
        $display("commit lands at %0.3f ns: %s", now, thresholds_text(tracker.commit_set));
      end
      STATUS: begin
        if (data[3]) begin
          tracker.status_clear(now);
          last_clear_write = now;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read(realtime now);
    reads++;
    if (phase_address == RESULTS || phase_address == STRIPES) begin
      int value = hrdata[15:0];
      bit stripes = phase_address == STRIPES;
      if (hrdata[31:16] !== 16'd0 || $isunknown(hrdata))
        bench_fail($sformatf("%s reads %08h, upper half not zero", name_of(phase_address), hrdata));
      else if (!tracker.counter_acceptable(stripes, phase_time, now, value))
        bench_fail($sformatf("%s reads %0d, a count the core did not hold in the 15 ns before the read (now %0d)",
                             name_of(phase_address), value, stripes ? tracker.stripe_count : tracker.result_count));
      return;
    end
    if ((hrdata & phase_mask) !== (phase_value & phase_mask))
      bench_fail($sformatf("%s reads %08h, expected %08h under mask %08h",
                           name_of(phase_address), hrdata, phase_value, phase_mask));
    if (phase_address == STATUS)
      tracker.status_seen(phase_time, hrdata);
  endfunction

  function automatic void data_phase(realtime now);
    if (!phase_active) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        bench_fail($sformatf("hreadyout %b hresp %b with no transfer of this slave in its data phase",
                             hreadyout, hresp));
      return;
    end

    // Second cycle of ERROR
    if (phase_second) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b1)
        bench_fail($sformatf("%s: second ERROR cycle gives hreadyout %b hresp %b",
                             name_of(phase_address), hreadyout, hresp));
      error_responses++;
      phase_active = 0;
      phase_second = 0;
      return;
    end

    // First cycle of ERROR
    if (phase_response == ERROR || (phase_response == EITHER && hreadyout === 1'b0)) begin
      if (hreadyout !== 1'b0 || hresp !== 1'b1) begin
        bench_fail($sformatf("%s %s: expected ERROR, first cycle gives hreadyout %b hresp %b",
                             phase_write ? "write" : "read", name_of(phase_address), hreadyout, hresp));
        phase_active = 0;
      end else begin
        phase_second = 1;
      end
      return;
    end

    // OKAY
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      bench_fail($sformatf("%s %s: expected OKAY with no wait, got hreadyout %b hresp %b",
                           phase_write ? "write" : "read", name_of(phase_address), hreadyout, hresp));
    end else if (phase_write) begin
      apply_write(phase_address, hwdata, now);
    end else begin
      check_read(now);
    end
    phase_active = 0;
  endfunction

  function automatic void address_phase(realtime now);
    if (hready !== 1'b1 || hsel !== 1'b1 || htrans[1] !== 1'b1)
      return;
    transfers++;
    phase_active = 1;
    phase_second = 0;
    phase_write = hwrite;
    phase_address = haddr;
    phase_time = now;
    if (!hwrite)
      hrdata_may_change = 1;
    if (hsize !== 3'b010 || haddr[1:0] !== 2'b00)
      phase_response = ERROR;
    else if (hwrite && haddr == COMMIT)
      phase_response = commit_response(now);
    else
      phase_response = OKAY;
    if (!hwrite && phase_response == OKAY)
      expect_read(haddr, now);
  endfunction

  always @(posedge hclk) begin
    realtime now;
    now = $realtime;

    // Hold the model in reset
    if (hresetn !== 1'b1) begin
      if (reset_edges == 0)
        tracker.fabric_reset(now);
      reset_edges++;
      if (previous_reset)
        check_reset_outputs();
      started = 1;
      phase_active = 0;
      phase_second = 0;
      hrdata_may_change = 1;
      previous_reset = 1;
    end else if (started) begin
      if (reset_edges != 0) begin
        tracker.fabric_released(now);
        reset_edges = 0;
      end
      // Check hrdata holds between reads
      if (previous_reset)
        check_reset_outputs();
      else if (!hrdata_may_change && hrdata !== last_hrdata)
        bench_fail($sformatf("hrdata moved from %08h to %08h outside a read's address phase", last_hrdata, hrdata));
      // End the data phase, then take the address phase
      hrdata_may_change = 0;
      data_phase(now);
      address_phase(now);
      previous_reset = 0;
    end
    last_hrdata = hrdata;
  end

endmodule
