package mrc_model_pkg;

  typedef struct packed {
    logic [95:0] det_data;
    logic        det_valid;
    logic        det_cfg;
    logic [3:0]  dec_bits;
    logic        dec_valid;
    logic        dec_good;
    logic        scan_mode;
  } pins_in_t;

  typedef struct packed {
    logic        valid;
    logic        resp;
    logic [7:0]  tag;
    logic [31:0] data;
  } pins_out_t;

  localparam logic [31:0] ID_VALUE = 32'h4D52_4301;
  localparam logic [10:0] SYNTH_RESET = 11'h42C;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_SWAP = 16'h0003;
  localparam logic [15:0] A_ZONE = 16'h0010;
  localparam logic [15:0] A_DELAY = 16'h0014;
  localparam logic [15:0] A_THRESHOLD = 16'h0018;
  localparam logic [15:0] A_PEAK_0 = 16'h0019;
  localparam logic [15:0] A_PEAK_2 = 16'h001A;
  localparam logic [15:0] A_WEIGHT = 16'h0020;
  localparam logic [15:0] A_MIN_COUNT = 16'h0028;
  localparam logic [15:0] A_CALIB_SCALE = 16'h0029;
  localparam logic [15:0] A_WEIGHT_SCALE = 16'h002A;
  localparam logic [15:0] A_PROTOCOL_ERRORS = 16'h0030;
  localparam logic [15:0] A_CLAMPS = 16'h0031;
  localparam logic [15:0] A_HISTORY_DROPS = 16'h0032;
  localparam logic [15:0] A_RETURN_MISSES = 16'h0033;
  localparam logic [15:0] A_HISTORY_DISCARDS = 16'h0034;
  localparam logic [15:0] A_ARM_REFUSED = 16'h0035;
  localparam logic [15:0] A_HALVINGS = 16'h0036;
  localparam logic [15:0] A_WORD_COUNT = 16'h0037;
  localparam logic [15:0] A_RETURN_COUNT = 16'h0038;
  localparam logic [15:0] A_SYNTH = 16'h0040;
  localparam logic [15:0] A_TABLE = 16'h8000;

  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

endpackage

module mrc_model
  import mrc_model_pkg::*;
