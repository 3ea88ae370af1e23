// Result the scoreboard waits for

class aq_expected_result;
  aq_stripe_record stripe;
  int b;
  int c;
  longint in_cycle;
  aq_model_pkg::aq_block_t block;
  bit optional;

  function new(aq_stripe_record stripe, int b, int c, longint in_cycle);
    this.stripe = stripe;
    this.b = b;
    this.c = c;
    this.in_cycle = in_cycle;
    block = stripe.picture.block(b, c);
    optional = 0;
  endfunction

  function string name();
    return $sformatf("stripe %0d block (%0d,%0d)", stripe.id, b, c);
  endfunction
endclass
