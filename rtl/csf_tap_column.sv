// ------------------------------------------------------------------------------
// csf_tap_column.sv
// One tap column of a filter path
// ------------------------------------------------------------------------------

module csf_tap_column (
    input  logic               clk,
    input  logic               rst,
    input  logic               cancel,
    input  logic [4:0]         last_step,
    input  logic [3:0]         coef_set,

    input  logic               step_in_valid,
    input  logic [4:0]         step_in_count,
    input  logic [3:0]         step_in_pair,
    output logic               step_out_valid,
    output logic [4:0]         step_out_count,
    output logic [3:0]         step_out_pair,

    input  logic               front_in_valid,
    input  logic [4:0]         front_in_address,
    input  logic [27:0]        front_in_data,
    output logic               front_out_valid,
    output logic [4:0]         front_out_address,
    output logic [27:0]        front_out_data,

    input  logic               mirror_in_valid,
    input  logic               mirror_in_odd,
    input  logic [27:0]        mirror_in_data,
    output logic               mirror_out_valid,
    output logic               mirror_out_odd,
    output logic [27:0]        mirror_out_data,

    input  logic signed [37:0] sum_in_i,
    input  logic signed [37:0] sum_in_q,
    output logic               sum_out_valid,
    output logic signed [37:0] sum_out_i,
    output logic signed [37:0] sum_out_q,

    input  logic               access_request,
    input  logic               access_write,
    input  logic [7:0]         access_address,
    input  logic [31:0]        access_data,
    output logic               access_taken,
    output logic [31:0]        coef_word
);

    // ------------------------------------------------------------------------------
    // Issue step
    // ------------------------------------------------------------------------------

    // Step t of an output handles local pair P-1-t. The step state is a copy of
    // the west neighbour's, so each column runs one cycle behind it.
    logic       issue_valid;
    logic [4:0] issue_count;
    logic [3:0] issue_pair;

    always_ff @(posedge clk)
        if (rst || cancel) begin
            issue_valid <= 1'b0;
            issue_count <= 5'd0;
            issue_pair  <= 4'd0;
        end else begin
            issue_valid <= step_in_valid;
            issue_count <= step_in_count;
            issue_pair  <= step_in_pair;
        end

    assign step_out_valid = issue_valid;
    assign step_out_count = issue_count;
    assign step_out_pair  = issue_pair;

    // History addresses
    // Every half keeps the newest sample of an output at slot {pair, 1}. The
    // front half is read upwards from slot {pair, 1} + 1 - P and the mirror
    // half downwards from slot {pair, 1}.
    logic [4:0] front_read_address;
    logic [4:0] mirror_read_address;
    logic       mirror_read_enable;

    assign front_read_address  = {issue_pair + 4'd1, 1'b0} + issue_count + ~last_step;
    assign mirror_read_address = {issue_pair, 1'b1} - issue_count;
    assign mirror_read_enable  = issue_valid && (issue_count[4:1] != 4'd0);

    // Coefficient address
    // Step t reads the word of local pairs P-1-t and P-2-t, whose index is
    // (P-1-t)/2. P-1 is all ones, so the subtraction is an inversion.
    logic       coef_read;
    logic [3:0] coef_index;
    logic [7:0] coef_address;

    assign coef_read    = issue_valid && !issue_count[0];
    assign coef_index   = ~issue_count[4:1] & last_step[4:1];
    assign access_taken = access_request && !coef_read;
    assign coef_address = access_taken ? access_address : {coef_set, coef_index};

    // ------------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------------

    logic [27:0] front_word;
    logic [27:0] mirror_word;
    logic        evict_enable;
    logic [4:0]  evict_address;
    logic [27:0] evict_data;

    csf_history_ram u_front_ram (
        .clk           (clk),
        .read_enable   (issue_valid),
        .read_address  (front_read_address),
        .read_data     (front_word),
        .write_enable  (front_in_valid),
        .write_address (front_in_address),
        .write_data    (front_in_data)
    );

    csf_history_ram u_mirror_ram (
        .clk           (clk),
        .read_enable   (mirror_read_enable),
        .read_address  (mirror_read_address),
        .read_data     (mirror_word),
        .write_enable  (evict_enable),
        .write_address (evict_address),
        .write_data    (evict_data)
    );

    csf_coef_ram u_coef_ram (
        .clk        (clk),
        .enable     (coef_read || access_taken),
        .write      (access_taken && access_write),
        .address    (coef_address),
        .write_data (access_data),
        .read_data  (coef_word)
    );

    // ------------------------------------------------------------------------------
    // Read in flight
    // ------------------------------------------------------------------------------

    logic       fetch_valid;
    logic [4:0] fetch_count;
    logic [3:0] fetch_pair;

    always_ff @(posedge clk)
        if (rst || cancel) begin
            fetch_valid <= 1'b0;
            fetch_count <= 5'd0;
            fetch_pair  <= 4'd0;
        end else begin
            fetch_valid <= issue_valid;
            fetch_count <= issue_count;
            fetch_pair  <= issue_pair;
        end

    // ------------------------------------------------------------------------------
    // Read data step
    // ------------------------------------------------------------------------------

    logic       operand_newest;
    logic       operand_second;
    logic       operand_high;
    logic       operand_last;
    logic [3:0] operand_pair;

    always_ff @(posedge clk)
        if (rst || cancel) begin
            operand_newest    <= 1'b0;
            operand_second    <= 1'b0;
            operand_high      <= 1'b0;
            operand_last      <= 1'b0;
            operand_pair      <= 4'd0;
            front_out_valid   <= 1'b0;
            front_out_address <= 5'd0;
            mirror_out_valid  <= 1'b0;
            mirror_out_odd    <= 1'b0;
        end else begin
            operand_newest    <= fetch_valid && (fetch_count == 5'd0);
            operand_second    <= fetch_valid && (fetch_count == 5'd1);
            operand_high      <= !fetch_count[0];
            operand_last      <= fetch_valid && (fetch_count == last_step);
            operand_pair      <= fetch_pair;
            front_out_valid   <= fetch_valid && (fetch_count[4:1] == 4'd0);
            front_out_address <= {fetch_pair + 4'd1, fetch_count[0]};
            mirror_out_valid  <= fetch_valid && (fetch_count[4:1] == last_step[4:1]);
            mirror_out_odd    <= !fetch_count[0];
        end

    // Chain outputs
    // The two oldest front samples go east in steps 0 and 1, and the two oldest
    // mirror samples go west in steps P-2 and P-1, straight from the read registers.
    assign front_out_data  = front_word;
    assign mirror_out_data = mirror_word;

    // Newest mirror samples
    // They reach this column too late to pass through the macro at ratio 1, so
    // they are held here and written back into their slots when first used.
    logic [27:0] held_odd;
    logic [27:0] held_even;

    always_ff @(posedge clk)
        if (mirror_in_valid && mirror_in_odd)
            held_odd <= mirror_in_data;

    always_ff @(posedge clk)
        if (mirror_in_valid && !mirror_in_odd)
            held_even <= mirror_in_data;

    logic [27:0] mirror_operand;

    always_comb
        if (operand_newest)
            mirror_operand = held_odd;
        else if (operand_second)
            mirror_operand = held_even;
        else
            mirror_operand = mirror_word;

    assign evict_enable  = operand_newest || operand_second;
    assign evict_address = {operand_pair, operand_newest};
    assign evict_data    = mirror_operand;

    // Pre-add
    logic signed [14:0] preadd_i;
    logic signed [14:0] preadd_q;

    always_ff @(posedge clk) begin
        preadd_i <= 15'($signed(front_word[13:0]))  + 15'($signed(mirror_operand[13:0]));
        preadd_q <= 15'($signed(front_word[27:14])) + 15'($signed(mirror_operand[27:14]));
    end

    // Coefficient select
    // A word is read in even steps only. Its low half is kept for the odd step,
    // because a register-port read can replace the read register in between.
    logic [15:0] coefficient;
    logic [15:0] coefficient_low;

    always_ff @(posedge clk)
        if (operand_high) begin
            coefficient     <= coef_word[31:16];
            coefficient_low <= coef_word[15:0];
        end else begin
            coefficient <= coefficient_low;
        end

    // ------------------------------------------------------------------------------
    // Multiply
    // ------------------------------------------------------------------------------

    logic multiply_first;
    logic multiply_last;
    logic partial_first;
    logic partial_last;
    logic product_first;
    logic product_last;
    logic sum_ready;

    always_ff @(posedge clk)
        if (rst || cancel) begin
            multiply_first <= 1'b0;
            multiply_last  <= 1'b0;
            partial_first  <= 1'b0;
            partial_last   <= 1'b0;
            product_first  <= 1'b0;
            product_last   <= 1'b0;
            sum_ready      <= 1'b0;
            sum_out_valid  <= 1'b0;
        end else begin
            multiply_first <= operand_newest;
            multiply_last  <= operand_last;
            partial_first  <= multiply_first;
            partial_last   <= multiply_last;
            product_first  <= partial_first;
            product_last   <= partial_last;
            sum_ready      <= product_last;
            sum_out_valid  <= sum_ready;
        end

    // Partial products
    // Each 15x16 product is split on the coefficient byte boundary, and the
    // two halves are added in the next cycle.
    logic signed [8:0]  coefficient_low_byte;
    logic signed [7:0]  coefficient_high_byte;
    logic signed [23:0] partial_low_i;
    logic signed [23:0] partial_low_q;
    logic signed [22:0] partial_high_i;
    logic signed [22:0] partial_high_q;

    assign coefficient_low_byte  = {1'b0, coefficient[7:0]};
    assign coefficient_high_byte = coefficient[15:8];

    always_ff @(posedge clk) begin
        partial_low_i  <= 24'(preadd_i) * 24'(coefficient_low_byte);
        partial_low_q  <= 24'(preadd_q) * 24'(coefficient_low_byte);
        partial_high_i <= 23'(preadd_i) * 23'(coefficient_high_byte);
        partial_high_q <= 23'(preadd_q) * 23'(coefficient_high_byte);
    end

    // Products
    logic signed [30:0] product_i;
    logic signed [30:0] product_q;

    always_ff @(posedge clk) begin
        product_i <= $signed({partial_high_i, 8'd0}) + 31'(partial_low_i);
        product_q <= $signed({partial_high_q, 8'd0}) + 31'(partial_low_q);
    end

    // ------------------------------------------------------------------------------
    // Accumulate and pass east
    // ------------------------------------------------------------------------------

    // The first product of an output loads the accumulator. Between outputs the
    // accumulator and the partial sum run free, since only the cycle after the
    // last product is read.
    logic signed [35:0] accumulator_i;
    logic signed [35:0] accumulator_q;

    always_ff @(posedge clk) begin
        accumulator_i <= product_first ? 36'(product_i) : accumulator_i + 36'(product_i);
        accumulator_q <= product_first ? 36'(product_q) : accumulator_q + 36'(product_q);
    end

    always_ff @(posedge clk) begin
        sum_out_i <= sum_in_i + 38'(accumulator_i);
        sum_out_q <= sum_in_q + 38'(accumulator_q);
    end

endmodule
