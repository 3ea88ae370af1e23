// ABRAXAS-AQ top-level testbench

`timescale 1ns/1ps

module abraxas_aq_tb;
  import aq_model_pkg::*;
  import aq_bench_pkg::*;

  localparam bit [11:0] COH_ACORR = 12'h000;
  localparam bit [11:0] FLOOR = 12'h004;
  localparam bit [11:0] QP_BASE = 12'h008;
  localparam bit [11:0] STRENGTH = 12'h00C;
  localparam bit [11:0] COMMIT = 12'h010;
  localparam bit [11:0] STATUS = 12'h014;
  localparam bit [11:0] RESULTS = 12'h018;
  localparam bit [11:0] STRIPES = 12'h01C;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int POLL_LIMIT = 200;
  localparam int LATENCY = 18;
  localparam int GATE_HOLD = 32;

  // First edges of the clocks, and the least distance at which the bench calls the order of two edges
  localparam real CLK_START_NS = 0.2;
  localparam real HCLK_START_NS = 0.57;
  localparam real EDGE_MARGIN_NS = 0.05;

  // Clocks and ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_sos;
  logic [63:0] in_data;
  logic        out_valid;
  logic [31:0] out_result;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;

  real period_ns = 0.889;
  real hclk_period_ns = 2.5;
  string test = "workload";
  int unsigned seed = 1;
  real watchdog_us = 200.0;
  aq_random random = new(1);
  aq_random traffic_random = new(2);
  int expected_results = -1;
  bit background_stop = 0;

  abraxas_aq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sos    (in_sos),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_result(out_result),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  aq_stream_driver stream (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_valid(in_valid),
    .in_sos  (in_sos),
    .in_data (in_data)
  );

  aq_ahb_master ahb (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hburst   (hburst),
    .hprot    (hprot),
    .hwdata   (hwdata),
    .hready   (hready),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata)
  );

  aq_result_checker results (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sos    (in_sos),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_result(out_result)
  );

  aq_ahb_checker registers (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hready),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata)
  );

  // Core clock, split into whole picoseconds
  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #(CLK_START_NS);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // Fabric clock, with its own phase
  initial begin : fabric_clock
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    #(HCLK_START_NS);
    forever begin
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
      #(hclk_period_ns / 2.0);
    end
  end

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog: run %s did not finish within %0.0f us", test, watchdog_us));
    $finish;
  end

  // Register words of a threshold set, with noise in the bits that read as zero
  function automatic bit [31:0] coh_acorr_of(aq_thresholds_t set);
    return {4'd0, set.acorr_th, 4'd0, set.coh_th};
  endfunction

  function automatic bit [31:0] floor_of(aq_thresholds_t set);
    return {4'd0, set.floor_hi, 4'd0, set.floor_lo};
  endfunction

  function automatic bit [31:0] qp_base_word(aq_thresholds_t set);
    return {2'd0, set.qp_busy, 2'd0, set.qp_texture, 2'd0, set.qp_grain, 2'd0, set.qp_flat};
  endfunction

  function automatic bit [31:0] strength_of(aq_thresholds_t set);
    return {26'd0, set.strength};
  endfunction

  function automatic bit [31:0] noisy(bit [31:0] word, bit [31:0] unused);
    return word | (random.word() & unused);
  endfunction

  // A set whose every base and threshold differs from another set
  function automatic aq_thresholds_t random_set(aq_thresholds_t other);
    aq_thresholds_t set;
    set.coh_th = random.range(12'h600, 12'h900);
    set.acorr_th = random.range(12'h580, 12'h880);
    set.floor_lo = random.range(12'h380, 12'h6C0);
    set.floor_hi = set.floor_lo + random.range(12'h180, 12'h480);
    set.strength = random.range(1, 63);
    do set.qp_flat = random.range(-32, 31); while (set.qp_flat == other.qp_flat);
    do set.qp_grain = random.range(-32, 31); while (set.qp_grain == other.qp_grain);
    do set.qp_texture = random.range(-32, 20); while (set.qp_texture == other.qp_texture);
    do set.qp_busy = random.range(-32, 20); while (set.qp_busy == other.qp_busy);
    if (set.coh_th == other.coh_th)
      set.coh_th = set.coh_th + 1;
    if (set.floor_lo == other.floor_lo)
      set.floor_lo = set.floor_lo + 1;
    return set;
  endfunction

  // AHB transfers

  function automatic void queue_set(aq_thresholds_t set);
    void'(ahb.queue_write(COH_ACORR, noisy(coh_acorr_of(set), 32'hF000_F000)));
    void'(ahb.queue_write(FLOOR, noisy(floor_of(set), 32'hF000_F000)));
    void'(ahb.queue_write(STRENGTH, noisy(strength_of(set), 32'hFFFF_FFC0)));
    void'(ahb.queue_write(QP_BASE, noisy(qp_base_word(set), 32'hC0C0_C0C0)));
  endfunction

  task automatic read_status(output bit [31:0] status);
    ahb.read(STATUS, status);
  endtask

  // Poll STATUS until no commit handshake can be in progress
  task automatic wait_handshake_idle();
    bit [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      if (tracker.pending == aq_tracker::KNOWN0)
        return;
      read_status(status);
    end
    bench_fail($sformatf("commit handshake still busy after %0d STATUS reads", POLL_LIMIT));
  endtask

  // Poll STATUS until the core has copied the last commit
  task automatic wait_copied();
    bit [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      if (tracker.pending == aq_tracker::KNOWN0 && !tracker.copy_in_flight)
        return;
      read_status(status);
    end
    bench_fail($sformatf("COMMIT_PENDING still set after %0d STATUS reads", POLL_LIMIT));
  endtask

  // Poll STATUS until the core shows the committed set again
  task automatic wait_configured();
    bit [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      if (tracker.unconfigured == aq_tracker::KNOWN0 && tracker.pending == aq_tracker::KNOWN0 && !tracker.copy_in_flight)
        return;
      read_status(status);
    end
    bench_fail($sformatf("core not configured after %0d STATUS reads", POLL_LIMIT));
  endtask

  // Write a set and COMMIT it back to back, and wait for the copy when asked
  task automatic commit(aq_thresholds_t set, bit confirm = 1);
    aq_ahb_transfer last;
    if (tracker.pending != aq_tracker::KNOWN0)
      wait_handshake_idle();
    queue_set(set);
    last = ahb.queue_write(COMMIT, random.word());
    ahb.wait_done(last);
    if (last.error || last.dropped)
      bench_fail("COMMIT was refused with no commit pending");
    if (confirm)
      wait_copied();
  endtask

  function automatic void require_set(aq_thresholds_t set);
    tracker.required_set = set;
    tracker.require_next = 1;
  endfunction

  task automatic background_reads(int spacing);
    bit [31:0] value;
    bit [11:0] addresses [8] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH, COMMIT, STATUS, RESULTS, STRIPES};
    while (!background_stop) begin
      ahb.read(addresses[traffic_random.range(0, 7)], value);
      repeat (traffic_random.range(0, spacing))
        @(posedge hclk);
    end
  endtask

  // Mixed reads and working-set writes until the job reaches a row
  task automatic traffic_until(aq_stream_job job, int row);
    bit [31:0] value;
    bit [11:0] addresses [8] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH, COMMIT, STATUS, RESULTS, STRIPES};
    while (!job.done && job.row < row) begin
      if (traffic_random.chance(30))
        ahb.write(addresses[traffic_random.range(0, 3)], traffic_random.word());
      else
        ahb.read(addresses[traffic_random.range(0, 7)], value);
      repeat (traffic_random.range(0, 6))
        @(posedge hclk);
    end
  endtask

  task automatic start_background();
    background_stop = 0;
  endtask

  task automatic stop_background();
    background_stop = 1;
    ahb.wait_all();
  endtask

  // Stream jobs

  function automatic aq_content picture(aq_content::kind_e kind, int unsigned picture_seed, int level = 0);
    aq_content content = new(kind, picture_seed, level);
    return content;
  endfunction

  function automatic aq_stream_job stripe(aq_content content, int rows, int gaps = 0);
    aq_stream_job job = new(content, rows, gaps);
    stream.push(job);
    return job;
  endfunction

  task automatic wait_job(aq_stream_job job);
    while (!job.done)
      @(posedge clk);
  endtask

  task automatic wait_position(aq_stream_job job, int row, int beat);
    while (!job.done && (job.row < row || (job.row == row && job.beat < beat)))
      @(posedge clk);
  endtask

  task automatic wait_results();
    stream.wait_done();
    repeat (30)
      @(posedge clk);
    while (!results.idle())
      @(posedge clk);
  endtask

  task automatic power_up();
    fork
      stream.core_reset(20);
      ahb.fabric_reset(6);
    join
    #(40.0);
    @(posedge hclk);
  endtask

  // Root gate trials

  // A stripe of one block row that stops ahead of its last beat, for a trial to send
  function automatic aq_stream_job held_stripe(aq_content content);
    aq_stream_job job = new(content, 16);
    job.stop_at(15, BEATS_PER_ROW - 1);
    stream.push(job);
    return job;
  endfunction

  typedef enum {WAKE_BEAT, WAKE_RESET} wake_e;

  // Rising clk edges are numbered as the result checker counts them, from 1
  function automatic realtime clk_edge_time(longint number);
    return CLK_START_NS + (number - 1) * period_ns;
  endfunction

  // First rising clk edge after a time, or -1 when an edge lies too close to it
  function automatic longint clk_edge_after(realtime time_ns);
    longint number = longint'($floor((time_ns - CLK_START_NS) / period_ns)) + 2;
    if (clk_edge_time(number) - time_ns < EDGE_MARGIN_NS || time_ns - clk_edge_time(number - 1) < EDGE_MARGIN_NS)
      return -1;
    return number;
  endfunction

  // Return at the falling clk edge that follows a rising edge
  task automatic after_clk_edge(longint number);
    if (results.cycle >= number)
      bench_fail($sformatf("root gate trial: clk edge %0d had passed when it was planned", number));
    while (results.cycle < number)
      @(negedge clk);
  endtask

  // Pick the falling hclk edge after which to queue a COMMIT, and the first clk edge after it lands.
  // An idle master presents the write at the next rising edge, so it lands two rising edges later.
  task automatic plan_commit(realtime ahead_ns, output realtime queue_time, output realtime landing,
                             output longint first_edge);
    int fall = int'($ceil(($realtime + ahead_ns - HCLK_START_NS) / hclk_period_ns - 0.5));
    first_edge = -1;
    while (first_edge < 0) begin
      queue_time = HCLK_START_NS + (fall + 0.5) * hclk_period_ns;
      landing = queue_time + 2.5 * hclk_period_ns;
      first_edge = clk_edge_after(landing);
      fall++;
    end
  endtask

  // Put the last wake condition `quiet` edges ahead of the edge at which an open gate lets a COMMIT be copied,
  // and start a stripe `late` edges after that edge. A closed gate delays the copy by one edge, past the stripe's
  // in_sos, so only a closed gate with late at 0 leaves the stripe with the old set.
  task automatic gate_trial(wake_e wake, aq_stream_job opener, int quiet, int late, int unsigned picture_seed,
                            bit hold_last, output aq_stream_job next);
    aq_thresholds_t old_set = wake == WAKE_RESET ? default_thresholds() : tracker.waiting[0];
    aq_thresholds_t new_set = random_set(old_set);
    aq_thresholds_t wanted;
    bit open = quiet <= GATE_HOLD;
    longint first_edge;
    longint copy_edge;
    realtime queue_time;
    realtime landing;
    aq_content content;
    aq_stream_job tail;
    aq_ahb_transfer commit_write;
    aq_stripe_record record;

    if (tracker.waiting.size() != 1 || tracker.copy_in_flight)
      bench_fail("root gate trial: the core's waiting set is not known");
    queue_set(new_set);
    ahb.wait_all();
    if (opener != null)
      wait_job(opener);
    plan_commit((quiet + LATENCY + CORE_RESET_CYCLES + 8) * period_ns + 10.0, queue_time, landing, first_edge);
    copy_edge = first_edge + 2;
    content = picture(aq_content::WORKLOAD, picture_seed);
    next = new(content, 16);
    if (hold_last)
      next.stop_at(15, BEATS_PER_ROW - 1);
    $display("root gate: %0s %0d edges ahead of the copy edge at %0.3f ns, in_sos %0d edges after it, gate %0s",
             wake == WAKE_BEAT ? "last result" : "reset release", quiet, clk_edge_time(copy_edge), late,
             open ? "open" : "closed");

    fork
      begin

        // Send the wake condition, then the stripe
        if (wake == WAKE_BEAT) begin
          tail = new(opener.content, 16, 0, 0);
          tail.row = 15;
          tail.beat = BEATS_PER_ROW - 1;
          after_clk_edge(copy_edge - quiet - LATENCY - 2);
          stream.push(tail);
        end else begin
          after_clk_edge(copy_edge - quiet - CORE_RESET_CYCLES - 2);
          stream.core_reset(CORE_RESET_CYCLES);
        end
        after_clk_edge(copy_edge + late - 2);
        stream.push(next);
        after_clk_edge(copy_edge + late);
        record = results.last_stripe();
      end
      begin
        while ($realtime < queue_time - EDGE_MARGIN_NS)
          @(negedge hclk);
        commit_write = ahb.queue_write(COMMIT, random.word());
        ahb.wait_done(commit_write);
      end
    join

    // Check the plan, then the set
    if (commit_write.error || tracker.last_commit < landing - EDGE_MARGIN_NS
        || tracker.last_commit > landing + EDGE_MARGIN_NS)
      bench_fail($sformatf("root gate trial: COMMIT landed at %0.3f ns, planned for %0.3f ns",
                           tracker.last_commit, landing));
    if (record.start_time < clk_edge_time(copy_edge + late) - EDGE_MARGIN_NS
        || record.start_time > clk_edge_time(copy_edge + late) + EDGE_MARGIN_NS)
      bench_fail($sformatf("root gate trial: in_sos taken at %0.3f ns, planned for %0.3f ns",
                           record.start_time, clk_edge_time(copy_edge + late)));
    wait_job(next);
    repeat (LATENCY + 8)
      @(posedge clk);
    wanted = open || late > 0 ? new_set : old_set;
    if (record.candidates.size() != 1)
      bench_fail($sformatf("root gate trial: the results of stripe %0d fit%s", record.id, record.candidates_text()));
    else if (record.candidates[0] != wanted)
      bench_fail($sformatf("root gate %0s: stripe %0d was graded with the %0s set",
                           open ? $sformatf("should be open %0d edges after the last wake condition", quiet)
                           : late == 0 ? $sformatf("should be closed %0d edges after the last wake condition", quiet)
                           : "should open at the edge after the one at which the commit is seen",
                           record.id, record.candidates[0] == new_set ? "new" : "old"));
    else
      $display("root gate: stripe %0d graded with the %0s set", record.id, wanted == new_set ? "new" : "old");
    wait_copied();
  endtask

  // Sustained full rate, two stripes back to back
  task automatic test_workload();
    aq_content first_picture = picture(aq_content::WORKLOAD, seed);
    aq_content second_picture = picture(aq_content::WORKLOAD, seed + 1);
    aq_stream_job first;
    aq_stream_job second;
    realtime load_start;

    expected_results = 2 * 3 * BLOCKS_PER_ROW;
    results.measuring = 1;
    first = stripe(first_picture, 48);
    second = stripe(second_picture, 48);
    start_background();
    fork
      background_reads(60);
      begin
        wait_position(first, 2, 0);
        load_start = $realtime;
        $display("FIGURE load_start_ns %0.3f", load_start);
        wait_position(first, 24, 0);
        $display("stripe 1 half sent at %0.3f ns", $realtime);
        wait_job(second);
        $display("FIGURE load_end_ns %0.3f", $realtime);
        results.measuring = 0;
        wait_results();
        stop_background();
      end
    join
    $display("FIGURE samples_per_cycle %0.3f", results.samples_per_cycle());
    if (results.samples_per_cycle() < 4.0)
      bench_fail($sformatf("samples per cycle %0.3f at full rate", results.samples_per_cycle()));
  endtask

  // Gaps of every length, also inside the beats that complete blocks
  task automatic test_gaps();
    aq_stream_job first;
    aq_stream_job second;
    expected_results = 2 * BLOCKS_PER_ROW + BLOCKS_PER_ROW;
    stream.gap_noise = 1;
    first = stripe(picture(aq_content::WORKLOAD, seed + 20), 32, stream.GAPS_RANDOM);
    second = stripe(picture(aq_content::WORKLOAD, seed + 21), 16, stream.GAPS_RANDOM);
    start_background();
    fork
      background_reads(20);
      begin
        wait_job(first);
        $display("stripe 1 sent at %0.3f ns", $realtime);
        wait_results();
        stop_background();
      end
    join
    $display("gaps: %0d of none, %0d of 1, %0d of 2, %0d of 3, %0d of 4 to 12, %0d long, %0d ahead of completing beats",
             stream.gap_count[0], stream.gap_count[1], stream.gap_count[2], stream.gap_count[3],
             stream.gap_count[4], stream.gap_count[5], stream.completing_gaps);
    for (int i = 0; i < 6; i++)
      if (stream.gap_count[i] == 0)
        bench_fail($sformatf("gap class %0d never occurred", i));
    if (stream.completing_gaps == 0)
      bench_fail("no gap ahead of a completing beat");
  endtask

  // Replicated edges, stripes back to back, a height that is not a multiple of 16
  task automatic test_edges();
    aq_stream_job last;
    bit [31:0] value;
    expected_results = 2 * BLOCKS_PER_ROW + BLOCKS_PER_ROW + BLOCKS_PER_ROW;
    void'(stripe(picture(aq_content::EDGES, seed + 30), 32));
    void'(stripe(picture(aq_content::EDGES, seed + 31), 20));
    last = stripe(picture(aq_content::EDGES, seed + 32), 16);
    start_background();
    fork
      background_reads(40);
      begin
        wait_job(last);
        wait_results();
        stop_background();
      end
    join
    read_status(value);
    ahb.read(STRIPES, value);
    ahb.read(RESULTS, value);
    if (results.frame_errors != 0)
      bench_fail("stripes at row boundaries were counted as framing errors");
  endtask

  // in_sos in mid-row, FRAME_ERROR sticky and cleared by writing one
  task automatic test_midrow();
    aq_content content;
    aq_stream_job job;
    bit [31:0] status;
    int outcome [$];
    int set_count = 0;
    expected_results = BLOCKS_PER_ROW + 21 + 3 * BLOCKS_PER_ROW;

    $display("stripe cut after the completing beat of block (1,20)");
    content = picture(aq_content::WORKLOAD, seed + 40);
    job = new(content, 32);
    job.stop_at(31, 84);
    stream.push(job);
    content = picture(aq_content::WORKLOAD, seed + 41);
    job = new(content, 32);
    job.stop_at(16, 1);
    stream.push(job);
    wait_job(job);
    job = stripe(picture(aq_content::WORKLOAD, seed + 42), 16);
    wait_job(job);
    wait_results();

    $display("FRAME_ERROR is sticky until written with one");
    for (int i = 0; i < 4; i++)
      read_status(status);
    if (!status[3])
      bench_fail("FRAME_ERROR not set after in_sos in mid-row");
    ahb.write(STATUS, 32'h0000_0007);
    read_status(status);
    ahb.write(STATUS, 32'hFFFF_FFFF);
    repeat (4)
      @(posedge hclk);
    read_status(status);

    $display("clearing write against a new framing error, swept over its timing");
    for (int delay = -2; delay < 22; delay++) begin
      aq_content dim = picture(aq_content::FLAT, 1, 1000);
      aq_content bright = picture(aq_content::FLAT, 1, 2000);
      aq_stream_job opener = new(dim, 1);
      aq_stream_job breaker = new(bright, 1);
      opener.stop_at(0, 1);
      breaker.stop_at(0, 1);
      #(80.0);
      @(posedge hclk);
      if (delay < 0) begin
        ahb.write(STATUS, 32'h8);
        repeat (-delay)
          @(posedge clk);
        stream.push(opener);
        stream.push(breaker);
      end else begin
        stream.push(opener);
        stream.push(breaker);
        repeat (delay)
          @(posedge hclk);
        ahb.write(STATUS, 32'h8);
      end
      #(80.0);
      read_status(status);
      outcome.push_back(status[3]);
    end
    for (int i = 1; i < outcome.size(); i++)
      if (outcome[i] > outcome[i - 1])
        bench_fail($sformatf("FRAME_ERROR after a later clear (step %0d) is set where an earlier clear left it clear", i));
    if (outcome[0] != 1)
      bench_fail("a clear ahead of the framing error removed it");
    if (outcome[outcome.size() - 1] != 0)
      bench_fail("a clear long after the framing error did not remove it");
    foreach (outcome[i])
      set_count += outcome[i];
    $display("set won over clear for %0d of %0d delays", set_count, outcome.size());
    ahb.write(STATUS, 32'h8);

    $display("full stripe after the framing errors");
    job = stripe(picture(aq_content::WORKLOAD, seed + 43), 16);
    wait_job(job);
    wait_results();
    read_status(status);
  endtask

  // Commits across stripe boundaries
  task automatic test_commit();
    aq_thresholds_t first = random_set(default_thresholds());
    aq_thresholds_t second = random_set(first);
    aq_thresholds_t third = random_set(second);
    aq_stream_job stripe1;
    aq_stream_job stripe2;
    aq_stream_job stripe3;
    aq_stream_job job;
    aq_stream_job next_job;
    aq_thresholds_t current;
    aq_stripe_record record1;
    aq_stripe_record record;
    aq_ahb_transfer last;
    int differing = 0;
    expected_results = 2 * 2 * BLOCKS_PER_ROW + 18 * BLOCKS_PER_ROW;

    $display("commit before the first stripe after power-up");
    commit(first);
    require_set(first);
    stripe1 = stripe(picture(aq_content::WORKLOAD, seed + 50), 32);
    stripe2 = stripe(picture(aq_content::WORKLOAD, seed + 51), 32);
    stripe3 = stripe(picture(aq_content::WORKLOAD, seed + 52), 16);
    while (!stripe1.started)
      @(posedge clk);
    repeat (3)
      @(posedge clk);
    record1 = results.last_stripe();

    wait_position(stripe1, 8, 0);
    $display("commit during stripe 1, QP_BASE written just ahead of COMMIT, then writes while pending");
    void'(ahb.queue_write(COH_ACORR, coh_acorr_of(second)));
    void'(ahb.queue_write(FLOOR, floor_of(second)));
    void'(ahb.queue_write(STRENGTH, strength_of(second)));
    void'(ahb.queue_write(QP_BASE, qp_base_word(second)));
    void'(ahb.queue_write(COMMIT, 32'd0));
    void'(ahb.queue_write(COH_ACORR, coh_acorr_of(third)));
    void'(ahb.queue_write(QP_BASE, qp_base_word(third)));
    void'(ahb.queue_read(COH_ACORR));
    last = ahb.queue_read(QP_BASE);
    ahb.wait_done(last);
    wait_copied();
    require_set(second);

    wait_job(stripe1);
    for (int c = 60; c < BLOCKS_PER_ROW; c++) begin
      aq_block_t block = record1.picture.block(1, c);
      if (decide(block, first) != decide(block, second))
        differing++;
    end
    $display("blocks (1,60) to (1,63) of stripe 1 tell its set from the next in %0d cases", differing);
    if (differing == 0)
      bench_fail("blocks 60 to 63 cannot tell the sets of stripes 1 and 2 apart");

    $display("commit racing the in_sos of stripe 3");
    wait_position(stripe2, 31, 236);
    commit(third, 0);
    wait_job(stripe3);
    wait_copied();

    $display("commits landing while a start mark is in flight go to the next stripe");
    current = third;
    for (int delay = -8; delay <= 20; delay += delay < 0 ? 1 : 4) begin
      aq_thresholds_t next = random_set(current);
      aq_ahb_transfer commit_write;
      queue_set(next);
      ahb.wait_all();
      if (delay < 0) begin
        commit_write = ahb.queue_write(COMMIT, 32'd0);
        repeat (-delay)
          @(posedge clk);
        job = stripe(picture(aq_content::WORKLOAD, seed + 60 + delay), 16);
      end else begin
        require_set(current);
        job = stripe(picture(aq_content::WORKLOAD, seed + 60 + delay), 16);
        while (!job.started)
          @(posedge clk);
        repeat (delay)
          @(posedge clk);
        commit_write = ahb.queue_write(COMMIT, 32'd0);
      end
      ahb.wait_done(commit_write);
      wait_job(job);
      record = results.last_stripe();
      $display("commit lands %0.1f ns after the in_sos beat, %0d sets possible for the stripe",
               tracker.last_commit - record.start_time, record.initial_candidates);
      wait_copied();
      current = next;
    end
    require_set(current);
    job = held_stripe(picture(aq_content::WORKLOAD, seed + 80));

    $display("commit right behind the last result, and long after it");
    gate_trial(WAKE_BEAT, job, 5, 0, seed + 81, 1, next_job);
    gate_trial(WAKE_BEAT, next_job, 4 * GATE_HOLD, 0, seed + 82, 0, job);
    wait_results();
  endtask

  task automatic idle_reads(realtime end_time);
    bit [31:0] value;
    bit [11:0] addresses [8] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH, COMMIT, STATUS, RESULTS, STRIPES};
    int index = 0;
    while ($realtime < end_time) begin
      ahb.read(addresses[index % 8], value);
      index++;
      repeat (3)
        @(posedge hclk);
    end
  endtask

  // Stream stopped while the fabric keeps reading, with and without a commit
  task automatic test_idle();
    aq_thresholds_t set = random_set(default_thresholds());
    aq_stream_job job;
    aq_stream_job next_job;
    realtime start;
    realtime stop;
    realtime window = 3000 * period_ns;
    expected_results = 7 * BLOCKS_PER_ROW;

    job = stripe(picture(aq_content::WORKLOAD, seed + 60), 32);
    wait_job(job);
    wait_results();
    repeat (100)
      @(posedge clk);
    start = $realtime;
    stop = start + window;
    $display("FIGURE idle_quiet_start_ns %0.3f", start);
    idle_reads(stop);
    $display("FIGURE idle_quiet_end_ns %0.3f", $realtime);

    job = stripe(picture(aq_content::WORKLOAD, seed + 61), 16);
    wait_job(job);
    wait_results();
    repeat (100)
      @(posedge clk);
    start = $realtime;
    stop = start + window;
    $display("FIGURE idle_start_ns %0.3f", start);
    idle_reads(start + window / 3.0);
    $display("commit in the idle window at %0.3f ns", $realtime);
    commit(set);
    idle_reads(stop);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    require_set(set);
    job = held_stripe(picture(aq_content::WORKLOAD, seed + 62));

    $display("root gate on either side of its hold, and one edge late");
    gate_trial(WAKE_BEAT, job, GATE_HOLD, 0, seed + 63, 1, next_job);
    gate_trial(WAKE_BEAT, next_job, GATE_HOLD + 1, 0, seed + 64, 1, job);
    gate_trial(WAKE_BEAT, job, GATE_HOLD + 1, 1, seed + 65, 0, next_job);
    wait_results();
  endtask

  // Full-swing content at both scales and both signs
  task automatic test_saturation();
    aq_stream_job job;
    expected_results = 2 * BLOCKS_PER_ROW + BLOCKS_PER_ROW;
    void'(stripe(picture(aq_content::SATURATION, seed + 70), 32));
    job = stripe(picture(aq_content::SATURATION, seed + 71), 16);
    wait_job(job);
    wait_results();
    $display("operand saturation seen: full high %0d, full low %0d, half high %0d, half low %0d",
             (results.saturation_seen & SAT_FULL_HIGH) != 0, (results.saturation_seen & SAT_FULL_LOW) != 0,
             (results.saturation_seen & SAT_HALF_HIGH) != 0, (results.saturation_seen & SAT_HALF_LOW) != 0);
    if (results.saturation_seen != 15)
      bench_fail("content did not saturate operands at both scales and both signs");
    $display("coherence at its clamp in %0d results", results.coherence_clamped);
    if (results.coherence_clamped == 0)
      bench_fail("no block reached the coherence clamp");
  endtask

  // Register map, responses and bus corner cases
  task automatic test_ahb();
    bit [11:0] registers_rw [4] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH};
    bit [11:0] all_registers [8] = '{COH_ACORR, FLOOR, QP_BASE, STRENGTH, COMMIT, STATUS, RESULTS, STRIPES};
    bit [11:0] unused [6] = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    aq_thresholds_t kept = random_set(default_thresholds());
    aq_thresholds_t other = random_set(kept);
    aq_ahb_transfer transfer;
    aq_ahb_transfer last;
    aq_stream_job job;
    bit [31:0] value;
    expected_results = BLOCKS_PER_ROW;

    $display("reset values");
    foreach (all_registers[i])
      ahb.read(all_registers[i], value);
    foreach (unused[i])
      ahb.read(unused[i], value);

    $display("read and write");
    foreach (registers_rw[i])
      foreach (patterns[p]) begin
        ahb.write(registers_rw[i], patterns[p]);
        ahb.read(registers_rw[i], value);
      end

    $display("offsets that read as zero and ignore writes");
    foreach (unused[i]) begin
      ahb.write(unused[i], 32'hFFFF_FFFF);
      ahb.read(unused[i], value);
    end
    ahb.write(RESULTS, 32'hFFFF_FFFF);
    ahb.write(STRIPES, 32'hFFFF_FFFF);
    ahb.write(STATUS, 32'hFFFF_FFF7);
    foreach (all_registers[i])
      ahb.read(all_registers[i], value);

    $display("write then read back to back");
    foreach (registers_rw[i]) begin
      void'(ahb.queue_write(registers_rw[i], random.word()));
      void'(ahb.queue_read(registers_rw[i]));
      void'(ahb.queue_write(registers_rw[(i + 1) % 4], random.word()));
      last = ahb.queue_read(registers_rw[i]);
    end
    ahb.wait_done(last);

    $display("ERROR for sizes other than word and for misaligned addresses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      transfer = new(NONSEQ, 1'b1, COH_ACORR, 1'b1, 32'h0123_4567, size[2:0]);
      ahb.push(transfer);
      transfer = new(NONSEQ, 1'b1, COMMIT, 1'b1, 32'h0, size[2:0]);
      ahb.push(transfer);
      transfer = new(NONSEQ, 1'b1, STRENGTH, 1'b0, 32'h0, size[2:0]);
      ahb.push(transfer);
    end
    for (int offset = 1; offset < 4; offset++) begin
      transfer = new(NONSEQ, 1'b1, FLOOR + offset, 1'b1, 32'h0);
      ahb.push(transfer);
      transfer = new(NONSEQ, 1'b1, COMMIT + offset, 1'b1, 32'h0);
      ahb.push(transfer);
      transfer = new(NONSEQ, 1'b1, QP_BASE + offset, 1'b0, 32'h0);
      ahb.push(transfer);
    end
    last = ahb.queue_read(COH_ACORR);
    ahb.wait_done(last);
    ahb.read(FLOOR, value);
    read_status(value);

    $display("IDLE, BUSY, a burst and a slave not selected");
    void'(ahb.queue_idle(IDLE, 1'b1, STRENGTH, 1'b1, 32'h3F));
    void'(ahb.queue_idle(BUSY, 1'b1, COH_ACORR, 1'b1, 32'h0));
    void'(ahb.queue_idle(IDLE, 1'b1, COMMIT, 1'b1, 32'h0));
    transfer = new(NONSEQ, 1'b0, STRENGTH, 1'b1, 32'h3F);
    ahb.push(transfer);
    transfer = new(NONSEQ, 1'b1, COH_ACORR, 1'b0);
    ahb.push(transfer);
    void'(ahb.queue_idle(BUSY, 1'b1, FLOOR, 1'b0));
    transfer = new(SEQ, 1'b1, FLOOR, 1'b0);
    ahb.push(transfer);
    transfer = new(SEQ, 1'b1, QP_BASE, 1'b0);
    ahb.push(transfer);
    void'(ahb.queue_idle(BUSY, 1'b1, STRENGTH, 1'b1, 32'h15));
    transfer = new(SEQ, 1'b1, STRENGTH, 1'b0);
    ahb.push(transfer);
    last = ahb.queue_read(STRENGTH);
    ahb.wait_done(last);

    $display("hready held low by another slave");
    transfer = new(NONSEQ, 1'b0, COH_ACORR, 1'b1, 32'hDEAD_BEEF);
    transfer.other_waits = 3;
    ahb.push(transfer);
    void'(ahb.queue_write(STRENGTH, 32'h0000_0015));
    transfer = new(NONSEQ, 1'b0, STRENGTH, 1'b0);
    transfer.other_waits = 2;
    ahb.push(transfer);
    void'(ahb.queue_read(STRENGTH));
    transfer = new(NONSEQ, 1'b0, FLOOR, 1'b1, 32'hFFFF_FFFF);
    transfer.other_waits = 1;
    ahb.push(transfer);
    void'(ahb.queue_write(FLOOR, 32'h0123_0456));
    last = ahb.queue_read(FLOOR);
    ahb.wait_done(last);

    $display("second COMMIT while the first is pending");
    wait_handshake_idle();
    queue_set(kept);
    void'(ahb.queue_write(COMMIT, 32'h1));
    void'(ahb.queue_write(QP_BASE, qp_base_word(other)));
    transfer = ahb.queue_write(COMMIT, 32'h1);
    last = ahb.queue_read(QP_BASE);
    ahb.wait_done(last);
    if (!transfer.error)
      bench_fail("second COMMIT while pending was not refused");
    wait_copied();
    read_status(value);

    $display("stripe graded with the first commit");
    require_set(kept);
    job = stripe(picture(aq_content::WORKLOAD, seed + 80), 16);
    wait_job(job);
    wait_results();
    repeat (20)
      @(posedge hclk);
    foreach (all_registers[i])
      ahb.read(all_registers[i], value);
  endtask

  // Core reset alone: in mid-traffic, then at each cycle of a commit handshake
  task automatic test_core_reset();
    aq_thresholds_t set = default_thresholds();
    aq_stream_job old_job;
    aq_stream_job job;
    bit [31:0] status;
    int sweep = 32;
    void'($value$plusargs("sweep=%d", sweep));

    start_background();
    fork
      background_reads(8);
      begin
        $display("rst_n in mid-traffic, in_sos in the first cycle after it");
        old_job = stripe(picture(aq_content::WORKLOAD, seed + 90), 32);
        wait_position(old_job, 15, 130);
        require_set(default_thresholds());
        job = stripe(picture(aq_content::WORKLOAD, seed + 91), 16);
        stream.core_reset(CORE_RESET_CYCLES);
        wait_job(job);

        $display("rst_n again, stale beats after release are discarded");
        old_job = stripe(picture(aq_content::WORKLOAD, seed + 92), 32);
        wait_position(old_job, 20, 7);
        stream.core_reset(CORE_RESET_CYCLES, 40);
        wait_job(old_job);
        require_set(default_thresholds());
        job = stripe(picture(aq_content::WORKLOAD, seed + 93), 16);
        wait_job(job);
        background_stop = 1;
      end
    join
    stop_background();

    for (int offset = 0; offset < sweep; offset++) begin
      set = random_set(set);
      commit(set, 0);
      repeat (offset)
        @(posedge clk);
      $display("rst_n %0d cycles after the commit lands", offset);
      stream.core_reset(CORE_RESET_CYCLES, offset % 3);
      wait_configured();
      require_set(set);
      job = stripe(picture(aq_content::WORKLOAD, seed + 100 + offset), 16);
      wait_job(job);
    end

    $display("rst_n after hresetn, with no commit since: the defaults stay");
    ahb.fabric_reset(FABRIC_RESET_CYCLES);
    #(30.0);
    stream.core_reset(CORE_RESET_CYCLES);
    for (int i = 0; i < 40; i++)
      read_status(status);
    require_set(default_thresholds());
    job = stripe(picture(aq_content::WORKLOAD, seed + 99), 16);
    wait_job(job);
    wait_results();
    read_status(status);

    $display("root gate held open by rst_n, on either side of its hold");
    gate_trial(WAKE_RESET, null, GATE_HOLD, 0, seed + 95, 0, job);
    wait_results();
    ahb.fabric_reset(FABRIC_RESET_CYCLES);
    #(30.0);
    gate_trial(WAKE_RESET, null, GATE_HOLD + 1, 0, seed + 96, 0, job);
    wait_results();
  endtask

  // Fabric reset alone: in mid-traffic, then at each cycle of a commit handshake
  task automatic test_fabric_reset();
    aq_thresholds_t previous = random_set(default_thresholds());
    aq_thresholds_t next;
    aq_stream_job job;
    aq_stream_job follower;
    aq_ahb_transfer transfer;
    aq_ahb_transfer commit_write;
    bit [31:0] value;
    int sweep = 12;
    void'($value$plusargs("sweep=%d", sweep));
    expected_results = 3 * BLOCKS_PER_ROW + sweep * BLOCKS_PER_ROW;

    commit(previous);
    job = stripe(picture(aq_content::WORKLOAD, seed + 110), 32);
    follower = stripe(picture(aq_content::WORKLOAD, seed + 111), 16);
    traffic_until(job, 10);
    ahb.wait_all();
    $display("hresetn cuts a COMMIT in its data phase, transfers offered during it, a write and a read right after it");
    queue_set(random_set(previous));
    ahb.wait_all();
    commit_write = ahb.queue_write(COMMIT, 32'h0);
    ahb.reset_in_data_phase(commit_write, FABRIC_RESET_CYCLES);
    ahb.present_in_reset = 1;
    for (int i = 0; i < FABRIC_RESET_CYCLES; i++)
      void'(ahb.queue_write(STRENGTH, 32'h3F));
    void'(ahb.queue_write(COH_ACORR, 32'h0234_0567));
    void'(ahb.queue_read(COH_ACORR));
    void'(ahb.queue_read(STRENGTH));
    ahb.wait_all();
    ahb.present_in_reset = 0;
    if (!commit_write.dropped)
      bench_fail("the COMMIT meant to be cut by hresetn was not in its data phase");
    require_set(previous);
    traffic_until(job, 32);
    wait_job(follower);
    wait_handshake_idle();

    // Put the start mark of a short stripe across the handshake. The stripe after it shows the set that the core kept.
    for (int offset = 0; offset < sweep; offset++) begin
      int sos_delay = (offset * 5) % 16;
      aq_stream_job opener;
      aq_stripe_record record;
      previous = random_set(previous);
      commit(previous);
      next = random_set(previous);
      queue_set(next);
      ahb.wait_all();
      commit_write = ahb.queue_write(COMMIT, 32'd0);
      fork
        begin
          ahb.wait_done(commit_write);
          repeat (offset)
            @(posedge hclk);
          void'(ahb.queue_write(FLOOR, floor_of(next)));
          transfer = ahb.queue_read(FLOOR);
          ahb.fabric_reset(FABRIC_RESET_CYCLES);
          ahb.wait_done(transfer);
        end
        begin
          repeat (sos_delay)
            @(posedge clk);
          opener = stripe(picture(aq_content::WORKLOAD, seed + 120 + offset), 2);
          job = stripe(picture(aq_content::WORKLOAD, seed + 140 + offset), 16);
          while (!opener.started)
            @(posedge clk);
          repeat (3)
            @(posedge clk);
          record = results.last_stripe();
        end
      join
      $display("hresetn %0d hclk cycles after the commit lands, which is %0.1f ns after the in_sos of a short stripe",
               offset, tracker.last_commit - record.start_time);
      wait_job(job);
    end
    wait_results();
    read_status(value);
  endtask

  // Both resets together from traffic on both sides
  task automatic test_both_resets();
    aq_thresholds_t set = random_set(default_thresholds());
    aq_stream_job old_job;
    aq_stream_job job;
    bit [31:0] value;

    for (int round = 0; round < 3; round++) begin
      set = random_set(set);
      commit(set);
      old_job = stripe(picture(aq_content::WORKLOAD, seed + 130 + round), 32);
      start_background();
      fork
        background_reads(4);
        begin
          wait_position(old_job, 8 + 3 * round, random.range(0, 255));
          set = random_set(set);
          commit(set, 0);
          repeat (random.range(0, 8))
            @(posedge clk);
          $display("both resets, round %0d", round);
          job = stripe(picture(aq_content::WORKLOAD, seed + 140 + round), 16);
          fork
            stream.core_reset(CORE_RESET_CYCLES);
            begin
              repeat (round)
                @(posedge clk);
              void'(ahb.queue_write(STRENGTH, 32'h0000_0011));
              void'(ahb.queue_read(STRENGTH));
              ahb.fabric_reset(FABRIC_RESET_CYCLES);
            end
          join
          wait_job(job);
          background_stop = 1;
        end
      join
      stop_background();
    end

    set = random_set(set);
    commit(set);
    require_set(set);
    job = stripe(picture(aq_content::WORKLOAD, seed + 150), 16);
    wait_job(job);
    wait_results();
    read_status(value);

    $display("root gate opened by the commit after both resets");
    ahb.fabric_reset(FABRIC_RESET_CYCLES);
    #(30.0);
    gate_trial(WAKE_RESET, null, GATE_HOLD + 1, 1, seed + 151, 0, job);
    wait_results();
  endtask

  // Pick thresholds from the model so that every class and both offset ends occur
  function automatic aq_thresholds_t classes_set(aq_content content, int rows);
    aq_stripe picture = new();
    aq_thresholds_t set = default_thresholds();
    aq_block_t blocks [$];
    int texture_floor = 4096;
    int classes_seen [4] = '{0, 0, 0, 0};
    bit low_end = 0;
    bit high_end = 0;

    for (int n = 0; n < rows; n++)
      for (int j = 0; j < STRIPE_WIDTH; j++)
        picture.put_sample(n, j, content.value(n, j));
    for (int b = 0; b < rows / 16; b++)
      for (int c = 0; c < BLOCKS_PER_ROW; c++)
        blocks.push_back(picture.block(b, c));

    // Put FLOOR_LO on the lowest floor of a coherent block above 0x400
    foreach (blocks[i])
      if ((blocks[i].coherence >= set.coh_th || blocks[i].autocorrelation >= set.acorr_th)
          && blocks[i].floor_code >= 12'h400 && blocks[i].floor_code < texture_floor)
        texture_floor = blocks[i].floor_code;
    set.floor_lo = texture_floor;
    set.floor_hi = texture_floor + 1;
    set.qp_flat = -6'sd20;
    set.qp_grain = 6'sd5;
    set.qp_texture = -6'sd32;
    set.qp_busy = 6'sd31;
    set.strength = 6'd63;

    foreach (blocks[i]) begin
      bit [31:0] result = decide(blocks[i], set);
      classes_seen[result[25:24]]++;
      if ($signed(result[31:26]) == -32)
        low_end = 1;
      if ($signed(result[31:26]) == 31)
        high_end = 1;
    end
    $display("classes in the model: flat %0d, grain %0d, texture %0d, busy %0d, with [%s]",
             classes_seen[0], classes_seen[1], classes_seen[2], classes_seen[3], thresholds_text(set));
    if (classes_seen[0] == 0 || classes_seen[1] == 0 || classes_seen[2] == 0 || classes_seen[3] == 0
        || !low_end || !high_end)
      bench_fail("class content does not reach every class and both offset ends");
    return set;
  endfunction

  // Let the autocorrelation alone decide between grain and texture, with the threshold on the value of block (1,10)
  function automatic aq_thresholds_t autocorrelation_set(aq_content content, int above);
    aq_stripe picture = new();
    aq_thresholds_t set = default_thresholds();
    aq_block_t block;
    for (int n = 0; n < 32; n++)
      for (int j = 0; j < STRIPE_WIDTH; j++)
        picture.put_sample(n, j, content.value(n, j));
    block = picture.block(1, 10);
    set.coh_th = 12'hFFF;
    set.floor_lo = 12'h000;
    set.floor_hi = 12'hFFF;
    set.acorr_th = block.autocorrelation + above;
    set.qp_flat = 6'sd0;
    set.qp_grain = -6'sd13;
    set.qp_texture = 6'sd2;
    set.qp_busy = 6'sd9;
    set.strength = 6'd1;
    return set;
  endfunction

  // Regular texture and its 90-degree turn, then every class
  task automatic test_texture();
    aq_content across = picture(aq_content::ACROSS, 1, 1000);
    aq_content down = picture(aq_content::DOWN, 1, 1000);
    aq_content mixed = picture(aq_content::CLASSES, seed + 160);
    aq_content split = picture(aq_content::SPLIT, 1, 1000);
    aq_stripe across_picture = new();
    aq_stripe down_picture = new();
    aq_thresholds_t set;
    aq_stream_job job;
    expected_results = 5 * 2 * BLOCKS_PER_ROW;

    $display("coherence of the texture and of its turn, in the model");
    for (int n = 0; n < 32; n++)
      for (int j = 0; j < STRIPE_WIDTH; j++) begin
        across_picture.put_sample(n, j, across.value(n, j));
        down_picture.put_sample(n, j, down.value(n, j));
      end
    for (int c = 1; c < BLOCKS_PER_ROW; c++) begin
      aq_block_t across_block = across_picture.block(1, c);
      aq_block_t down_block = down_picture.block(1, c);
      if (across_block.coherence != down_block.coherence)
        bench_fail($sformatf("block (1,%0d): coherence %03h across, %03h turned",
                             c, across_block.coherence, down_block.coherence));
    end

    void'(stripe(across, 32));
    job = stripe(down, 32);
    wait_job(job);
    wait_results();

    set = classes_set(mixed, 32);
    commit(set);
    require_set(set);
    job = stripe(mixed, 32);
    wait_job(job);
    wait_results();
    $display("classes in the results: flat %0d, grain %0d, texture %0d, busy %0d; offsets -32: %0d, 31: %0d",
             results.class_count[0], results.class_count[1], results.class_count[2], results.class_count[3],
             results.offset_count[0], results.offset_count[63]);
    for (int k = 0; k < 4; k++)
      if (results.class_count[k] == 0)
        bench_fail($sformatf("no result of class %0d", k));
    if (results.offset_count[0] == 0 || results.offset_count[63] == 0)
      bench_fail("offsets did not reach both ends");

    $display("autocorrelation of the texture and of its turn on ACORR_TH, from either side");
    for (int above = 0; above < 2; above++) begin
      set = autocorrelation_set(split, above);
      commit(set);
      require_set(set);
      job = stripe(split, 32);
      wait_job(job);
      wait_results();
    end
  endtask

  task automatic finish_run();
    background_stop = 1;
    stream.wait_done();
    ahb.wait_all();
    repeat (60)
      @(posedge clk);
    if (!results.idle())
      bench_fail($sformatf("%0d results never arrived", results.expected.size()));
    if (expected_results >= 0 && results.matched != expected_results)
      bench_fail($sformatf("%0d results matched, %0d expected", results.matched, expected_results));
    results.report_choices();
    if (results.latency_max < 0) begin
      bench_fail("no result in this run");
    end else begin
      $display("FIGURE latency_cycles %0d", results.latency_max);
      $display("FIGURE latency_spread_cycles %0d", results.latency_max - results.latency_min);
    end
    $display("run %s: %0d results matched, %0d in reset windows, %0d lost to resets, %0d stripes, %0d beats discarded",
             test, results.matched, results.optional_matched, results.lost_by_reset, results.stripes.size(),
             results.discarded_beats);
    $display("run %s: %0d AHB transfers checked, %0d reads, %0d writes, %0d ERROR responses, %0d commits",
             test, registers.transfers, registers.reads, registers.writes, registers.error_responses, tracker.commits);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  initial begin : run
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random = new(seed);
    traffic_random = new(seed + 1000);
    stream.set_seed(seed);
    ahb.set_seed(seed);
    if (test == "core_reset" || test == "fabric_reset")
      watchdog_us = 400.0;
    $display("run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test, seed, period_ns, hclk_period_ns);
    power_up();
    ahb.idle_noise = test != "workload" && test != "idle";
    case (test)
      "workload": test_workload();
      "gaps": test_gaps();
      "edges": test_edges();
      "midrow": test_midrow();
      "commit": test_commit();
      "idle": test_idle();
      "saturation": test_saturation();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "texture": test_texture();
      default: bench_fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
