// Counter crossing settled code check

// The block's Gray counter and its receiver, with the crossing between them left free within these limits, which are
// the limits of the proof:
// - Each formal step is one clk edge, and an hclk edge falls between two of them. HCLK_MIN to HCLK_MAX clk edges pass
//   from one hclk edge to the next, in any order. 2 to 3 covers every hclk period from 1.78 to 2.67 ns against clk at
//   889 ps, jitter included, and 3 to 4 every period from 2.4 to 3.2 ns at 800 ps. With HCLK_PS set, hclk instead runs
//   at HCLK_PS, give or take HCLK_JITTER_PS in each period, against clk at exactly CLK_PS, from any phase.
// - Every path from the Gray register to a first stage is shorter than one clk period. A bit that changed at the last
//   clk edge before an hclk edge is sampled at its old or its new level, chosen bit by bit, and a bit that changed
//   earlier at its new level. A first stage that goes metastable settles before the second stage samples it.
// - The counter has a free increment and a free synchronous reset. A reset lasts at least RESET_LENGTH clk edges (16
//   for rst_n, see the interface guide, section Resets), and CORE_RESET at 0 holds it off. Two changes of the code, by
//   a count or by a reset that clears a count, are at least CHANGE_SPACING clk edges apart.
// - The counter starts at any count with its own Gray code, and the receiver and hclk in any state.
module eco3_gray_hold_check #(
  parameter int WIDTH = 16,
  parameter int HCLK_MIN = 2,
  parameter int HCLK_MAX = 3,
  parameter int HCLK_PS = 0,
  parameter int CLK_PS = 889,
  parameter int HCLK_JITTER_PS = 0,
  parameter int CHANGE_SPACING = 1,
  parameter int CORE_RESET = 1,
  parameter int RESET_LENGTH = 16,
  parameter int AGE = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             increment,
  input logic             hclk_wait,
  input logic [7:0]       hclk_jitter,
  input logic [WIDTH-1:0] path_old
);

  localparam int CHANGE_BITS = $clog2(CHANGE_SPACING + 1);
  localparam int RESET_BITS = $clog2(RESET_LENGTH + 1);
  localparam int WINDOW = 3 * HCLK_MAX + 2;
  localparam int STEP_BITS = $clog2(WINDOW + 1);
  localparam int EDGE_LIMIT = AGE + 4;
  localparam int EDGE_BITS = $clog2(EDGE_LIMIT + 1);

  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_before;
  logic [WIDTH-1:0] gray_seen;
  logic [WIDTH-1:0] moved;
  logic [WIDTH-1:0] count_read;
  logic [WIDTH-1:0] count_read_before;
  logic [WIDTH-1:0] code_read;
  logic [WIDTH-1:0] code_before;
  logic             hclk = 1'b0;
  logic             hclk_next;
  logic [3:0]       since_hclk = '0;
  logic             first_step = 1'b1;
  logic [RESET_BITS-1:0] reset_steps = '0;
  logic [CHANGE_BITS-1:0] since_change = CHANGE_BITS'(CHANGE_SPACING);
  logic             code_change;
  logic [STEP_BITS-1:0]  steps = '0;
  logic [EDGE_BITS-1:0]  hclk_edges = '0;
  logic             checking;
  logic [WINDOW-1:0][WIDTH-1:0] history;
  logic [2:0][3:0]  hclk_spacing = '0;
  logic [5:0]       window_length;
  logic             code_recent;
  logic [WIDTH-1:0] cleared = '0;
  logic             mixed_taken = 1'b0;
  logic             loaded = 1'b0;
  logic             cleared_after_load = 1'b0;

  // Count in the core
  aq_gray_counter #(
    .WIDTH (WIDTH)
  ) u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (increment),
    .gray      (gray)
  );

  // Receive on hclk
  aq_gray_sync #(
    .WIDTH (WIDTH)
  ) u_receiver (
    .clk    (hclk),
    .gray   (gray_seen),
    .binary (count_read)
  );

  // Place the hclk edges
  if (HCLK_PS == 0) begin : g_free_hclk
    assign hclk_next = 32'(since_hclk) + 1 >= HCLK_MIN && (32'(since_hclk) + 1 >= HCLK_MAX || !hclk_wait);
  end else begin : g_timed_hclk
    logic [15:0] hclk_due;

    // Count down the time to the next hclk edge in ps
    // An hclk edge falls in the clk period that starts at this step, and the next one follows HCLK_PS later, give
    // or take HCLK_JITTER_PS.
    assign hclk_next = 32'(hclk_due) <= CLK_PS;

    always_ff @(posedge clk) begin
      if (hclk_next) begin
        hclk_due <= 16'(32'(hclk_due) + HCLK_PS - HCLK_JITTER_PS + 32'(hclk_jitter) - CLK_PS);
      end else begin
        hclk_due <= 16'(32'(hclk_due) - CLK_PS);
      end
    end

    always_comb begin
      hclk_period: assume (32'(hclk_jitter) <= 2 * HCLK_JITTER_PS);
      if (first_step) begin
        hclk_start: assume (hclk_due != 0 && 32'(hclk_due) <= HCLK_PS + HCLK_JITTER_PS);
      end
      hclk_phase: assert (hclk_due != 0 && 32'(hclk_due) <= HCLK_PS + HCLK_JITTER_PS);
    end
  end

  always_ff @(posedge clk) begin
    hclk <= hclk_next;
    since_hclk <= hclk_next ? '0 : since_hclk + 1'b1;
  end

  // Resolve each bit that moved at the last edge
  always_ff @(posedge clk) begin
    gray_before <= gray;
  end

  assign moved = gray ^ gray_before;
  assign gray_seen = gray ^ (moved & path_old);

  // Start the counter on a count of its own
  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      source_start: assume (u_source.gray == (u_source.count ^ (u_source.count >> 1)) && gray_before == gray);
    end
  end

  // Hold each reset for its length
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_steps <= '0;
    end else if (32'(reset_steps) < RESET_LENGTH) begin
      reset_steps <= reset_steps + 1'b1;
    end
  end

  always_comb begin
    if (reset_steps != 0 && 32'(reset_steps) < RESET_LENGTH) begin
      reset_length: assume (!rst_n);
    end
    if (CORE_RESET == 0) begin
      reset_off: assume (rst_n);
    end
  end

  // Space the code changes
  // A reset that clears a count changes the code as much as an increment does, so it keeps the same spacing.
  assign code_change = rst_n ? increment : gray != '0;

  always_ff @(posedge clk) begin
    if (code_change) begin
      since_change <= CHANGE_BITS'(1);
    end else if (32'(since_change) < CHANGE_SPACING) begin
      since_change <= since_change + 1'b1;
    end
  end

  always_comb begin
    if (code_change) begin
      change_spacing: assume (32'(since_change) >= CHANGE_SPACING);
    end
  end

  // Keep the recent codes and hclk spacings
  always_ff @(posedge clk) begin
    history[0] <= gray;
    for (int i = 1; i < WINDOW; i++) begin
      history[i] <= history[i - 1];
    end
    if (hclk_next) begin
      hclk_spacing <= {hclk_spacing[1:0], since_hclk + 1'b1};
    end
  end

  // Wait for a full history and four hclk edges
  // The receiver's registers have no reset, so the fourth hclk edge is the first to load a pair of real samples.
  always_ff @(posedge clk) begin
    if (32'(steps) < WINDOW) begin
      steps <= steps + 1'b1;
    end
    if (hclk_next && 32'(hclk_edges) < EDGE_LIMIT) begin
      hclk_edges <= hclk_edges + 1'b1;
    end
  end

  assign checking = 32'(steps) >= WINDOW && hclk_edges >= 4;

  // Check each new count against the codes since the clk edge before hclk edge e-3
  // A count taken at hclk edge e must be a code that the source held from one clk period before hclk edge e-3 on.
  always_ff @(posedge clk) begin
    count_read_before <= count_read;
  end

  assign code_read = count_read ^ (count_read >> 1);
  assign code_before = count_read_before ^ (count_read_before >> 1);

  assign window_length = 6'(hclk_spacing[0]) + 6'(hclk_spacing[1]) + 6'(hclk_spacing[2]) + 6'd2;

  always_comb begin
    code_recent = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      code_recent |= 6'(i) < window_length && code_read == history[i];
    end
  end

  // Keep the count and its Gray code in step, which the induction needs
  always_comb begin
    source_gray: assert (u_source.gray == (u_source.count ^ (u_source.count >> 1)));
    if (checking && count_read != count_read_before) begin
      settled_code: assert (code_recent);
    end
  end

  // Cover a step from a cleared code with many bits set to 0 after a mixed sample
  function automatic int ones(logic [WIDTH-1:0] value);
    ones = 0;
    for (int i = 0; i < WIDTH; i++) begin
      ones += int'(value[i]);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (checking && count_read != count_read_before) begin
      loaded <= 1'b1;
    end
    if (!rst_n && gray != '0) begin
      cleared <= gray;
      cleared_after_load <= loaded;
      mixed_taken <= 1'b0;
    end else if (hclk_next && gray_seen != gray && gray_seen != gray_before) begin
      mixed_taken <= 1'b1;
    end
  end

  always_comb begin
    if (cleared_after_load && mixed_taken && ones(cleared) >= WIDTH / 2 && code_before == cleared && code_read == '0) begin
      load_after_mixed: cover (1'b1);
    end
  end

  // Check the age of each read
  // A read at an hclk edge returns the count before that edge, which must be the code at that edge or at one of the
  // AGE hclk edges before it. The check waits AGE more hclk edges, so that a start value left in the held code has
  // been replaced.
  if (AGE > 0) begin : g_age
    logic [AGE-1:0][WIDTH-1:0] edge_codes;
    logic             code_held;

    always_ff @(posedge clk) begin
      if (hclk_next) begin
        edge_codes[0] <= gray;
        for (int i = 1; i < AGE; i++) begin
          edge_codes[i] <= edge_codes[i - 1];
        end
      end
    end

    always_comb begin
      code_held = code_read == gray;
      for (int i = 0; i < AGE; i++) begin
        code_held |= code_read == edge_codes[i];
      end
    end

    always_comb begin
      if (hclk_next && 32'(hclk_edges) >= AGE + 4) begin
        read_age: assert (code_held);
      end
    end
  end

endmodule
