module mrc_align #(
  parameter int READER = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] beat_data,
  input  logic        beat_llr,
  input  logic        beat_cfg,
  input  logic [31:0] bypass_data_1,
  input  logic        bypass_llr_1,
  input  logic        bypass_cfg_1,
  input  logic [31:0] bypass_data_2,
  input  logic        bypass_llr_2,
  input  logic        bypass_cfg_2,
  input  logic [9:0]  zone_offset,
  input  logic        zone_write,
  input  logic [7:0]  step,
  input  logic        step_valid,
  input  logic        center_word_llr,
  output logic [31:0] funnel_llr,
  output logic [2:0]  funnel_signs,
  output logic        word_llr,
  output logic        word_cfg,
  output logic [9:0]  delay,
  output logic [15:0] clamps
);

  localparam bit CENTER = READER == 1;
  localparam logic [9:0] DELAY_LIMIT = 10'd1012;

  typedef enum logic [2:0] {
    SOURCE_ZERO,
    SOURCE_INPUT,
    SOURCE_BYPASS_1,
    SOURCE_BYPASS_2,
    SOURCE_READ,
    SOURCE_KEEP
  } source_t;

  localparam logic [1:0] SLOT_BUFFER = 2'd0;
  localparam logic [1:0] SLOT_INPUT = 2'd1;
  localparam logic [1:0] SLOT_BYPASS_1 = 2'd2;
  localparam logic [1:0] SLOT_BYPASS_2 = 2'd3;

  // beats as stored
  // Readers 0 and 2 keep LLR beats only, so any other beat becomes an erasure. The center also keeps the
  // packet's bits [63:32], which carry address, tag and opcode to the response slot.
  logic        input_kept;
  logic        bypass_kept_1;
  logic        bypass_kept_2;
  logic [31:0] input_beat;
  logic [31:0] bypass_beat_1;
  logic [31:0] bypass_beat_2;

  assign input_kept = CENTER ? beat_llr | beat_cfg : beat_llr;
  assign bypass_kept_1 = CENTER ? bypass_llr_1 | bypass_cfg_1 : bypass_llr_1;
  assign bypass_kept_2 = CENTER ? bypass_llr_2 | bypass_cfg_2 : bypass_llr_2;
  assign input_beat = input_kept ? beat_data : 32'd0;
  assign bypass_beat_1 = bypass_kept_1 ? bypass_data_1 : 32'd0;
  assign bypass_beat_2 = bypass_kept_2 ? bypass_data_2 : 32'd0;

  // delay and clamp
  // A step is registered, its clamped result is registered in the next cycle, and only then does the step
  // wait for a word that is not an LLR word. The delay itself holds the correction, so a clamp also limits
  // the correction and tracking can leave either end at once.
  logic             step_loaded;
  logic             step_pending;
  logic [7:0]       step_held;
  logic             step_apply;
  logic [11:0]      step_sum;
  logic [9:0]       step_result;
  logic             step_over;
  logic [9:0]       step_target;
  logic             step_clamp;
  logic [9:0]       zone_request;
  logic             zone_clamp;
  logic [9:0]       zone_delay;
  logic [9:0]       delay_next;
  logic             clamp_event;
  logic [7:0]       delay_beats;
  logic [1:0]       delay_phase;
  logic             delay_far;
  logic             delay_past;
  logic [2:0][1:0]  delay_class;
  logic [2:0][1:0]  class_next;

  assign step_sum = {2'b00, delay} + {{4{step_held[7]}}, step_held};
  assign step_over = !step_sum[11] && step_sum[10:0] > {1'b0, DELAY_LIMIT};
  assign step_result = step_sum[11] ? 10'd0 : step_over ? DELAY_LIMIT : step_sum[9:0];
  assign step_apply = !CENTER && step_pending && !center_word_llr && !zone_write;
  assign zone_request = CENTER ? {zone_offset[9:2], 2'b00} : zone_offset;
  assign zone_clamp = zone_request > DELAY_LIMIT;
  assign zone_delay = zone_clamp ? DELAY_LIMIT : zone_request;

  always_comb begin
    delay_next = delay;
    clamp_event = 1'b0;
    if (zone_write) begin
      delay_next = zone_delay;
      clamp_event = zone_clamp;
    end else if (step_apply) begin
      delay_next = step_target;
      clamp_event = step_clamp;
    end
  end

  // slots up to one beat old come from the ingress registers
  always_comb begin
    if (delay == 10'd0) begin
      class_next = {SLOT_INPUT, SLOT_BYPASS_1, SLOT_BYPASS_2};
    end else if (delay <= 10'd4) begin
      class_next = {SLOT_BYPASS_1, SLOT_BYPASS_2, SLOT_BUFFER};
    end else if (delay <= 10'd8) begin
      class_next = {SLOT_BYPASS_2, SLOT_BUFFER, SLOT_BUFFER};
    end else begin
      class_next = {SLOT_BUFFER, SLOT_BUFFER, SLOT_BUFFER};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay <= 10'd0;
      delay_beats <= 8'd0;
      delay_phase <= 2'd0;
      delay_far <= 1'b0;
      delay_past <= 1'b0;
      delay_class <= {SLOT_INPUT, SLOT_BYPASS_1, SLOT_BYPASS_2};
      step_loaded <= 1'b0;
      step_pending <= 1'b0;
      clamps <= 16'd0;
    end else begin
      delay <= delay_next;
      delay_beats <= delay[9:2] + {7'd0, |delay[1:0]};
      delay_phase <= 2'd0 - delay[1:0];
      delay_far <= delay > 10'd8;
      delay_past <= delay > 10'd4;
      delay_class <= class_next;
      step_loaded <= !CENTER && step_valid && !zone_write;
      step_pending <= !zone_write && !step_valid && (step_loaded || step_pending && !step_apply);
      if (clamp_event && clamps != 16'hFFFF) begin
        clamps <= clamps + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && !CENTER) begin
      step_held <= step;
    end
    step_target <= step_result;
    step_clamp <= step_sum[11] || step_over;
  end

  // read plan, one cycle ahead of stage 1
  // The word of cycle w takes beats c - 1, c and c + 1 with c = w - ceil(D / 4). Beats from w - 1 on come
  // from the ingress registers, older ones from the buffer. The delay is split into beats and phase one
  // cycle after it changes and the plan is registered one cycle ahead of stage 1, so stage 1 only
  // compares word numbers. A new delay therefore governs the buffer read at the third edge after its update.
  logic [7:0]      pointer;
  logic [7:0]      pointer_next;
  logic [7:0]      middle_next;
  logic [6:0]      recent_next;
  logic [2:0][7:0] entry_next;
  logic [6:0]      newest_next;
  logic [2:0][6:0] plan_word;
  logic [2:0]      plan_half;
  logic [2:0][1:0] plan_class;
  logic [6:0]      plan_newest;
  logic [6:0]      plan_refill;
  logic [6:0]      plan_newest_above;
  logic [6:0]      plan_refill_above;
  logic [6:0]      refill_next;
  logic [1:0]      plan_phase;
  logic [2:0]      plan_in_newest;
  logic [2:0]      plan_in_refill;

  assign pointer_next = pointer + 8'd1;
  assign middle_next = pointer_next - delay_beats;
  assign recent_next = pointer_next[7:1] - 7'd1;
  assign entry_next[0] = middle_next - 8'd1;
  assign entry_next[1] = middle_next;
  assign entry_next[2] = middle_next + 8'd1;
  assign newest_next = delay_far ? entry_next[2][7:1] : recent_next;
  assign refill_next = delay_past ? middle_next[7:1] : recent_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 8'd0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // the slots in the newest and in the refill word follow from the parity of beat c
  always_ff @(posedge clk) begin
    plan_word <= {entry_next[2][7:1], entry_next[1][7:1], entry_next[0][7:1]};
    plan_half <= {entry_next[2][0], entry_next[1][0], entry_next[0][0]};
    plan_class <= delay_class;
    plan_newest <= newest_next;
    plan_refill <= refill_next;
    plan_newest_above <= newest_next + 7'd1;
    plan_refill_above <= refill_next + 7'd1;
    plan_phase <= delay_phase;
    plan_in_newest <= delay_far ? {1'b1, !middle_next[0], 1'b0} : {1'b0, 1'b1, !delay_past || middle_next[0]};
    plan_in_refill <= delay_past ? {!middle_next[0], 1'b1, middle_next[0]} : 3'b001;
  end

  // stage 1: buffer write and read
  // The window spans two buffer words. The word read last cycle is kept and only the newer one is read.
  // After a jump of the delay the kept word is of no use: the read then fetches the word of beat c, beats
  // found in neither word read as zeros for this one word, and the window is complete from the next word on.
  logic [6:0]    read_word;
  logic          advance;
  logic          hold;
  logic [6:0]    last_word;
  logic [6:0]    last_above;
  logic [6:0]    keep_above;
  logic [6:0]    keep_word;
  logic [6:0]    keep_word_next;
  logic [63:0]   keep_data;
  logic [63:0]   read_data;
  source_t [2:0] slot_source_next;
  source_t [2:0] slot_source;
  logic [2:0]    slot_half;
  logic [1:0]    window_phase;

  assign advance = last_above == plan_newest;
  assign hold = last_word == plan_newest && keep_above == plan_newest;
  assign read_word = advance || hold ? plan_newest : plan_refill;
  assign keep_word_next = hold ? keep_word : last_word;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic in_read;
    logic in_keep;

    assign in_read = advance || hold ? plan_in_newest[s] : plan_in_refill[s];
    assign in_keep = hold ? plan_word[s] == keep_word : plan_word[s] == last_word;

    always_comb begin
      case (plan_class[s])
        SLOT_INPUT: slot_source_next[s] = SOURCE_INPUT;
        SLOT_BYPASS_1: slot_source_next[s] = SOURCE_BYPASS_1;
        SLOT_BYPASS_2: slot_source_next[s] = SOURCE_BYPASS_2;
        default: slot_source_next[s] = in_read ? SOURCE_READ : in_keep ? SOURCE_KEEP : SOURCE_ZERO;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_word <= 7'd0;
      last_above <= 7'd1;
      keep_word <= 7'd0;
      keep_above <= 7'd1;
    end else begin
      last_word <= read_word;
      last_above <= advance || hold ? plan_newest_above : plan_refill_above;
      keep_word <= keep_word_next;
      keep_above <= hold ? keep_above : last_above;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      keep_data <= read_data;
    end
    slot_source <= slot_source_next;
    slot_half <= plan_half;
    window_phase <= plan_phase;
  end

  // A read of the word being written would return the old beat. The plan never reads it, because the
  // newest beat taken from the buffer is two beats behind the write and the oldest 254 beats behind it.
  read_not_written: assert property (@(posedge clk) disable iff (!reset_n) read_word != pointer[7:1]);

  mrc_ram_1r1w_128x64 u_buffer (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (1'b1),
    .write_address (pointer[7:1]),
    .write_data    ({input_beat, input_beat}),
    .write_mask    ({{32{pointer[0]}}, {32{!pointer[0]}}})
  );

  // stage 2: funnel
  logic [2:0][31:0] slot_beat;
  logic [95:0]      window;
  logic [11:0]      window_signs;
  logic [2:0]       slot_llr;
  logic             middle_cfg;
  logic [6:0]       llr_low;
  logic [3:0]       sign_high;
  logic [11:0]      lane_llr;
  logic [11:0]      kept_signs;
  logic [3:0]       sign_low;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      case (slot_source[s])
        SOURCE_INPUT: slot_beat[s] = input_beat;
        SOURCE_BYPASS_1: slot_beat[s] = bypass_beat_1;
        SOURCE_BYPASS_2: slot_beat[s] = bypass_beat_2;
        SOURCE_READ: slot_beat[s] = slot_half[s] ? read_data[63:32] : read_data[31:0];
        SOURCE_KEEP: slot_beat[s] = slot_half[s] ? keep_data[63:32] : keep_data[31:0];
        default: slot_beat[s] = 32'd0;
      endcase
    end
  end

  assign window = slot_beat;

  for (genvar j = 0; j < 12; j++) begin : g_sign
    assign window_signs[j] = window[8*j+7];
    assign lane_llr[j] = slot_llr[j/4];
  end

  // a center sign on a beat that is not an LLR beat counts as 0
  assign kept_signs = CENTER ? window_signs & lane_llr : window_signs;
  assign sign_low = 4'd2 + {2'd0, window_phase};
  assign sign_high = 4'd8 + {2'd0, window_phase};
  assign llr_low = 7'd32 + {2'd0, window_phase, 3'd0};

  always_ff @(posedge clk) begin
    funnel_llr <= window[llr_low +: 32];
    funnel_signs <= {kept_signs[sign_high], kept_signs[sign_low+4'd1], kept_signs[sign_low]};
  end

  // flag store of the center
  // The store is read over stages 1 and 2 (row of 16 entries, then entry), when every beat that a buffer
  // slot needs is already in it.
  if (CENTER) begin : g_flags
    logic [1:0]       flag_store [256];
    logic [2:0][7:0]  plan_address;
    logic [2:0][15:0] row_llr_next;
    logic [15:0]      row_cfg_next;
    logic [2:0][15:0] row_llr;
    logic [15:0]      row_cfg;
    logic [2:0][3:0]  row_entry;
    logic [2:0]       store_llr;
    logic             store_cfg;

    for (genvar s = 0; s < 3; s++) begin : g_row
      for (genvar e = 0; e < 16; e++) begin : g_entry
        assign row_llr_next[s][e] = flag_store[{plan_address[s][7:4], 4'(e)}][1];
      end
    end

    for (genvar e = 0; e < 16; e++) begin : g_row_cfg
      assign row_cfg_next[e] = flag_store[{plan_address[1][7:4], 4'(e)}][0];
    end

    always_ff @(posedge clk) begin
      flag_store[pointer] <= {beat_llr, beat_cfg};
      plan_address <= entry_next;
      row_llr <= row_llr_next;
      row_cfg <= row_cfg_next;
      row_entry <= {plan_address[2][3:0], plan_address[1][3:0], plan_address[0][3:0]};
    end

    assign store_llr = {row_llr[2][row_entry[2]], row_llr[1][row_entry[1]], row_llr[0][row_entry[0]]};
    assign store_cfg = row_cfg[row_entry[1]];

    for (genvar s = 0; s < 3; s++) begin : g_slot_flags
      always_comb begin
        case (slot_source[s])
          SOURCE_INPUT: slot_llr[s] = beat_llr;
          SOURCE_BYPASS_1: slot_llr[s] = bypass_llr_1;
          SOURCE_BYPASS_2: slot_llr[s] = bypass_llr_2;
          default: slot_llr[s] = store_llr[s];
        endcase
      end
    end

    always_comb begin
      case (slot_source[1])
        SOURCE_BYPASS_1: middle_cfg = bypass_cfg_1;
        SOURCE_BYPASS_2: middle_cfg = bypass_cfg_2;
        default: middle_cfg = store_cfg;
      endcase
    end
  end else begin : g_no_flags
    assign slot_llr = 3'b111;
    assign middle_cfg = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_llr <= 1'b0;
      word_cfg <= 1'b0;
    end else begin
      word_llr <= CENTER && slot_llr[1];
      word_cfg <= CENTER && middle_cfg;
    end
  end

endmodule
