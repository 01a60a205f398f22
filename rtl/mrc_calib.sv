module mrc_calib (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        swap_request,
  input  logic        engine_enable,
  input  logic        automatic_weights,
  input  logic [16:0] calib_min_count,
  input  logic [7:0]  calib_scale,
  input  logic [7:0]  weight_scale,
  input  logic        busy_0,
  input  logic        busy_1,
  input  logic        busy_2,
  input  logic [63:0] idle_read_data_0,
  input  logic [63:0] idle_read_data_1,
  input  logic [63:0] idle_read_data_2,
  input  logic        config_table_write,
  input  logic [1:0]  config_table_reader,
  input  logic [1:0]  config_table_lane,
  input  logic [5:0]  config_table_bin,
  input  logic [2:0]  config_table_context,
  input  logic [7:0]  config_table_data,
  output logic        active_bank,
  output logic        swap_pending,
  output logic        engine_busy,
  output logic        idle_enable,
  output logic        idle_write_enable,
  output logic [7:0]  idle_address,
  output logic [63:0] idle_write_data_0,
  output logic [63:0] idle_write_data_1,
  output logic [63:0] idle_write_data_2,
  output logic        table_write_enable_0,
  output logic [3:0]  table_write_lanes_0,
  output logic [5:0]  table_write_bin_0,
  output logic [2:0]  table_write_context_0,
  output logic [7:0]  table_write_byte_0,
  output logic        table_write_enable_1,
  output logic [3:0]  table_write_lanes_1,
  output logic [5:0]  table_write_bin_1,
  output logic [2:0]  table_write_context_1,
  output logic [7:0]  table_write_byte_1,
  output logic        table_write_enable_2,
  output logic [3:0]  table_write_lanes_2,
  output logic [5:0]  table_write_bin_2,
  output logic [2:0]  table_write_context_2,
  output logic [7:0]  table_write_byte_2,
  output logic        weight_load,
  output logic [7:0]  weight_value_0,
  output logic [7:0]  weight_value_1,
  output logic [7:0]  weight_value_2
);

  // log2 in sixteenths is 16 x the leading-one position plus the four bits below it
  function automatic logic [4:0] leading_position(input logic [24:0] value);
    logic [24:0] above;
    logic [4:0]  position;
    above = value >> 1;
    above = above | (above >> 1);
    above = above | (above >> 2);
    above = above | (above >> 4);
    above = above | (above >> 8);
    above = above | (above >> 16);
    position = 5'd0;
    for (int i = 0; i < 25; i++) begin
      if (value[i] & !above[i]) begin
        position = position | 5'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [8:0] log_sixteenths(input logic [24:0] value, input logic [4:0] position);
    logic [28:0] padded;
    padded = {value, 4'b0000};
    return {position, padded[position +: 4]};
  endfunction

  logic [2:0] busy;

  assign busy = {busy_2, busy_1, busy_0};

  // bank select
  logic swap_now;

  assign swap_now = swap_pending & !(|busy) & !engine_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (swap_now) begin
        active_bank <= !active_bank;
      end
      swap_pending <= (swap_pending | swap_request) & !swap_now;
    end
  end

  // engine sequence: per word one read, then six steps (reader, parity), the first writing back
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_STEP,
    ENGINE_DRAIN,
    ENGINE_WEIGHT,
    ENGINE_FINISH
  } engine_state_t;

  engine_state_t engine_state;
  logic [7:0]    word_address;
  logic [1:0]    step_reader;
  logic          step_odd;
  logic          stall;
  logic          pipeline_empty;
  logic          issue;
  logic          issue_weight;

  assign issue = (engine_state == ENGINE_STEP) | (engine_state == ENGINE_WEIGHT);
  assign issue_weight = engine_state == ENGINE_WEIGHT;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_state <= ENGINE_IDLE;
      engine_busy <= 1'b0;
      word_address <= 8'd0;
      step_reader <= 2'd0;
      step_odd <= 1'b0;
    end else if (!stall) begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (swap_now & engine_enable) begin
            engine_state <= ENGINE_READ;
            engine_busy <= 1'b1;
            word_address <= 8'd0;
          end
        end
        ENGINE_READ: begin
          engine_state <= ENGINE_STEP;
          step_reader <= 2'd0;
          step_odd <= 1'b0;
        end
        ENGINE_STEP: begin
          step_odd <= !step_odd;
          if (step_odd) begin
            step_reader <= step_reader + 2'd1;
          end
          if (step_odd & (step_reader == 2'd2)) begin
            step_reader <= 2'd0;
            word_address <= word_address + 8'd1;
            if (word_address == 8'hFF) begin
              engine_state <= ENGINE_DRAIN;
            end else begin
              engine_state <= ENGINE_READ;
            end
          end
        end
        ENGINE_DRAIN: begin
          if (pipeline_empty & automatic_weights) begin
            engine_state <= ENGINE_WEIGHT;
          end else if (pipeline_empty) begin
            engine_state <= ENGINE_IDLE;
            engine_busy <= 1'b0;
          end
        end
        ENGINE_WEIGHT: begin
          step_reader <= step_reader + 2'd1;
          if (step_reader == 2'd2) begin
            step_reader <= 2'd0;
            engine_state <= ENGINE_FINISH;
          end
        end
        ENGINE_FINISH: begin
          if (pipeline_empty) begin
            engine_state <= ENGINE_IDLE;
            engine_busy <= 1'b0;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
          engine_busy <= 1'b0;
        end
      endcase
    end
  end

  // idle bank port; a repeat during a stall reads or writes the same data again
  logic write_back;

  assign write_back = (engine_state == ENGINE_STEP) & (step_reader == 2'd0) & !step_odd;
  assign idle_enable = (engine_state == ENGINE_READ) | write_back;
  assign idle_write_enable = write_back;
  assign idle_address = word_address;

  // write back halved, the read data holds through the write
  for (genvar k = 0; k < 4; k++) begin : g_halve
    assign idle_write_data_0[16*k +: 16] = {1'b0, idle_read_data_0[16*k + 1 +: 15]};
    assign idle_write_data_1[16*k +: 16] = {1'b0, idle_read_data_1[16*k + 1 +: 15]};
    assign idle_write_data_2[16*k +: 16] = {1'b0, idle_read_data_2[16*k + 1 +: 15]};
  end

  // stage 0: count pair of the step, or the reader totals for a weight
  logic [63:0] step_word;
  logic [31:0] step_pair;
  logic [15:0] agree_low [3];
  logic [15:0] disagree_low [3];
  logic [8:0]  agree_high [3];
  logic [8:0]  disagree_high [3];
  logic [2:0]  agree_carry;
  logic [2:0]  disagree_carry;

  always_comb begin
    case (step_reader)
      2'd1: step_word = idle_read_data_1;
      2'd2: step_word = idle_read_data_2;
      default: step_word = idle_read_data_0;
    endcase
  end

  assign step_pair = step_odd ? step_word[63:32] : step_word[31:0];

  logic        valid_0;
  logic        weight_0;
  logic [1:0]  reader_0;
  logic [8:0]  entry_0;
  logic [24:0] agree_0;
  logic [24:0] disagree_0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_0 <= 1'b0;
    end else if (!stall) begin
      valid_0 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      weight_0 <= issue_weight;
      reader_0 <= step_reader;
      entry_0 <= {word_address, step_odd};
      agree_0 <= issue_weight ? {agree_high[step_reader], agree_low[step_reader]} : {9'd0, step_pair[15:0]};
      disagree_0 <= issue_weight ? {disagree_high[step_reader], disagree_low[step_reader]} : {9'd0, step_pair[31:16]};
    end
  end

  // stage 1: totals before the halving, log operands, bin count
  logic        valid_1;
  logic        weight_1;
  logic [1:0]  reader_1;
  logic [8:0]  entry_1;
  logic [24:0] agree_1;
  logic [24:0] disagree_1;
  logic [16:0] count_1;

  // reader totals: a shared 16-bit adder, its carry goes into the reader's high part
  // one cycle later; the drain before the weights flushes the last carry
  logic [16:0] agree_sum;
  logic [16:0] disagree_sum;
  logic        accumulate;

  assign agree_sum = {1'b0, agree_low[reader_0]} + {1'b0, agree_0[15:0]};
  assign disagree_sum = {1'b0, disagree_low[reader_0]} + {1'b0, disagree_0[15:0]};
  assign accumulate = !stall & valid_0 & !weight_0;

  always_ff @(posedge clk) begin
    if ((engine_state == ENGINE_READ) & (word_address == 8'd0)) begin
      for (int r = 0; r < 3; r++) begin
        agree_low[r] <= 16'd0;
        disagree_low[r] <= 16'd0;
        agree_high[r] <= 9'd0;
        disagree_high[r] <= 9'd0;
        agree_carry[r] <= 1'b0;
        disagree_carry[r] <= 1'b0;
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        agree_high[r] <= agree_high[r] + {8'd0, agree_carry[r]};
        disagree_high[r] <= disagree_high[r] + {8'd0, disagree_carry[r]};
        agree_carry[r] <= accumulate & (reader_0 == 2'(r)) & agree_sum[16];
        disagree_carry[r] <= accumulate & (reader_0 == 2'(r)) & disagree_sum[16];
      end
      if (accumulate) begin
        agree_low[reader_0] <= agree_sum[15:0];
        disagree_low[reader_0] <= disagree_sum[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end else if (!stall) begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      weight_1 <= weight_0;
      reader_1 <= reader_0;
      entry_1 <= entry_0;
      agree_1 <= agree_0 + 25'd1;
      disagree_1 <= disagree_0 + 25'd1;
      count_1 <= {1'b0, agree_0[15:0]} + {1'b0, disagree_0[15:0]};
    end
  end

  // stage 2: leading ones, bins below the minimum count drop out
  logic        valid_2;
  logic        weight_2;
  logic [1:0]  reader_2;
  logic [8:0]  entry_2;
  logic [24:0] agree_2;
  logic [24:0] disagree_2;
  logic [4:0]  position_agree_2;
  logic [4:0]  position_disagree_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
    end else if (!stall) begin
      valid_2 <= valid_1 & (weight_1 | (count_1 >= calib_min_count));
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      weight_2 <= weight_1;
      reader_2 <= reader_1;
      entry_2 <= entry_1;
      agree_2 <= agree_1;
      disagree_2 <= disagree_1;
      position_agree_2 <= leading_position(agree_1);
      position_disagree_2 <= leading_position(disagree_1);
    end
  end

  // stage 3: log ratio and scale
  logic       valid_3;
  logic       weight_3;
  logic [1:0] reader_3;
  logic [8:0] entry_3;
  logic [9:0] ratio_3;
  logic [7:0] scale_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
    end else if (!stall) begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      weight_3 <= weight_2;
      reader_3 <= reader_2;
      entry_3 <= entry_2;
      ratio_3 <= {1'b0, log_sixteenths(agree_2, position_agree_2)} - {1'b0, log_sixteenths(disagree_2, position_disagree_2)};
      scale_3 <= weight_2 ? weight_scale : calib_scale;
    end
  end

  // stage 4: partial products of the scale nibbles
  logic               valid_4;
  logic               weight_4;
  logic        [1:0]  reader_4;
  logic        [8:0]  entry_4;
  logic signed [13:0] product_low_4;
  logic signed [13:0] product_high_4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_4 <= 1'b0;
    end else if (!stall) begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      weight_4 <= weight_3;
      reader_4 <= reader_3;
      entry_4 <= entry_3;
      product_low_4 <= $signed(ratio_3) * $signed({1'b0, scale_3[3:0]});
      product_high_4 <= $signed(ratio_3) * $signed({1'b0, scale_3[7:4]});
    end
  end

  // stage 5: (low + 16 high) >>> 4 equals high + (low >>> 4)
  logic               valid_5;
  logic               weight_5;
  logic        [1:0]  reader_5;
  logic        [8:0]  entry_5;
  logic signed [13:0] shifted_5;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_5 <= 1'b0;
    end else if (!stall) begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      weight_5 <= weight_4;
      reader_5 <= reader_4;
      entry_5 <= entry_4;
      shifted_5 <= product_high_4 + (product_low_4 >>> 4);
    end
  end

  // stage 6: saturate, sign of the bin
  logic       [7:0] table_value;
  logic       [7:0] weight_value;
  logic             valid_6;
  logic             weight_6;
  logic       [1:0] reader_6;
  logic       [8:0] entry_6;
  logic       [7:0] byte_6;

  always_comb begin
    if (shifted_5 > 14'sd127) begin
      table_value = 8'd127;
    end else if (shifted_5 < -14'sd127) begin
      table_value = 8'h81;
    end else begin
      table_value = shifted_5[7:0];
    end
    if (shifted_5 < 14'sd0) begin
      weight_value = 8'd0;
    end else if (shifted_5 > 14'sd255) begin
      weight_value = 8'd255;
    end else begin
      weight_value = shifted_5[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_6 <= 1'b0;
    end else if (!stall) begin
      valid_6 <= valid_5;
    end
  end

  // entry {context, bin}, bin bit 5 is the reader's sign
  always_ff @(posedge clk) begin
    if (!stall) begin
      weight_6 <= weight_5;
      reader_6 <= reader_5;
      entry_6 <= entry_5;
      if (weight_5) begin
        byte_6 <= weight_value;
      end else if (entry_5[5]) begin
        byte_6 <= 8'd0 - table_value;
      end else begin
        byte_6 <= table_value;
      end
    end
  end

  assign pipeline_empty = !(valid_0 | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6);

  // table write ports, a firmware write goes first and the engine retries
  logic [2:0] firmware_hit;
  logic [2:0] engine_hit;
  logic [3:0] firmware_lanes;

  assign firmware_lanes = 4'b0001 << config_table_lane;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      firmware_hit[r] = config_table_write & (config_table_reader == 2'(r));
      engine_hit[r] = valid_6 & !weight_6 & (reader_6 == 2'(r));
    end
  end

  assign stall = |(firmware_hit & engine_hit);

  logic [2:0]       write_enable;
  logic [2:0][3:0]  write_lanes;
  logic [2:0][5:0]  write_bin;
  logic [2:0][2:0]  write_context;
  logic [2:0][7:0]  write_byte;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= '0;
      write_lanes <= '0;
      write_bin <= '0;
      write_context <= '0;
      write_byte <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        write_enable[r] <= firmware_hit[r] | engine_hit[r];
        if (firmware_hit[r]) begin
          write_lanes[r] <= firmware_lanes;
          write_bin[r] <= config_table_bin;
          write_context[r] <= config_table_context;
          write_byte[r] <= config_table_data;
        end else if (engine_hit[r]) begin
          write_lanes[r] <= 4'b1111;
          write_bin[r] <= entry_6[5:0];
          write_context[r] <= entry_6[8:6];
          write_byte[r] <= byte_6;
        end
      end
    end
  end

  assign table_write_enable_0 = write_enable[0];
  assign table_write_lanes_0 = write_lanes[0];
  assign table_write_bin_0 = write_bin[0];
  assign table_write_context_0 = write_context[0];
  assign table_write_byte_0 = write_byte[0];
  assign table_write_enable_1 = write_enable[1];
  assign table_write_lanes_1 = write_lanes[1];
  assign table_write_bin_1 = write_bin[1];
  assign table_write_context_1 = write_context[1];
  assign table_write_byte_1 = write_byte[1];
  assign table_write_enable_2 = write_enable[2];
  assign table_write_lanes_2 = write_lanes[2];
  assign table_write_bin_2 = write_bin[2];
  assign table_write_context_2 = write_context[2];
  assign table_write_byte_2 = write_byte[2];

  // reader weights, loaded together after the third
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_load <= 1'b0;
      weight_value_0 <= 8'd0;
      weight_value_1 <= 8'd0;
      weight_value_2 <= 8'd0;
    end else begin
      weight_load <= valid_6 & weight_6 & (reader_6 == 2'd2);
      if (valid_6 & weight_6 & (reader_6 == 2'd0)) begin
        weight_value_0 <= byte_6;
      end
      if (valid_6 & weight_6 & (reader_6 == 2'd1)) begin
        weight_value_1 <= byte_6;
      end
      if (valid_6 & weight_6 & (reader_6 == 2'd2)) begin
        weight_value_2 <= byte_6;
      end
    end
  end

  // the engine and the banks move only between read-modify-writes
  assert property (@(posedge clk) disable iff (!reset_n) !(swap_now && engine_state != ENGINE_IDLE));

endmodule
