// Control outputs after reset, in four states

`timescale 1ns/1ps

module reset_x_tb #(
  parameter int LANES = 4
);

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // One block row of beats, watched 304 cycles past its last beat
  localparam int BEAT_WIDTH = 16 * LANES;
  localparam int BEATS = 16 * 1024 / LANES;
  localparam int WATCH_CYCLES = BEATS + 304;

  real         clk_period_ns = 0.889;
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sos = 1'bx;
  logic [BEAT_WIDTH-1:0] in_data = 'x;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 'x;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [2:0]  hburst = 'x;
  logic [3:0]  hprot = 'x;
  logic [31:0] hwdata = 'x;
  logic        hready;
  logic [8:0]  scan_in = 'x;
  logic        out_valid;
  logic [31:0] out_result;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [8:0]  scan_out;

  int unknowns = 0;
  int checks = 0;
  int results = 0;
  int errors = 0;

  // Take the two-lane derivative at two lanes, with its half-width luma port
  if (LANES == 2) begin : two_lanes
    abraxas_aq_l2 dut (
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
      .scan_en   (1'b0),
      .scan_mode (1'b0),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : four_lanes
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
      .scan_en   (1'b0),
      .scan_mode (1'b0),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // Take this slave as the only one on the bus
  assign hready = hreadyout;

  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  // Count the unknown samples of one output, printing the first ten
  task automatic check(string name, logic value, bit released);
    if (!released)
      return;
    checks++;
    if ($isunknown(value)) begin
      if (unknowns < 10)
        $display("reset x: %s is %b at %0.3f ns, after both resets", name, value, $realtime);
      unknowns++;
    end
  endtask

  // Release each reset after its minimum length, in step with its clock
  initial begin
    repeat (CORE_RESET_CYCLES + 2)
      @(posedge clk);
    #(0.1) rst_n = 1'b1;
    $display("reset x: rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES + 1)
      @(posedge hclk);
    #(0.1) hresetn = 1'b1;
    $display("reset x: hresetn released at %0.3f ns", $realtime);
  end

  // Sample the control outputs on every edge of either clock once both resets are released
  always @(clk or hclk) begin
    #(0.05);
    check("out_valid", out_valid, rst_n && hresetn);
    check("hreadyout", hreadyout, rst_n && hresetn);
    check("hresp", hresp, rst_n && hresetn);
  end

  // Count results and ERROR responses, so that the outputs are seen to move
  always @(posedge clk)
    if (out_valid === 1'b1)
      results++;

  always @(posedge hclk)
    if (hresp === 1'b1 && hreadyout === 1'b0)
      errors++;

  // Send one block row of known samples
  initial begin
    wait (rst_n && hresetn);
    repeat (8)
      @(posedge clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      #(0.1);
      in_valid = 1'b1;
      in_sos = beat == 0;
      in_data = BEAT_WIDTH'({16'(beat * 7), 16'(beat * 5), 16'(beat * 3), 16'(beat)});
      @(posedge clk);
    end
    #(0.1);
    in_valid = 1'b0;
    in_sos = 1'bx;
    in_data = 'x;
  end

  // Read STATUS, then a misaligned address for an ERROR, with the bus idle in between
  initial begin
    wait (rst_n && hresetn);
    repeat (4)
      @(posedge hclk);
    for (int transfer = 0; transfer < 2; transfer++) begin
      #(0.1);
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize = 3'b010;
      haddr = transfer == 0 ? 12'h014 : 12'h016;
      @(posedge hclk);
      #(0.1);
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 'x;
      hwrite = 1'bx;
      hsize = 'x;
      repeat (4)
        @(posedge hclk);
    end
  end

  initial begin
    wait (rst_n && hresetn);
    repeat (WATCH_CYCLES)
      @(posedge clk);
    if (unknowns != 0)
      $error("reset x: %0d of %0d samples of out_valid, hreadyout and hresp unknown", unknowns, checks);
    else
      $display("reset x: out_valid, hreadyout and hresp known in all %0d samples", checks);
    $display("reset x: %0d results and %0d ERROR responses seen", results, errors);
    if (results == 0 || errors == 0)
      $error("reset x: the outputs never moved");
    $finish;
  end

endmodule