#(
  parameter int LAGS = 64
) ();

  // timing slack where the specification leaves the exact cycle to the design
  localparam int SEARCH_CYCLES = 2 * LAGS + 32;
  localparam int CORR_DELAY = LAGS / 8 + 3;
  localparam int ENGINE_SURE_FROM = 16;
  localparam int ENGINE_SURE_TO = 250;
  localparam int ENGINE_SHORTEST = 270;
  localparam int CHANGE_SLACK = 6;
  localparam int DRAIN_CYCLES = 8;
  localparam int SEARCH_GUARD = 16;

  localparam int KIND_NONE = 0;
  localparam int KIND_LLR = 1;
  localparam int KIND_PACKET = 2;

  // events whose counting cycle is left to the design
  localparam int EV_PROTOCOL = 0;
  localparam int EV_DROPS = 1;
  localparam int EV_MISSES = 2;
  localparam int EV_DISCARDS = 3;
  localparam int EV_HALVINGS = 4;
  localparam int EV_WORDS = 5;
  localparam int EV_RETURNS = 6;
  localparam int EV_REFUSED = 7;
  localparam int EV_SWAP = 8;
  localparam int EV_COUNT = 9;

  localparam int ST_RESET = 0;
  localparam int ST_RUN = 1;
  localparam int ST_OFFLINE = 2;

  typedef struct packed {
    logic [11:0] number;
    logic [5:0]  bin_0;
    logic [5:0]  bin_1;
    logic [5:0]  bin_2;
    logic [2:0]  context_0;
    logic [2:0]  context_1;
    logic [2:0]  context_2;
    longint      pushed;
  } sample_t;

  typedef struct packed {
    longint      edge_index;
    pins_out_t   value;
    logic [31:0] mask;
    logic        tag_check;
    logic        zero_ok;
    logic        alt_ok;
    pins_out_t   alt;
    logic        any_ok;
    logic [15:0] choice_ok;
    logic [15:0][31:0] choices;
    logic        is_response;
    logic        is_word;
    logic [15:0] address;
    longint      snapshot;
  } slot_t;

  // run state
  int     state;
  longint now;
  longint accept_edge;
  longint reset_from;
  longint reset_at;
  bit     reset_pending;
  bit     reset_by_pin;
  longint drain_until;
  longint tolerant_from;
  longint tolerant_to;
  int     violations;
  longint debug_word = -1;
  bit     verbose = 1'b0;
  string  last_violation;

  // statistics
  longint checked_slots;
  longint checked_words;
  longint masked_words;
  longint checked_responses;
  longint masked_responses;
  longint llr_words_out;

  // registers
  logic [3:1]  control;
  bit          armed;
  logic [9:0]  zone [3];
  int          correction [3];
  int          delay [3];
  bit          delay_known [3];
  logic [10:0] track_threshold;
  logic [7:0]  peak_lag [3];
  logic [10:0] peak_count [3];
  logic [7:0]  weight [3];
  logic [16:0] calib_min;
  logic [7:0]  calib_scale;
  logic [7:0]  weight_scale;
  int          protocol_errors;
  int          clamps;
  int          history_drops;
  int          return_misses;
  int          history_discards;
  int          arm_refused;
  int          halvings;
  longint      word_count;
  longint      return_count;
  logic [10:0] synth_control;

  // memories
  logic [7:0]  table_entry [3][4][64][8];
  int          agree [3][2][8][64];
  int          disagree [3][2][8][64];
  bit          active_bank;
  sample_t     history [$];

  // beat and word history, indexed by edge
  logic [95:0] beat_data [1024];
  int          beat_kind [1024];
  int          word_kind [1024];
  int          word_delay [3][1024];
  bit          erasing;
  longint      erased_beat [3][2];
  bit          word_known [1024];
  longint      last_llr_beat;
  longint      last_packet_beat;
  longint      arm_edge;
  longint      arm_change_edge;
  longint      zone_tolerant_from;
  longint      zone_tolerant_to;
  pins_out_t   zone_response;

  // write pending for the next edge
  bit          write_pending;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [7:0]  write_tag;

  // output slots, indexed by edge
  slot_t       slots [16];

  // calibration engine
  bit     engine_running;
  longint engine_start;
  bit     engine_second;
  longint engine_second_edge;
  bit     engine_bank_shown;
  longint engine_entry_written [3][64][8];
  longint engine_update_id;
  longint words_checked_from;

  // correlator
  int     corr_hits [2][LAGS];
  int     corr_words;
  bit     corr_searching;
  longint corr_search_end;
  bit     corr_exact;
  int     words_since_window;
  bit     corr_pending [3];
  int     corr_step [3];
  longint corr_apply_word;
  longint corr_window_word;
  bit     corr_gap_seen;
  longint peak_unsure_until [3];
  bit     delay_staged;
  int     staged_delay [3];
  longint staged_word;
  longint last_zone_write;
  longint delay_unsure_until [3];
  longint clamps_unsure_until;

  // event log for reads of counters
  longint events [EV_COUNT][8];
  int     event_head [EV_COUNT];
  longint last_push_edge;

  function automatic void violation(string message);
    violations++;
    last_violation = message;
    $display("BENCH FAIL model: stimulus outside the checked envelope at edge %0d: %s", now, message);
  endfunction

  function automatic void log_event(int kind);
    events[kind][event_head[kind]] = now;
    event_head[kind] = (event_head[kind] + 1) % 8;
  endfunction

  function automatic bit event_near(int kind, longint snapshot, int back, int ahead);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      if (events[kind][i] >= snapshot - back && events[kind][i] <= snapshot + ahead)
        return 1;
    end
    return 0;
  endfunction

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // identity map and cleared banks
  function automatic void clear_memories();
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        /* verilator unroll_disable */
        for (int b = 0; b < 64; b++) begin
          /* verilator unroll_disable */
          for (int c = 0; c < 8; c++) begin
            table_entry[r][k][b][c] = {b[5:0], 2'b10};
          end
        end
      end
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < 2; s++) begin
        /* verilator unroll_disable */
        for (int c = 0; c < 8; c++) begin
          /* verilator unroll_disable */
          for (int b = 0; b < 64; b++) begin
            agree[r][s][c][b] = 0;
            disagree[r][s][c][b] = 0;
          end
        end
      end
    end
  endfunction

  function automatic void clear_state(bit by_pin);
    control = '0;
    armed = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++) begin
      zone[r] = '0;
      correction[r] = 0;
      delay[r] = 0;
      delay_known[r] = 1;
      peak_lag[r] = '0;
      peak_count[r] = '0;
      weight[r] = 8'd64;
      corr_pending[r] = 0;
      corr_step[r] = 0;
      peak_unsure_until[r] = -1;
      delay_unsure_until[r] = -1;
    end
    track_threshold = 11'd640;
    calib_min = 17'd64;
    calib_scale = 8'd16;
    weight_scale = 8'd16;
    protocol_errors = 0;
    clamps = 0;
    history_drops = 0;
    return_misses = 0;
    history_discards = 0;
    arm_refused = 0;
    halvings = 0;
    word_count = 0;
    return_count = 0;
    if (by_pin)
      synth_control = SYNTH_RESET;
    clear_memories();
    active_bank = 0;
    history.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 1024; i++) begin
      beat_data[i] = '0;
      beat_kind[i] = KIND_NONE;
      word_kind[i] = KIND_NONE;
      word_known[i] = 1;
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++)
        word_delay[r][i] = 0;
    end
    last_llr_beat = -1000000;
    last_packet_beat = -1000000;
    arm_edge = -1000000;
    arm_change_edge = -1000000;
    zone_tolerant_from = -1;
    zone_tolerant_to = -2;
    zone_response = '0;
    write_pending = 0;
    engine_running = 0;
    engine_second = 0;
    engine_start = -1000000;
    engine_second_edge = -1000000;
    engine_update_id = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < 64; b++) begin
        /* verilator unroll_disable */
        for (int c = 0; c < 8; c++) begin
          engine_entry_written[r][b][c] = -1;
        end
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      /* verilator unroll_disable */
      for (int l = 0; l < LAGS; l++) begin
        corr_hits[i][l] = 0;
      end
    end
    corr_words = 0;
    corr_searching = 0;
    corr_search_end = -1;
    corr_exact = 1;
    words_since_window = 0;
    corr_apply_word = -1;
    corr_window_word = -1;
    corr_gap_seen = 0;
    clamps_unsure_until = -1;
    delay_staged = 0;
    staged_word = -1;
    last_zone_write = -1000000;
    /* verilator unroll_disable */
    for (int k = 0; k < EV_COUNT; k++) begin
      event_head[k] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++)
        events[k][i] = -1000000;
    end
    last_push_edge = -1000000;
    words_checked_from = 0;
  endfunction

  function automatic void power_on();
    state = ST_RESET;
    now = 0;
    accept_edge = -1;
    reset_pending = 0;
    reset_by_pin = 0;
    reset_from = -1;
    reset_at = -1;
    drain_until = -1;
    tolerant_from = -1;
    tolerant_to = -2;
    violations = 0;
    last_violation = "";
    checked_slots = 0;
    checked_words = 0;
    masked_words = 0;
    checked_responses = 0;
    masked_responses = 0;
    llr_words_out = 0;
    synth_control = SYNTH_RESET;
    clear_state(1);
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      slots[i] = '0;
      slots[i].edge_index = i;
      slots[i].any_ok = 1;
    end
  endfunction

  // bench controls

  // internal reset: outputs may still be the expected ones up to edge 'last - 1', the state is
  // cleared at edge 'last'
  function automatic void request_reset(longint first, longint last, bit by_pin);
    if (reset_pending) begin
      if (last < reset_at)
        reset_at = last;
      if (first < reset_from)
        reset_from = first;
      reset_by_pin = reset_by_pin | by_pin;
    end
    else begin
      reset_pending = 1;
      reset_from = first;
      reset_at = last;
      reset_by_pin = by_pin;
    end
    tolerant_from = reset_from;
    tolerant_to = reset_at - 1;
  endfunction

  function automatic void set_accept(longint first_accepted);
    accept_edge = first_accepted;
  endfunction

  function automatic void go_offline();
    state = ST_OFFLINE;
  endfunction

  function automatic bit awaiting();
    return state != ST_RUN;
  endfunction

  function automatic int current_q();
    return delay[1] / 4;
  endfunction

  // delay in use, clamped
  function automatic void update_delay(int r, bit count_clamp);
    int sum;
    sum = int'(zone[r]) + correction[r];
    if (r == 1)
      sum = int'({zone[1][9:2], 2'b00});
    if (sum < 0) begin
      delay[r] = 0;
      if (count_clamp)
        clamps = saturate16(clamps + 1);
    end
    else if (sum > 1012) begin
      delay[r] = 1012;
      if (count_clamp)
        clamps = saturate16(clamps + 1);
    end
    else
      delay[r] = sum;
  endfunction

  // stream access

  function automatic logic [7:0] llr_at(int r, longint x);
    longint m;
    if (x < 0)
      return 8'h00;
    m = x >>> 2;
    if (m > now || m < now - 1000)
      return 8'h00;
    if (beat_kind[int'(m & 1023)] != KIND_LLR)
      return 8'h00;
    if (erasing && (m == erased_beat[r][0] || m == erased_beat[r][1]))
      return 8'h00;
    return beat_data[int'(m & 1023)][32 * r + 8 * int'(x & 3) +: 8];
  endfunction

  function automatic bit sign_at(int r, longint x);
    logic [7:0] value;
    value = llr_at(r, x);
    return value[7];
  endfunction

  function automatic logic [2:0] context_at(int r, longint x);
    return {sign_at(r, x - 1), sign_at(r, x + 1), sign_at(r, x - 2)};
  endfunction

  // log2 in sixteenths
  function automatic int log16(longint x);
    int e;
    longint f;
    e = 0;
    /* verilator unroll_disable */
    for (int i = 62; i >= 0; i--) begin
      if (x[i]) begin
        e = i;
        break;
      end
    end
    if (e >= 4)
      f = (x >> (e - 4)) & 15;
    else
      f = (x << (4 - e)) & 15;
    return 16 * e + int'(f);
  endfunction

  function automatic logic [7:0] calibrated_entry(int a, int d, int bin);
    longint product;
    longint value;
    product = longint'(calib_scale) * longint'(log16(a + 1) - log16(d + 1));
    value = product >>> 4;
    if (value > 127)
      value = 127;
    if (value < -127)
      value = -127;
    if (bin >= 32)
      value = -value;
    return value[7:0];
  endfunction

  function automatic logic [7:0] calibrated_weight(longint a, longint d);
    longint product;
    longint value;
    product = longint'(weight_scale) * longint'(log16(a + 1) - log16(d + 1));
    value = product >>> 4;
    if (value > 255)
      value = 255;
    if (value < 0)
      value = 0;
    return value[7:0];
  endfunction

  // register file

  function automatic logic [31:0] status_value();
    logic bank;
    bank = engine_running ? engine_bank_shown : active_bank;
    return {27'd0, engine_running && engine_second, bank, engine_running, armed, 1'b1};
  endfunction

  function automatic logic [31:0] read_register(logic [15:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      A_ID: value = ID_VALUE;
      A_CONTROL: value = {28'd0, control[3:1], armed};
      A_STATUS: value = status_value();
      A_ZONE + 16'd0: value = {22'd0, zone[0]};
      A_ZONE + 16'd1: value = {22'd0, zone[1][9:2], 2'b00};
      A_ZONE + 16'd2: value = {22'd0, zone[2]};
      A_DELAY + 16'd0: value = delay[0];
      A_DELAY + 16'd1: value = delay[1];
      A_DELAY + 16'd2: value = delay[2];
      A_THRESHOLD: value = {21'd0, track_threshold};
      A_PEAK_0: value = {5'd0, peak_count[0], 8'd0, peak_lag[0]};
      A_PEAK_2: value = {5'd0, peak_count[2], 8'd0, peak_lag[2]};
      A_WEIGHT + 16'd0: value = {24'd0, weight[0]};
      A_WEIGHT + 16'd1: value = {24'd0, weight[1]};
      A_WEIGHT + 16'd2: value = {24'd0, weight[2]};
      A_MIN_COUNT: value = {15'd0, calib_min};
      A_CALIB_SCALE: value = {24'd0, calib_scale};
      A_WEIGHT_SCALE: value = {24'd0, weight_scale};
      A_PROTOCOL_ERRORS: value = protocol_errors;
      A_CLAMPS: value = clamps;
      A_HISTORY_DROPS: value = history_drops;
      A_RETURN_MISSES: value = return_misses;
      A_HISTORY_DISCARDS: value = history_discards;
      A_ARM_REFUSED: value = arm_refused;
      A_HALVINGS: value = halvings;
      A_WORD_COUNT: value = {16'd0, word_count[15:0]};
      A_RETURN_COUNT: value = {16'd0, return_count[15:0]};
      A_SYNTH: value = {21'd0, synth_control};
      default: value = '0;
    endcase
    return value;
  endfunction

  // bits of a response that the specification fixes at its snapshot edge
  function automatic logic [31:0] response_mask(logic [15:0] address, longint snapshot);
    logic [31:0] mask;
    mask = '1;
    case (address)
      A_STATUS: begin
        if (engine_running) begin
          if (snapshot >= engine_start + ENGINE_SURE_FROM && snapshot <= engine_start + ENGINE_SURE_TO) begin
            if (engine_second && snapshot < engine_second_edge + 4)
              mask[4] = 0;
          end
          else
            mask[4:2] = 3'b000;
        end
        if (event_near(EV_SWAP, snapshot, 0, 8))
          mask[4:2] = 3'b000;
      end
      A_DELAY + 16'd0, A_DELAY + 16'd2: begin
        if (snapshot <= delay_unsure_until[address[1:0]] || !delay_known[address[1:0]])
          mask = '0;
      end
      A_DELAY + 16'd1: begin
        if (snapshot <= delay_unsure_until[1])
          mask = '0;
      end
      A_PEAK_0: if (snapshot <= peak_unsure_until[0] || (!corr_exact && words_since_window >= 256 - CORR_DELAY - 8)) mask = '0;
      A_PEAK_2: if (snapshot <= peak_unsure_until[2] || (!corr_exact && words_since_window >= 256 - CORR_DELAY - 8)) mask = '0;
      A_WEIGHT + 16'd0, A_WEIGHT + 16'd1, A_WEIGHT + 16'd2: begin
        if (engine_running && control[3])
          mask = '0;
      end
      A_PROTOCOL_ERRORS: if (event_near(EV_PROTOCOL, snapshot, 8, 4)) mask = '0;
      A_CLAMPS: if (snapshot <= clamps_unsure_until) mask = '0;
      A_HISTORY_DROPS: if (event_near(EV_DROPS, snapshot, 16, 4)) mask = '0;
      A_RETURN_MISSES: if (event_near(EV_MISSES, snapshot, 24, 4)) mask = '0;
      A_HISTORY_DISCARDS: if (event_near(EV_DISCARDS, snapshot, 24, 4)) mask = '0;
      A_ARM_REFUSED: if (event_near(EV_REFUSED, snapshot, 2, 0)) mask = '0;
      A_HALVINGS: if (event_near(EV_HALVINGS, snapshot, 24, 4)) mask = '0;
      A_WORD_COUNT: begin
        if (event_near(EV_WORDS, snapshot, 8, 4) || word_count > 65535)
          mask = '0;
      end
      A_RETURN_COUNT: begin
        if (event_near(EV_RETURNS, snapshot, 8, 4) || return_count > 65535)
          mask = '0;
      end
      default: ;
    endcase
    return mask;
  endfunction

  // histogram banks

  function automatic void count_update(int r, int context_value, int bin, bit agreeing);
    int a;
    int d;
    a = agree[r][active_bank][context_value][bin];
    d = disagree[r][active_bank][context_value][bin];
    if (agreeing) begin
      if (a == 65535) begin
        a = (a >> 1) + 1;
        d = d >> 1;
        halvings = saturate16(halvings + 1);
        log_event(EV_HALVINGS);
      end
      else
        a = a + 1;
    end
    else begin
      if (d == 65535) begin
        d = (d >> 1) + 1;
        a = a >> 1;
        halvings = saturate16(halvings + 1);
        log_event(EV_HALVINGS);
      end
      else
        d = d + 1;
    end
    agree[r][active_bank][context_value][bin] = a;
    disagree[r][active_bank][context_value][bin] = d;
  endfunction

  // one update of the engine on the idle banks, applied at once
  function automatic void engine_update();
    bit idle;
    longint total_agree [3];
    longint total_disagree [3];
    idle = !active_bank;
    engine_update_id++;
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++) begin
      total_agree[r] = 0;
      total_disagree[r] = 0;
      /* verilator unroll_disable */
      for (int c = 0; c < 8; c++) begin
        /* verilator unroll_disable */
        for (int b = 0; b < 64; b++) begin
          int a;
          int d;
          a = agree[r][idle][c][b];
          d = disagree[r][idle][c][b];
          total_agree[r] += a;
          total_disagree[r] += d;
          if (a + d >= int'(calib_min)) begin
            /* verilator unroll_disable */
            for (int k = 0; k < 4; k++)
              table_entry[r][k][b][c] = calibrated_entry(a, d, b);
            engine_entry_written[r][b][c] = engine_update_id;
          end
          agree[r][idle][c][b] = a >> 1;
          disagree[r][idle][c][b] = d >> 1;
        end
      end
    end
    if (control[3]) begin
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++)
        weight[r] = calibrated_weight(total_agree[r], total_disagree[r]);
    end
    if (verbose) begin
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++)
        $display("engine update %0d at edge %0d: reader %0d agree %0d disagree %0d weight %0d", engine_update_id, now, r,
                 total_agree[r], total_disagree[r], weight[r]);
    end
  endfunction

  function automatic void swap_request();
    if (verbose)
      $display("model swap request at edge %0d: control %b running %b", now, control, engine_running);
    log_event(EV_SWAP);
    if (engine_running) begin
      // the swap waits for the running update; counts must stay still until it is confirmed
      if (!engine_second) begin
        engine_second = 1;
        engine_second_edge = now;
        active_bank = !active_bank;
        if (control[2])
          engine_update();
      end
      return;
    end
    active_bank = !active_bank;
    if (control[2]) begin
      engine_running = 1;
      engine_start = now;
      engine_second = 0;
      engine_bank_shown = active_bank;
      data_change();
      engine_update();
    end
  endfunction

  // feedback from the compared STATUS response
  function automatic void engine_observed(longint snapshot, logic [31:0] data);
    int shortest;
    if (!engine_running)
      return;
    shortest = engine_second ? 2 * ENGINE_SHORTEST : ENGINE_SHORTEST;
    if (snapshot >= engine_start + shortest && data[2] == 1'b0 && data[4] == 1'b0) begin
      engine_running = 0;
      engine_second = 0;
      if (words_checked_from < snapshot + CHANGE_SLACK)
        words_checked_from = snapshot + CHANGE_SLACK;
    end
  endfunction

  // arming
  function automatic void arm_write();
    longint last_out;
    last_out = last_llr_beat + current_q() + 7;
    if (last_out >= now + 1) begin
      arm_refused = saturate16(arm_refused + 1);
      log_event(EV_REFUSED);
      return;
    end
    if (last_out >= now - 1)
      violation("arm write within one cycle of the last LLR word leaving");
    armed = 1;
    arm_edge = now;
    arm_change_edge = now;
    word_count = 0;
    return_count = 0;
    history.delete();
    log_event(EV_WORDS);
    log_event(EV_RETURNS);
  endfunction

  // table and weight changes: the first word that sees them is left to the design
  function automatic void data_change();
    if (words_checked_from < now + CHANGE_SLACK)
      words_checked_from = now + CHANGE_SLACK;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      int s;
      s = int'((now + i) & 15);
      if (slots[s].is_word && slots[s].edge_index == now + i)
        slots[s].mask = '0;
    end
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    if (address[15]) begin
      if (address[14:13] == 2'b00 && address[12:11] != 2'b11) begin
        int r;
        int k;
        int b;
        int c;
        r = address[12:11];
        k = address[10:9];
        b = address[8:3];
        c = address[2:0];
        if (engine_running && engine_entry_written[r][b][c] == engine_update_id)
          violation("firmware table write to an entry that the running update writes");
        table_entry[r][k][b][c] = data[7:0];
        data_change();
      end
      return;
    end
    case (address)
      A_CONTROL: begin
        if (verbose)
          $display("model CONTROL write %08h at edge %0d", data, now);
        if (engine_running)
          violation("CONTROL write while the engine runs");
        if (data[0] && armed)
          violation("CONTROL write with bit 0 set while armed");
        control = data[3:1];
        if (data[0] && !armed)
          arm_write();
        else if (!data[0] && armed) begin
          if (last_llr_beat + current_q() + 7 >= now - 1)
            violation("disarm with LLR words in flight");
          armed = 0;
          arm_change_edge = now;
        end
      end
      A_SWAP: swap_request();
      A_ZONE + 16'd0, A_ZONE + 16'd1, A_ZONE + 16'd2: begin
        int r;
        int q_before;
        r = address[1:0];
        q_before = current_q();
        if (last_llr_beat > now - 300 || (last_packet_beat > now - 300 && last_packet_beat < now - 1))
          violation("zone offset written less than 300 cycles after another beat");
        last_zone_write = now;
        zone[r] = data[9:0];
        // whether a zone write restarts the correlator window is not stated, so a partial window
        // leaves the window phase unknown
        if (corr_words > 0)
          corr_exact = 0;
        correction[r] = 0;
        corr_pending[r] = 0;
        delay_known[r] = 1;
        update_delay(r, 1);
        delay_unsure_until[r] = now + CHANGE_SLACK;
        clamps_unsure_until = now + CHANGE_SLACK;
        if (r == 1 && current_q() != q_before) begin
          // the slot of the write itself moves with q, so its response may come at either delay or not at all
          int low;
          int high;
          low = q_before < current_q() ? q_before : current_q();
          high = q_before < current_q() ? current_q() : q_before;
          zone_tolerant_from = now - 1 + low + 7 - 2;
          zone_tolerant_to = now - 1 + high + 7 + 2;
          zone_response = '0;
          zone_response.resp = 1;
          zone_response.tag = write_tag;
          zone_response.data = read_register(address);
        end
      end
      A_THRESHOLD: track_threshold = data[10:0];
      A_WEIGHT + 16'd0, A_WEIGHT + 16'd1, A_WEIGHT + 16'd2: begin
        if (engine_running && control[3])
          violation("weight write while an update with automatic weights runs");
        weight[address[1:0]] = data[7:0];
        data_change();
      end
      A_MIN_COUNT: begin
        if (engine_running)
          violation("CALIB_MIN_COUNT write while the engine runs");
        calib_min = data[16:0];
      end
      A_CALIB_SCALE: begin
        if (engine_running)
          violation("CALIB_SCALE write while the engine runs");
        calib_scale = data[7:0];
      end
      A_WEIGHT_SCALE: begin
        if (engine_running)
          violation("WEIGHT_SCALE write while the engine runs");
        weight_scale = data[7:0];
      end
      default: ;
    endcase
  endfunction

  // decision return
  function automatic void decision(logic [3:0] bits, bit good);
    longint c;
    c = return_count;
    return_count++;
    log_event(EV_RETURNS);
    if (c % 8 != 0)
      return;
    begin
      int expected;
      expected = int'((c / 8) % 4096);
      forever begin
        int distance;
        if (history.size() == 0) begin
          return_misses = saturate16(return_misses + 1);
          log_event(EV_MISSES);
          return;
        end
        if (history[0].pushed > now - SEARCH_GUARD)
          violation("decision search reaches a sample pushed a few cycles earlier");
        distance = (int'(history[0].number) - expected) & 4095;
        if (distance == 0) begin
          sample_t s;
          s = history.pop_front();
          if (good) begin
            if (event_near(EV_SWAP, now, 24, 24))
              violation("count update within a few cycles of a bank swap");
            if (engine_running && engine_second)
              violation("count update while a swap waits");
            count_update(0, s.context_0, s.bin_0, s.bin_0[5] == bits[0]);
            count_update(1, s.context_1, s.bin_1, s.bin_1[5] == bits[0]);
            count_update(2, s.context_2, s.bin_2, s.bin_2[5] == bits[0]);
          end
          return;
        end
        else if (distance >= 2048) begin
          void'(history.pop_front());
          history_discards = saturate16(history_discards + 1);
          log_event(EV_DISCARDS);
        end
        else begin
          return_misses = saturate16(return_misses + 1);
          log_event(EV_MISSES);
          return;
        end
      end
    end
  endfunction

  // correlator, run CORR_DELAY edges behind word formation so that the outer readers' later
  // bits are known
  function automatic void correlate(longint w);
    int slot;
    int d1;
    slot = int'(w & 1023);
    if (word_kind[slot] != KIND_LLR) begin
      if (corr_searching && w <= corr_search_end)
        corr_gap_seen = 1;
      return;
    end
    words_since_window++;
    if (corr_searching) begin
      if (w <= corr_search_end) begin
        // the next window starts after a search whose length is left to the design
        corr_exact = 0;
        corr_searching = 0;
      end
      else
        corr_searching = 0;
    end
    if (!corr_exact) begin
      if (words_since_window >= 256 - CORR_DELAY - 8 && control[1]) begin
        delay_known[0] = 0;
        delay_known[2] = 0;
        clamps_unsure_until = 64'h7fff_ffff_ffff;
      end
      return;
    end
    d1 = word_delay[1][slot];
    /* verilator unroll_disable */
    for (int o = 0; o < 2; o++) begin
      int r;
      int dr;
      r = o * 2;
      dr = word_delay[r][slot];
      /* verilator unroll_disable */
      for (int l = 0; l < LAGS; l++) begin
        int lag;
        lag = l - LAGS / 2;
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          longint i;
          i = 4 * w + k;
          if (sign_at(r, i + lag - dr) == sign_at(1, i - d1))
            corr_hits[o][l]++;
        end
      end
    end
    corr_words++;
    if (corr_words == 256) begin
      /* verilator unroll_disable */
      for (int o = 0; o < 2; o++) begin
        int r;
        int best_count;
        int best_lag;
        r = o * 2;
        best_count = -1;
        best_lag = 0;
        /* verilator unroll_disable */
        for (int l = 0; l < LAGS; l++) begin
          int lag;
          int count;
          lag = l - LAGS / 2;
          count = corr_hits[o][l];
          if (count > best_count ||
              (count == best_count && (lag < 0 ? -lag : lag) < (best_lag < 0 ? -best_lag : best_lag)) ||
              (count == best_count && (lag < 0 ? -lag : lag) == (best_lag < 0 ? -best_lag : best_lag) && lag < best_lag)) begin
            best_count = count;
            best_lag = lag;
          end
          corr_hits[o][l] = 0;
        end
        peak_lag[r] = best_lag[7:0];
        peak_count[r] = best_count[10:0];
        peak_unsure_until[r] = now + SEARCH_CYCLES + 8;
        if (control[1] && best_count >= int'(track_threshold)) begin
          corr_pending[r] = 1;
          corr_step[r] = -best_lag;
          delay_unsure_until[r] = 64'h7fff_ffff_ffff;
          clamps_unsure_until = 64'h7fff_ffff_ffff;
        end
      end
      corr_words = 0;
      words_since_window = 0;
      corr_searching = 1;
      corr_search_end = w + SEARCH_CYCLES;
      corr_window_word = w;
      corr_apply_word = w + SEARCH_CYCLES + 1;
      corr_gap_seen = 0;
      // words formed since the window's last word
      /* verilator unroll_disable */
      for (longint v = w + 1; v <= now - 3; v++) begin
        if (word_kind[int'(v & 1023)] != KIND_LLR)
          corr_gap_seen = 1;
        else if (corr_gap_seen)
          corr_lost();
      end
    end
  endfunction

  // a correction whose cycle can no longer be told
  function automatic void corr_lost();
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r += 2) begin
      if (corr_pending[r]) begin
        delay_known[r] = 0;
        corr_pending[r] = 0;
        clamps_unsure_until = 64'h7fff_ffff_ffff;
      end
    end
  endfunction

  // corrections are applied in the first non-LLR word after the search
  function automatic void correction_point(longint w, int kind);
    bit any;
    any = corr_pending[0] || corr_pending[2];
    if (!any)
      return;
    if (w <= corr_window_word + CORR_DELAY)
      return;
    if (w < corr_apply_word) begin
      if (kind != KIND_LLR)
        corr_gap_seen = 1;
      else if (corr_gap_seen)
        corr_lost();
      return;
    end
    if (kind == KIND_LLR) begin
      if (corr_gap_seen)
        corr_lost();
      return;
    end

    // the non-LLR word w leaves the funnel at edge w + 3, and word w + 5 is the first to use the delay
    // held from then
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++)
      staged_delay[r] = delay[r];
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r += 2) begin
      if (corr_pending[r]) begin
        int kept;
        kept = delay[r];
        correction[r] += corr_step[r];
        update_delay(r, 1);
        staged_delay[r] = delay[r];
        delay[r] = kept;
        corr_pending[r] = 0;
        delay_unsure_until[r] = now + 16;
      end
    end
    delay_staged = 1;
    staged_word = w + 5;
    clamps_unsure_until = now + 16;
  endfunction

  function automatic logic [31:0] word_value(longint w);
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      int sum;
      int lane;
      sum = 0;
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++) begin
        longint x;
        logic [7:0] value;
        x = 4 * w + k - delay[r];
        value = llr_at(r, x);
        sum += int'($signed(table_entry[r][k][value[7:2]][context_at(r, x)])) * int'(weight[r]);
      end
      lane = (sum + 32) >>> 6;
      if (lane > 127)
        lane = 127;
      if (lane < -128)
        lane = -128;
      data[8 * k +: 8] = lane[7:0];
    end
    return data;
  endfunction

  // first word after a correction
  // Beat c = w - ceil(D/4) of a corrected reader is always read, and beats c - 1 and c + 1 may each be an
  // erasure. Every combination is accepted, any other value fails.
  function automatic void erasure_choices(longint w, inout slot_t out);
    bit changed [3];
    changed[1] = 0;
    erased_beat[1][0] = -1;
    erased_beat[1][1] = -1;
    changed[0] = delay[0] != word_delay[0][int'((w - 1) & 1023)];
    changed[2] = delay[2] != word_delay[2][int'((w - 1) & 1023)];
    /* verilator unroll_disable */
    for (int e = 0; e < 16; e++) begin
      if ((!changed[0] && e[1:0] != 2'b00) || (!changed[2] && e[3:2] != 2'b00))
        continue;
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r += 2) begin
        longint c;
        c = w - longint'((delay[r] + 3) / 4);
        erased_beat[r][0] = e[r] ? c - 1 : -1;
        erased_beat[r][1] = e[r + 1] ? c + 1 : -1;
      end
      erasing = 1;
      out.choices[e] = word_value(w);
      erasing = 0;
      out.choice_ok[e] = 1;
    end
  endfunction

  // word formed at this edge (table read), leaving at edge now + 4
  function automatic void form_word();
    bit first_after_change;
    longint w;
    longint beat;
    int kind;
    int slot;
    int s;
    slot_t out;
    w = now - 3;
    beat = w - current_q();
    kind = KIND_NONE;
    if (beat >= 0 && beat > now - 1000)
      kind = beat_kind[int'(beat & 1023)];
    slot = int'(w & 1023);
    word_kind[slot] = kind;
    first_after_change = 0;
    if (delay_staged && w >= staged_word) begin
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++)
        delay[r] = staged_delay[r];
      delay_staged = 0;
      first_after_change = 1;
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++)
      word_delay[r][slot] = delay[r];
    correction_point(w, kind);
    out = '0;
    out.edge_index = now + 4;
    out.mask = '1;
    out.tag_check = 1;
    if (kind == KIND_LLR) begin
      logic [2:0] word_contexts [3][4];
      logic [5:0] word_bins [3][4];
      int sum;
      int lane;
      out.is_word = 1;
      out.value.valid = 1;
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          longint x;
          logic [7:0] value;
          x = 4 * w + k - delay[r];
          value = llr_at(r, x);
          word_bins[r][k] = value[7:2];
          word_contexts[r][k] = context_at(r, x);
        end
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        sum = 0;
        /* verilator unroll_disable */
        for (int r = 0; r < 3; r++)
          sum += int'($signed(table_entry[r][k][word_bins[r][k]][word_contexts[r][k]])) * int'(weight[r]);
        lane = (sum + 32) >>> 6;
        if (lane > 127)
          lane = 127;
        if (lane < -128)
          lane = -128;
        out.value.data[8 * k +: 8] = lane[7:0];
        if (now + 4 == debug_word) begin
          for (int r = 0; r < 3; r++)
            $display("model word for edge %0d lane %0d reader %0d: bin %0d context %0d entry %0d weight %0d agree %0d/%0d disagree %0d/%0d",
                     debug_word, k, r, word_bins[r][k], word_contexts[r][k],
                     $signed(table_entry[r][k][word_bins[r][k]][word_contexts[r][k]]), weight[r],
                     agree[r][0][word_contexts[r][k]][word_bins[r][k]], agree[r][1][word_contexts[r][k]][word_bins[r][k]],
                     disagree[r][0][word_contexts[r][k]][word_bins[r][k]], disagree[r][1][word_contexts[r][k]][word_bins[r][k]]);
        end
      end
      if (engine_running || now < words_checked_from || !delay_known[0] || !delay_known[1] || !delay_known[2])
        out.mask = '0;
      else if (first_after_change)
        erasure_choices(w, out);
      if (armed) begin
        if (word_count % 8 == 0) begin
          sample_t sample;
          sample.number = 12'((word_count / 8) % 4096);
          sample.bin_0 = word_bins[0][0];
          sample.bin_1 = word_bins[1][0];
          sample.bin_2 = word_bins[2][0];
          sample.context_0 = word_contexts[0][0];
          sample.context_1 = word_contexts[1][0];
          sample.context_2 = word_contexts[2][0];
          sample.pushed = now;
          // 2048 entries and the push register
          if (history.size() >= 2049) begin
            history_drops = saturate16(history_drops + 1);
            log_event(EV_DROPS);
          end
          else
            history.push_back(sample);
          last_push_edge = now;
        end
        word_count++;
        log_event(EV_WORDS);
      end
    end
    else if (kind == KIND_PACKET) begin
      logic [95:0] packet;
      logic [1:0] opcode;
      packet = beat_data[int'(beat & 1023)];
      opcode = packet[57:56];
      if (opcode == OP_WRITE || opcode == OP_READ) begin
        out.is_response = 1;
        out.value.resp = 1;
        out.value.tag = packet[55:48];
        out.address = packet[47:32];
        out.snapshot = now;
        out.value.data = read_register(packet[47:32]);
      end
    end
    s = int'((now + 4) & 15);
    slots[s] = out;
  endfunction

  function automatic void record_beat(pins_in_t in);
    int slot;
    slot = int'(now & 1023);
    beat_data[slot] = '0;
    beat_kind[slot] = KIND_NONE;
    if (state != ST_RUN)
      return;
    if (in.det_valid && in.det_cfg) begin
      protocol_errors = saturate16(protocol_errors + 1);
      log_event(EV_PROTOCOL);
      return;
    end
    if ((in.det_valid || in.det_cfg) && now < last_zone_write + 300)
      violation("beat less than 300 cycles after a zone offset write");
    if (in.det_valid) begin
      beat_kind[slot] = KIND_LLR;
      beat_data[slot] = in.det_data;
      last_llr_beat = now;
      if (arm_edge == now)
        violation("LLR beat in the cycle after an arm write");
      return;
    end
    if (in.det_cfg) begin
      beat_kind[slot] = KIND_PACKET;
      beat_data[slot] = in.det_data;
      last_packet_beat = now;
      case (in.det_data[57:56])
        OP_WRITE: begin
          write_pending = 1;
          write_address = in.det_data[47:32];
          write_data = in.det_data[31:0];
          write_tag = in.det_data[55:48];
        end
        OP_RESERVED: begin
          protocol_errors = saturate16(protocol_errors + 1);
          log_event(EV_PROTOCOL);
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void do_reset(bit by_pin);
    clear_state(by_pin);
    state = ST_RESET;
    accept_edge = -1;
    drain_until = now + DRAIN_CYCLES;
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      slots[i] = '0;
      slots[i].edge_index = now + ((i - now) & 15);
      slots[i].mask = '1;
      slots[i].tag_check = 1;
    end
  endfunction

  // one edge of the block clock
  function automatic void step(longint edge_index, pins_in_t in);
    bit synth_reset;
    now = edge_index;
    synth_reset = 0;
    if (state == ST_OFFLINE) begin
      if (reset_pending && now >= reset_at) begin
        reset_pending = 0;
        do_reset(reset_by_pin);
      end
      return;
    end
    if (state == ST_RESET && accept_edge >= 0 && now >= accept_edge) begin
      state = ST_RUN;
    end

    // register writes of the previous beat
    if (state == ST_RUN && write_pending) begin
      write_pending = 0;
      if (write_address == A_SYNTH) begin
        if (!in.scan_mode) begin
          synth_control = {write_data[10:8], 2'b00, write_data[5:0]};
          synth_reset = 1;
        end
      end
      else
        apply_write(write_address, write_data);
    end
    if (synth_reset) begin
      // the block resets in the cycle of the write, so its own response is lost
      request_reset(now, now + 2, 0);
    end

    // decision beats
    if (state == ST_RUN && in.dec_valid && now >= arm_change_edge - 2 && now <= arm_change_edge + 2)
      violation("decision beat within two cycles of an arm or disarm write");
    if (state == ST_RUN && armed && in.dec_valid)
      decision(in.dec_bits, in.dec_good);

    record_beat(in);
    form_word();
    if (state == ST_RUN)
      correlate(now - 3 - CORR_DELAY);

    if (reset_pending && now >= reset_at) begin
      reset_pending = 0;
      do_reset(reset_by_pin);
    end
  endfunction

  // compare the pins after edge 'edge_index' with the expected slot
  function automatic bit check(longint edge_index, pins_out_t seen, output string message);
    slot_t expected;
    pins_out_t value;
    logic [31:0] mask;
    message = "";
    expected = slots[int'(edge_index & 15)];
    if (state == ST_OFFLINE)
      return 1;
    if ($isunknown(seen)) begin
      message = $sformatf("unknown output %b %b %h %h", seen.valid, seen.resp, seen.tag, seen.data);
      return 0;
    end

    // reset asserted: flags low at once, data and tag once the pipeline has drained
    if (edge_index >= reset_from && edge_index <= drain_until && !(reset_pending && edge_index < reset_at)) begin
      if (seen.valid !== 1'b0 || seen.resp !== 1'b0) begin
        message = $sformatf("llr_valid %b llr_resp %b while the internal reset is asserted", seen.valid, seen.resp);
        return 0;
      end
      return 1;
    end
    if (edge_index >= tolerant_from && edge_index <= tolerant_to && seen.valid === 1'b0 && seen.resp === 1'b0)
      return 1;

    if (expected.edge_index != edge_index) begin
      message = $sformatf("model slot for edge %0d holds edge %0d", edge_index, expected.edge_index);
      return 0;
    end
    if (expected.any_ok)
      return 1;
    if (edge_index >= zone_tolerant_from && edge_index <= zone_tolerant_to) begin
      if (seen === '0 || seen === zone_response)
        return 1;
    end
    checked_slots++;
    value = expected.value;
    mask = expected.mask;
    if (expected.choice_ok != '0) begin
      /* verilator unroll_disable */
      for (int e = 0; e < 16; e++) begin
        if (expected.choice_ok[e] && seen.data === expected.choices[e])
          value.data = expected.choices[e];
      end
      if (value.data !== seen.data) begin
        message = $sformatf("first word after a correction %08h is none of the words with erasures:", seen.data);
        /* verilator unroll_disable */
        for (int e = 0; e < 16; e++) begin
          if (expected.choice_ok[e])
            message = {message, $sformatf(" %08h", expected.choices[e])};
        end
        return 0;
      end
    end
    if (expected.is_response)
      mask = mask & response_mask(expected.address, expected.snapshot);
    if (seen.valid !== value.valid || seen.resp !== value.resp || seen.tag !== value.tag ||
        ((seen.data ^ value.data) & mask) !== '0) begin
      message = $sformatf("expected valid %b resp %b tag %02h data %08h (mask %08h), seen %b %b %02h %08h",
                          value.valid, value.resp, value.tag, value.data, mask,
                          seen.valid, seen.resp, seen.tag, seen.data);
      if (expected.is_response)
        message = {message, $sformatf(" (response to address %04h, sampled at edge %0d)", expected.address, expected.snapshot)};
      return 0;
    end
    if (expected.is_word) begin
      llr_words_out++;
      if (mask == '0)
        masked_words++;
      else
        checked_words++;
    end
    if (expected.is_response) begin
      if (mask == '1)
        checked_responses++;
      else
        masked_responses++;
      if (expected.address == A_STATUS)
        engine_observed(expected.snapshot, seen.data);
    end
    return 1;
  endfunction

  initial power_on();

endmodule
