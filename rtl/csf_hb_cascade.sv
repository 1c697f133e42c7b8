// ------------------------------------------------------------------------------
// csf_hb_cascade.sv
// Three half-band decimators giving streams at ratios 1 to 8
// ------------------------------------------------------------------------------

module csf_hb_cascade (
    input  logic             clk,
    input  logic             rst,

    input  logic             sample_valid,
    input  logic [13:0]      sample_i,
    input  logic [13:0]      sample_q,

    output logic [3:0]       stream_valid,
    output logic [3:0][13:0] stream_i,
    output logic [3:0][13:0] stream_q,
    output logic [3:0]       stream_odd,
    output logic             busy
);

    // ------------------------------------------------------------------------------
    // Stream at ratio 1
    // ------------------------------------------------------------------------------

    // The odd flags start at 1 and toggle ahead of each sample, so the first
    // sample after reset has index 0.
    always_ff @(posedge clk)
        if (rst) begin
            stream_valid[0] <= 1'b0;
            stream_odd[0]   <= 1'b1;
        end else begin
            stream_valid[0] <= sample_valid;
            if (sample_valid) begin
                stream_odd[0] <= !stream_odd[0];
            end
        end

    always_ff @(posedge clk)
        if (sample_valid) begin
            stream_i[0] <= sample_i;
            stream_q[0] <= sample_q;
        end

    // ------------------------------------------------------------------------------
    // Half-band stages
    // ------------------------------------------------------------------------------

    // Taps 3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3 over 512. The odd input
    // samples meet the outer taps and the even ones the centre tap, so each
    // stage keeps its odd and even inputs in separate delay lines.
    logic [2:0] stage_busy;

    genvar stage;
    generate
        for (stage = 1; stage <= 3; stage = stage + 1) begin : g_stage

            logic               input_valid;
            logic               input_odd;
            logic [13:0]        input_i;
            logic [13:0]        input_q;

            assign input_valid = stream_valid[stage - 1];
            assign input_odd   = stream_odd[stage - 1];
            assign input_i     = stream_i[stage - 1];
            assign input_q     = stream_q[stage - 1];

            // Delay lines
            // Cleared at reset, because samples before the first one count as 0.
            logic signed [13:0] odd_i  [0:5];
            logic signed [13:0] odd_q  [0:5];
            logic signed [13:0] even_i [0:2];
            logic signed [13:0] even_q [0:2];

            always_ff @(posedge clk)
                if (rst) begin
                    for (int tap = 0; tap < 6; tap++) begin
                        odd_i[tap] <= 14'sd0;
                        odd_q[tap] <= 14'sd0;
                    end
                end else if (input_valid && input_odd) begin
                    odd_i[0] <= input_i;
                    odd_q[0] <= input_q;
                    for (int tap = 1; tap < 6; tap++) begin
                        odd_i[tap] <= odd_i[tap - 1];
                        odd_q[tap] <= odd_q[tap - 1];
                    end
                end

            always_ff @(posedge clk)
                if (rst) begin
                    for (int tap = 0; tap < 3; tap++) begin
                        even_i[tap] <= 14'sd0;
                        even_q[tap] <= 14'sd0;
                    end
                end else if (input_valid && !input_odd) begin
                    even_i[0] <= input_i;
                    even_q[0] <= input_q;
                    for (int tap = 1; tap < 3; tap++) begin
                        even_i[tap] <= even_i[tap - 1];
                        even_q[tap] <= even_q[tap - 1];
                    end
                end

            // Pipeline valid flags
            logic preadd_valid;
            logic weight_valid;
            logic total_valid;
            logic limit_valid;

            always_ff @(posedge clk)
                if (rst) begin
                    preadd_valid <= 1'b0;
                    weight_valid <= 1'b0;
                    total_valid  <= 1'b0;
                    limit_valid  <= 1'b0;
                end else begin
                    preadd_valid <= input_valid && input_odd;
                    weight_valid <= preadd_valid;
                    total_valid  <= weight_valid;
                    limit_valid  <= total_valid;
                end

            assign stage_busy[stage - 1] = preadd_valid || weight_valid || total_valid || limit_valid;

            // Pre-add
            logic signed [14:0] outer_i;
            logic signed [14:0] outer_q;
            logic signed [14:0] middle_i;
            logic signed [14:0] middle_q;
            logic signed [14:0] inner_i;
            logic signed [14:0] inner_q;
            logic signed [13:0] centre_i;
            logic signed [13:0] centre_q;

            always_ff @(posedge clk) begin
                outer_i  <= 15'(odd_i[0]) + 15'(odd_i[5]);
                outer_q  <= 15'(odd_q[0]) + 15'(odd_q[5]);
                middle_i <= 15'(odd_i[1]) + 15'(odd_i[4]);
                middle_q <= 15'(odd_q[1]) + 15'(odd_q[4]);
                inner_i  <= 15'(odd_i[2]) + 15'(odd_i[3]);
                inner_q  <= 15'(odd_q[2]) + 15'(odd_q[3]);
                centre_i <= even_i[2];
                centre_q <= even_q[2];
            end

            // Weights as shifts and adds
            // 3 = 2 + 1, 25 = 16 + 8 + 1, 150 = 128 + 16 + 4 + 2, 256 = 256
            logic signed [20:0] edge_i;
            logic signed [20:0] edge_q;
            logic signed [23:0] core_i;
            logic signed [23:0] core_q;

            always_ff @(posedge clk) begin
                edge_i <= (21'(outer_i) <<< 1) + 21'(outer_i)
                          - (21'(middle_i) <<< 4) - (21'(middle_i) <<< 3) - 21'(middle_i);
                edge_q <= (21'(outer_q) <<< 1) + 21'(outer_q)
                          - (21'(middle_q) <<< 4) - (21'(middle_q) <<< 3) - 21'(middle_q);
                core_i <= (24'(inner_i) <<< 7) + (24'(inner_i) <<< 4) + (24'(inner_i) <<< 2)
                          + (24'(inner_i) <<< 1) + (24'(centre_i) <<< 8);
                core_q <= (24'(inner_q) <<< 7) + (24'(inner_q) <<< 4) + (24'(inner_q) <<< 2)
                          + (24'(inner_q) <<< 1) + (24'(centre_q) <<< 8);
            end

            // Round and scale
            logic signed [23:0] total_i;
            logic signed [23:0] total_q;
            logic signed [14:0] scaled_i;
            logic signed [14:0] scaled_q;

            assign total_i = 24'(edge_i) + core_i + 24'sd256;
            assign total_q = 24'(edge_q) + core_q + 24'sd256;

            always_ff @(posedge clk) begin
                scaled_i <= 15'(total_i >>> 9);
                scaled_q <= 15'(total_q >>> 9);
            end

            // Saturate to 14 bits
            logic [13:0] limited_i;
            logic [13:0] limited_q;

            always_comb
                if (scaled_i[14] == scaled_i[13])
                    limited_i = scaled_i[13:0];
                else
                    limited_i = {scaled_i[14], {13{!scaled_i[14]}}};

            always_comb
                if (scaled_q[14] == scaled_q[13])
                    limited_q = scaled_q[13:0];
                else
                    limited_q = {scaled_q[14], {13{!scaled_q[14]}}};

            always_ff @(posedge clk)
                if (rst) begin
                    stream_valid[stage] <= 1'b0;
                    stream_odd[stage]   <= 1'b1;
                end else begin
                    stream_valid[stage] <= limit_valid;
                    if (limit_valid) begin
                        stream_odd[stage] <= !stream_odd[stage];
                    end
                end

            always_ff @(posedge clk)
                if (limit_valid) begin
                    stream_i[stage] <= limited_i;
                    stream_q[stage] <= limited_q;
                end
        end
    endgenerate

    assign busy = (stream_valid != 4'd0) || (stage_busy != 3'd0);

endmodule
