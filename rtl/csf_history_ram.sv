// ------------------------------------------------------------------------------
// csf_history_ram.sv
// Sample history half on a 32x46 register file
// ------------------------------------------------------------------------------

module csf_history_ram (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [27:0] read_data,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [27:0] write_data
);

    localparam logic [45:0] WRITE_MASK = 46'h0000_0FFF_FFFF;

    // Bits 45:28 of the macro are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */

    fakeregfile_32x46 u_macro (
        .rdata_out (macro_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .wdata_in  ({18'd0, write_data}),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wmask_in  (WRITE_MASK),
        .rclk      (clk),
        .wclk      (clk)
    );

    // Read register beside the macro, with no logic in front
    always_ff @(posedge clk)
        read_data <= macro_data[27:0];

endmodule
