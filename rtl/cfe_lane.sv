// Hypothesis lane

module cfe_lane #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lane_mod,
    input  logic [2:0]  lane_tsc,
    input  logic [23:0] lane_correction,
    input  logic        derotate_start,
    input  logic        bc_valid,
    input  logic [7:0]  bc_index,
    input  logic [23:0] bc_sample,
    input  logic        fit_start,
    output logic        fit_done,
    output logic [27:0] residual,
    output logic [27:0] energy,
    output logic [1:0]  window,
    input  logic        read,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    output logic        read_valid
);

    localparam logic [23:0] OFFSET_WORD = 24'((INDEX - 4) * 15487);
    localparam logic [23:0] BASE_GMSK = 24'h400000 + OFFSET_WORD;
    localparam logic [23:0] BASE_8PSK = 24'h300000 + OFFSET_WORD;

    // Copy words besides y[n] and c[m]
    localparam logic [7:0] FREQUENCY_WORD = 8'd167;
    localparam logic [7:0] LAST_SAMPLE = 8'd155;

    // Fit phases
    localparam logic [2:0] FIT_IDLE = 3'd0;
    localparam logic [2:0] FIT_ENERGY = 3'd1;
    localparam logic [2:0] FIT_CORRELATE = 3'd2;
    localparam logic [2:0] FIT_WINDOWS = 3'd3;
    localparam logic [2:0] FIT_DECIDE = 3'd4;
    localparam logic [2:0] FIT_RESIDUAL = 3'd5;

    // Operations, carried with each fit slot to the cycle its read word arrives
    localparam logic [3:0] OP_NONE = 4'd0;
    localparam logic [3:0] OP_COPY = 4'd1;
    localparam logic [3:0] OP_SQUARE = 4'd2;
    localparam logic [3:0] OP_ADD = 4'd3;
    localparam logic [3:0] OP_ENERGY = 4'd4;
    localparam logic [3:0] OP_CORRELATE = 4'd5;
    localparam logic [3:0] OP_WRITE = 4'd6;
    localparam logic [3:0] OP_LOAD = 4'd7;
    localparam logic [3:0] OP_FIT = 4'd8;
    localparam logic [3:0] OP_SUBTRACT = 4'd9;
    localparam logic [3:0] OP_NEAR = 4'd10;
    localparam logic [3:0] OP_WINDOW = 4'd11;
    localparam logic [3:0] OP_ERROR = 4'd12;
    localparam logic [3:0] OP_ROUND = 4'd13;
    localparam logic [3:0] OP_RESIDUAL_Q = 4'd14;
    localparam logic [3:0] OP_RESIDUAL = 4'd15;

    // Accumulator operands
    localparam logic [1:0] BASE_ACCUMULATOR = 2'd0;
    localparam logic [1:0] BASE_ZERO = 2'd1;
    localparam logic [1:0] BASE_RESIDUAL = 2'd2;
    localparam logic [1:0] BASE_CONSTANT = 2'd3;
    localparam logic [1:0] ADDEND_PRODUCT = 2'd0;
    localparam logic [1:0] ADDEND_PAIR = 2'd1;
    localparam logic [1:0] ADDEND_WORD = 2'd2;
    localparam logic [1:0] ADDEND_SIXTEENTH = 2'd3;

    typedef struct packed {
        logic [3:0] op;
        logic       first;
        logic       negate;
    } slot_t;

    // Kernel bits 0 to 15 are code bits 5 to 20
    function automatic logic [15:0] training_kernel(input logic [2:0] tsc);
        case (tsc)
            3'd0: training_kernel = 16'h221d;
            3'd1: training_kernel = 16'ha3dd;
            3'd2: training_kernel = 16'h12ee;
            3'd3: training_kernel = 16'h116f;
            3'd4: training_kernel = 16'hc13a;
            3'd5: training_kernel = 16'h906b;
            3'd6: training_kernel = 16'h28df;
            default: training_kernel = 16'hba47;
        endcase
    endfunction

    // Round a 16-bit component to sq12's 12-bit operand
    function automatic logic [11:0] round_copy(input logic [15:0] value);
        logic [16:0] total;
        total = {value[15], value} + 17'd8;
        if (total[16:15] == 2'b01) begin
            round_copy = 12'h7ff;
        end else begin
            round_copy = total[15:4];
        end
    endfunction

    // Round a residual error to sqe's 12-bit operand
    function automatic logic [11:0] round_error(input logic [19:0] value);
        logic [20:0] total;
        total = {value[19], value} + 21'd2;
        if (!total[20] && total[19:13] != 7'd0) begin
            round_error = 12'h7ff;
        end else if (total[20] && total[19:13] != 7'h7f) begin
            round_error = 12'h800;
        end else begin
            round_error = total[13:2];
        end
    endfunction

    logic        start;
    logic        derotating;
    logic [3:0]  setup_step;
    logic [24:0] phase;
    logic [24:0] phase_addend;
    logic        phase_subtract;
    logic [24:0] phase_sum;
    logic        sample_take;
    logic [6:1]  rotate;
    logic [9:0]  rounded_phase;
    logic [1:0]  quadrant;
    logic [6:0]  table_index;
    logic [1:0]  lookup_quadrant;
    logic [7:0]  sine_index;
    logic        sine_negate;
    logic [10:0] sine_value;

    logic signed [11:0] pair_i;
    logic signed [11:0] pair_q;
    logic signed [11:0] table_value;
    logic               operand_select;
    logic signed [11:0] pair_next_i;
    logic signed [11:0] pair_next_q;
    logic signed [11:0] multiplier_operand;
    logic signed [11:0] copy_i;
    logic signed [11:0] copy_q;
    logic signed [11:0] error_i;
    logic signed [11:0] error_q;
    logic [23:0]        product_next;
    logic [23:0]        product;

    logic        step_enable;
    logic [1:0]  step_base;
    logic [1:0]  step_addend;
    logic        step_negate;
    logic        step_dual;
    logic        accumulate;
    logic [3:0]  base_select;
    logic [3:0]  addend_select;
    logic        negate;
    logic        negate_high;
    logic        dual;
    logic [39:0] accumulator;
    logic [39:0] base;
    logic [39:0] addend;
    logic        gap_a;
    logic        gap_b;
    logic [40:0] sum_gapped;
    logic [39:0] sum;

    logic [2:0]  fit_phase;
    logic [3:0]  outer_count;
    logic [4:0]  inner_count;
    logic [15:0] kernel;
    logic [3:0]  kernel_index;
    logic        stall;
    logic        issue;
    logic        issue_read;
    logic        group_end;
    logic        phase_end;
    logic [7:0]  fit_address;
    slot_t       slot;
    slot_t       tag_issue;
    slot_t       tag_macro;
    slot_t       tag_data;
    logic [3:0]  write_count;
    logic [1:0]  fitted;
    logic [1:0]  decide_code;
    logic        near;

    logic [15:0] read_i;
    logic [15:0] read_q;
    logic        hub_read;
    logic        sram_read;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [31:0] sram_write_data;
    logic        hub_stage_issue;
    logic        hub_stage_macro;

    // Register derotate_start next to its loads, since it crosses the spine to every lane
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= derotate_start;
        end
    end

    // Phase adder, shared by the correction add, the P0 steps and the phase steps.
    // Its addend is an AND-OR of one-hot flops, so no select decode sits ahead of the add.
    assign phase_subtract = setup_step[2] | setup_step[1] | setup_step[0];

    always_comb begin
        phase_addend = ({25{setup_step[3]}} & {1'b0, lane_correction})
                     | ({25{setup_step[2] | setup_step[1]}} & ~{phase[21:0], 3'b000})
                     | ({25{setup_step[0]}} & ~{phase[22:0], 2'b00})
                     | ({25{rotate[2]}} & {read_data[23:0], 1'b0});
    end

    cfe_lane_adder #(
        .WIDTH (25)
    ) u_phase_adder (
        .a        (phase),
        .b        (phase_addend),
        .carry_in (phase_subtract),
        .sum      (phase_sum)
    );

    // Load the base, add C, then multiply by -7, -7 and -3, so that the phase
    // register holds -147 W modulo 2^25 and bits 24:1 start at P0. Each sample then
    // adds 2 W in its third cycle, because the lookup reads the phase a cycle ahead.
    always_ff @(posedge clk) begin
        if (start) begin
            phase <= {1'b0, lane_mod ? BASE_8PSK : BASE_GMSK};
        end else if (setup_step[3]) begin
            phase <= {1'b0, phase_sum[23:0]};
        end else if (setup_step != 4'd0 || rotate[2]) begin
            phase <= phase_sum;
        end
    end

    // The phase steps once for each accepted sample, so the broadcast must deliver
    // the samples in index order, and its first bc_valid may come no earlier than
    // 7 cycles after derotate_start. Samples must be at least 4 cycles apart.
    assign sample_take = bc_valid & derotating;

    // Derotation control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derotating <= 1'b0;
            setup_step <= 4'd0;
            rotate <= '0;
        end else begin
            rotate <= {rotate[5:1], sample_take};
            setup_step <= {start, setup_step[3:1]};
            if (start) begin
                derotating <= 1'b1;
            end else begin
                if (rotate[6] && sram_address == LAST_SAMPLE) begin
                    derotating <= 1'b0;
                end
            end
        end
    end

    // Round the phase to 9 bits. Each sample looks up T[i], T[128 - i], T[i]
    // and T[128 - i], signed for the four products. The index or its mirror and the
    // quadrant are registered ahead of the table, so they follow the phase a cycle late.
    // The choice is made from the steps' next values (rotate[1] follows sample_take,
    // rotate[3] follows rotate[2]), to keep the select off the table's path.
    assign rounded_phase = phase[24:15] + 10'd1;
    assign quadrant = rounded_phase[9:8];
    assign table_index = rounded_phase[7:1];

    always_ff @(posedge clk) begin
        sine_index <= (sample_take | rotate[2]) ? 8'd128 - {1'b0, table_index} : {1'b0, table_index};
        lookup_quadrant <= quadrant;
    end

    always_comb begin
        if (rotate[1]) begin
            sine_negate = lookup_quadrant[1];
        end else if (rotate[2]) begin
            sine_negate = ~lookup_quadrant[1];
        end else begin
            sine_negate = lookup_quadrant[1] ^ lookup_quadrant[0];
        end
    end

    cfe_lane_sine u_sine (
        .index (sine_index),
        .value (sine_value)
    );

    // Products in order: X = I k + Q s, then Y = Q k + I (-s). In the fit the
    // table register takes a copy of the coming operand, so it squares.
    assign copy_i = round_copy(read_i);
    assign copy_q = round_copy(read_q);
    assign error_i = round_error(accumulator[39:20]);
    assign error_q = round_error(accumulator[19:0]);

    always_ff @(posedge clk) begin
        if (derotating) begin
            table_value <= sine_negate ? -$signed({1'b0, sine_value}) : $signed({1'b0, sine_value});
        end else if (tag_data.op == OP_COPY) begin
            table_value <= copy_i;
        end else if (tag_data.op == OP_ROUND) begin
            table_value <= error_i;
        end else if (tag_macro.op == OP_SQUARE || tag_macro.op == OP_RESIDUAL_Q) begin
            table_value <= pair_q;
        end else begin
            table_value <= pair_i;
        end
    end

    assign read_i = read_data[31:16];
    assign read_q = read_data[15:0];

    // Operand pair: the broadcast sample, or rounded copy components, or rounded errors
    always_comb begin
        pair_next_i = pair_i;
        pair_next_q = pair_q;
        if (sample_take) begin
            pair_next_i = bc_sample[23:12];
            pair_next_q = bc_sample[11:0];
        end else if (tag_data.op == OP_COPY) begin
            pair_next_i = copy_i;
            pair_next_q = copy_q;
        end else if (tag_data.op == OP_ROUND) begin
            pair_next_i = error_i;
            pair_next_q = error_q;
        end
    end

    always_ff @(posedge clk) begin
        pair_i <= pair_next_i;
        pair_q <= pair_next_q;
    end

    // Multiplier, squaring the pair outside the derotation. Its operand and the
    // accumulator's selects are registered a cycle ahead, from the derotation steps or
    // from the tag before the data stage, to keep their fanout off the adders.
    // The operand register holds the chosen half of the next pair, so no select
    // stands between it and the partial products.
    assign operand_select = derotating ? lookup_quadrant[0] ^ (sample_take | rotate[3])
                                       : (tag_macro.op == OP_SQUARE || tag_macro.op == OP_RESIDUAL_Q);

    always_ff @(posedge clk) begin
        multiplier_operand <= operand_select ? pair_next_q : pair_next_i;
    end

    cfe_lane_multiplier u_multiplier (
        .operand (multiplier_operand),
        .scale   (table_value),
        .product (product_next)
    );

    always_ff @(posedge clk) begin
        product <= product_next;
    end

    // Decode the accumulator step of the coming cycle
    always_comb begin
        step_enable = 1'b0;
        step_base = BASE_ACCUMULATOR;
        step_addend = ADDEND_PRODUCT;
        step_negate = 1'b0;
        step_dual = 1'b0;
        if (derotating) begin
            step_enable = rotate[1] | rotate[2] | rotate[3] | rotate[4];
            if (rotate[1] || rotate[3]) begin
                step_base = BASE_CONSTANT;
            end
        end else begin
            case (tag_macro.op)
                OP_COPY: begin
                    step_enable = ~tag_macro.first;
                end
                OP_SQUARE: begin
                    step_enable = 1'b1;
                    if (tag_macro.first) begin
                        step_base = BASE_ZERO;
                    end
                end
                OP_ADD, OP_ENERGY, OP_RESIDUAL: begin
                    step_enable = 1'b1;
                end
                OP_RESIDUAL_Q: begin
                    step_enable = 1'b1;
                    step_base = BASE_RESIDUAL;
                end
                OP_CORRELATE, OP_ERROR: begin
                    step_enable = 1'b1;
                    step_dual = 1'b1;
                    step_negate = tag_macro.negate;
                    step_addend = ADDEND_PAIR;
                    if (tag_macro.first) begin
                        step_base = (tag_macro.op == OP_CORRELATE) ? BASE_CONSTANT : BASE_ZERO;
                    end
                end
                OP_LOAD: begin
                    step_enable = 1'b1;
                    step_base = BASE_ZERO;
                    step_addend = ADDEND_WORD;
                end
                OP_FIT, OP_SUBTRACT, OP_WINDOW: begin
                    step_enable = 1'b1;
                    step_negate = 1'b1;
                    step_addend = ADDEND_WORD;
                end
                OP_NEAR: begin
                    step_enable = 1'b1;
                    step_addend = ADDEND_SIXTEENTH;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate <= 1'b0;
            base_select <= '0;
            addend_select <= '0;
            negate <= 1'b0;
            negate_high <= 1'b0;
            dual <= 1'b0;
        end else begin
            accumulate <= step_enable;
            base_select <= 4'(1) << step_base;
            addend_select <= 4'(1) << step_addend;
            negate <= step_negate;
            negate_high <= step_negate;
            dual <= step_dual;
        end
    end

    // Accumulator. Correlations and errors run I in bits 39:20 and Q in 19:0. A gap
    // bit between them cuts the carry there and injects the upper lane's carry-in,
    // or passes the carry on in the 28-bit scalar sums.
    always_comb begin
        base = ({40{base_select[BASE_ACCUMULATOR]}} & accumulator)
             | ({40{base_select[BASE_RESIDUAL]}} & {12'd0, residual})
             | ({40{base_select[BASE_CONSTANT]}} & (dual ? {20'd8, 20'd8} : 40'd128));
        addend = ({40{addend_select[ADDEND_PRODUCT]}} & 40'($signed(product)))
               | ({40{addend_select[ADDEND_PAIR]}} & {20'($signed(read_i)), 20'($signed(read_q))})
               | ({40{addend_select[ADDEND_WORD]}} & {12'd0, read_data[27:0]})
               | ({40{addend_select[ADDEND_SIXTEENTH]}} & {16'd0, read_data[27:4]});
    end

    assign gap_a = dual ? negate : 1'b1;
    assign gap_b = dual & negate;

    cfe_lane_adder #(
        .WIDTH (41)
    ) u_accumulator_adder (
        .a        ({base[39:20], gap_a, base[19:0]}),
        .b        ({addend[39:20] ^ {20{negate_high}}, gap_b, addend[19:0] ^ {20{negate}}}),
        .carry_in (negate),
        .sum      (sum_gapped)
    );

    assign sum = {sum_gapped[40:21], sum_gapped[19:0]};

    always_ff @(posedge clk) begin
        if (accumulate) begin
            accumulator <= sum;
        end
    end

    // Fit slots: the training energy, seven correlation passes over y[68..83],
    // the three windows' sums, the window decisions, then each training sample's error
    assign kernel = training_kernel(lane_tsc);
    assign stall = (tag_data.op == OP_WRITE);
    assign issue = (fit_phase != FIT_IDLE) & ~stall;

    always_comb begin
        slot = '0;
        issue_read = 1'b0;
        fit_address = 8'd68 + {4'd0, outer_count};
        kernel_index = 4'(inner_count) + 4'd3 - outer_count;
        group_end = 1'b0;
        phase_end = 1'b0;
        case (fit_phase)
            FIT_ENERGY: begin
                slot.first = (outer_count == 4'd0);
                case (inner_count)
                    5'd0: begin
                        issue_read = 1'b1;
                        slot.op = OP_COPY;
                    end
                    5'd2: begin
                        slot.op = OP_SQUARE;
                        group_end = (outer_count != 4'd15);
                    end
                    5'd3: begin
                        slot.op = OP_ENERGY;
                        group_end = 1'b1;
                        phase_end = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
            FIT_CORRELATE: begin
                fit_address = 8'd68 + {4'd0, inner_count[3:0]};
                if (inner_count[4]) begin
                    slot.op = OP_WRITE;
                    group_end = 1'b1;
                    phase_end = (outer_count == 4'd6);
                end else begin
                    issue_read = 1'b1;
                    slot.op = OP_CORRELATE;
                    slot.first = (inner_count == 5'd0);
                    slot.negate = kernel[kernel_index];
                end
            end
            FIT_WINDOWS: begin
                fit_address = 8'd160 + {4'd0, outer_count};
                case (inner_count)
                    5'd0, 5'd3, 5'd6, 5'd9, 5'd12: begin
                        issue_read = 1'b1;
                        slot.op = OP_COPY;
                        slot.first = (inner_count == 5'd0);
                    end
                    5'd2, 5'd5, 5'd8, 5'd11, 5'd14: begin
                        slot.op = OP_SQUARE;
                        slot.first = (inner_count == 5'd2);
                    end
                    5'd7, 5'd16: begin
                        slot.op = OP_WRITE;
                    end
                    5'd15: begin
                        slot.op = OP_ADD;
                    end
                    default: begin
                    end
                endcase
                case (inner_count)
                    5'd3: fit_address = 8'd161 + {4'd0, outer_count};
                    5'd6: fit_address = 8'd162 + {4'd0, outer_count};
                    5'd9: fit_address = 8'd163 + {4'd0, outer_count};
                    5'd12: fit_address = 8'd164 + {4'd0, outer_count};
                    default: begin
                    end
                endcase
                group_end = (inner_count == 5'd16);
                phase_end = group_end & (outer_count == 4'd2);
            end
            FIT_DECIDE: begin
                // Windows' sums: G at 168 + 2 (d + 1), E at 169 + 2 (d + 1)
                issue_read = (inner_count < 5'd2) | (inner_count == 5'd2 && !outer_count[0] && outer_count >= 4'd2);
                if (outer_count < 4'd2) begin
                    slot.op = (inner_count == 5'd0) ? OP_LOAD : OP_FIT;
                    fit_address = (inner_count == 5'd0) ? 8'd169 + {5'd0, fitted, 1'b0} : {5'b10101, outer_count[0], 2'b01};
                end else if (!outer_count[0]) begin
                    slot.op = (inner_count == 5'd0) ? OP_LOAD : (inner_count == 5'd1) ? OP_SUBTRACT : OP_NEAR;
                    fit_address = (inner_count == 5'd0) ? 8'd167 + {4'd0, outer_count} : 8'd169 + {5'd0, fitted, 1'b0};
                end else begin
                    slot.op = (inner_count == 5'd0) ? OP_LOAD : OP_WINDOW;
                    fit_address = (inner_count == 5'd0) ? 8'd168 + {5'd0, window, 1'b0} : 8'd165 + {4'd0, outer_count};
                end
                if (!issue_read) begin
                    slot.op = OP_NONE;
                end
                group_end = (inner_count == 5'd5);
                phase_end = group_end & (outer_count == 4'd7);
            end
            FIT_RESIDUAL: begin
                kernel_index = 4'd4 + outer_count - {2'd0, fitted} - 4'(inner_count);
                case (inner_count)
                    5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: begin
                        issue_read = 1'b1;
                        slot.op = OP_ERROR;
                        slot.first = (inner_count == 5'd0);
                        slot.negate = (inner_count != 5'd0) & ~kernel[kernel_index];
                        if (inner_count != 5'd0) begin
                            fit_address = 8'd159 + {6'd0, fitted} + {3'd0, inner_count};
                        end
                    end
                    5'd6: slot.op = OP_ROUND;
                    5'd8: slot.op = OP_RESIDUAL_Q;
                    5'd9: slot.op = OP_RESIDUAL;
                    default: begin
                    end
                endcase
                group_end = (inner_count == 5'd9);
                phase_end = group_end & (outer_count == 4'd15);
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_phase <= FIT_IDLE;
            outer_count <= 4'd0;
            inner_count <= 5'd0;
        end else if (fit_start) begin
            fit_phase <= FIT_ENERGY;
            outer_count <= 4'd0;
            inner_count <= 5'd0;
        end else if (issue) begin
            inner_count <= inner_count + 5'd1;
            if (group_end) begin
                inner_count <= 5'd0;
                outer_count <= outer_count + 4'd1;
                if (phase_end) begin
                    outer_count <= 4'd0;
                    fit_phase <= (fit_phase == FIT_RESIDUAL) ? FIT_IDLE : fit_phase + 3'd1;
                end
            end
        end
    end

    // Tags follow each slot through the SRAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_issue <= '0;
            tag_macro <= '0;
            tag_data <= '0;
        end else begin
            tag_issue <= issue ? slot : '0;
            tag_macro <= tag_issue;
            tag_data <= tag_macro;
        end
    end

    // Window decisions. A decision is taken 3 cycles after its last read is issued,
    // while the step counter still names the step, so its code comes from there.
    assign decide_code = (outer_count < 4'd2) ? {outer_count[0], 1'b0} : 2'(outer_count[2:1] - 3'd1);

    always_ff @(posedge clk) begin
        if (fit_start) begin
            fitted <= 2'd1;
            window <= 2'd1;
        end else if (tag_data.op == OP_FIT && sum[27]) begin
            fitted <= decide_code;
            window <= decide_code;
        end else if (tag_data.op == OP_WINDOW && sum[27] && near && decide_code != fitted) begin
            window <= decide_code;
        end
        if (tag_data.op == OP_NEAR) begin
            near <= ~sum[27];
        end
    end

    // Training energy and residual
    always_ff @(posedge clk) begin
        if (fit_start) begin
            residual <= '0;
        end else if (tag_data.op == OP_RESIDUAL) begin
            residual <= sum[27:0];
        end
        if (tag_data.op == OP_ENERGY) begin
            energy <= sum[27:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_done <= 1'b0;
            write_count <= 4'd0;
        end else if (fit_start) begin
            fit_done <= 1'b0;
            write_count <= 4'd0;
        end else begin
            if (tag_data.op == OP_RESIDUAL && fit_phase == FIT_IDLE) begin
                fit_done <= 1'b1;
            end
            if (stall) begin
                write_count <= write_count + 4'd1;
            end
        end
    end

    // Copy SRAM port, in priority order: derotation, fit writes, fit reads, read port
    assign hub_read = read & ~derotating & (fit_phase == FIT_IDLE);

    always_ff @(posedge clk) begin
        if (start) begin
            sram_address <= FREQUENCY_WORD;
        end else if (derotating) begin
            if (setup_step[2]) begin
                sram_write_data <= {8'd0, phase[23:0]};
            end
            if (setup_step[0]) begin
                sram_address <= 8'd0;
            end else if (sram_write && setup_step == 4'd0) begin
                sram_address <= sram_address + 8'd1;
            end
            if (rotate[4]) begin
                sram_write_data[31:16] <= accumulator[23:8];
            end
            if (rotate[6]) begin
                sram_write_data[15:0] <= accumulator[23:8];
            end
        end else if (stall) begin
            // Fit writes skip the frequency word: c[m] at 160 to 166, sums from 168
            sram_address <= 8'd160 + {4'd0, write_count} + {7'd0, write_count >= 4'd7};
            if (write_count < 4'd7) begin
                sram_write_data <= {accumulator[39:24], accumulator[19:4]};
            end else begin
                sram_write_data <= {4'd0, accumulator[27:0]};
            end
        end else if (issue) begin
            sram_address <= fit_address;
        end else begin
            sram_address <= read_address;
        end
    end

    // The frequency word is written from the phase register after the latch and
    // read once. The macro holds its last read word, so the lane issues no read
    // until the derotation ends.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_read <= 1'b0;
            sram_write <= 1'b0;
            hub_stage_issue <= 1'b0;
            hub_stage_macro <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            sram_read <= (issue & issue_read) | hub_read | setup_step[1];
            sram_write <= setup_step[2] | rotate[6] | stall;
            hub_stage_issue <= hub_read;
            hub_stage_macro <= hub_stage_issue;
            read_valid <= hub_stage_macro;
        end
    end

    cfe_sram u_copy (
        .clk        (clk),
        .read       (sram_read),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data)
    );

endmodule
