// Core clock wake controller

module aq_wake (
  input  logic clk_free,
  input  logic rst_stage1_n,
  input  logic capture_busy,
  input  logic front_busy,
  input  logic back_busy,
  input  logic commit_waiting,
  output logic gate_enable
);

  localparam int HOLD_CYCLES = 32;
  localparam int COUNT_W = $clog2(HOLD_CYCLES);
  localparam logic [COUNT_W-1:0] HOLD_LOAD = COUNT_W'(HOLD_CYCLES - 1);

  logic               wake_request;
  logic               holding;
  logic [COUNT_W-1:0] hold_count;

  // Collect wake conditions
  assign wake_request = capture_busy | front_busy | back_busy | commit_waiting;
  assign holding = hold_count != '0;

  // Count down from the last request
  always_ff @(posedge clk_free) begin
    if (!rst_stage1_n) begin
      hold_count <= HOLD_LOAD;
    end else if (wake_request) begin
      hold_count <= HOLD_LOAD;
    end else if (holding) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Register the gate enable
  // The enable resets to open, so the gated registers see rst_core_n while
  // rst_n is low. It is a flop so that the root gate's enable check starts
  // at a register; capture stage 2 absorbs the cycle this costs a new beat.
  always_ff @(posedge clk_free) begin
    if (!rst_stage1_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= wake_request | holding;
    end
  end

endmodule
