// Register and threshold state seen from both clocks

class aq_tracker;
  localparam int KNOWN0 = 0;
  localparam int KNOWN1 = 1;
  localparam int UNKNOWN = 2;

  // Allow for a framing error's whole request and acknowledge to settle
  localparam realtime ERROR_SETTLE = 60.0;

  // COMMIT_PENDING stays up at least this long after a commit lands
  localparam realtime PENDING_HOLD = 10.0;

  // Synchronized core levels lag the core by up to this much
  localparam realtime SYNC_SETTLE = 20.0;

  // Working set
  bit [31:0] coh_acorr;
  bit [31:0] floor_word;
  bit [31:0] qp_base;
  bit [31:0] strength;

  // Commit set and its state
  aq_model_pkg::aq_thresholds_t commit_set;
  bit committed;
  realtime committed_seen;
  realtime last_commit;
  int commits;

  // Status knowledge
  int pending;
  realtime pending_until;
  int unconfigured;
  realtime unconfigured_settle;
  realtime fabric_release;

  // Core sets
  aq_model_pkg::aq_thresholds_t waiting [$];
  bit copy_in_flight;
  bit copy_by_commit;
  bit copy_confirmable;
  aq_model_pkg::aq_thresholds_t copy_set;
  longint copy_earliest;
  bit core_in_reset;
  realtime core_release;

  // Framing errors
  realtime error_times [$];
  realtime clear_times [$];
  realtime core_reset_times [$];

  // Counters crossing to the fabric
  int result_count;
  int stripe_count;
  realtime result_times [$];
  int result_values [$];
  realtime stripe_times [$];
  int stripe_values [$];

  // Set that the next stripe must be given
  bit require_next;
  aq_model_pkg::aq_thresholds_t required_set;

  function new();
    aq_model_pkg::aq_thresholds_t defaults = aq_model_pkg::default_thresholds();
    reset_working();
    commit_set = defaults;
    committed = 0;
    committed_seen = -1000.0;
    last_commit = -1000.0;
    commits = 0;
    pending = KNOWN0;
    pending_until = 0.0;
    unconfigured = UNKNOWN;
    unconfigured_settle = 0.0;
    fabric_release = 0.0;
    waiting.push_back(defaults);
    copy_in_flight = 0;
    copy_by_commit = 0;
    copy_confirmable = 0;
    copy_set = defaults;
    copy_earliest = -1;
    core_in_reset = 0;
    core_release = 0.0;
    result_count = 0;
    stripe_count = 0;
    result_times.push_back(0.0);
    result_values.push_back(0);
    stripe_times.push_back(0.0);
    stripe_values.push_back(0);
    require_next = 0;
    required_set = defaults;
  endfunction

  function void reset_working();
    coh_acorr = aq_model_pkg::COH_ACORR_RESET;
    floor_word = aq_model_pkg::FLOOR_RESET;
    qp_base = aq_model_pkg::QP_BASE_RESET;
    strength = aq_model_pkg::STRENGTH_RESET;
  endfunction

  function aq_model_pkg::aq_thresholds_t working_set();
    return aq_model_pkg::thresholds_from_registers(coh_acorr, floor_word, qp_base, strength);
  endfunction

  function void add_waiting(aq_model_pkg::aq_thresholds_t set);
    foreach (waiting[i])
      if (waiting[i] == set)
        return;
    waiting.push_back(set);
  endfunction

  function void confirm_copy();
    waiting.delete();
    waiting.push_back(copy_set);
    copy_in_flight = 0;
  endfunction

  // Fabric events

  // A commit cut off by hresetn may or may not reach the core
  function void fabric_reset(realtime now);
    reset_working();
    if (committed)
      committed_seen = now;
    committed = 0;
    if (pending != KNOWN0)
      pending = UNKNOWN;
    if (copy_in_flight) begin
      copy_confirmable = 0;
      if (copy_by_commit) begin
        add_waiting(copy_set);
        copy_in_flight = 0;
      end
    end
  endfunction

  function void fabric_released(realtime now);
    fabric_release = now;
    if (unconfigured_settle < now + SYNC_SETTLE)
      unconfigured_settle = now + SYNC_SETTLE;
    clear_times.push_back(now);
  endfunction

  function void commit(realtime now);
    commit_set = working_set();
    committed = 1;
    committed_seen = now;
    last_commit = now;
    commits++;
    pending = KNOWN1;
    pending_until = now + PENDING_HOLD;
    if (unconfigured == KNOWN1)
      unconfigured = UNKNOWN;
    copy_set = commit_set;
    copy_in_flight = 1;
    copy_by_commit = 1;
    copy_confirmable = 1;
    copy_earliest = -1;
  endfunction

  // The request needs two clk edges through its synchronizer, so no copy lands before the second edge after the first
  function void clock_edge(longint cycle, realtime now);
    if (copy_in_flight)
      if (copy_by_commit)
        if (copy_earliest < 0)
          if (now > last_commit)
            copy_earliest = cycle + 2;
  endfunction

  function bit copy_possible(longint cycle);
    if (!copy_in_flight)
      return 0;
    if (!copy_by_commit)
      return 1;
    if (copy_earliest < 0)
      return 0;
    return cycle >= copy_earliest;
  endfunction

  function void status_clear(realtime now);
    clear_times.push_back(now);
  endfunction

  // Learn from a STATUS value read at the end of an address phase
  function void status_seen(realtime read_time, bit [31:0] value);
    if (value[2] == 1'b0 && read_time > unconfigured_settle && !core_in_reset && read_time > core_release) begin
      unconfigured = KNOWN0;
      if (copy_in_flight && !copy_by_commit)
        confirm_copy();
    end
    if (value[0] == 1'b0 && read_time > last_commit && !core_in_reset) begin
      if (copy_in_flight && copy_by_commit && copy_confirmable)
        confirm_copy();
      if (committed && unconfigured != KNOWN0)
        pending = UNKNOWN;
      else
        pending = KNOWN0;
    end
  endfunction

  // Core events

  function void core_reset(realtime now);
    bit recent_commit = committed || (now - committed_seen) < SYNC_SETTLE;
    waiting.delete();
    waiting.push_back(aq_model_pkg::default_thresholds());
    core_in_reset = 1;
    core_reset_times.push_back(now);
    if (recent_commit) begin
      copy_set = commit_set;
      copy_in_flight = 1;
      copy_by_commit = 0;
      copy_confirmable = 1;
      unconfigured = UNKNOWN;
      pending = UNKNOWN;
    end else begin
      copy_in_flight = 0;
      unconfigured = KNOWN1;
    end
    if (unconfigured_settle < now + SYNC_SETTLE)
      unconfigured_settle = now + SYNC_SETTLE;
    result_count = 0;
    stripe_count = 0;
    result_times.push_back(now);
    result_values.push_back(0);
    stripe_times.push_back(now);
    stripe_values.push_back(0);
  endfunction

  // Results that left in a reset window are not kept by the core's counter
  function void results_cleared(realtime now);
    result_count = 0;
    result_times.push_back(now);
    result_values.push_back(0);
  endfunction

  function void core_released(realtime now);
    core_in_reset = 0;
    core_release = now;
  endfunction

  function void frame_error(realtime now);
    error_times.push_back(now);
  endfunction

  function void result_emitted(realtime now);
    result_count = (result_count + 1) % 65536;
    result_times.push_back(now);
    result_values.push_back(result_count);
    while (result_times.size() > 2 && result_times[1] < now - 1000.0) begin
      void'(result_times.pop_front());
      void'(result_values.pop_front());
    end
  endfunction

  function void stripe_taken(realtime now);
    stripe_count = (stripe_count + 1) % 65536;
    stripe_times.push_back(now);
    stripe_values.push_back(stripe_count);
    while (stripe_times.size() > 2 && stripe_times[1] < now - 1000.0) begin
      void'(stripe_times.pop_front());
      void'(stripe_values.pop_front());
    end
  endfunction

  // Expectations for a STATUS read whose address phase ends at read_time

  function int expected_pending(realtime read_time);
    if (pending == KNOWN1 && read_time > last_commit && read_time <= pending_until)
      return KNOWN1;
    if (pending == KNOWN0)
      return KNOWN0;
    return UNKNOWN;
  endfunction

  function int expected_unconfigured(realtime read_time);
    if (read_time <= unconfigured_settle)
      return UNKNOWN;
    return unconfigured;
  endfunction

  function bit core_reset_between(realtime from, realtime to);
    foreach (core_reset_times[i])
      if (core_reset_times[i] >= from && core_reset_times[i] <= to)
        return 1;
    return 0;
  endfunction

  function int expected_frame_error(realtime read_time);
    realtime last_clear = 0.0;
    bit certain = 0;
    bit uncertain = 0;
    foreach (clear_times[i])
      if (clear_times[i] <= read_time && clear_times[i] > last_clear)
        last_clear = clear_times[i];
    foreach (error_times[i]) begin
      realtime t = error_times[i];
      if (t > read_time)
        continue;
      if (t >= last_clear) begin
        if (t + ERROR_SETTLE <= read_time && !core_reset_between(t, t + ERROR_SETTLE))
          certain = 1;
        else
          uncertain = 1;
      end else if (t + ERROR_SETTLE > last_clear) begin
        uncertain = 1;
      end
    end
    if (certain)
      return KNOWN1;
    if (uncertain)
      return UNKNOWN;
    return KNOWN0;
  endfunction

  // A synchronized counter shows a value the core held shortly before the read
  function bit counter_acceptable(bit stripes, realtime read_time, realtime check_time, int value);
    realtime window_start = read_time - 15.0;
    int earlier = 0;
    if (read_time < fabric_release + SYNC_SETTLE && value == 0)
      return 1;
    if (stripes) begin
      foreach (stripe_times[i]) begin
        if (stripe_times[i] <= window_start)
          earlier = stripe_values[i];
        else if (stripe_times[i] <= check_time && stripe_values[i] == value)
          return 1;
      end
    end else begin
      foreach (result_times[i]) begin
        if (result_times[i] <= window_start)
          earlier = result_values[i];
        else if (result_times[i] <= check_time && result_values[i] == value)
          return 1;
      end
    end
    return earlier == value;
  endfunction
endclass
