// ------------------------------------------------------------------------------
// path_miter.sv
// Original and mutant filter path side by side
// ------------------------------------------------------------------------------

module path_miter (
    input  logic             clk,
    input  logic             rst,
    input  logic             load,
    input  logic [1:0]       load_ratio,
    input  logic [3:0]       load_set,
    input  logic [3:0]       stream_valid,
    input  logic [3:0][13:0] stream_i,
    input  logic [3:0][13:0] stream_q,
    input  logic [3:0]       stream_odd,
    input  logic             coef_req,
    input  logic             coef_write,
    input  logic [1:0]       coef_column,
    input  logic [7:0]       coef_addr,
    input  logic [31:0]      coef_wdata
);

    localparam int COLUMNS = 4;

    // ------------------------------------------------------------------------------
    // Both paths on the same inputs
    // ------------------------------------------------------------------------------

    logic        original_history_full;
    logic        original_y_valid;
    logic [15:0] original_y_i;
    logic [15:0] original_y_q;
    logic [3:0]  original_y_set;
    logic        original_busy;
    logic        original_coef_done;
    logic [31:0] original_coef_rdata;
    logic        mutant_history_full;
    logic        mutant_y_valid;
    logic [15:0] mutant_y_i;
    logic [15:0] mutant_y_q;
    logic [3:0]  mutant_y_set;
    logic        mutant_busy;
    logic        mutant_coef_done;
    logic [31:0] mutant_coef_rdata;

    csf_filter_path #(
        .COLUMNS (COLUMNS)
    ) original (
        .clk          (clk),
        .rst          (rst),
        .load         (load),
        .load_ratio   (load_ratio),
        .load_set     (load_set),
        .stream_valid (stream_valid),
        .stream_i     (stream_i),
        .stream_q     (stream_q),
        .stream_odd   (stream_odd),
        .history_full (original_history_full),
        .y_valid      (original_y_valid),
        .y_i          (original_y_i),
        .y_q          (original_y_q),
        .y_set        (original_y_set),
        .busy         (original_busy),
        .coef_req     (coef_req),
        .coef_write   (coef_write),
        .coef_column  (coef_column),
        .coef_addr    (coef_addr),
        .coef_wdata   (coef_wdata),
        .coef_done    (original_coef_done),
        .coef_rdata   (original_coef_rdata)
    );

    csf_filter_path_mutant #(
        .COLUMNS (COLUMNS)
    ) mutant (
        .clk          (clk),
        .rst          (rst),
        .load         (load),
        .load_ratio   (load_ratio),
        .load_set     (load_set),
        .stream_valid (stream_valid),
        .stream_i     (stream_i),
        .stream_q     (stream_q),
        .stream_odd   (stream_odd),
        .history_full (mutant_history_full),
        .y_valid      (mutant_y_valid),
        .y_i          (mutant_y_i),
        .y_q          (mutant_y_q),
        .y_set        (mutant_y_set),
        .busy         (mutant_busy),
        .coef_req     (coef_req),
        .coef_write   (coef_write),
        .coef_column  (coef_column),
        .coef_addr    (coef_addr),
        .coef_wdata   (coef_wdata),
        .coef_done    (mutant_coef_done),
        .coef_rdata   (mutant_coef_rdata)
    );

    // ------------------------------------------------------------------------------
    // Equal outputs
    // ------------------------------------------------------------------------------

    always_comb begin
        assert (original_history_full == mutant_history_full);
        assert (original_y_valid == mutant_y_valid);
        assert (original_y_i == mutant_y_i);
        assert (original_y_q == mutant_y_q);
        assert (original_y_set == mutant_y_set);
        assert (original_busy == mutant_busy);
        assert (original_coef_done == mutant_coef_done);
        assert (original_coef_rdata == mutant_coef_rdata);
    end

    // ------------------------------------------------------------------------------
    // Equal state
    // ------------------------------------------------------------------------------

    // Every register outside the mutant's chain stays equal. The memory words
    // are left to the prover, which pairs equal registers by itself.
