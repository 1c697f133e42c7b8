// ------------------------------------------------------------------------------
// fakeregfile_32x46.v
// Behavioural model of the 32x46 two-port register file
// ------------------------------------------------------------------------------

module fakeregfile_32x46 (
    output reg  [45:0] rdata_out,
    input  wire [4:0]  raddr_in,
    input  wire        ren_in,
    input  wire [45:0] wdata_in,
    input  wire [4:0]  waddr_in,
    input  wire        wen_in,
    input  wire [45:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);

    reg [45:0] memory [0:31];

    always @(posedge rclk)
        if (ren_in)
            rdata_out <= memory[raddr_in];

    // Masked write, a read on the same edge sees the old word
    always @(posedge wclk)
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
