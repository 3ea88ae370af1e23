// AHB-Lite master and fabric reset driver

`timescale 1ns/1ps

module aq_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import aq_model_pkg::*;
  import aq_bench_pkg::*;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  // Transfers waiting, in the address phase and in the data phase
  aq_ahb_transfer queue [$];
  aq_ahb_transfer address_phase = null;
  aq_ahb_transfer data_phase = null;
  aq_random random = new(2);

  // The interconnect returns the data-phase slave's ready
  logic data_ours;
  logic other_ready;
  int other_wait = 0;

  // Fabric reset
  int reset_request = 0;
  int reset_left = 0;
  bit resetting = 0;
  bit present_in_reset = 0;
  aq_ahb_transfer reset_with = null;
  int reset_with_cycles = 0;
  bit idle_noise = 0;

  assign hready = data_ours ? hreadyout : other_ready;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'd0;
    data_ours = 1'b0;
    other_ready = 1'b1;
  end

  function automatic void set_seed(int unsigned seed);
    random = new(seed ^ 32'h00AB_0B00);
  endfunction

  function automatic void push(aq_ahb_transfer transfer);
    queue.push_back(transfer);
  endfunction

  function automatic bit busy();
    if (address_phase != null)
      return 1;
    if (data_phase != null)
      return 1;
    return queue.size() != 0;
  endfunction

  task automatic wait_done(aq_ahb_transfer transfer);
    while (!transfer.done)
      @(posedge hclk);
  endtask

  task automatic wait_all();
    while (busy())
      @(posedge hclk);
  endtask

  task automatic run(aq_ahb_transfer transfer);
    push(transfer);
    wait_done(transfer);
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data);
    aq_ahb_transfer transfer = new(NONSEQ, 1'b1, address, 1'b1, data);
    run(transfer);
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] data);
    aq_ahb_transfer transfer = new(NONSEQ, 1'b1, address, 1'b0);
    run(transfer);
    data = transfer.read_data;
  endtask

  function automatic aq_ahb_transfer queue_write(bit [11:0] address, bit [31:0] data);
    aq_ahb_transfer transfer = new(NONSEQ, 1'b1, address, 1'b1, data);
    push(transfer);
    return transfer;
  endfunction

  function automatic aq_ahb_transfer queue_read(bit [11:0] address);
    aq_ahb_transfer transfer = new(NONSEQ, 1'b1, address, 1'b0);
    push(transfer);
    return transfer;
  endfunction

  function automatic aq_ahb_transfer queue_idle(bit [1:0] trans = IDLE, bit select = 1'b1, bit [11:0] address = 12'h000,
                                                bit write = 1'b1, bit [31:0] data = 32'hFFFF_FFFF);
    aq_ahb_transfer transfer = new(trans, select, address, write, data);
    push(transfer);
    return transfer;
  endfunction

  // Start hresetn in the edge that moves a transfer into its data phase, so that the reset cuts it
  function automatic void reset_in_data_phase(aq_ahb_transfer transfer, int cycles);
    reset_with = transfer;
    reset_with_cycles = cycles;
  endfunction

  // Hold hresetn low for a number of hclk edges
  task automatic fabric_reset(int cycles);
    reset_request = cycles;
    @(posedge hclk);
    while (reset_request != 0 || resetting)
      @(posedge hclk);
  endtask

  function automatic void present(aq_ahb_transfer transfer);
    hsel <= transfer.select;
    haddr <= transfer.address;
    htrans <= transfer.trans;
    hwrite <= transfer.write;
    hsize <= transfer.size;
    hburst <= transfer.trans == SEQ ? 3'b001 : random.range(0, 7);
    hprot <= random.range(0, 15);
  endfunction

  function automatic void present_idle();
    htrans <= IDLE;
    if (idle_noise) begin
      hsel <= random.chance(50);
      haddr <= 12'(random.range(0, 9) * 4);
      hwrite <= random.chance(50);
      hsize <= random.chance(80) ? 3'b010 : random.range(0, 7);
    end else begin
      hsel <= 1'b0;
    end
  endfunction

  function automatic void finish(aq_ahb_transfer transfer, bit dropped);
    transfer.dropped = dropped;
    transfer.error = hresp;
    transfer.read_data = hrdata;
    transfer.done = 1;
  endfunction

  always @(posedge hclk) begin
    bit sampled_reset;
    bit ready;
    bit free;
    sampled_reset = hresetn !== 1'b1;
    ready = hready === 1'b1;
    free = 0;

    // Complete or drop phases at this edge
    if (sampled_reset) begin
      if (data_phase != null)
        finish(data_phase, 1);
      if (address_phase != null)
        finish(address_phase, 1);
      data_phase = null;
      address_phase = null;
      data_ours <= 1'b0;
      other_ready <= 1'b1;
      free = 1;
    end else if (ready) begin
      if (data_phase != null)
        finish(data_phase, 0);
      data_phase = address_phase;
      address_phase = null;
      if (data_phase == null) begin
        data_ours <= 1'b0;
        other_ready <= 1'b1;
      end else begin
        data_ours <= data_phase.select;
        if (!data_phase.select && data_phase.trans[1]) begin
          other_wait = data_phase.other_waits;
          other_ready <= other_wait == 0;
        end else begin
          other_ready <= 1'b1;
        end
        if (data_phase.write)
          hwdata <= data_phase.write_data;
        else if (idle_noise)
          hwdata <= random.word();
        if (!data_phase.trans[1]) begin
          finish(data_phase, 0);
          data_phase = null;
        end
      end
      free = 1;
    end else if (!data_ours) begin
      if (other_wait > 0)
        other_wait--;
      other_ready <= other_wait == 0;
    end

    // Drive hresetn
    if (reset_with != null)
      if (data_phase == reset_with) begin
        reset_request = reset_with_cycles;
        reset_with = null;
      end
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      resetting = 1;
      hresetn <= 1'b0;
    end else if (resetting) begin
      reset_left--;
      if (reset_left == 0) begin
        resetting = 0;
        hresetn <= 1'b1;
      end
    end

    // Present the next address phase
    if (free) begin
      if (queue.size() == 0 || (resetting && !present_in_reset)) begin
        present_idle();
      end else begin
        address_phase = queue.pop_front();
        present(address_phase);
      end
    end
  end

endmodule
