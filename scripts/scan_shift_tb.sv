// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int LANES = 4
);

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam real PERIOD_NS = 5.0;
  localparam int MARGIN = 32;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  // Start scan_in unknown, so that a chain's output turns known only once the chain is full
  logic [8:0]  scan_in = 'x;
  logic [8:0]  scan_out;
  logic [31:0] hrdata;
  logic [31:0] out_result;
  logic        out_valid;
  logic        hreadyout;
  logic        hresp;

  int lengths [CHAINS];
  int failures [CHAINS];
  bit done [CHAINS];
  int seed = 1;

  // Take the two-lane derivative at two lanes, with its half-width luma port
  if (LANES == 2) begin : two_lanes
    abraxas_aq_l2 dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .in_valid  (1'b0),
      .in_sos    (1'b0),
      .in_data   (32'd0),
      .out_valid (out_valid),
      .out_result(out_result),
      .hclk      (hclk),
      .hresetn   (1'b1),
      .hsel      (1'b0),
      .haddr     (12'd0),
      .htrans    (2'd0),
      .hwrite    (1'b0),
      .hsize     (3'd2),
      .hburst    (3'd0),
      .hprot     (4'd0),
      .hwdata    (32'd0),
      .hready    (1'b1),
      .hreadyout (hreadyout),
      .hrdata    (hrdata),
      .hresp     (hresp),
      .scan_en   (1'b1),
      .scan_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : four_lanes
    abraxas_aq dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .in_valid  (1'b0),
      .in_sos    (1'b0),
      .in_data   (64'd0),
      .out_valid (out_valid),
      .out_result(out_result),
      .hclk      (hclk),
      .hresetn   (1'b1),
      .hsel      (1'b0),
      .haddr     (12'd0),
      .htrans    (2'd0),
      .hwrite    (1'b0),
      .hsize     (3'd2),
      .hburst    (3'd0),
      .hprot     (4'd0),
      .hwdata    (32'd0),
      .hready    (1'b1),
      .hreadyout (hreadyout),
      .hrdata    (hrdata),
      .hresp     (hresp),
      .scan_en   (1'b1),
      .scan_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // Run both clocks at the shift period, hclk a quarter period later
  initial forever begin
    #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(PERIOD_NS / 4.0);
    forever begin
      #(PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  // Give each chain its own pseudo-random pattern
  function automatic bit pattern_bit(int chain, int cycle);
    int unsigned state = 32'h9E37_79B9 * (chain + 1) + 32'h85EB_CA6B * (cycle + 1) + seed;
    state ^= state >> 15;
    state *= 32'h2C1B_3C6D;
    state ^= state >> 12;
    return state[7];
  endfunction

  // Shift one chain and compare its output with the pattern, inverted once per SDFH flop
  task automatic shift_chain(int chain);
    int length = lengths[chain];
    bit invert = length % 2;
    for (int cycle = 0; cycle < length + MARGIN; cycle++) begin
      if (chain < CORE_CHAINS)
        @(negedge clk);
      else
        @(negedge hclk);
      if (cycle > 0) begin
        if (cycle - 1 < length - 1) begin
          if (!$isunknown(scan_out[chain])) begin
            if (failures[chain] == 0)
              $display("scan shift: chain %0d gives a known value %b after %0d edges, before its %0d flops are filled",
                       chain, scan_out[chain], cycle, length);
            failures[chain]++;
          end
        end else if (scan_out[chain] !== (pattern_bit(chain, cycle - length) ^ invert)) begin
          if (failures[chain] == 0)
            $display("scan shift: chain %0d gives %b after %0d edges, %b expected", chain, scan_out[chain], cycle,
                     pattern_bit(chain, cycle - length) ^ invert);
          failures[chain]++;
        end
      end
      scan_in[chain] = pattern_bit(chain, cycle);
    end
    done[chain] = 1;
  endtask

  initial begin
    int failed;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("scan shift: no +length_%0d", chain);
        $finish;
      end
    end

    // Shift all chains at once, each with its own clock
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d on %s, %0d flops, %s at scan_out: %s", chain, chain < CORE_CHAINS ? "clk" : "hclk",
               lengths[chain], lengths[chain] % 2 ? "inverted" : "true", failures[chain] == 0 ? "PASS" : "FAIL");
      if (failures[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: all %0d chains shift", CHAINS);
    $finish;
  end

endmodule