`define SAME(name) (original.name == mutant.name)

    logic path_same;

    assign path_same = `SAME(loaded) && `SAME(ratio) && `SAME(set) && `SAME(cancel)
        && `SAME(sample_valid) && `SAME(sample_address) && `SAME(write_pair) && `SAME(sample_data)
        && `SAME(step_valid) && `SAME(step_count) && `SAME(step_pair) && `SAME(activity)
        && `SAME(taken) && `SAME(fill_armed) && `SAME(fill_count) && `SAME(history_full)
        && `SAME(mirror_valid_link[COLUMNS]) && `SAME(mirror_odd_link[COLUMNS]) && `SAME(mirror_data_link[COLUMNS])
        && `SAME(y_valid) && `SAME(y_i) && `SAME(y_q) && `SAME(y_set)
        && `SAME(access_pending) && `SAME(access_served) && `SAME(access_wait)
        && `SAME(coef_done) && `SAME(coef_rdata);

`undef SAME

    logic [COLUMNS-1:0] column_same;
    logic [COLUMNS-1:0] chain_same;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_same

`define SAME(name) (original.g_column[c].u_column.name == mutant.g_column[c].u_column.name)

        assign column_same[c] = `SAME(issue_valid) && `SAME(issue_count) && `SAME(issue_pair)
            && `SAME(fetch_valid) && `SAME(fetch_count) && `SAME(fetch_pair)
            && `SAME(operand_newest) && `SAME(operand_second) && `SAME(operand_high) && `SAME(operand_last)
            && `SAME(operand_pair) && `SAME(front_out_valid) && `SAME(front_out_address)
            && `SAME(mirror_out_valid) && `SAME(mirror_out_odd) && `SAME(held_odd) && `SAME(held_even)
            && `SAME(preadd_i) && `SAME(preadd_q) && `SAME(coefficient) && `SAME(coefficient_low)
            && `SAME(multiply_first) && `SAME(multiply_last) && `SAME(partial_first) && `SAME(product_first)
            && `SAME(partial_low_i) && `SAME(partial_low_q) && `SAME(partial_high_i) && `SAME(partial_high_q)
            && `SAME(product_i) && `SAME(product_q) && `SAME(accumulator_i) && `SAME(accumulator_q)
            && `SAME(sum_out_i) && `SAME(sum_out_q);

        assign chain_same[c] = `SAME(partial_last) && `SAME(product_last) && `SAME(sum_ready) && `SAME(sum_out_valid);

`undef SAME

    end

    always_comb begin
        assert (path_same);
        assert (&column_same);
        assert (&chain_same[COLUMNS-2:0]);
    end

    // ------------------------------------------------------------------------------
    // Lemmas for the partial_last mutant
    // ------------------------------------------------------------------------------

    // A stage of the last column's last-product chain differs only in the k
    // cycles after a reset or cancel, with no history and at most k samples
    // taken since, so the output register is never enabled while it lasts.
    // Each is proved along with the outputs.
`define SAME(name) (original.g_column[COLUMNS-1].u_column.name == mutant.g_column[COLUMNS-1].u_column.name)

    logic [4:1] chain_differs;

    assign chain_differs[1] = !`SAME(partial_last);
    assign chain_differs[2] = !`SAME(product_last);
    assign chain_differs[3] = !`SAME(sum_ready);
    assign chain_differs[4] = !`SAME(sum_out_valid);

`undef SAME

    for (genvar k = 1; k <= 4; k++) begin : g_chain
        always_comb
            if (chain_differs[k])
                assert (!original.history_full && !original.fill_armed && original.taken <= 9'(k));
    end

    always_comb
        if (original.cancel)
            assert (original.taken == 9'd0 && !original.history_full && !original.fill_armed);

endmodule
