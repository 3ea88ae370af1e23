// Single-port 64x256 SRAM model

module fakeram7_64x256 (
    output reg [255:0]  rd_out,
    input      [5:0]    addr_in,
    input               we_in,
    input      [255:0]  wd_in,
    input               clk,
    input               ce_in
);

    reg [255:0] memory [0:63];

    // Store and read on an enabled edge
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (we_in === 1'b1) begin
                memory[addr_in] <= wd_in;
            end
            // Return unknown data on a write, since a write's read data is never used
            if (we_in === 1'b0) begin
                rd_out <= memory[addr_in];
            end else begin
                rd_out <= {256{1'bx}};
            end
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
