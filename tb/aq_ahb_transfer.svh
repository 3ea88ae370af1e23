// AHB-Lite transfer

class aq_ahb_transfer;
  bit [1:0] trans;
  bit select;
  bit [11:0] address;
  bit write;
  bit [2:0] size;
  bit [31:0] write_data;
  int other_waits;

  bit done;
  bit dropped;
  bit error;
  bit [31:0] read_data;

  function new(bit [1:0] trans, bit select, bit [11:0] address, bit write,
               bit [31:0] write_data = 32'd0, bit [2:0] size = 3'b010);
    this.trans = trans;
    this.select = select;
    this.address = address;
    this.write = write;
    this.write_data = write_data;
    this.size = size;
    other_waits = 0;
    done = 0;
    dropped = 0;
    error = 0;
    read_data = 32'd0;
  endfunction
endclass
