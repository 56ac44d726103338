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

    // Fit sequence phases
    localparam logic [1:0] FIT_IDLE = 2'd0;
    localparam logic [1:0] FIT_PASSES = 2'd1;
    localparam logic [1:0] FIT_WINDOWS = 2'd2;
    localparam logic [1:0] FIT_RESIDUAL = 2'd3;

    // Read tag bits, carried along with each fit read
    localparam int TAG_CORRELATE = 0;
    localparam int TAG_SQUARE = 1;
    localparam int TAG_WINDOW = 2;
    localparam int TAG_RESIDUAL = 3;
    localparam int TAG_FIRST = 4;
    localparam int TAG_SECOND = 5;
    localparam int TAG_LAST = 6;
    localparam int TAG_SUBTRACT = 7;
    localparam int TAG_SAMPLE_FIRST = 8;
    localparam int TAG_SAMPLE_LAST = 9;
    localparam int TAG_BITS = 10;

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

    logic        derotating;
    logic [1:0]  setup_count;
    logic [23:0] frequency;
    logic [24:0] phase;
    logic [24:0] phase_a;
    logic [24:0] phase_b;
    logic        phase_subtract;
    logic [24:0] phase_sum;
    logic        sample_take;
    logic        rotate_first;
    logic        rotate_second;
    logic        write_sample;
    logic [9:0]  rounded_phase;
    logic [1:0]  quadrant;
    logic [6:0]  table_index;
    logic [7:0]  mirror_index;
    logic        mirror_negative;
    logic        mirror_is_sine;
    logic [7:0]  sample_address;
    logic [7:0]  result_address;
    logic [7:0]  sine_index;
    logic [10:0] sine_value;
    logic signed [11:0] table_positive;
    logic signed [11:0] table_negative;
    logic signed [11:0] table_signed;
    logic signed [11:0] table_opposite;
    logic               table_negate;
    logic               table_is_sine;

    logic signed [11:0] x_operand;
    logic signed [11:0] y_operand;
    logic signed [11:0] x_scale;
    logic signed [11:0] y_scale;
    logic [27:0]        x_save;
    logic [27:0]        x_carry;
    logic [27:0]        y_save;
    logic [27:0]        y_carry;
    logic [27:0]        x_save_base;
    logic [27:0]        x_carry_base;
    logic [27:0]        y_save_base;
    logic [27:0]        y_carry_base;
    logic [27:0]        x_save_next;
    logic [27:0]        x_carry_next;
    logic [27:0]        y_save_next;
    logic [27:0]        y_carry_next;
    logic [23:0]        x_value;
    logic [23:0]        y_value;
    logic [27:0]        product_total;
    logic [27:0]        total_save;
    logic [27:0]        total_carry;
    logic [27:0]        total_save_last;
    logic [27:0]        total_carry_last;
    logic               product_enable;
    logic               product_clear;

    logic [1:0]          fit_phase;
    logic [3:0]          outer_count;
    logic [3:0]          inner_count;
    logic [2:0]          c_count;
    logic                issue;
    logic                c_write;
    logic                hub_read;
    logic [7:0]          fit_address;
    logic [1:0]          window_code;
    logic [3:0]          kernel_index;
    logic [15:0]         kernel;
    logic [TAG_BITS-1:0] issue_tag;
    logic [TAG_BITS-1:0] tag_issue;
    logic [TAG_BITS-1:0] tag_macro;
    logic [TAG_BITS-1:0] tag_data;
    logic [TAG_BITS-1:0] tag_operand;
    logic [TAG_BITS-1:0] tag_product;
    logic [TAG_BITS-1:0] tag_sum;

    logic [15:0]        read_i;
    logic [15:0]        read_q;
    logic               square_load;
    logic               error_load;
    logic signed [19:0] correlation_i;
    logic signed [19:0] correlation_q;
    logic signed [19:0] correlation_i_base;
    logic signed [19:0] correlation_q_base;
    logic signed [19:0] term_i;
    logic signed [19:0] term_q;

    logic [25:0] trial_energy;
    logic [24:0] trial_head;
    logic [25:0] fitted_energy;
    logic [24:0] window_head;
    logic [1:0]  fitted;
    logic [27:0] larger_test;
    logic [27:0] near_test;
    logic        larger;
    logic        near;
    logic        head_larger;
    logic [2:0]  decide_count;
    logic [1:0]  decide_code;
    logic        decide_round;
    logic        replace;
    logic        replace_step;
    logic [1:0]  update_code;
    logic        update_round;

    logic        sram_read;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [31:0] sram_write_data;
    logic        hub_stage_issue;
    logic        hub_stage_macro;

    // Phase adder, shared by the frequency latch, the P0 steps and the phase steps
    always_comb begin
        phase_a = phase;
        phase_b = {frequency, 1'b0};
        phase_subtract = 1'b0;
        if (derotate_start) begin
            phase_a = {1'b0, lane_mod ? BASE_8PSK : BASE_GMSK};
            phase_b = {1'b0, lane_correction};
        end else if (setup_count == 2'd1) begin
            phase_b = {phase[22:0], 2'b00};
            phase_subtract = 1'b1;
        end else if (setup_count != 2'd0) begin
            phase_b = {phase[21:0], 3'b000};
            phase_subtract = 1'b1;
        end
    end

    cfe_lane_adder #(
        .WIDTH (25)
    ) u_phase_adder (
        .a        (phase_a),
        .b        (phase_b ^ {25{phase_subtract}}),
        .carry_in (phase_subtract),
        .sum      (phase_sum)
    );

    // Multiply the phase register by -7, -7 and -3 after the latch, so that it
    // holds -147 W modulo 2^25 and bits 24:1 start at P0. Each sample then adds 2 W.
    always_ff @(posedge clk) begin
        if (derotate_start) begin
            frequency <= phase_sum[23:0];
            phase <= {1'b0, phase_sum[23:0]};
        end else if (setup_count != 2'd0 || sample_take) begin
            phase <= phase_sum;
        end
    end

    // The phase steps once for each accepted sample, so the broadcast must deliver
    // the samples in index order, and its first bc_valid may come no earlier than
    // 4 cycles after derotate_start, when the third P0 step has been written.
    assign sample_take = bc_valid & derotating;

    // Derotation control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derotating <= 1'b0;
            setup_count <= 2'd0;
            rotate_first <= 1'b0;
            rotate_second <= 1'b0;
            write_sample <= 1'b0;
        end else begin
            rotate_first <= sample_take;
            rotate_second <= rotate_first;
            write_sample <= rotate_second;
            if (derotate_start) begin
                derotating <= 1'b1;
                setup_count <= 2'd3;
            end else begin
                if (setup_count != 2'd0) begin
                    setup_count <= setup_count - 2'd1;
                end
                if (write_sample && result_address == 8'd155) begin
                    derotating <= 1'b0;
                end
            end
        end
    end

    // Round the phase to 9 bits. T[i] is used first and T[128 - i] second, and
    // each is the sine or the cosine by the quadrant.
    assign rounded_phase = phase[24:15] + 10'd1;
    assign quadrant = rounded_phase[9:8];
    assign table_index = rounded_phase[7:1];
    assign sine_index = rotate_first ? mirror_index : {1'b0, table_index};

    cfe_lane_sine u_sine (
        .index (sine_index),
        .value (sine_value)
    );

    assign table_negate = rotate_first ? mirror_negative : (quadrant[1] ^ quadrant[0]);
    assign table_is_sine = rotate_first ? mirror_is_sine : ~quadrant[0];
    assign table_positive = {1'b0, sine_value};
    assign table_negative = -table_positive;
    assign table_signed = table_negate ? table_negative : table_positive;
    assign table_opposite = table_negate ? table_positive : table_negative;

    assign read_i = read_data[31:16];
    assign read_q = read_data[15:0];
    assign square_load = tag_data[TAG_SQUARE] | tag_data[TAG_WINDOW];
    assign error_load = tag_operand[TAG_RESIDUAL] & tag_operand[TAG_LAST];

    // Multiplier operands. The sine goes to I and Q as (Q, I) times (s, -s), the
    // cosine as (I, Q) times (s, s), which gives I k + Q s and Q k - I s.
    always_ff @(posedge clk) begin
        if (sample_take) begin
            x_operand <= quadrant[0] ? bc_sample[23:12] : bc_sample[11:0];
            y_operand <= quadrant[0] ? bc_sample[11:0] : bc_sample[23:12];
            x_scale <= table_signed;
            y_scale <= table_is_sine ? table_opposite : table_signed;
            mirror_index <= 8'd128 - {1'b0, table_index};
            mirror_negative <= quadrant[1];
            mirror_is_sine <= quadrant[0];
            sample_address <= bc_index;
        end else if (rotate_first) begin
            x_operand <= y_operand;
            y_operand <= x_operand;
            x_scale <= table_signed;
            y_scale <= table_is_sine ? table_opposite : table_signed;
        end else if (square_load) begin
            x_operand <= round_copy(read_i);
            y_operand <= round_copy(read_q);
            x_scale <= round_copy(read_i);
            y_scale <= round_copy(read_q);
        end else if (error_load) begin
            x_operand <= round_error(correlation_i);
            y_operand <= round_error(correlation_q);
            x_scale <= round_error(correlation_i);
            y_scale <= round_error(correlation_q);
        end
        if (rotate_second) begin
            result_address <= sample_address;
        end
    end

    // Multiply and accumulate, starting the derotation sums at the rounding constant
    assign product_enable = tag_operand[TAG_SQUARE] | tag_operand[TAG_WINDOW]
                          | (tag_product[TAG_RESIDUAL] & tag_product[TAG_LAST]);
    assign product_clear = ((tag_operand[TAG_SQUARE] | tag_operand[TAG_WINDOW]) & tag_operand[TAG_FIRST])
                         | (tag_product[TAG_RESIDUAL] & tag_product[TAG_SAMPLE_FIRST]);

    always_comb begin
        if (rotate_first) begin
            x_save_base = 28'd128;
            y_save_base = 28'd128;
            x_carry_base = 28'd0;
            y_carry_base = 28'd0;
        end else if (product_clear) begin
            x_save_base = 28'd0;
            y_save_base = 28'd0;
            x_carry_base = 28'd0;
            y_carry_base = 28'd0;
        end else begin
            x_save_base = x_save;
            y_save_base = y_save;
            x_carry_base = x_carry;
            y_carry_base = y_carry;
        end
    end

    cfe_lane_multiplier u_x_multiplier (
        .operand   (x_operand),
        .scale     (x_scale),
        .save_in   (x_save_base),
        .carry_in  (x_carry_base),
        .save_out  (x_save_next),
        .carry_out (x_carry_next)
    );

    cfe_lane_multiplier u_y_multiplier (
        .operand   (y_operand),
        .scale     (y_scale),
        .save_in   (y_save_base),
        .carry_in  (y_carry_base),
        .save_out  (y_save_next),
        .carry_out (y_carry_next)
    );

    always_ff @(posedge clk) begin
        if (rotate_first || rotate_second || product_enable) begin
            x_save <= x_save_next;
            x_carry <= x_carry_next;
            y_save <= y_save_next;
            y_carry <= y_carry_next;
        end
    end

    // Resolve the carry-save sums. Every fit sum is below 2^28, so the four rows
    // can be added modulo 2^28 in one adder.
    assign x_value = x_save[23:0] + x_carry[23:0];
    assign y_value = y_save[23:0] + y_carry[23:0];
    assign total_save = x_save ^ x_carry ^ y_save;
    assign total_carry = {(x_save[26:0] & x_carry[26:0]) | (x_save[26:0] & y_save[26:0]) | (x_carry[26:0] & y_save[26:0]), 1'b0};
    assign total_save_last = total_save ^ total_carry ^ y_carry;
    assign total_carry_last = {(total_save[26:0] & total_carry[26:0]) | (total_save[26:0] & y_carry[26:0]) | (total_carry[26:0] & y_carry[26:0]), 1'b0};

    cfe_lane_adder #(
        .WIDTH (28)
    ) u_total_adder (
        .a        (total_save_last),
        .b        (total_carry_last),
        .carry_in (1'b0),
        .sum      (product_total)
    );

    // Fit read sequence: seven correlation passes over y[68..83], two rounds over
    // the three windows' taps, then each training sample with its five model taps
    assign kernel = training_kernel(lane_tsc);
    assign c_write = tag_operand[TAG_CORRELATE] & tag_operand[TAG_LAST];
    assign issue = (fit_phase != FIT_IDLE) & ~c_write;
    assign hub_read = read & ~derotating & (fit_phase == FIT_IDLE) & ~c_write;

    always_comb begin
        case (outer_count)
            4'd0: window_code = 2'd1;
            4'd1: window_code = 2'd0;
            4'd2: window_code = 2'd2;
            4'd3: window_code = 2'd0;
            4'd4: window_code = 2'd1;
            default: window_code = 2'd2;
        endcase
    end

    always_comb begin
        issue_tag = '0;
        kernel_index = inner_count + 4'd3 - outer_count;
        fit_address = 8'd68 + {4'd0, inner_count};
        case (fit_phase)
            FIT_PASSES: begin
                issue_tag[TAG_CORRELATE] = 1'b1;
                issue_tag[TAG_SQUARE] = (outer_count == 4'd0);
                issue_tag[TAG_FIRST] = (inner_count == 4'd0);
                issue_tag[TAG_LAST] = (inner_count == 4'd15);
                issue_tag[TAG_SUBTRACT] = kernel[kernel_index];
            end
            FIT_WINDOWS: begin
                fit_address = 8'd160 + {6'd0, window_code} + {4'd0, inner_count};
                issue_tag[TAG_WINDOW] = 1'b1;
                issue_tag[TAG_FIRST] = (inner_count == 4'd0);
                issue_tag[TAG_SECOND] = (inner_count == 4'd1);
                issue_tag[TAG_LAST] = (inner_count == 4'd4);
            end
            FIT_RESIDUAL: begin
                kernel_index = 4'd4 + outer_count - {2'd0, fitted} - inner_count;
                if (inner_count == 4'd0) begin
                    fit_address = 8'd68 + {4'd0, outer_count};
                end else begin
                    fit_address = 8'd159 + {6'd0, fitted} + {4'd0, inner_count};
                end
                issue_tag[TAG_RESIDUAL] = 1'b1;
                issue_tag[TAG_FIRST] = (inner_count == 4'd0);
                issue_tag[TAG_LAST] = (inner_count == 4'd5);
                issue_tag[TAG_SUBTRACT] = (inner_count != 4'd0) & ~kernel[kernel_index];
                issue_tag[TAG_SAMPLE_FIRST] = (outer_count == 4'd0);
                issue_tag[TAG_SAMPLE_LAST] = (outer_count == 4'd15);
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_phase <= FIT_IDLE;
            outer_count <= 4'd0;
            inner_count <= 4'd0;
            c_count <= 3'd0;
        end else if (fit_start) begin
            fit_phase <= FIT_PASSES;
            outer_count <= 4'd0;
            inner_count <= 4'd0;
            c_count <= 3'd0;
        end else begin
            if (c_write) begin
                c_count <= c_count + 3'd1;
            end
            if (issue) begin
                inner_count <= inner_count + 4'd1;
                case (fit_phase)
                    FIT_PASSES: begin
                        if (inner_count == 4'd15) begin
                            outer_count <= outer_count + 4'd1;
                            if (outer_count == 4'd6) begin
                                outer_count <= 4'd0;
                                fit_phase <= FIT_WINDOWS;
                            end
                        end
                    end
                    FIT_WINDOWS: begin
                        if (inner_count == 4'd4) begin
                            inner_count <= 4'd0;
                            outer_count <= outer_count + 4'd1;
                            if (outer_count == 4'd5) begin
                                outer_count <= 4'd0;
                                fit_phase <= FIT_RESIDUAL;
                            end
                        end
                    end
                    default: begin
                        if (inner_count == 4'd5) begin
                            inner_count <= 4'd0;
                            outer_count <= outer_count + 4'd1;
                            if (outer_count == 4'd15) begin
                                fit_phase <= FIT_IDLE;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // Tags follow the read through the SRAM and the multipliers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_issue <= '0;
            tag_macro <= '0;
            tag_data <= '0;
            tag_operand <= '0;
            tag_product <= '0;
            tag_sum <= '0;
        end else begin
            tag_issue <= issue ? issue_tag : '0;
            tag_macro <= tag_issue;
            tag_data <= tag_macro;
            tag_operand <= tag_data;
            tag_product <= tag_operand;
            tag_sum <= tag_product;
        end
    end

    // Correlate with the training values, or subtract the model taps from a
    // training sample. Correlations start from their rounding constant.
    always_comb begin
        if (tag_data[TAG_FIRST] && tag_data[TAG_CORRELATE]) begin
            correlation_i_base = 20'sd8;
            correlation_q_base = 20'sd8;
        end else if (tag_data[TAG_FIRST]) begin
            correlation_i_base = 20'sd0;
            correlation_q_base = 20'sd0;
        end else begin
            correlation_i_base = correlation_i;
            correlation_q_base = correlation_q;
        end
    end

    assign term_i = 20'($signed(read_i)) ^ {20{tag_data[TAG_SUBTRACT]}};
    assign term_q = 20'($signed(read_q)) ^ {20{tag_data[TAG_SUBTRACT]}};

    always_ff @(posedge clk) begin
        if (tag_data[TAG_CORRELATE] || tag_data[TAG_RESIDUAL]) begin
            correlation_i <= correlation_i_base + term_i + {19'd0, tag_data[TAG_SUBTRACT]};
            correlation_q <= correlation_q_base + term_q + {19'd0, tag_data[TAG_SUBTRACT]};
        end
    end

    // Training energy, window energies and residual
    always_ff @(posedge clk) begin
        if (tag_product[TAG_SQUARE] && tag_product[TAG_LAST]) begin
            energy <= product_total;
        end
        if (tag_product[TAG_WINDOW] && tag_product[TAG_SECOND]) begin
            trial_head <= product_total[24:0];
        end
        if (tag_product[TAG_WINDOW] && tag_product[TAG_LAST]) begin
            trial_energy <= product_total[25:0];
        end
        if (tag_sum[TAG_RESIDUAL] && tag_sum[TAG_LAST] && tag_sum[TAG_SAMPLE_LAST]) begin
            residual <= product_total;
        end
    end

    // Windows. The first round finds the fitted window f, which holds the most
    // energy. The second lets a nearly equal window with more energy in its first
    // two taps become the equalizer's window d.
    assign larger_test = {2'd0, fitted_energy} - {2'd0, trial_energy};
    assign near_test = {2'd0, trial_energy} - {2'd0, fitted_energy} + {6'd0, fitted_energy[25:4]};
    assign larger = larger_test[27];
    assign near = ~near_test[27];
    assign head_larger = trial_head > window_head;

    always_comb begin
        case (decide_count)
            3'd0: decide_code = 2'd1;
            3'd1: decide_code = 2'd0;
            3'd2: decide_code = 2'd2;
            3'd3: decide_code = 2'd0;
            3'd4: decide_code = 2'd1;
            default: decide_code = 2'd2;
        endcase
    end

    assign decide_round = (decide_count >= 3'd3);
    assign replace = decide_round ? ((decide_code != fitted) & near & head_larger)
                                  : ((decide_count == 3'd0) | larger);

    always_ff @(posedge clk) begin
        if (replace_step) begin
            window <= update_code;
            window_head <= trial_head;
            if (!update_round) begin
                fitted <= update_code;
                fitted_energy <= trial_energy;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_count <= 3'd0;
            replace_step <= 1'b0;
            update_code <= 2'd0;
            update_round <= 1'b0;
            fit_done <= 1'b0;
        end else if (fit_start) begin
            decide_count <= 3'd0;
            replace_step <= 1'b0;
            fit_done <= 1'b0;
        end else begin
            replace_step <= 1'b0;
            if (tag_sum[TAG_WINDOW] && tag_sum[TAG_LAST]) begin
                decide_count <= decide_count + 3'd1;
                replace_step <= replace;
                update_code <= decide_code;
                update_round <= decide_round;
            end
            if (tag_sum[TAG_RESIDUAL] && tag_sum[TAG_LAST] && tag_sum[TAG_SAMPLE_LAST]) begin
                fit_done <= 1'b1;
            end
        end
    end

    // Copy SRAM port, in priority order: derotation, c[m] writes, fit reads, read port
    always_ff @(posedge clk) begin
        if (write_sample) begin
            sram_address <= result_address;
            sram_write_data <= {x_value[23:8], y_value[23:8]};
        end else if (c_write) begin
            sram_address <= {5'b10100, c_count};
            sram_write_data <= {correlation_i[19:4], correlation_q[19:4]};
        end else if (issue) begin
            sram_address <= fit_address;
        end else begin
            sram_address <= read_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_read <= 1'b0;
            sram_write <= 1'b0;
            hub_stage_issue <= 1'b0;
            hub_stage_macro <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            sram_read <= issue | hub_read;
            sram_write <= write_sample | c_write;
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
