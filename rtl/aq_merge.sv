// Sorted list merge

module aq_merge (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] stored [12],
  input  logic [15:0] incoming [4],
  output logic [15:0] merged [16]
);

  // The network is Batcher's odd-even merge of two sorted halves of 32 lines (A Taxonomy of
  // Parallel Sorting, section 2.1.1). Lines 0 to 11 carry the stored codes and lines 16 to 19
  // the incoming ones. Before the last sub-block row at most twelve codes are stored, so
  // lines 12 to 15 and 20 to 31 would hold 0xFFFF, and every element that only moves those
  // lines or feeds the upper 16 outputs is left out. That leaves 25 elements in five layers.

  logic [15:0] line_in [20];
  logic [15:0] layer1 [20];
  logic [15:0] layer2 [20];
  logic [15:0] layer3 [16];
  logic [15:0] middle [16];
  logic [15:0] layer4 [16];

  // Join the lists
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      line_in[i] = stored[i];
    end
    for (int i = 0; i < 4; i++) begin
      line_in[12 + i] = 16'hffff;
      line_in[16 + i] = incoming[i];
    end
  end

  // Compare at distance 16
  for (genvar i = 0; i < 4; i++) begin : g_distance16
    aq_compare_exchange u_element (
      .first  (line_in[i]),
      .second (line_in[16 + i]),
      .low    (layer1[i]),
      .high   (layer1[16 + i])
    );
    assign layer1[4 + i] = line_in[4 + i];
    assign layer1[8 + i] = line_in[8 + i];
    assign layer1[12 + i] = line_in[12 + i];
  end

  // Compare at distance 8
  for (genvar i = 0; i < 4; i++) begin : g_distance8
    aq_compare_exchange u_element (
      .first  (layer1[8 + i]),
      .second (layer1[16 + i]),
      .low    (layer2[8 + i]),
      .high   (layer2[16 + i])
    );
    assign layer2[i] = layer1[i];
    assign layer2[4 + i] = layer1[4 + i];
    assign layer2[12 + i] = layer1[12 + i];
  end

  // Compare at distance 4, where lines 16 to 19 meet only 0xFFFF and move down to 12 to 15
  for (genvar i = 0; i < 4; i++) begin : g_distance4
    aq_compare_exchange u_element (
      .first  (layer2[4 + i]),
      .second (layer2[8 + i]),
      .low    (layer3[4 + i]),
      .high   (layer3[8 + i])
    );
    assign layer3[i] = layer2[i];
    assign layer3[12 + i] = layer2[16 + i];
  end

  // Register the lines between the third and fourth layers
  always_ff @(posedge clk) begin
    if (load) begin
      middle <= layer3;
    end
  end

  // Compare at distance 2
  for (genvar j = 2; j < 14; j += 4) begin : g_distance2
    for (genvar i = 0; i < 2; i++) begin : g_pair
      aq_compare_exchange u_element (
        .first  (middle[j + i]),
        .second (middle[j + i + 2]),
        .low    (layer4[j + i]),
        .high   (layer4[j + i + 2])
      );
    end
  end

  assign layer4[0] = middle[0];
  assign layer4[1] = middle[1];
  assign layer4[14] = middle[14];
  assign layer4[15] = middle[15];

  // Compare at distance 1
  for (genvar j = 1; j < 15; j += 2) begin : g_distance1
    aq_compare_exchange u_element (
      .first  (layer4[j]),
      .second (layer4[j + 1]),
      .low    (merged[j]),
      .high   (merged[j + 1])
    );
  end

  assign merged[0] = layer4[0];
  assign merged[15] = layer4[15];

endmodule
