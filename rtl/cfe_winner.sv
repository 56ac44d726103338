// Winner compare

module cfe_winner #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                start,
    input  logic [LANES*28-1:0] lane_residual,
    input  logic [LANES*28-1:0] lane_energy,
    input  logic [LANES*2-1:0]  lane_window,
    output logic                done,
    output logic [3:0]          winner_lane,
    output logic [1:0]          winner_window
);

    // Tie order, nearest zero offset first
    localparam logic [35:0] TIE_ORDER = {4'd8, 4'd0, 4'd7, 4'd1, 4'd6, 4'd2, 4'd5, 4'd3, 4'd4};

    function automatic logic [35:0] scan_order();
        logic [35:0] order;
        int count;
        order = '0;
        count = 0;
        for (int position = 0; position < 9; position++) begin
            if (int'(TIE_ORDER[position * 4 +: 4]) < LANES) begin
                order[count * 4 +: 4] = TIE_ORDER[position * 4 +: 4];
                count++;
            end
        end
        return order;
    endfunction

    localparam logic [35:0] SCAN_ORDER = scan_order();
    localparam logic [3:0] LAST_LANE = 4'(LANES - 1);
    localparam logic [LANES-1:0] FIRST_SELECT = LANES'(1) << 4;

    typedef enum logic [2:0] {
        IDLE,
        MINIMUM,
        SELECT,
        SETUP,
        DIVIDE,
        WRITE,
        SCAN,
        FINISH
    } state_t;

    state_t state;
    logic [3:0]  select_count;
    logic [3:0]  divide_lane;
    logic        word_pending;
    logic [4:0]  minimum_count;
    logic        lower;
    logic [27:0] selected_residual;
    logic [27:0] candidate_residual;
    logic [27:0] lowest;
    logic [28:0] difference;
    logic [27:0] divisor;
    logic [28:0] remainder;
    logic [28:0] divisor_term;
    logic [28:0] next_remainder;
    logic [15:0] quotient;
    logic [4:0]  step_count;
    logic        zero_delta;
    logic        saturate;
    logic [15:0] result_word;
    logic        word_load;
    wire  [LANES*16-1:0] compare_bus;
    logic [3:0]  scan_count;
    logic [3:0]  scan_lane;
    logic [LANES-1:0] scan_select;
    logic [LANES-1:0] next_select;
    logic [15:0] scan_word;
    logic [15:0] best_word;
    logic [3:0]  best_lane;
    logic [1:0]  best_window;

    assign divisor = lane_energy[4 * 28 +: 28];

    // Register the selected residual, since the lanes' buses arrive from across the band
    always_comb begin
        selected_residual = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            selected_residual = selected_residual | (lane_residual[28 * lane +: 28] & {28{select_count == 4'(lane)}});
        end
    end

    always_ff @(posedge clk) begin
        candidate_residual <= selected_residual;
    end

    cfe_lane_adder #(
        .WIDTH (29)
    ) u_difference (
        .a        ({1'b0, candidate_residual}),
        .b        (~{1'b0, lowest}),
        .carry_in (1'b1),
        .sum      (difference)
    );

    // Non-restoring division of delta * 2^19 by Y4, with the remainder kept modulo
    // 2^29. The remainder starts at delta * 2^2, so the first of the 17 steps tests
    // delta * 2^3 against Y4, which decides saturation and covers Y4 = 0.
    assign divisor_term = remainder[28] ? {1'b0, divisor} : ~{1'b0, divisor};

    cfe_lane_adder #(
        .WIDTH (29)
    ) u_divide (
        .a        ({remainder[27:0], 1'b0}),
        .b        (divisor_term),
        .carry_in (~remainder[28]),
        .sum      (next_remainder)
    );

    always_comb begin
        if (zero_delta) begin
            result_word = 16'd0;
        end else if (saturate) begin
            result_word = 16'hffff;
        end else begin
            result_word = quotient;
        end
    end

    // The word of each lane is written while the next lane's division is set up
    assign word_load = (state == WRITE) || (state == SETUP && word_pending);

    always_ff @(posedge clk) begin
        // Compare and update on alternate cycles, to keep the loop through lowest short
        if (state == MINIMUM && minimum_count[0]) begin
            lower <= (minimum_count == 5'd1) | difference[28];
        end
        if (state == MINIMUM && minimum_count != 5'd0 && !minimum_count[0] && lower) begin
            lowest <= candidate_residual;
        end
        if (state == SETUP) begin
            zero_delta <= (difference[27:0] == 28'd0);
            saturate <= (difference[27:25] != 3'd0);
            remainder <= {2'd0, difference[24:0], 2'd0};
        end
        if (state == DIVIDE) begin
            remainder <= next_remainder;
            if (step_count == 5'd0) begin
                if (!next_remainder[28]) begin
                    saturate <= 1'b1;
                end
            end else begin
                quotient <= {quotient[14:0], ~next_remainder[28]};
            end
        end
    end

    // Compare registers, one a lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
        logic [15:0] word;

        always_ff @(posedge clk) begin
            if (word_load && divide_lane == 4'(lane)) begin
                word <= result_word;
            end
        end

        assign compare_bus[lane * 16 +: 16] = word;
    end

    // Scan in tie order, replacing the best only on a strictly lower word. Respin A1
    // puts its margin subtraction between lane 4's register and this mux, so the mux
    // takes a one-hot select from flops and nothing else may be added on that path.
    always_comb begin
        scan_lane = '0;
        for (int position = 0; position < LANES; position++) begin
            scan_lane = scan_lane | (SCAN_ORDER[4 * position +: 4] & {4{scan_count == 4'(position)}});
        end
    end

    always_comb begin
        next_select = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int position = 0; position < LANES - 1; position++) begin
                if (scan_count == 4'(position) && SCAN_ORDER[4 * (position + 1) +: 4] == 4'(lane)) begin
                    next_select[lane] = 1'b1;
                end
            end
        end
    end

    always_comb begin
        scan_word = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            scan_word = scan_word | (compare_bus[lane * 16 +: 16] & {16{scan_select[lane]}});
        end
    end

    always_ff @(posedge clk) begin
        if (state == SCAN) begin
            if (scan_count == 4'd0 || scan_word < best_word) begin
                best_word <= scan_word;
                best_lane <= scan_lane;
            end
        end
    end

    always_comb begin
        best_window = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            best_window = best_window | (lane_window[2 * lane +: 2] & {2{best_lane == 4'(lane)}});
        end
    end

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            select_count <= 4'd0;
            minimum_count <= 5'd0;
            step_count <= 5'd0;
            divide_lane <= 4'd0;
            word_pending <= 1'b0;
            scan_count <= 4'd0;
            scan_select <= '0;
            done <= 1'b0;
            winner_lane <= 4'd0;
            winner_window <= 2'd0;
        end else if (start) begin
            state <= MINIMUM;
            select_count <= 4'd0;
            minimum_count <= 5'd0;
            word_pending <= 1'b0;
            done <= 1'b0;
        end else begin
            case (state)
                MINIMUM: begin
                    minimum_count <= minimum_count + 5'd1;
                    if (minimum_count[0] && select_count != LAST_LANE) begin
                        select_count <= select_count + 4'd1;
                    end
                    if (minimum_count == 5'(2 * LANES)) begin
                        select_count <= 4'd0;
                        state <= SELECT;
                    end
                end
                SELECT: begin
                    state <= SETUP;
                end
                SETUP: begin
                    step_count <= 5'd0;
                    divide_lane <= select_count;
                    word_pending <= 1'b1;
                    if (select_count != LAST_LANE) begin
                        select_count <= select_count + 4'd1;
                    end
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    step_count <= step_count + 5'd1;
                    if (step_count == 5'd16 && divide_lane == LAST_LANE) begin
                        state <= WRITE;
                    end else if (step_count == 5'd16) begin
                        state <= SETUP;
                    end
                end
                WRITE: begin
                    scan_count <= 4'd0;
                    scan_select <= FIRST_SELECT;
                    state <= SCAN;
                end
                SCAN: begin
                    scan_count <= scan_count + 4'd1;
                    scan_select <= next_select;
                    if (scan_count == LAST_LANE) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    winner_lane <= best_lane;
                    winner_window <= best_window;
                    done <= 1'b1;
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
