module mrc_cfg (
    input  logic        clk,
    input  logic        reset_n,

    // reserved packet bits and the write tag are not decoded
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0] beat_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        beat_llr,
    input  logic        beat_cfg,

    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] funnel_llr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        word_cfg,
    input  logic        llr_valid,

    output logic        response_valid,
    output logic [31:0] response_data,
    output logic [7:0]  response_tag,

    output logic        accept,
    output logic        init_active,
    output logic [7:0]  init_address,
    output logic        init_done,

    output logic        arm,
    output logic        disarm,
    output logic        tracking_enable,
    output logic        engine_enable,
    output logic        automatic_weights,

    output logic [9:0]  zone_offset_0,
    output logic [9:0]  zone_offset_1,
    output logic [9:0]  zone_offset_2,
    output logic        zone_write_0,
    output logic        zone_write_1,
    output logic        zone_write_2,
    output logic [10:0] track_threshold,

    output logic [7:0]  weight_0,
    output logic [7:0]  weight_1,
    output logic [7:0]  weight_2,
    input  logic        weight_load,
    input  logic [7:0]  weight_value_0,
    input  logic [7:0]  weight_value_1,
    input  logic [7:0]  weight_value_2,
    output logic [16:0] calib_min_count,
    output logic [7:0]  calib_scale,
    output logic [7:0]  weight_scale,

    output logic        swap_request,
    output logic        config_table_write,
    output logic [1:0]  config_table_reader,
    output logic [1:0]  config_table_lane,
    output logic [5:0]  config_table_bin,
    output logic [2:0]  config_table_context,
    output logic [7:0]  config_table_data,

    output logic        synth_write,
    output logic [10:0] synth_write_data,
    input  logic [5:0]  fb_div,
    input  logic [2:0]  cp_trim,

    input  logic        lock_sync,
    input  logic        armed,
    input  logic        engine_busy,
    input  logic        active_bank,
    input  logic        swap_pending,
    input  logic [9:0]  delay_0,
    input  logic [9:0]  delay_1,
    input  logic [9:0]  delay_2,
    input  logic [31:0] peak_0,
    input  logic [31:0] peak_2,
    input  logic [15:0] protocol_errors,
    input  logic [15:0] clamps_0,
    input  logic [15:0] clamps_1,
    input  logic [15:0] clamps_2,
    input  logic [15:0] history_drops,
    input  logic [15:0] return_misses,
    input  logic [15:0] history_discards,
    input  logic [15:0] halvings_0,
    input  logic [15:0] halvings_1,
    input  logic [15:0] halvings_2,
    input  logic [15:0] word_count,
    input  logic [15:0] return_count
);

    localparam logic [31:0] BLOCK_ID = 32'h4D524301;

    // packet fields at arrival
    logic [16:0] packet_data;
    logic [15:0] packet_address;
    logic [1:0]  packet_opcode;
    logic        packet_write;
    logic        packet_reserved;

    assign packet_data = beat_data[16:0];
    assign packet_address = beat_data[47:32];
    assign packet_opcode = beat_data[57:56];
    assign packet_write = beat_cfg && packet_opcode == 2'd1;
    assign packet_reserved = beat_cfg && packet_opcode == 2'd3;

    // write decode
    logic write_control;
    logic write_swap;
    logic write_zone_0;
    logic write_zone_1;
    logic write_zone_2;
    logic write_threshold;
    logic write_weight_0;
    logic write_weight_1;
    logic write_weight_2;
    logic write_min_count;
    logic write_calib_scale;
    logic write_weight_scale;
    logic write_table;

    assign write_control = packet_write && packet_address == 16'h0001;
    assign write_swap = packet_write && packet_address == 16'h0003;
    assign write_zone_0 = packet_write && packet_address == 16'h0010;
    assign write_zone_1 = packet_write && packet_address == 16'h0011;
    assign write_zone_2 = packet_write && packet_address == 16'h0012;
    assign write_threshold = packet_write && packet_address == 16'h0018;
    assign write_weight_0 = packet_write && packet_address == 16'h0020;
    assign write_weight_1 = packet_write && packet_address == 16'h0021;
    assign write_weight_2 = packet_write && packet_address == 16'h0022;
    assign write_min_count = packet_write && packet_address == 16'h0028;
    assign write_calib_scale = packet_write && packet_address == 16'h0029;
    assign write_weight_scale = packet_write && packet_address == 16'h002A;
    assign write_table = packet_write && packet_address[15:13] == 3'b100 && packet_address[12:11] != 2'b11;

    // the synthesizer control takes the write at edge 1 and gates it itself
    assign synth_write = packet_write && packet_address == 16'h0040;
    assign synth_write_data = packet_data[10:0];

    // initialization sweep
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            init_active <= 1'b1;
            init_address <= 8'd0;
            init_done <= 1'b0;
            accept <= 1'b0;
        end else begin
            init_done <= init_active && init_address == 8'hFF;
            if (init_active) begin
                init_address <= init_address + 8'd1;
                if (init_address == 8'hFF) begin
                    init_active <= 1'b0;
                    accept <= 1'b1;
                end
            end
        end
    end

    // llr words between the pins
    logic [8:0] words_in_flight;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            words_in_flight <= 9'd0;
        end else begin
            case ({beat_llr, llr_valid})
                2'b10: words_in_flight <= words_in_flight + 9'd1;
                2'b01: words_in_flight <= words_in_flight - 9'd1;
                default: words_in_flight <= words_in_flight;
            endcase
        end
    end

    // control and arming
    logic        armed_state;
    logic [15:0] arm_refused;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            armed_state <= 1'b0;
            arm <= 1'b0;
            disarm <= 1'b0;
            arm_refused <= 16'd0;
            tracking_enable <= 1'b0;
            engine_enable <= 1'b0;
            automatic_weights <= 1'b0;
        end else begin
            arm <= 1'b0;
            disarm <= 1'b0;
            if (write_control) begin
                tracking_enable <= packet_data[1];
                engine_enable <= packet_data[2];
                automatic_weights <= packet_data[3];
                if (!packet_data[0]) begin
                    armed_state <= 1'b0;
                    disarm <= 1'b1;
                end else if (!armed_state) begin
                    if (words_in_flight == 9'd0) begin
                        armed_state <= 1'b1;
                        arm <= 1'b1;
                    end else if (arm_refused != 16'hFFFF) begin
                        arm_refused <= arm_refused + 16'd1;
                    end
                end
            end
        end
    end

    // reserved opcodes, added to the ingress count when read
    logic [15:0] reserved_opcodes;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reserved_opcodes <= 16'd0;
        end else if (packet_reserved && reserved_opcodes != 16'hFFFF) begin
            reserved_opcodes <= reserved_opcodes + 16'd1;
        end
    end

    // zone offsets
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            zone_offset_0 <= 10'd0;
            zone_offset_1 <= 10'd0;
            zone_offset_2 <= 10'd0;
            zone_write_0 <= 1'b0;
            zone_write_1 <= 1'b0;
            zone_write_2 <= 1'b0;
        end else begin
            zone_write_0 <= write_zone_0;
            zone_write_1 <= write_zone_1;
            zone_write_2 <= write_zone_2;
            if (write_zone_0) begin
                zone_offset_0 <= packet_data[9:0];
            end
            if (write_zone_1) begin
                zone_offset_1 <= {packet_data[9:2], 2'b00};
            end
            if (write_zone_2) begin
                zone_offset_2 <= packet_data[9:0];
            end
        end
    end

    // tracking and calibration settings
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            track_threshold <= 11'd640;
            calib_min_count <= 17'd64;
            calib_scale <= 8'd16;
            weight_scale <= 8'd16;
        end else begin
            if (write_threshold) begin
                track_threshold <= packet_data[10:0];
            end
            if (write_min_count) begin
                calib_min_count <= packet_data[16:0];
            end
            if (write_calib_scale) begin
                calib_scale <= packet_data[7:0];
            end
            if (write_weight_scale) begin
                weight_scale <= packet_data[7:0];
            end
        end
    end

    // reader weights, the engine load wins over a firmware write in the same cycle
    logic engine_weights;

    assign engine_weights = weight_load && automatic_weights;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            weight_0 <= 8'd64;
            weight_1 <= 8'd64;
            weight_2 <= 8'd64;
        end else if (engine_weights) begin
            weight_0 <= weight_value_0;
            weight_1 <= weight_value_1;
            weight_2 <= weight_value_2;
        end else begin
            if (write_weight_0) begin
                weight_0 <= packet_data[7:0];
            end
            if (write_weight_1) begin
                weight_1 <= packet_data[7:0];
            end
            if (write_weight_2) begin
                weight_2 <= packet_data[7:0];
            end
        end
    end

    // swap and table write requests
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            swap_request <= 1'b0;
            config_table_write <= 1'b0;
        end else begin
            swap_request <= write_swap;
            config_table_write <= write_table;
        end
    end

    always_ff @(posedge clk) begin
        if (write_table) begin
            config_table_reader <= packet_address[12:11];
            config_table_lane <= packet_address[10:9];
            config_table_bin <= packet_address[8:3];
            config_table_context <= packet_address[2:0];
            config_table_data <= packet_data[7:0];
        end
    end

    // stage 3: slot decode
    logic [15:0] slot_address;
    logic [7:0]  slot_tag;
    logic [1:0]  slot_opcode;
    logic        response_due;
    logic        response_valid_3;
    logic        read_mapped_3;
    logic [6:0]  read_address_3;
    logic [7:0]  response_tag_3;

    assign slot_address = funnel_llr[15:0];
    assign slot_tag = funnel_llr[23:16];
    assign slot_opcode = funnel_llr[25:24];
    assign response_due = accept && word_cfg && (slot_opcode == 2'd1 || slot_opcode == 2'd2);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            response_valid_3 <= 1'b0;
            read_mapped_3 <= 1'b0;
        end else begin
            response_valid_3 <= response_due;
            read_mapped_3 <= response_due && slot_address[15:7] == 9'd0;
        end
    end

    always_ff @(posedge clk) begin
        read_address_3 <= slot_address[6:0];
        response_tag_3 <= response_due ? slot_tag : 8'd0;
    end

    // stage 4: register read, the values that hold after edge 3
    logic [31:0] read_value;
    logic        sum_select;
    logic [15:0] sum_operand_a;
    logic [15:0] sum_operand_b;
    logic [15:0] sum_operand_c;

    always_comb begin
        read_value = 32'd0;
        sum_select = 1'b0;
        sum_operand_a = 16'd0;
        sum_operand_b = 16'd0;
        sum_operand_c = 16'd0;
        if (read_mapped_3) begin
            case (read_address_3)
                7'h00: read_value = BLOCK_ID;
                7'h01: read_value = {28'd0, automatic_weights, engine_enable, tracking_enable, armed_state};
                7'h02: read_value = {27'd0, swap_pending, active_bank, engine_busy, armed, lock_sync};
                7'h10: read_value = {22'd0, zone_offset_0};
                7'h11: read_value = {22'd0, zone_offset_1};
                7'h12: read_value = {22'd0, zone_offset_2};
                7'h14: read_value = {22'd0, delay_0};
                7'h15: read_value = {22'd0, delay_1};
                7'h16: read_value = {22'd0, delay_2};
                7'h18: read_value = {21'd0, track_threshold};
                7'h19: read_value = peak_0;
                7'h1A: read_value = peak_2;
                7'h20: read_value = {24'd0, weight_0};
                7'h21: read_value = {24'd0, weight_1};
                7'h22: read_value = {24'd0, weight_2};
                7'h28: read_value = {15'd0, calib_min_count};
                7'h29: read_value = {24'd0, calib_scale};
                7'h2A: read_value = {24'd0, weight_scale};
                7'h30: begin
                    sum_select = 1'b1;
                    sum_operand_a = protocol_errors;
                    sum_operand_b = reserved_opcodes;
                end
                7'h31: begin
                    sum_select = 1'b1;
                    sum_operand_a = clamps_0;
                    sum_operand_b = clamps_1;
                    sum_operand_c = clamps_2;
                end
                7'h32: read_value = {16'd0, history_drops};
                7'h33: read_value = {16'd0, return_misses};
                7'h34: read_value = {16'd0, history_discards};
                7'h35: read_value = {16'd0, arm_refused};
                7'h36: begin
                    sum_select = 1'b1;
                    sum_operand_a = halvings_0;
                    sum_operand_b = halvings_1;
                    sum_operand_c = halvings_2;
                end
                7'h37: read_value = {16'd0, word_count};
                7'h38: read_value = {16'd0, return_count};
                7'h40: read_value = {21'd0, cp_trim, 2'b00, fb_div};
                default: read_value = 32'd0;
            endcase
        end
    end

    logic        response_valid_4;
    logic [7:0]  response_tag_4;
    logic [31:0] read_value_4;
    logic        sum_select_4;
    logic [15:0] sum_operand_a_4;
    logic [15:0] sum_operand_b_4;
    logic [15:0] sum_operand_c_4;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            response_valid_4 <= 1'b0;
        end else begin
            response_valid_4 <= response_valid_3;
        end
    end

    always_ff @(posedge clk) begin
        response_tag_4 <= response_tag_3;
        read_value_4 <= read_value;
        sum_select_4 <= sum_select;
        sum_operand_a_4 <= sum_operand_a;
        sum_operand_b_4 <= sum_operand_b;
        sum_operand_c_4 <= sum_operand_c;
    end

    // stage 5: saturating sum of counters kept in several units
    logic [17:0] sum_total;
    logic [15:0] sum_saturated;
    logic        response_valid_5;
    logic [7:0]  response_tag_5;
    logic [31:0] response_data_5;

    assign sum_total = {2'b00, sum_operand_a_4} + {2'b00, sum_operand_b_4} + {2'b00, sum_operand_c_4};
    assign sum_saturated = sum_total[17:16] != 2'b00 ? 16'hFFFF : sum_total[15:0];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            response_valid_5 <= 1'b0;
        end else begin
            response_valid_5 <= response_valid_4;
        end
    end

    always_ff @(posedge clk) begin
        response_tag_5 <= response_tag_4;
        response_data_5 <= sum_select_4 ? {16'd0, sum_saturated} : read_value_4;
    end

    // stage 6: response registers for the output register at edge 7
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= response_valid_5;
        end
    end

    always_ff @(posedge clk) begin
        response_tag <= response_tag_5;
        response_data <= response_data_5;
    end

    // zone offsets change only with the stream idle, so no word is lost or repeated
    word_count_never_negative: assert property (@(posedge clk) disable iff (!reset_n)
        !(words_in_flight == 9'd0 && llr_valid && !beat_llr));

endmodule
