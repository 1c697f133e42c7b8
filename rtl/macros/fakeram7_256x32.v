// ------------------------------------------------------------------------------
// fakeram7_256x32.v
// Behavioural model of the 256x32 single-port SRAM
// ------------------------------------------------------------------------------

module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [31:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [31:0] memory [0:255];

    always @(posedge clk)
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;

    always @(posedge clk)
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];

endmodule
