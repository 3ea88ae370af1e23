// Stripe as the scoreboard saw it

class aq_stripe_record;
  int id;
  aq_model_pkg::aq_stripe picture;
  aq_model_pkg::aq_thresholds_t candidates [$];
  realtime start_time;
  int results;
  int initial_candidates;

  function new(int id, realtime start_time);
    this.id = id;
    this.start_time = start_time;
    picture = new();
    results = 0;
    initial_candidates = 0;
  endfunction

  function void add_candidate(aq_model_pkg::aq_thresholds_t set);
    foreach (candidates[i])
      if (candidates[i] == set)
        return;
    candidates.push_back(set);
  endfunction

  function string candidates_text();
    string text = "";
    foreach (candidates[i])
      text = {text, $sformatf(" [%s]", aq_model_pkg::thresholds_text(candidates[i]))};
    return text;
  endfunction
endclass
