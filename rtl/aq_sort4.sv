// Four-input sorting network

module aq_sort4 (
  input  logic [11:0] codes [4],
  output logic [11:0] sorted [4]
);

  logic [11:0] first_layer [4];
  logic [11:0] second_layer [4];

  // Batcher's odd-even merge sort (A Taxonomy of Parallel Sorting, section 2.1.1)
  // takes two 1-by-1 merges and then one 2-by-2 merge.

  // Sort the pairs
  aq_compare_exchange #(.WIDTH(12)) u_pair_low (
    .first  (codes[0]),
    .second (codes[1]),
    .low    (first_layer[0]),
    .high   (first_layer[1])
  );

  aq_compare_exchange #(.WIDTH(12)) u_pair_high (
    .first  (codes[2]),
    .second (codes[3]),
    .low    (first_layer[2]),
    .high   (first_layer[3])
  );

  // Merge the odd and the even terms
  aq_compare_exchange #(.WIDTH(12)) u_merge_odd (
    .first  (first_layer[0]),
    .second (first_layer[2]),
    .low    (second_layer[0]),
    .high   (second_layer[2])
  );

  aq_compare_exchange #(.WIDTH(12)) u_merge_even (
    .first  (first_layer[1]),
    .second (first_layer[3]),
    .low    (second_layer[1]),
    .high   (second_layer[3])
  );

  // Exchange the middle pair
  aq_compare_exchange #(.WIDTH(12)) u_middle (
    .first  (second_layer[1]),
    .second (second_layer[2]),
    .low    (sorted[1]),
    .high   (sorted[2])
  );

  assign sorted[0] = second_layer[0];
  assign sorted[3] = second_layer[3];

endmodule
