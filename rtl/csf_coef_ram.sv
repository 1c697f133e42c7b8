// ------------------------------------------------------------------------------
// csf_coef_ram.sv
// Coefficient store on a 256x32 SRAM
// ------------------------------------------------------------------------------

module csf_coef_ram (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] macro_data;

    fakeram7_256x32 u_macro (
        .rd_out  (macro_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

    // Read register beside the macro, with no logic in front
    always_ff @(posedge clk)
        read_data <= macro_data;

endmodule
