// ------------------------------------------------------------------------------
// csf_filter_path.sv
// Filter path of tap columns with schedule and output
// ------------------------------------------------------------------------------

module csf_filter_path #(
    parameter int COLUMNS = 4
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             load,
    input  logic [1:0]       load_ratio,
    input  logic [3:0]       load_set,

    input  logic [3:0]       stream_valid,
    input  logic [3:0][13:0] stream_i,
    input  logic [3:0][13:0] stream_q,
    input  logic [3:0]       stream_odd,

    output logic             history_full,
    output logic             y_valid,
    output logic [15:0]      y_i,
    output logic [15:0]      y_q,
    output logic [3:0]       y_set,
    output logic             busy,

    input  logic             coef_req,
    input  logic             coef_write,
    input  logic [1:0]       coef_column,
    input  logic [7:0]       coef_addr,
    input  logic [31:0]      coef_wdata,
    output logic             coef_done,
    output logic [31:0]      coef_rdata
);

    // ------------------------------------------------------------------------------
    // Set and ratio
    // ------------------------------------------------------------------------------

    // The path stays idle from reset until its first set is loaded.
    logic       loaded;
    logic [1:0] ratio;
    logic [3:0] set;
    logic       cancel;

    always_ff @(posedge clk)
        if (rst) begin
            loaded <= 1'b0;
            ratio  <= 2'd0;
            set    <= 4'd0;
            cancel <= 1'b0;
        end else begin
            cancel <= load;
            if (load) begin
                loaded <= 1'b1;
                ratio  <= load_ratio;
                set    <= load_set;
            end
        end

    // Sizes of the ratio
    // P pairs per column, N = 2 x COLUMNS x P taps. The activity span and the
    // fill delay count from the start of an output to its output register.
    logic [4:0] last_step;
    logic [8:0] window_size;
    logic [5:0] activity_span;
    logic [5:0] fill_delay;

    always_comb
        case (ratio)
            2'd0: begin
                last_step   = 5'd7;
                window_size = 9'(16 * COLUMNS);
            end
            2'd1: begin
                last_step   = 5'd15;
                window_size = 9'(32 * COLUMNS);
            end
            default: begin
                last_step   = 5'd31;
                window_size = 9'(64 * COLUMNS);
            end
        endcase

    assign activity_span = 6'(last_step) + 6'(COLUMNS + 8);
    assign fill_delay    = 6'(last_step) + 6'(COLUMNS + 7);

    // ------------------------------------------------------------------------------
    // Stream sample
    // ------------------------------------------------------------------------------

    logic        selected_valid;
    logic        selected_odd;
    logic [27:0] selected_data;

    assign selected_valid = stream_valid[ratio] && loaded;
    assign selected_odd   = stream_odd[ratio];
    assign selected_data  = {stream_q[ratio], stream_i[ratio]};

    // Front half 0 takes each sample at the slot after the one before. The pair
    // count moves on after every odd sample, so the newest sample of an output
    // always sits at slot {pair, 1}, which every half uses as its base.
    logic        sample_valid;
    logic [4:0]  sample_address;
    logic [27:0] sample_data;
    logic [3:0]  write_pair;
    logic        start;

    assign start = selected_valid && selected_odd && !load;

    always_ff @(posedge clk)
        if (rst) begin
            sample_valid   <= 1'b0;
            sample_address <= 5'd0;
            write_pair     <= 4'd0;
        end else begin
            sample_valid <= selected_valid && !load;
            if (selected_valid) begin
                sample_address <= {write_pair, selected_odd};
            end
            if (start) begin
                write_pair <= write_pair + 4'd1;
            end
        end

    always_ff @(posedge clk)
        sample_data <= selected_data;

    // ------------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------------

    logic       step_valid;
    logic [4:0] step_count;
    logic [3:0] step_pair;

    always_ff @(posedge clk)
        if (rst || load) begin
            step_valid <= 1'b0;
            step_count <= 5'd0;
            step_pair  <= 4'd0;
        end else if (start) begin
            step_valid <= 1'b1;
            step_count <= 5'd0;
            step_pair  <= write_pair;
        end else if (step_valid) begin
            step_valid <= step_count != last_step;
            step_count <= step_count + 5'd1;
        end

    // Activity window
    // The span runs from a start to the cycle in which the last column's sum
    // is valid (P + COLUMNS + 7 cycles), and every column register that
    // changes after a start does so within it.
    logic [5:0] activity;

    always_ff @(posedge clk)
        if (rst || load)
            activity <= 6'd0;
        else if (start)
            activity <= activity_span;
        else if (activity != 6'd0)
            activity <= activity - 6'd1;

    // History fill
    // The flag rises with the first output whose taps all lie after the load,
    // so that no output started earlier is taken for a valid one.
    logic [8:0] taken;
    logic       fill_armed;
    logic [5:0] fill_count;

    always_ff @(posedge clk)
        if (rst || load) begin
            taken        <= 9'd0;
            fill_armed   <= 1'b0;
            fill_count   <= 6'd0;
            history_full <= 1'b0;
        end else begin
            if (selected_valid && (taken != window_size)) begin
                taken <= taken + 9'd1;
            end
            if (start && !fill_armed && !history_full && (taken >= window_size - 9'd1)) begin
                fill_armed <= 1'b1;
                fill_count <= fill_delay;
            end else if (fill_armed && (fill_count == 6'd0)) begin
                fill_armed   <= 1'b0;
                history_full <= 1'b1;
            end else if (fill_armed) begin
                fill_count <= fill_count - 6'd1;
            end
        end

    // ------------------------------------------------------------------------------
    // Columns
    // ------------------------------------------------------------------------------

    // The step chain ends open in the east and the mirror chain in the west.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COLUMNS:0]         step_valid_link;
    logic [4:0]               step_count_link   [0:COLUMNS];
    logic [3:0]               step_pair_link    [0:COLUMNS];
    logic [COLUMNS:0]         mirror_valid_link;
    logic [COLUMNS:0]         mirror_odd_link;
    logic [27:0]              mirror_data_link  [0:COLUMNS];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [COLUMNS:0]         front_valid_link;
    logic [4:0]               front_address_link[0:COLUMNS];
    logic [27:0]              front_data_link   [0:COLUMNS];
    logic [COLUMNS:1]         sum_valid_link;
    logic signed [37:0]       sum_i_link        [0:COLUMNS];
    logic signed [37:0]       sum_q_link        [0:COLUMNS];
    logic [COLUMNS-1:0]       access_taken;
    logic [31:0]              coef_word         [0:COLUMNS-1];

    assign step_valid_link[0]    = step_valid;
    assign step_count_link[0]    = step_count;
    assign step_pair_link[0]     = step_pair;
    assign front_valid_link[0]   = sample_valid;
    assign front_address_link[0] = sample_address;
    assign front_data_link[0]    = sample_data;
    assign sum_i_link[0]         = 38'sd0;
    assign sum_q_link[0]         = 38'sd0;

    // Register-port access
    logic       access_pending;
    logic       access_served;
    logic [1:0] access_wait;

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
            csf_tap_column u_column (
                .clk               (clk),
                .rst               (rst),
                .cancel            (cancel),
                .last_step         (last_step),
                .coef_set          (set),
                .step_in_valid     (step_valid_link[column]),
                .step_in_count     (step_count_link[column]),
                .step_in_pair      (step_pair_link[column]),
                .step_out_valid    (step_valid_link[column + 1]),
                .step_out_count    (step_count_link[column + 1]),
                .step_out_pair     (step_pair_link[column + 1]),
                .front_in_valid    (front_valid_link[column]),
                .front_in_address  (front_address_link[column]),
                .front_in_data     (front_data_link[column]),
                .front_out_valid   (front_valid_link[column + 1]),
                .front_out_address (front_address_link[column + 1]),
                .front_out_data    (front_data_link[column + 1]),
                .mirror_in_valid   (mirror_valid_link[column + 1]),
                .mirror_in_odd     (mirror_odd_link[column + 1]),
                .mirror_in_data    (mirror_data_link[column + 1]),
                .mirror_out_valid  (mirror_valid_link[column]),
                .mirror_out_odd    (mirror_odd_link[column]),
                .mirror_out_data   (mirror_data_link[column]),
                .sum_in_i          (sum_i_link[column]),
                .sum_in_q          (sum_q_link[column]),
                .sum_out_valid     (sum_valid_link[column + 1]),
                .sum_out_i         (sum_i_link[column + 1]),
                .sum_out_q         (sum_q_link[column + 1]),
                .access_request    (access_pending && coef_req && (coef_column == 2'(column))),
                .access_write      (coef_write),
                .access_address    (coef_addr),
                .access_data       (coef_wdata),
                .access_taken      (access_taken[column]),
                .coef_word         (coef_word[column])
            );
        end
    endgenerate

    // Turn from the last front half into the last mirror half
    // One register here lets the last mirror half use its held samples for
    // steps 0 and 1 before the new ones replace them.
    always_ff @(posedge clk)
        if (rst || cancel)
            mirror_valid_link[COLUMNS] <= 1'b0;
        else
            mirror_valid_link[COLUMNS] <= front_valid_link[COLUMNS];

    always_ff @(posedge clk) begin
        mirror_odd_link[COLUMNS]  <= front_address_link[COLUMNS][0];
        mirror_data_link[COLUMNS] <= front_data_link[COLUMNS];
    end

    // ------------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------------

    logic signed [23:0] scaled_i;
    logic signed [23:0] scaled_q;
    logic [15:0]        limited_i;
    logic [15:0]        limited_q;

    assign scaled_i = 24'((sum_i_link[COLUMNS] + 38'sd8192) >>> 14);
    assign scaled_q = 24'((sum_q_link[COLUMNS] + 38'sd8192) >>> 14);

    always_comb
        if (scaled_i[23:15] == {9{scaled_i[23]}})
            limited_i = scaled_i[15:0];
        else
            limited_i = {scaled_i[23], {15{!scaled_i[23]}}};

    always_comb
        if (scaled_q[23:15] == {9{scaled_q[23]}})
            limited_q = scaled_q[15:0];
        else
            limited_q = {scaled_q[23], {15{!scaled_q[23]}}};

    // Outputs whose taps reach back before the last load are dropped, so the
    // output register never takes samples from unwritten history.
    logic output_complete;

    assign output_complete = !load && (history_full || (fill_armed && (fill_count == 6'd0)));

    always_ff @(posedge clk)
        if (rst) begin
            y_valid <= 1'b0;
            y_i     <= 16'd0;
            y_q     <= 16'd0;
            y_set   <= 4'd0;
        end else begin
            y_valid <= sum_valid_link[COLUMNS] && output_complete;
            if (sum_valid_link[COLUMNS] && output_complete) begin
                y_i   <= limited_i;
                y_q   <= limited_q;
                y_set <= set;
            end
        end

    // ------------------------------------------------------------------------------
    // Register-port access
    // ------------------------------------------------------------------------------

    // Four-phase handshake. Done stays high until the request falls, because
    // the register clock samples it on every second core edge only. A request
    // still high after a core reset is served again, and an access still in
    // flight when the request falls is not answered.
    logic access_fired;

    assign access_fired = |access_taken;

    always_ff @(posedge clk)
        if (rst) begin
            access_pending <= 1'b0;
            access_served  <= 1'b0;
            access_wait    <= 2'd0;
            coef_done      <= 1'b0;
        end else begin
            access_pending <= coef_req && (access_pending ? !access_fired : !access_served);
            access_served  <= access_fired || (access_served && coef_req);
            access_wait    <= coef_req ? {access_wait[0], access_fired} : 2'd0;
            coef_done      <= coef_req && (access_wait[1] || coef_done);
        end

    // Read word, two cycles after the macro access
    always_ff @(posedge clk)
        if (rst)
            coef_rdata <= 32'd0;
        else if (access_wait[1] && !coef_write)
            coef_rdata <= coef_word[coef_column];

    // ------------------------------------------------------------------------------
    // Clock gate request
    // ------------------------------------------------------------------------------

    // The activity span also covers the schedule and the history fill, and done
    // covers the served flag until the request falls.
    assign busy = load || selected_valid || cancel || sample_valid || (activity != 6'd0) || y_valid
                  || access_pending || (access_wait != 2'd0) || coef_done;

endmodule
