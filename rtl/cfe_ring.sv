// Ring node and ring registers

module cfe_ring #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_reset_n,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    output logic        cfg_request,
    output logic [16:0] cfg_bundle,
    input  logic        cfg_acknowledge,

    input  logic        snap_request,
    input  logic [31:0] snap_bundle,
    output logic        snap_acknowledge
);

    localparam logic [7:0] ADDRESS_ID        = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
    localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
    localparam logic [7:0] ADDRESS_STATUS    = 8'h03;
    localparam logic [7:0] ADDRESS_OFFSET    = 8'h04;
    localparam logic [7:0] ADDRESS_DROPS     = 8'h05;

    localparam logic [31:0] ID_VALUE = {24'hCFE000, 8'(LANES)};

    // Crossing synchronizers
    logic core_running;
    logic cfg_acknowledge_sync;
    logic snap_request_sync;

    cfe_sync #(
        .STAGES (2)
    ) u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reset_n),
        .q     (core_running)
    );

    cfe_sync #(
        .STAGES (3)
    ) u_cfg_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_acknowledge),
        .q     (cfg_acknowledge_sync)
    );

    cfe_sync #(
        .STAGES (3)
    ) u_snap_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snap_request),
        .q     (snap_request_sync)
    );

    // Packet position
    logic [2:0] position;
    logic       take_read;
    logic       take_write;
    logic       select_control;
    logic       select_threshold;
    logic       select_drops;

    logic [3:0] hop_count;
    logic       done_bit;
    logic       byte_header;
    logic       byte_address;
    logic       byte_data;
    logic       byte_last;
    logic       take;

    assign hop_count    = ring_in_data[3:0];
    assign done_bit     = ring_in_data[6];
    assign byte_header  = ring_in_frame && position == 3'd0;
    assign byte_address = ring_in_frame && position == 3'd1;
    assign byte_data    = ring_in_frame && position >= 3'd2 && position <= 3'd5;
    assign byte_last    = ring_in_frame && position == 3'd5;
    assign take         = !done_bit && hop_count == 4'd0;

    // Count bytes from the frame's rise, saturating past byte 5
    // Keep counting through a ring reset, without a reset of its own, so that a frame that rose during the reset is passed on and not taken for a packet start
    always_ff @(posedge clk) begin
        if (!ring_in_frame) begin
            position <= 3'd0;
        end else if (position != 3'd6) begin
            position <= position + 3'd1;
        end
    end

    // Header and address decode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_read        <= 1'b0;
            take_write       <= 1'b0;
            select_control   <= 1'b0;
            select_threshold <= 1'b0;
            select_drops     <= 1'b0;
        end else begin
            if (byte_header) begin
                take_read  <= take && ring_in_data[7];
                take_write <= take && !ring_in_data[7];
            end
            if (byte_address) begin
                select_control   <= take_write && ring_in_data == ADDRESS_CONTROL;
                select_threshold <= take_write && ring_in_data == ADDRESS_THRESHOLD;
                select_drops     <= take_write && ring_in_data == ADDRESS_DROPS;
            end
        end
    end

    // Registers
    logic        control_force_rounds;
    logic [15:0] threshold;
    logic [13:0] status_fields;
    logic        status_new;
    logic [17:0] offset;
    logic [15:0] drops;

    logic [7:0]  write_byte;
    logic        write_control;
    logic        write_threshold;
    logic        write_drops;
    logic        config_write;

    assign write_control   = byte_last && select_control;
    assign write_threshold = byte_last && select_threshold;
    assign write_drops     = byte_last && select_drops;
    assign config_write    = write_control || write_threshold;

    // Hold byte 4 for the threshold write at byte 5
    always_ff @(posedge clk) begin
        if (ring_in_frame && position == 3'd4) begin
            write_byte <= ring_in_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_force_rounds <= 1'b0;
            threshold            <= 16'h0800;
        end else begin
            if (write_control) begin
                control_force_rounds <= ring_in_data[0];
            end
            if (write_threshold) begin
                threshold <= {write_byte, ring_in_data};
            end
        end
    end

    // Read value, taken whole at the address byte
    logic [31:0] read_value;
    logic [31:0] read_word;
    logic        status_read;

    always_comb begin
        case (ring_in_data)
            ADDRESS_ID:        read_value = ID_VALUE;
            ADDRESS_CONTROL:   read_value = {31'd0, control_force_rounds};
            ADDRESS_THRESHOLD: read_value = {16'd0, threshold};
            ADDRESS_STATUS:    read_value = {16'd0, 1'b0, status_new, status_fields};
            ADDRESS_OFFSET:    read_value = {{14{offset[17]}}, offset};
            ADDRESS_DROPS:     read_value = {16'd0, drops};
            default:           read_value = 32'd0;
        endcase
    end

    assign status_read = byte_address && take_read && ring_in_data == ADDRESS_STATUS;

    always_ff @(posedge clk) begin
        if (byte_address) begin
            read_word <= read_value;
        end else begin
            read_word <= {read_word[23:0], 8'd0};
        end
    end

    // Output byte
    logic [7:0] header_out;
    logic [7:0] data_out;

    always_comb begin
        if (done_bit) begin
            header_out = ring_in_data;
        end else if (hop_count == 4'd0) begin
            header_out = ring_in_data | 8'h40;
        end else begin
            header_out = {ring_in_data[7:4], hop_count - 4'd1};
        end
    end

    always_comb begin
        if (byte_header) begin
            data_out = header_out;
        end else if (byte_data && take_read) begin
            data_out = read_word[31:24];
        end else begin
            data_out = ring_in_data;
        end
    end

    // Pass every byte on after one cycle, and change none while the node is in reset. The output
    // register has no reset, and its select is the synchronized reset, a ring_clk register, never the
    // reset pin.
    always_ff @(posedge clk) begin
        ring_out_data  <= rst_n ? data_out : ring_in_data;
        ring_out_frame <= ring_in_frame;
    end

    // Configuration sender
    logic cfg_pending;
    logic cfg_send;

    // Send only while the core runs, so that the held bundle never changes without a request toggle
    assign cfg_send = core_running && cfg_pending && cfg_request == cfg_acknowledge_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pending <= 1'b1;
            cfg_request <= 1'b0;
        end else if (!core_running) begin
            cfg_pending <= 1'b1;
            cfg_request <= 1'b0;
        end else begin
            cfg_pending <= config_write || (cfg_pending && !cfg_send);
            if (cfg_send) begin
                cfg_request <= !cfg_request;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_send) begin
            cfg_bundle <= {control_force_rounds, threshold};
        end
    end

    // Snapshot receiver
    logic snap_load;
    logic drops_count;

    assign snap_load   = core_running && snap_request_sync != snap_acknowledge;
    assign drops_count = snap_load && status_new && !status_read && drops != 16'hFFFF;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_acknowledge <= 1'b0;
        end else if (!core_running) begin
            snap_acknowledge <= 1'b0;
        end else if (snap_load) begin
            snap_acknowledge <= snap_request_sync;
        end
    end

    // A STATUS read in the load cycle has taken the old values, so NEW stays set and no drop is counted.
    // A DROPS write in the load cycle wins, and the count of that load is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_fields <= 14'd0;
            offset        <= 18'd0;
            status_new    <= 1'b0;
            drops         <= 16'd0;
        end else begin
            if (snap_load) begin
                status_fields <= snap_bundle[13:0];
                offset        <= snap_bundle[31:14];
            end
            status_new <= snap_load || (status_new && !status_read);
            if (write_drops) begin
                drops <= 16'd0;
            end else if (drops_count) begin
                drops <= drops + 16'd1;
            end
        end
    end

endmodule
