`timescale 1ns/1ps

module tb_mrc;
  import mrc_model_pkg::*;

  localparam int LAG = 12;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int FAILURE_LIMIT = 10;
  localparam int HISTORY = 64;
  localparam longint NONE = -1000000000;

  localparam int BEAT_IDLE = 0;
  localparam int BEAT_LLR = 1;
  localparam int BEAT_PACKET = 2;
  localparam int BEAT_BOTH = 3;
  localparam int BEAT_RANDOM_LLR = 4;

  localparam int PROBE_LLR = 0;
  localparam int PROBE_READ = 1;
  localparam int PROBE_WRITE = 2;

  // pins
  logic        ref_clk;
  logic        rst_n;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [95:0] det_data;
  logic        det_valid;
  logic        det_cfg;
  wire         chan_clk;
  wire  [31:0] llr_data;
  wire         llr_valid;
  wire         llr_resp;
  wire  [7:0]  llr_tag;
  logic [3:0]  dec_bits;
  logic        dec_valid;
  logic        dec_good;

  mrc dut (
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .det_data  (det_data),
    .det_valid (det_valid),
    .det_cfg   (det_cfg),
    .chan_clk  (chan_clk),
    .llr_data  (llr_data),
    .llr_valid (llr_valid),
    .llr_resp  (llr_resp),
    .llr_tag   (llr_tag),
    .dec_bits  (dec_bits),
    .dec_valid (dec_valid),
    .dec_good  (dec_good)
  );

  mrc_model model ();

  // run settings
  bit      bench_ready = 1'b0;
  int      int_values [3];
  string   test_name;
  longint  trace_from;
  longint  trace_to;
  longint  seed;
  real     ref_period;
  bit      scan_clock_on;
  int      failures;
  bit      finished;

  // random numbers
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int uniform(int n);
    longint unsigned value;
    value = next_random();
    return int'(value % longint'(n));
  endfunction

  function automatic logic [95:0] random_bits96();
    longint unsigned a;
    longint unsigned b;
    a = next_random();
    b = next_random();
    return {a[31:0], b};
  endfunction

  // failures and the end of a run
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
    if (failures >= FAILURE_LIMIT)
      finish_run();
  endfunction

  // clock edges, sampled inputs and seen outputs
  longint    edge_count;
  realtime   last_edge_time;
  realtime   nominal_period;
  pins_in_t  sampled [HISTORY];
  pins_out_t seen [HISTORY];
  logic [1:0] reset_marks [HISTORY];
  int        restarts;

  // reset bookkeeping
  bit        rst_fell;
  bit        rst_rose;
  bit        unlock_rose;
  bit        awaiting;
  longint    await_min_edge;
  longint    release_pin;
  longint    release_restart;
  longint    release_hold;
  longint    last_accept;
  int        accepts;
  int        accept_offset;

  // stimulus
  logic [95:0] next_data;
  int          next_kind;
  logic [3:0]  next_truth;
  bit          next_set;
  event        driven;
  longint      cycles_sent;
  logic [7:0]  next_tag;
  int          bench_q;
  logic [10:0] synth_value;

  // responses
  bit          response_seen [256];
  logic [31:0] response_data [256];

  // latency and throughput
  typedef struct packed {
    longint sampled_edge;
    int     q;
  } beat_record_t;
  beat_record_t beats_in_flight [$];
  logic [3:0]   truth_bits [4096];
  int           latency_max;
  longint       truth_checked;
  longint       truth_agree;
  int           latency_min;
  longint       llr_beats_sent;
  longint       llr_words_seen;
  bit           throughput_on;
  longint       throughput_beats;
  longint       throughput_words;

  // decoder
  typedef struct packed {
    logic [3:0] bits;
    longint     ready;
  } decision_t;
  decision_t dec_queue [$];
  int        dec_latency;
  bit        dec_hold;
  int        dec_stall_percent;
  int        dec_good_percent;
  int        dec_codeword;
  int        dec_left;
  bit        dec_current_good;
  int        dec_lose;
  int        dec_extra;
  bit        dec_capture;
  bit        dec_invert;
  longint    dec_returned;

  // clocks
  initial begin
    ref_period = 40.0;
    if ($value$plusargs("period_ns=%f", ref_period))
      ;
    ref_clk = 1'b0;
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      else
        scan_clk = 1'b0;
    end
  end

  // edge sampler
  always @(posedge chan_clk) begin
    if (bench_ready)
      sample_edge();
  end

  function automatic void sample_edge();
    realtime t;
    t = $realtime;
    edge_count = edge_count + 1;
    if (edge_count > 1 && t - last_edge_time > 20.0) begin
      restarts++;
      if (awaiting)
        release_restart = edge_count;
    end
    if (edge_count == 1 && awaiting)
      release_restart = 1;
    last_edge_time = t;
    if (rst_rose) begin
      rst_rose = 0;
      if (awaiting)
        release_pin = edge_count;
    end
    sampled[edge_count % HISTORY] = {det_data, det_valid, det_cfg, dec_bits, dec_valid, dec_good, scan_mode};
  endfunction

  // driver, a little after each edge
  always @(posedge chan_clk) begin
    if (bench_ready) begin
      #(DRIVE_DELAY);
      drive_pins();
      ->driven;
    end
  end

  function automatic void drive_pins();
    longint target;
    logic [95:0] fill;
    target = edge_count + 1;
    fill = random_bits96();
    det_valid = 1'b0;
    det_cfg = 1'b0;
    det_data = fill;
    if (next_set) begin
      case (next_kind)
        BEAT_LLR: begin
          det_data = next_data;
          det_valid = 1'b1;
        end
        BEAT_RANDOM_LLR: begin
          det_valid = 1'b1;
          next_truth = {fill[63], fill[55], fill[47], fill[39]};
        end
        BEAT_PACKET: begin
          det_data = {fill[95:58], next_data[57:0]};
          det_cfg = 1'b1;
        end
        BEAT_BOTH: begin
          det_valid = 1'b1;
          det_cfg = 1'b1;
        end
        default: ;
      endcase
      if (det_valid && !det_cfg) begin
        beat_record_t record;
        record.sampled_edge = target;
        record.q = bench_q;
        beats_in_flight.push_back(record);
        truth_bits[int'(target % 4096)] = next_truth;
        llr_beats_sent++;
        if (throughput_on)
          throughput_beats++;
      end
    end
    next_set = 0;
    drive_decoder(target);
  endfunction

  function automatic void drive_decoder(longint target);
    longint unsigned r;
    r = next_random();
    dec_valid = 1'b0;
    dec_bits = r[3:0];
    dec_good = dec_current_good;
    if (dec_hold)
      return;
    if (dec_stall_percent > 0 && uniform(100) < dec_stall_percent)
      return;
    if (dec_extra > 0) begin
      dec_extra--;
      dec_valid = 1'b1;
      codeword_step();
      return;
    end
    if (dec_queue.size() == 0 || dec_queue[0].ready > target)
      return;
    if (dec_lose > 0) begin
      dec_lose--;
      void'(dec_queue.pop_front());
      return;
    end
    begin
      decision_t d;
      d = dec_queue.pop_front();
      dec_valid = 1'b1;
      dec_bits = d.bits;
      codeword_step();
      dec_returned++;
    end
  endfunction

  function automatic void codeword_step();
    dec_good = dec_current_good;
    dec_left--;
    if (dec_left <= 0) begin
      dec_left = dec_codeword;
      dec_current_good = uniform(100) < dec_good_percent;
    end
  endfunction

  // rst_n and forced loss of lock
  // at power-up the internal reset may start low with no edge to act on, so the flags are judged from
  // the first clock edge on there
  always @(negedge rst_n) begin
    if (bench_ready) begin
      rst_fell = 1;
      #0.05;
      if ($realtime > 1.0 && (llr_valid !== 1'b0 || llr_resp !== 1'b0))
        fail("llr_valid or llr_resp not cleared at once by rst_n");
    end
  end

  always @(posedge rst_n) begin
    if (bench_ready)
      rst_rose = 1;
  end

  always @(posedge freq_synth_control_pkg::force_unlock) begin
    unlock_rose = 1;
  end

  function automatic void reset_event(longint strict_edge);
    if (!awaiting) begin
      awaiting = 1;
      release_pin = NONE;
      release_restart = NONE;
      release_hold = NONE;
    end
    if (await_min_edge < strict_edge + 16)
      await_min_edge = strict_edge + 16;
    bench_q = 0;
  endfunction

  // monitor, on the falling edge
  always @(negedge chan_clk) begin
    if (bench_ready)
      observe();
  end

  function automatic void observe();
    longint e;
    pins_out_t out;
    string message;
    e = edge_count;
    out = {llr_valid, llr_resp, llr_tag, llr_data};
    seen[e % HISTORY] = out;
    if (e >= trace_from && e <= trace_to)
      $display("trace edge %0d: in valid %b cfg %b data %024h dec %b%b%b%h | out valid %b resp %b tag %02h data %08h | rst_n %b",
               e, sampled[e % HISTORY].det_valid, sampled[e % HISTORY].det_cfg, sampled[e % HISTORY].det_data,
               sampled[e % HISTORY].dec_valid, sampled[e % HISTORY].dec_good, sampled[e % HISTORY].scan_mode,
               sampled[e % HISTORY].dec_bits, out.valid, out.resp, out.tag, out.data, rst_n);

    reset_marks[e % HISTORY] = 2'b00;
    if (!rst_n || rst_fell) begin
      rst_fell = 0;
      reset_marks[e % HISTORY][0] = 1'b1;
      reset_event(e);
      synth_value = SYNTH_RESET;
    end
    if (unlock_rose) begin
      unlock_rose = 0;
      reset_marks[e % HISTORY][1] = 1'b1;
      reset_event(e + 4);
    end

    if (awaiting && e >= await_min_edge && (out.valid === 1'b1 || out.resp === 1'b1))
      accepted(e - 7);

    if (out.valid === 1'b1) begin
      llr_words_seen++;
      if (throughput_on)
        throughput_words++;
      while (beats_in_flight.size() > 0 && beats_in_flight[0].sampled_edge + 7 + beats_in_flight[0].q < e)
        void'(beats_in_flight.pop_front());
      if (beats_in_flight.size() == 0)
        fail("LLR word with no LLR beat in flight");
      else begin
        beat_record_t record;
        int latency;
        record = beats_in_flight.pop_front();
        latency = int'(e - (record.sampled_edge - 1)) - record.q;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (dec_capture) begin
          decision_t d;
          d.bits = truth_bits[int'(record.sampled_edge % 4096)] ^ {4{dec_invert}};
          if (model.verbose) begin
            truth_checked++;
            if (out.data[7] == d.bits[0])
              truth_agree++;
          end
          d.ready = e + dec_latency;
          dec_queue.push_back(d);
        end
      end
    end
    if (out.resp === 1'b1) begin
      response_seen[out.tag] = 1;
      response_data[out.tag] = out.data;
    end

    if (e - LAG >= 1 && !finished) begin
      longint m;
      m = e - LAG;
      if (reset_marks[m % HISTORY][0])
        model.request_reset(m, m, 1);
      if (reset_marks[m % HISTORY][1])
        model.request_reset(m, m + 4, 0);
      model.step(m, sampled[m % HISTORY]);
      if (!model.check(m, seen[m % HISTORY], message))
        fail($sformatf("output after edge %0d: %s", m, message));
      if (model.violations > 0 && failures == 0)
        fail({"reference model: ", model.last_violation});
    end
  endfunction

  // the first accepted beat after a reset, found from the first answered probe
  function automatic void accepted(longint first);
    longint low;
    longint high;
    bit known;
    awaiting = 0;
    model.set_accept(first);
    last_accept = first;
    accepts++;
    low = NONE;
    high = NONE;
    known = 0;
    if (release_pin != NONE) begin
      low = release_pin + 257;
      high = release_pin + 300;
      known = 1;
    end
    if (release_restart != NONE) begin
      if (release_restart + 286 > low)
        low = release_restart + 286;
      if (release_restart + 300 > high)
        high = release_restart + 300;
      known = 1;
    end
    if (release_hold != NONE) begin
      if (release_hold + 384 > low)
        low = release_hold + 384;
      if (release_hold + 428 > high)
        high = release_hold + 428;
      known = 1;
    end
    if (!known)
      fail($sformatf("beat accepted at edge %0d with no release seen", first));
    else if (first < low || first > high)
      fail($sformatf("first accepted beat at edge %0d, outside %0d to %0d (pin %0d, restart %0d, hold %0d)",
                     first, low, high, release_pin, release_restart, release_hold));
    if (release_pin != NONE && (release_restart == NONE || release_pin + 257 >= release_restart + 286))
      accept_offset = int'(first - release_pin);
    else if (release_restart != NONE)
      accept_offset = int'(first - release_restart);
    else
      accept_offset = int'(first - release_hold);
    $display("first accepted beat at edge %0d, %0d cycles after the release reference (pin %0d, restart %0d, hold %0d)",
             first, accept_offset, release_pin, release_restart, release_hold);
    while (beats_in_flight.size() > 0 && beats_in_flight[0].sampled_edge < first)
      void'(beats_in_flight.pop_front());
  endfunction

  // stimulus tasks

  task automatic cycle(int kind, logic [95:0] data, logic [3:0] truth);
    next_kind = kind;
    next_data = data;
    next_truth = truth;
    next_set = 1;
    cycles_sent++;
    @(driven);
  endtask

  task automatic do_idle(int n);
    /* verilator unroll_disable */
    for (int i = 0; i < n; i++)
      cycle(BEAT_IDLE, '0, 4'd0);
  endtask

  task automatic do_llr(logic [95:0] data);
    cycle(BEAT_LLR, data, {data[63], data[55], data[47], data[39]});
  endtask

  task automatic do_llr_truth(logic [95:0] data, logic [3:0] truth);
    cycle(BEAT_LLR, data, truth);
  endtask

  task automatic do_llr_random();
    cycle(BEAT_RANDOM_LLR, '0, 4'd0);
  endtask

  task automatic do_send_packet(logic [1:0] opcode, logic [15:0] address, logic [31:0] data, output logic [7:0] tag);
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    response_seen[tag] = 0;
    cycle(BEAT_PACKET, {38'd0, opcode, tag, address, data}, 4'd0);
  endtask

  task automatic do_write_reg(logic [15:0] address, logic [31:0] data);
    logic [7:0] tag;
    do_send_packet(OP_WRITE, address, data, tag);
  endtask

  task automatic do_read_async(logic [15:0] address);
    logic [7:0] tag;
    do_send_packet(OP_READ, address, 32'd0, tag);
  endtask

  task automatic do_wait_response(logic [7:0] tag, output logic [31:0] data);
    int guard;
    guard = 0;
    while (!response_seen[tag]) begin
      do_idle(1);
      guard++;
      if (guard > bench_q + 40) begin
        fail($sformatf("no response for tag %02h", tag));
        break;
      end
    end
    data = response_data[tag];
  endtask

  task automatic do_read_reg(logic [15:0] address, output logic [31:0] data);
    logic [7:0] tag;
    do_send_packet(OP_READ, address, 32'd0, tag);
    do_wait_response(tag, data);
  endtask

  task automatic do_both_flags();
    cycle(BEAT_BOTH, '0, 4'd0);
  endtask

  task automatic do_random_llr(int n);
    /* verilator unroll_disable */
    for (int i = 0; i < n; i++)
      do_llr_random();
  endtask

  // random LLR traffic with short gaps holding packets, idle beats and protocol errors
  task automatic do_mixed_traffic(int beats, int gap_percent);
    int sent;
    sent = 0;
    while (sent < beats) begin
      if (uniform(100) < gap_percent) begin
        case (uniform(6))
          0: do_read_async(A_ID + 16'(uniform(3)));
          1: do_read_async(A_STATUS);
          2: begin
            logic [7:0] tag;
            do_send_packet(OP_NOP, 16'(uniform(65536)), 32'd0, tag);
          end
          default: do_idle(1 + uniform(3));
        endcase
      end
      else begin
        do_llr_random();
        sent++;
      end
    end
  endtask

  // registers that every read-back pass covers
  task automatic do_read_all_registers();
    logic [15:0] addresses [34];
    addresses = '{A_ID, A_CONTROL, A_STATUS, A_SWAP, A_ZONE, A_ZONE + 16'd1, A_ZONE + 16'd2, A_DELAY,
                  A_DELAY + 16'd1, A_DELAY + 16'd2, A_THRESHOLD, A_PEAK_0, A_PEAK_2, A_WEIGHT,
                  A_WEIGHT + 16'd1, A_WEIGHT + 16'd2, A_MIN_COUNT, A_CALIB_SCALE, A_WEIGHT_SCALE,
                  A_PROTOCOL_ERRORS, A_CLAMPS, A_HISTORY_DROPS, A_RETURN_MISSES, A_HISTORY_DISCARDS,
                  A_ARM_REFUSED, A_HALVINGS, A_WORD_COUNT, A_RETURN_COUNT, A_SYNTH, A_TABLE,
                  16'h0013, 16'h0017, 16'h0023, 16'h9800};
    /* verilator unroll_disable */
    for (int i = 0; i < $size(addresses); i++)
      do_read_async(addresses[i]);
    do_idle(bench_q + 12);
  endtask

  task automatic do_read_unmapped();
    logic [15:0] addresses [16];
    addresses = '{16'h0004, 16'h000F, 16'h001B, 16'h001F, 16'h0024, 16'h002B, 16'h002F, 16'h0039,
                  16'h003F, 16'h0041, 16'h0080, 16'h7FFF, 16'h9FFF, 16'hA000, 16'hC123, 16'hFFFF};
    /* verilator unroll_disable */
    for (int i = 0; i < $size(addresses); i++)
      do_read_async(addresses[i]);
    do_idle(bench_q + 12);
  endtask

  // resets

  task automatic rst_pulse(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic do_await_accept(int probe);
    int guard;
    guard = 0;
    while (awaiting) begin
      case (probe)
        PROBE_LLR: do_llr_random();
        PROBE_READ: do_read_async(guard % 2 == 0 ? A_RETURN_COUNT : A_STATUS);
        default: do_write_reg(A_WEIGHT, 32'(guard & 255));
      endcase
      guard++;
      if (guard > 40000) begin
        fail("no beat accepted after the reset");
        break;
      end
    end
  endtask

  // rst_n for its minimum length, started after 'delay' ns, traffic going on meanwhile
  task automatic do_pin_reset_during(realtime delay, int probe, int beats_before);
    fork
      begin
        #(delay);
        rst_pulse(32.0 * ref_period);
      end
    join_none
    /* verilator unroll_disable */
    for (int i = 0; i < beats_before && !awaiting; i++)
      do_llr_random();
    while (!awaiting)
      do_llr_random();
    do_await_accept(probe);
  endtask

  task automatic do_synth_write(logic [10:0] value, int probe);
    logic [7:0] tag;
    logic [10:0] masked;
    bit blocked;
    longint effect;
    masked = value & 11'h73F;
    blocked = scan_mode;
    do_send_packet(OP_WRITE, A_SYNTH, {21'd0, value}, tag);
    effect = edge_count + 2;
    if (blocked)
      return;
    reset_event(effect + 2);
    release_hold = effect;
    synth_value = masked;
    do_await_accept(probe);
  endtask

  task automatic do_lose_lock(realtime length, int probe);
    fork
      begin
        freq_synth_control_pkg::force_unlock = 1'b1;
        #(length);
        freq_synth_control_pkg::force_unlock = 1'b0;
      end
    join_none
    while (!awaiting)
      do_llr_random();
    do_await_accept(probe);
  endtask

  task automatic measure_period(int edges, real expected_ns, string where);
    realtime start;
    real average;
    @(posedge chan_clk);
    start = $realtime;
    repeat (edges) @(posedge chan_clk);
    average = ($realtime - start) / real'(edges);
    $display("chan_clk period %s: %0.4f ns over %0d edges", where, average, edges);
    if (average < expected_ns * 0.995 || average > expected_ns * 1.005)
      fail($sformatf("chan_clk period %s is %0.4f ns, expected %0.4f ns", where, average, expected_ns));
  endtask

  // zone offsets change with the stream idle, reader 1 alone because its write moves every slot
  task automatic do_zone_offsets(int zone_0, int zone_1, int zone_2);
    do_idle(300);
    do_write_reg(A_ZONE + 16'd1, zone_1);
    bench_q = (zone_1 > 1012 ? 1012 : zone_1) / 4;
    do_idle(300);
    do_write_reg(A_ZONE, zone_0);
    do_idle(300);
    do_write_reg(A_ZONE + 16'd2, zone_2);
    do_idle(300);
    reader_shift[0] = (zone_0 > 1012 ? 1012 : zone_0) - 4 * bench_q;
    reader_shift[1] = 0;
    reader_shift[2] = (zone_2 > 1012 ? 1012 : zone_2) - 4 * bench_q;
  endtask

  function automatic logic [15:0] table_address(int r, int k, int b, int c);
    return A_TABLE | {3'b000, 2'(r), 2'(k), 6'(b), 3'(c)};
  endfunction

  // the decoder holds nothing once it has returned every word and the pipeline is empty
  task automatic do_drain_decoder(int limit);
    int guard;
    guard = 0;
    do_idle(bench_q + 12);
    while (dec_queue.size() > 0 && guard < limit) begin
      do_idle(1);
      guard++;
    end
    if (dec_queue.size() > 0)
      fail("decoder did not drain");
    do_idle(4);
  endtask

  task automatic do_arm(logic [3:1] bits);
    do_drain_decoder(40000);
    do_idle(bench_q + 12);
    do_write_reg(A_CONTROL, {28'd0, bits, 1'b1});
    do_idle(4);
  endtask

  // a swap with the decoder held around it, so that no count update meets it
  task automatic do_swap_banks();
    bit hold;
    hold = dec_hold;
    dec_hold = 1;
    do_idle(40);
    do_write_reg(A_SWAP, 32'd1);
    do_idle(40);
    dec_hold = hold;
  endtask

  task automatic do_wait_engine(bit just_swapped);
    logic [31:0] status;
    int guard;
    bit hold;
    hold = dec_hold;
    dec_hold = 1;
    do_idle(40);
    do_read_reg(A_STATUS, status);
    if (just_swapped && status[2] !== 1'b1)
      fail("STATUS shows the engine idle right after a swap");
    guard = 0;
    do begin
      do_idle(200);
      do_read_reg(A_STATUS, status);
      guard++;
    end while ((status[2] || status[4]) && guard < 200);
    if (status[2] || status[4])
      fail("engine update does not end");
    do_idle(16);
    dec_hold = hold;
  endtask

  // reader error model: each reader's sign is wrong with its own probability, which depends on the
  // bin and on the signs of the two bits before; reader r shows track bit y at stream bit y - shift_r
  int     error_base [3];
  int     magnitude_set [8];
  int     reader_shift [3];
  logic   reader_last [3][2];
  longint truth_seed;

  function automatic bit truth_at(longint y);
    longint unsigned h;
    h = longint'(y) * 64'hD6E8_FEB8_6659_FD93 + longint'(truth_seed);
    h = h ^ (h >> 31);
    h = h * 64'h94D0_49BB_1331_11EB;
    h = h ^ (h >> 29);
    return h[11];
  endfunction

  function automatic logic [95:0] reader_beat(longint beat_index, output logic [3:0] truth);
    logic [95:0] data;
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      truth[k] = truth_at(4 * beat_index + k);
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        int m;
        int percent;
        logic sign;
        logic [7:0] value;
        m = magnitude_set[uniform(8)];
        percent = error_base[r] * 8 / (m + 2);
        if (reader_last[r][0] != reader_last[r][1])
          percent = percent + error_base[r] / 2;
        if (r == 2 && m < 8)
          percent = 60;
        sign = truth_at(4 * beat_index + k + reader_shift[r]) ^ (uniform(100) < percent);
        value = {1'b0, m[4:0], 2'(uniform(4))};
        data[32 * r + 8 * k +: 8] = sign ? ~value : value;
        reader_last[r][1] = reader_last[r][0];
        reader_last[r][0] = sign;
      end
    end
    return data;
  endfunction

  task automatic do_reader_traffic(int beats, int sector, int servo_gap);
    /* verilator unroll_disable */
    for (int i = 0; i < beats; i++) begin
      logic [3:0] truth;
      logic [95:0] data;
      if (i > 0 && i % sector == 0) begin
        do_idle(servo_gap / 2);
        do_read_async(A_STATUS);
        do_idle(servo_gap / 2);
      end
      data = reader_beat(cycles_sent, truth);
      do_llr_truth(data, truth);
    end
  endtask

  // tracking: reader r sees track bit y at stream bit y + offset_r
  longint track_seed;
  bit     track_alternate;
  int     track_offset [3];

  function automatic bit track_bit(longint y);
    longint unsigned h;
    if (track_alternate)
      return y[0];
    h = longint'(y) * 64'h9E37_79B9_7F4A_7C15 + longint'(track_seed);
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 32);
    return h[7];
  endfunction

  // one burst of exactly 256 LLR beats, signs held positive near both ends
  task automatic do_track_burst();
    /* verilator unroll_disable */
    for (int n = 0; n < 256; n++) begin
      logic [95:0] data;
      longint position;
      position = 4 * cycles_sent;
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          logic [7:0] value;
          logic sign;
          value = {1'b0, 7'(uniform(128))};
          sign = 0;
          if (n >= 20 && n < 236)
            sign = track_bit(position + k - track_offset[r]);
          data[32 * r + 8 * k +: 8] = sign ? ~value : value;
        end
      end
      do_llr(data);
    end
  endtask

  task automatic do_track_windows(int windows, bit read_back);
    /* verilator unroll_disable */
    for (int i = 0; i < windows; i++) begin
      do_track_burst();
      do_idle(200);
      if (read_back) begin
        logic [31:0] peak_0;
        logic [31:0] peak_2;
        logic [31:0] delay_0;
        logic [31:0] delay_2;
        logic [31:0] clamp_count;
        do_read_reg(A_PEAK_0, peak_0);
        do_read_reg(A_PEAK_2, peak_2);
        do_read_reg(A_DELAY, delay_0);
        do_read_reg(A_DELAY + 16'd2, delay_2);
        do_read_reg(A_CLAMPS, clamp_count);
        $display("window: PEAK_0 lag %0d count %0d, PEAK_2 lag %0d count %0d, DELAY_0 %0d, DELAY_2 %0d, CLAMPS %0d",
                 $signed(peak_0[7:0]), peak_0[26:16], $signed(peak_2[7:0]), peak_2[26:16], delay_0[9:0], delay_2[9:0],
                 clamp_count[15:0]);
      end
      do_idle(20);
    end
  endtask

  // every stimulus primitive runs in one executor process, so that its code exists once
  localparam int C_IDLE = 0;
  localparam int C_LLR = 1;
  localparam int C_LLR_TRUTH = 2;
  localparam int C_LLR_RANDOM = 3;
  localparam int C_PACKET = 4;
  localparam int C_WRITE = 5;
  localparam int C_READ_ASYNC = 6;
  localparam int C_READ = 7;
  localparam int C_BOTH = 8;
  localparam int C_RANDOM_LLR = 9;
  localparam int C_MIXED = 10;
  localparam int C_READ_ALL = 11;
  localparam int C_READ_UNMAPPED = 12;
  localparam int C_AWAIT = 13;
  localparam int C_PIN_RESET = 14;
  localparam int C_SYNTH_WRITE = 15;
  localparam int C_LOSE_LOCK = 16;
  localparam int C_ZONES = 17;
  localparam int C_DRAIN = 18;
  localparam int C_ARM = 19;
  localparam int C_SWAP = 20;
  localparam int C_WAIT_ENGINE = 21;
  localparam int C_READER = 22;
  localparam int C_TRACK_BURST = 23;
  localparam int C_TRACK_WINDOWS = 24;

  int          command_op;
  longint      command_a;
  longint      command_b;
  longint      command_c;
  logic [95:0] command_data;
  real         command_real;
  logic [31:0] command_result;
  event        command_start;
  event        command_done;

  task automatic command(int op, longint a, longint b, longint c, logic [95:0] data, real x);
    command_op = op;
    command_a = a;
    command_b = b;
    command_c = c;
    command_data = data;
    command_real = x;
    ->command_start;
    @(command_done);
  endtask

  initial begin
    forever begin
      @(command_start);
      case (command_op)
        C_IDLE: do_idle(int'(command_a));
        C_LLR: do_llr(command_data);
        C_LLR_TRUTH: do_llr_truth(command_data, 4'(command_a));
        C_LLR_RANDOM: do_llr_random();
        C_PACKET: begin
          logic [7:0] tag;
          do_send_packet(2'(command_a), 16'(command_b), 32'(command_c), tag);
          command_result = {24'd0, tag};
        end
        C_WRITE: do_write_reg(16'(command_a), 32'(command_b));
        C_READ_ASYNC: do_read_async(16'(command_a));
        C_READ: begin
          logic [31:0] value;
          do_read_reg(16'(command_a), value);
          command_result = value;
        end
        C_BOTH: do_both_flags();
        C_RANDOM_LLR: do_random_llr(int'(command_a));
        C_MIXED: do_mixed_traffic(int'(command_a), int'(command_b));
        C_READ_ALL: do_read_all_registers();
        C_READ_UNMAPPED: do_read_unmapped();
        C_AWAIT: do_await_accept(int'(command_a));
        C_PIN_RESET: do_pin_reset_during(command_real, int'(command_a), int'(command_b));
        C_SYNTH_WRITE: do_synth_write(11'(command_a), int'(command_b));
        C_LOSE_LOCK: do_lose_lock(command_real, int'(command_a));
        C_ZONES: do_zone_offsets(int'(command_a), int'(command_b), int'(command_c));
        C_DRAIN: do_drain_decoder(int'(command_a));
        C_ARM: do_arm(3'(command_a));
        C_SWAP: do_swap_banks();
        C_WAIT_ENGINE: do_wait_engine(1'(command_a));
        C_READER: do_reader_traffic(int'(command_a), int'(command_b), int'(command_c));
        C_TRACK_BURST: do_track_burst();
        C_TRACK_WINDOWS: do_track_windows(int'(command_a), 1'(command_b));
        default: fail("unknown command");
      endcase
      ->command_done;
    end
  end

  task automatic idle(int n);
    command(C_IDLE, n, 0, 0, '0, 0.0);
  endtask

  task automatic llr(logic [95:0] data);
    command(C_LLR, 0, 0, 0, data, 0.0);
  endtask

  task automatic llr_truth(logic [95:0] data, logic [3:0] truth);
    command(C_LLR_TRUTH, truth, 0, 0, data, 0.0);
  endtask

  task automatic llr_random();
    command(C_LLR_RANDOM, 0, 0, 0, '0, 0.0);
  endtask

  task automatic send_packet(logic [1:0] opcode, logic [15:0] address, logic [31:0] data, output logic [7:0] tag);
    command(C_PACKET, opcode, address, data, '0, 0.0);
    tag = command_result[7:0];
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    command(C_WRITE, address, data, 0, '0, 0.0);
  endtask

  task automatic read_async(logic [15:0] address);
    command(C_READ_ASYNC, address, 0, 0, '0, 0.0);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    command(C_READ, address, 0, 0, '0, 0.0);
    data = command_result;
  endtask

  task automatic both_flags();
    command(C_BOTH, 0, 0, 0, '0, 0.0);
  endtask

  task automatic random_llr(int n);
    command(C_RANDOM_LLR, n, 0, 0, '0, 0.0);
  endtask

  task automatic mixed_traffic(int beats, int gap_percent);
    command(C_MIXED, beats, gap_percent, 0, '0, 0.0);
  endtask

  task automatic read_all_registers();
    command(C_READ_ALL, 0, 0, 0, '0, 0.0);
  endtask

  task automatic read_unmapped();
    command(C_READ_UNMAPPED, 0, 0, 0, '0, 0.0);
  endtask

  task automatic await_accept(int probe);
    command(C_AWAIT, probe, 0, 0, '0, 0.0);
  endtask

  task automatic pin_reset_during(real delay, int probe, int beats_before);
    command(C_PIN_RESET, probe, beats_before, 0, '0, delay);
  endtask

  task automatic synth_write(logic [10:0] value, int probe);
    command(C_SYNTH_WRITE, value, probe, 0, '0, 0.0);
  endtask

  task automatic lose_lock(real length, int probe);
    command(C_LOSE_LOCK, probe, 0, 0, '0, length);
  endtask

  task automatic zone_offsets(int zone_0, int zone_1, int zone_2);
    command(C_ZONES, zone_0, zone_1, zone_2, '0, 0.0);
  endtask

  task automatic drain_decoder(int limit);
    command(C_DRAIN, limit, 0, 0, '0, 0.0);
  endtask

  task automatic arm(logic [3:1] bits);
    command(C_ARM, bits, 0, 0, '0, 0.0);
  endtask

  task automatic swap_banks();
    command(C_SWAP, 0, 0, 0, '0, 0.0);
  endtask

  task automatic wait_engine(bit just_swapped = 1);
    command(C_WAIT_ENGINE, just_swapped, 0, 0, '0, 0.0);
  endtask

  task automatic reader_traffic(int beats, int sector, int servo_gap);
    command(C_READER, beats, sector, servo_gap, '0, 0.0);
  endtask

  task automatic track_burst();
    command(C_TRACK_BURST, 0, 0, 0, '0, 0.0);
  endtask

  task automatic track_windows(int windows, bit read_back);
    command(C_TRACK_WINDOWS, windows, read_back, 0, '0, 0.0);
  endtask

  // runs

  task automatic power_up(int probe);
    await_accept(probe);
  endtask

  task automatic run_reset();
    logic [31:0] value;

    // random state, rst_n at its minimum from power-up
    fork
      measure_period(440, ref_period / 44.0, "before the release of rst_n");
    join_none
    power_up(PROBE_LLR);
    random_llr(200);
    read_all_registers();
    read_unmapped();
    mixed_traffic(800, 10);
    if (restarts != 0)
      fail("the synthesizer relocked after power-up");
    measure_period(440, ref_period / 44.0, "after the first initialization");

    // rst_n alone in mid-traffic with returns in flight
    dec_capture = 1;
    dec_latency = 1500;
    arm(3'b000);
    mixed_traffic(2500, 5);
    pin_reset_during(3.3, PROBE_READ, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      read_async(i % 2 == 0 ? A_RETURN_COUNT : A_RETURN_MISSES);
    read_all_registers();
    drain_decoder(20000);
    read_all_registers();
    arm(3'b000);
    dec_latency = 300;
    mixed_traffic(3000, 5);
    drain_decoder(5000);
    read_all_registers();

    // minimum rst_n at assorted phases, each followed by an access in the first cycle
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      pin_reset_during(0.137 * i + 0.05, i % 3, 20);
      random_llr(40);
      read_async(A_WEIGHT);
      idle(20);
    end

    // rst_n again at each step of the release: synchronizer, lock count, initialization, first beat
    begin
      int offsets [8];
      offsets = '{1, 2, 3, 17, 35, 120, 287, 295};
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++) begin
        fork
          rst_pulse(32.0 * ref_period);
        join_none
        while (!awaiting)
          idle(1);
        while (release_pin == NONE)
          llr_random();
        while (edge_count < release_pin + offsets[i])
          llr_random();
        fork
          rst_pulse(32.0 * ref_period);
        join_none
        idle(2);
        await_accept(i % 3);
        random_llr(30);
      end
    end
    read_all_registers();
    read_reg(A_SYNTH, value);
    measure_period(440, ref_period / 44.0, "at the end");
    if (restarts != 0)
      fail("the synthesizer relocked");
  endtask

  task automatic run_config();
    logic [31:0] value;
    power_up(PROBE_READ);

    // every writable register, read back, written with its own tagged response
    /* verilator unroll_disable */
    for (int pass = 0; pass < 3; pass++) begin
      write_reg(A_THRESHOLD, 32'(next_random()));
      write_reg(A_WEIGHT, 32'(next_random()));
      write_reg(A_WEIGHT + 16'd1, 32'(next_random()));
      write_reg(A_WEIGHT + 16'd2, 32'(next_random()));
      write_reg(A_MIN_COUNT, 32'(next_random()));
      write_reg(A_CALIB_SCALE, 32'(next_random()));
      write_reg(A_WEIGHT_SCALE, 32'(next_random()));
      write_reg(A_CONTROL, {32'(next_random()) & 32'hFFFF_FFF4});
      read_all_registers();
    end
    zone_offsets(uniform(1024), 1015, uniform(1024));
    read_all_registers();
    zone_offsets(0, 0, 0);
    write_reg(A_CONTROL, 32'd0);

    // read-only registers ignore writes, write-only and unmapped addresses read 0
    write_reg(A_ID, 32'h1234_5678);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    write_reg(A_DELAY, 32'd55);
    write_reg(A_PEAK_0, 32'hFFFF_FFFF);
    write_reg(A_PROTOCOL_ERRORS, 32'd99);
    write_reg(A_WORD_COUNT, 32'd99);
    write_reg(A_RETURN_COUNT, 32'd99);
    write_reg(A_ARM_REFUSED, 32'd99);
    write_reg(16'h0013, 32'd7);
    write_reg(16'h0023, 32'd7);
    write_reg(16'h9800, 32'd7);
    write_reg(16'hA000, 32'd7);
    write_reg(16'hFFFF, 32'd7);
    read_unmapped();
    read_all_registers();

    // opcode 0, opcode 3 and beats with both flags
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      logic [7:0] tag;
      case (i % 4)
        0: send_packet(OP_NOP, A_ID, 32'd0, tag);
        1: send_packet(OP_RESERVED, A_WEIGHT, 32'd3, tag);
        2: both_flags();
        default: llr_random();
      endcase
    end
    idle(20);
    read_all_registers();

    // read and write of one register, at every distance around the response's sampling edge
    /* verilator unroll_disable */
    for (int z = 0; z < 3; z++) begin
      int q;
      q = int_values[z];
      idle(300);
      write_reg(A_ZONE + 16'd1, 4 * q);
      bench_q = q;
      idle(q + 300);
      /* verilator unroll_disable */
      for (int distance = 1; distance <= q + 5; distance++) begin
        logic [7:0] tag;
        send_packet(OP_READ, A_WEIGHT_SCALE, 32'd0, tag);
        idle(distance - 1);
        write_reg(A_WEIGHT_SCALE, 32'(distance + 16 * z));
        idle(q + 12);
      end
      /* verilator unroll_disable */
      for (int distance = 1; distance <= 4; distance++) begin
        write_reg(A_CALIB_SCALE, 32'(100 + distance));
        idle(distance - 1);
        write_reg(A_CALIB_SCALE, 32'(200 + distance));
        read_async(A_CALIB_SCALE);
        idle(q + 12);
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++)
        read_async(A_ID + 16'(i % 3));
      idle(q + 12);
      mixed_traffic(400, 10);
    end
    idle(300);
    write_reg(A_ZONE + 16'd1, 32'd0);
    bench_q = 0;
    idle(300);

    // a swap with the engine off only exchanges the banks
    write_reg(A_SWAP, 32'd0);
    idle(20);
    read_reg(A_STATUS, value);
    write_reg(A_SWAP, 32'd0);
    idle(20);
    read_reg(A_STATUS, value);

    // table writes for every reader and lane, seen through the LLR words
    /* verilator unroll_disable */
    for (int i = 0; i < 400; i++) begin
      logic [15:0] address;
      address = A_TABLE | 16'(uniform(8192));
      write_reg(address, 32'(next_random()));
    end
    write_reg(A_WEIGHT, 32'd64);
    write_reg(A_WEIGHT + 16'd1, 32'd64);
    write_reg(A_WEIGHT + 16'd2, 32'd64);
    idle(20);
    mixed_traffic(3000, 3);
    /* verilator unroll_disable */
    for (int r = 0; r < 3; r++) begin
      /* verilator unroll_disable */
      for (int w = 0; w < 3; w++)
        write_reg(A_WEIGHT + 16'(w), w == r ? 32'd64 : 32'd0);
      /* verilator unroll_disable */
      for (int i = 0; i < 200; i++)
        write_reg(A_TABLE | 16'(r << 11) | 16'(uniform(2048)), 32'(next_random()));
      idle(20);
      mixed_traffic(1500, 3);
    end
    write_reg(A_WEIGHT, 32'd255);
    write_reg(A_WEIGHT + 16'd1, 32'd255);
    write_reg(A_WEIGHT + 16'd2, 32'd255);
    idle(20);
    mixed_traffic(1000, 3);

    // protocol error count saturates
    /* verilator unroll_disable */
    for (int i = 0; i < 65540; i++)
      both_flags();
    idle(20);
    read_reg(A_PROTOCOL_ERRORS, value);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      logic [7:0] tag;
      send_packet(OP_RESERVED, A_ID, 32'd0, tag);
    end
    idle(20);
    read_all_registers();
  endtask

  task automatic run_align();
    logic [31:0] value;
    power_up(PROBE_LLR);
    /* verilator unroll_disable */
    for (int w = 0; w < 3; w++)
      write_reg(A_WEIGHT + 16'(w), 32'(40 + uniform(60)));
    /* verilator unroll_disable */
    for (int i = 0; i < 300; i++)
      write_reg(A_TABLE | 16'(uniform(6144)), 32'(next_random()));

    // D_r = 0: a gap after every burst length, with the gap's beat of every kind
    idle(20);
    /* verilator unroll_disable */
    for (int length = 1; length <= 40; length++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 4; kind++) begin
        random_llr(length);
        case (kind)
          0: idle(1);
          1: read_async(A_ID);
          2: both_flags();
          default: begin
            logic [7:0] tag;
            send_packet(OP_NOP, A_ID, 32'd0, tag);
          end
        endcase
      end
    end
    mixed_traffic(2000, 15);

    // delays at any bit offset, reader 1 at multiples of four
    /* verilator unroll_disable */
    for (int set = 0; set < 10; set++) begin
      int zones [3];
      case (set)
        0: zones = '{1, 4, 2};
        1: zones = '{3, 8, 7};
        2: zones = '{33, 32, 31};
        3: zones = '{97, 100, 103};
        4: zones = '{250, 128, 6};
        5: zones = '{1012, 1012, 1012};
        6: zones = '{1011, 0, 5};
        7: zones = '{0, 1012, 517};
        8: zones = '{1023, 1023, 1020};
        default: zones = '{uniform(1013), 4 * uniform(254), uniform(1013)};
      endcase
      zone_offsets(zones[0], zones[1], zones[2]);
      read_all_registers();
      /* verilator unroll_disable */
      for (int length = 1; length <= 12; length++) begin
        random_llr(length);
        idle(1 + uniform(3));
        read_async(A_DELAY + 16'(uniform(3)));
      end
      mixed_traffic(1200, 12);
      idle(bench_q + 12);
    end

    // small delays, so that every window source of the funnel is taken
    for (int d = 0; d <= 16; d++) begin
      zone_offsets(d, 4 * (d % 5), 16 - d);
      for (int length = 1; length <= 6; length++) begin
        random_llr(length);
        idle(1);
      end
      mixed_traffic(150, 10);
    end

    // every D_r = 32: the last words leave at the fixed latency, not after the gap
    zone_offsets(32, 32, 32);
    /* verilator unroll_disable */
    for (int n = 1; n <= 9; n++) begin
      random_llr(n);
      idle(1000);
    end
    read_all_registers();

    // the first words after reset are not stale
    pin_reset_during(1.0, PROBE_LLR, 50);
    random_llr(100);
    read_all_registers();
    read_reg(A_CLAMPS, value);
  endtask

  task automatic run_track();
    logic [31:0] value;
    track_seed = longint'(next_random());
    power_up(PROBE_READ);
    idle(400);

    // windows aligned, tracking off: peaks only
    track_offset = '{0, 0, 0};
    zone_offsets(64, 64, 64);
    track_windows(2, 1);
    track_offset = '{5, 0, -7};
    track_windows(2, 1);

    // alternating signs put equal counts on lags of one parity: the tie goes to the least |l|, then the lower l
    track_alternate = 1;
    track_offset = '{1, 0, 2};
    track_windows(2, 1);
    track_alternate = 0;

    // tracking on, threshold above any count: no correction
    write_reg(A_THRESHOLD, 32'd2047);
    write_reg(A_CONTROL, 32'h2);
    track_windows(2, 1);

    // corrections both ways, then a second window at lag 0
    write_reg(A_THRESHOLD, 32'd640);
    track_windows(4, 1);
    track_offset = '{-9, 0, 12};
    track_windows(3, 1);
    read_all_registers();

    // the lower clamp end: zone offset 0 with a residual of -3
    write_reg(A_CONTROL, 32'h0);
    idle(120);
    track_offset = '{35, 0, 0};
    zone_offsets(0, 32, 32);
    write_reg(A_CONTROL, 32'h2);
    track_windows(3, 1);
    read_all_registers();

    // the upper clamp end: 1008 with a residual of +8
    write_reg(A_CONTROL, 32'h0);
    idle(120);
    track_offset = '{0, 0, -8};
    zone_offsets(1008, 1008, 1008);
    write_reg(A_CONTROL, 32'h2);
    track_windows(3, 1);
    read_all_registers();
    write_reg(A_CONTROL, 32'h0);
    idle(120);
    zone_offsets(64, 64, 64);
    read_reg(A_CLAMPS, value);

    // a correction in a single non-LLR word between LLR words, then tracking off before a new window can end;
    // a reset before each case brings the windows back in line with the bursts
    for (int i = 0; i < 5; i++) begin
      int steps [5][2];
      steps = '{'{-4, 6}, '{-3, 5}, '{7, -2}, '{-1, 1}, '{2, -6}};
      if (i > 0)
        pin_reset_during(0.3 * i, PROBE_READ, 0);
      zone_offsets(64, 64, 64);
      write_reg(A_CONTROL, 32'h2);
      track_offset = '{steps[i][0], 0, steps[i][1]};
      track_burst();
      random_llr(170);
      idle(1);
      random_llr(40);
      idle(30);
      write_reg(A_CONTROL, 32'h0);
      idle(20);
      read_all_registers();
      random_llr(300);
      idle(200);
      read_all_registers();
    end

    // the same with steps of several beats, so that the first word after the correction refills its window;
    // each step is sent with the gap at two beats one apart, so that beat c of that word falls in either
    // half of a buffer word
    for (int n = 0; n < 8; n++) begin
      int steps [4][2];
      int i;
      i = n / 2;
      steps = '{'{-19, 14}, '{21, -17}, '{-30, 27}, '{13, -26}};
      pin_reset_during(0.3 * i, PROBE_READ, 0);
      zone_offsets(64, 64, 64);
      write_reg(A_CONTROL, 32'h2);
      track_offset = '{steps[i][0], 0, steps[i][1]};
      track_burst();
      random_llr(170 + n % 2);
      idle(1);
      random_llr(40);
      idle(30);
      write_reg(A_CONTROL, 32'h0);
      idle(20);
      read_all_registers();
      random_llr(300);
      idle(200);
    end
    read_all_registers();
  endtask

  // an engine update shows every count of the idle banks in the tables
  task automatic check_counts();
    drain_decoder(40000);
    swap_banks();
    wait_engine();
    random_llr(600);
  endtask

  task automatic run_history();
    logic [31:0] value;
    logic [31:0] word_total;
    power_up(PROBE_READ);
    dec_capture = 1;
    dec_latency = 120;
    write_reg(A_MIN_COUNT, 32'd1);
    write_reg(A_CALIB_SCALE, 32'd64);

    // arming refused with words in flight, counts cleared on arming
    random_llr(100);
    write_reg(A_CONTROL, 32'h1);
    idle(20);
    random_llr(60);
    idle(3);
    write_reg(A_CONTROL, 32'h1);
    idle(20);
    read_all_registers();

    // the same at q = 8: refused with words still in flight, accepted once they have left
    dec_capture = 0;
    zone_offsets(0, 32, 0);
    random_llr(100);
    idle(9);
    write_reg(A_CONTROL, 32'h1);
    idle(40);
    read_all_registers();
    random_llr(100);
    idle(20);
    write_reg(A_CONTROL, 32'h1);
    idle(20);
    read_all_registers();
    write_reg(A_CONTROL, 32'h0);
    zone_offsets(0, 0, 0);
    dec_capture = 1;

    drain_decoder(1000);
    arm(3'b010);
    read_all_registers();
    dec_hold = 1;
    random_llr(800);
    idle(20);
    read_all_registers();
    write_reg(A_CONTROL, 32'h4);
    idle(4);
    dec_hold = 0;
    drain_decoder(2000);
    arm(3'b010);
    read_all_registers();
    random_llr(400);
    check_counts();

    // decoder latency over all eight phases
    for (int phase = 0; phase < 8; phase++) begin
      dec_latency = 96 + phase;
      mixed_traffic(1600, 2);
      drain_decoder(2000);
      read_all_registers();
      check_counts();
    end

    // decoder latency above 16,384 words, then back
    dec_hold = 1;
    random_llr(20000);
    idle(40);
    read_all_registers();
    read_reg(A_HISTORY_DROPS, value);
    read_reg(A_WORD_COUNT, word_total);
    $display("HISTORY_DROPS after 20,000 words with no return: %0d (WORD_COUNT %0d)", value, word_total);
    dec_hold = 0;
    drain_decoder(30000);
    read_all_registers();
    check_counts();
    dec_latency = 300;
    mixed_traffic(3000, 2);
    drain_decoder(2000);
    read_all_registers();
    check_counts();

    // a lost and an extra return beat, then eight of each
    dec_latency = 200;
    random_llr(500);
    dec_lose = 1;
    random_llr(500);
    dec_extra = 1;
    random_llr(500);
    check_counts();
    dec_lose = 8;
    random_llr(500);
    dec_extra = 8;
    random_llr(500);
    dec_extra = 8;
    random_llr(500);
    drain_decoder(2000);
    idle(200);
    read_all_registers();
    check_counts();

    // returns far ahead of the words: every sample is behind and discarded in one search
    drain_decoder(2000);
    write_reg(A_CONTROL, 32'h0);
    idle(20);
    arm(3'b010);
    dec_capture = 0;
    dec_extra = 16384;
    while (dec_extra > 0)
      idle(1);
    idle(20);
    random_llr(16384);
    idle(40);
    read_all_registers();
    dec_extra = 8;
    idle(30000);
    read_all_registers();
    read_reg(A_HISTORY_DISCARDS, value);
    $display("HISTORY_DISCARDS after one search over a full history: %0d", value);
    dec_capture = 1;
    write_reg(A_CONTROL, 32'h0);
    idle(20);
    arm(3'b010);
    random_llr(800);
    drain_decoder(2000);
    read_all_registers();

    // every entry written, empty bins included
    drain_decoder(2000);
    write_reg(A_CONTROL, 32'h4);
    write_reg(A_MIN_COUNT, 32'd0);
    check_counts();
    read_all_registers();
  endtask

  task automatic run_calib();
    logic [31:0] value;
    power_up(PROBE_LLR);
    dec_capture = 1;
    dec_latency = 700;
    dec_codeword = 256;
    dec_left = 256;
    dec_good_percent = 90;
    error_base = '{4, 10, 20};
    magnitude_set = '{1, 3, 5, 7, 10, 14, 20, 29};
    write_reg(A_MIN_COUNT, 32'd6);
    write_reg(A_CALIB_SCALE, 32'd40);
    write_reg(A_WEIGHT_SCALE, 32'd24);
    arm(3'b110);

    // first update, firmware writes to entries the engine leaves alone meanwhile
    reader_traffic(12000, 2000, 80);
    drain_decoder(3000);
    read_all_registers();
    swap_banks();
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++)
      write_reg(table_address(uniform(3), uniform(4), 2, uniform(8)), 32'(next_random()));
    wait_engine();
    read_all_registers();
    reader_traffic(6000, 2000, 80);
    drain_decoder(3000);

    // second update, then two requests while it runs, merged into one
    reader_traffic(6000, 2000, 80);
    drain_decoder(3000);
    dec_hold = 1;
    idle(40);
    write_reg(A_SWAP, 32'd1);
    idle(30);
    write_reg(A_SWAP, 32'd1);
    idle(30);
    read_async(A_STATUS);
    write_reg(A_SWAP, 32'd1);
    idle(30);
    read_async(A_STATUS);
    wait_engine();
    dec_hold = 0;
    read_all_registers();
    for (int r = 0; r < 3; r++) begin
      read_reg(A_WEIGHT + 16'(r), value);
      $display("automatic weight of reader %0d: %0d", r, value);
    end
    reader_traffic(4000, 2000, 80);
    drain_decoder(3000);

    // every entry written, empty ones included
    write_reg(A_CONTROL, 32'h4);
    write_reg(A_MIN_COUNT, 32'd0);
    swap_banks();
    wait_engine();
    random_llr(1500);

    // weights driven to both clamps: bits returned inverted, then a scale of 255
    write_reg(A_MIN_COUNT, 32'd6);
    write_reg(A_WEIGHT_SCALE, 32'd255);
    arm(3'b110);
    dec_invert = 1;
    reader_traffic(3000, 1500, 80);
    drain_decoder(3000);
    dec_invert = 0;
    swap_banks();
    wait_engine();
    for (int r = 0; r < 3; r++) begin
      read_reg(A_WEIGHT + 16'(r), value);
      $display("automatic weight of reader %0d: %0d", r, value);
    end
    reader_traffic(3000, 1500, 80);
    drain_decoder(3000);
    swap_banks();
    wait_engine();
    for (int r = 0; r < 3; r++) begin
      read_reg(A_WEIGHT + 16'(r), value);
      $display("automatic weight of reader %0d: %0d", r, value);
    end
    reader_traffic(2000, 1000, 80);

    // no entry reaches the largest minimum
    drain_decoder(3000);
    write_reg(A_MIN_COUNT, 32'h1FFFF);
    swap_banks();
    wait_engine();
    random_llr(1500);
    read_all_registers();
  endtask

  task automatic run_saturate();
    logic [95:0] constant;
    logic [31:0] value;
    power_up(PROBE_LLR);
    dec_capture = 1;
    dec_latency = 64;
    arm(3'b000);

    // reader 0 and 2 agree, reader 1 disagrees, at one context and bin
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      constant[8 * k +: 8] = 8'd21;
      constant[32 + 8 * k +: 8] = ~8'd21;
      constant[64 + 8 * k +: 8] = 8'd22;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 8 * 65540; i++)
      llr_truth(constant, 4'b0000);
    drain_decoder(2000);
    idle(40);
    read_all_registers();
    read_reg(A_HALVINGS, value);
    $display("HALVINGS after 65,540 samples of one bin: %0d", value);
    write_reg(A_CONTROL, 32'h4);
    write_reg(A_MIN_COUNT, 32'd1);
    swap_banks();
    wait_engine();
    random_llr(200);
    /* verilator unroll_disable */
    for (int i = 0; i < 200; i++)
      llr(constant);
    read_all_registers();
  endtask

  task automatic run_synth();
    logic [31:0] value;
    power_up(PROBE_LLR);
    read_all_registers();

    // the same setting rewritten in mid-traffic: reset held for 128 cycles
    write_reg(A_WEIGHT, 32'd99);
    mixed_traffic(500, 5);
    synth_write(11'h42C, PROBE_READ);
    read_all_registers();

    // a trim change: lock drops and returns
    mixed_traffic(500, 5);
    synth_write(11'h52C, PROBE_LLR);
    read_reg(A_SYNTH, value);
    measure_period(440, ref_period / 44.0, "after a trim change");

    // 1.0 GHz and back
    mixed_traffic(300, 5);
    synth_write(11'h528, PROBE_WRITE);
    measure_period(400, ref_period / 40.0, "at a divider of 40");
    mixed_traffic(1000, 5);
    read_all_registers();
    synth_write(11'h42C, PROBE_READ);
    measure_period(440, ref_period / 44.0, "back at 44");

    // forced loss of lock in mid-traffic, access in the first cycle after the release
    mixed_traffic(400, 5);
    lose_lock(200.0, PROBE_WRITE);
    read_all_registers();
    mixed_traffic(400, 5);
    lose_lock(3.0, PROBE_LLR);
    mixed_traffic(400, 5);

    // rst_n and loss of lock together, in both orders
    fork
      begin
        rst_pulse(32.0 * ref_period);
      end
      begin
        #(10.0 * ref_period);
        freq_synth_control_pkg::force_unlock = 1'b1;
        #(40.0 * ref_period);
        freq_synth_control_pkg::force_unlock = 1'b0;
      end
    join_none
    while (!awaiting)
      llr_random();
    await_accept(PROBE_READ);
    mixed_traffic(200, 5);
    fork
      begin
        freq_synth_control_pkg::force_unlock = 1'b1;
        #(5.0 * ref_period);
        freq_synth_control_pkg::force_unlock = 1'b0;
      end
      begin
        #(7.0 * ref_period);
        rst_pulse(32.0 * ref_period);
      end
    join_none
    while (!awaiting)
      llr_random();
    await_accept(PROBE_LLR);

    // rst_n during the hold that follows a control write
    mixed_traffic(200, 5);
    synth_value = 11'h62C;
    write_reg(A_SYNTH, 32'h0000_062C);
    reset_event(edge_count + 4);
    release_hold = edge_count + 2;
    idle(60);
    fork
      rst_pulse(32.0 * ref_period);
    join_none
    await_accept(PROBE_LLR);
    read_reg(A_SYNTH, value);

    // a divider out of range never locks, rst_n brings back the reset setting
    mixed_traffic(200, 5);
    write_reg(A_SYNTH, 32'h0000_0414);
    reset_event(edge_count + 4);
    release_hold = edge_count + 2;
    fork
      begin
        #(2000.0);
        rst_pulse(32.0 * ref_period);
      end
    join_none
    await_accept(PROBE_READ);
    read_all_registers();
    measure_period(440, ref_period / 44.0, "after rst_n recovered the setting");
    mixed_traffic(500, 5);
  endtask

  task automatic run_scan();
    logic [31:0] value;
    power_up(PROBE_LLR);
    mixed_traffic(300, 5);

    // functional capture on scan_clk: control writes are blocked
    rst_n = 1'b0;
    #(10.0);
    scan_clock_on = 1;
    scan_mode = 1'b1;
    #(32.0 * ref_period);
    rst_n = 1'b1;
    await_accept(PROBE_READ);
    read_all_registers();
    write_reg(A_SYNTH, 32'h0000_0428);
    write_reg(A_SYNTH, 32'h0000_0514);
    idle(30);
    read_reg(A_SYNTH, value);
    mixed_traffic(300, 5);
    read_all_registers();

    // shift with random stimulus, control write packets among it
    model.go_offline();
    scan_en = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < 300; i++) begin
      scan_in = 8'(uniform(256));
      if (i % 3 == 0)
        write_reg(A_SYNTH, 32'(next_random()));
      else
        cycle(uniform(4), random_bits96(), 4'd0);
      if (i % 17 == 0)
        scan_en = ~scan_en;
    end
    scan_en = 1'b0;
    idle(40);

    // back to the synthesizer's clock, which must still run at 1.1 GHz
    scan_mode = 1'b0;
    #(20.0);
    scan_clock_on = 0;
    measure_period(440, ref_period / 44.0, "after scan mode");
    if (restarts != 0)
      fail("the synthesizer relocked during scan mode");
    rst_n = 1'b0;
    #(32.0 * ref_period);
    rst_n = 1'b1;
    await_accept(PROBE_LLR);
    read_all_registers();
    mixed_traffic(500, 5);
  endtask

  task automatic run_workload();
    logic [31:0] value;
    power_up(PROBE_READ);
    dec_capture = 1;
    dec_latency = 5000;
    dec_codeword = 512;
    dec_left = 512;
    dec_good_percent = 95;
    dec_stall_percent = 0;
    error_base = '{5, 8, 12};
    magnitude_set = '{2, 4, 6, 9, 13, 18, 24, 31};
    write_reg(A_MIN_COUNT, 32'd8);
    write_reg(A_CALIB_SCALE, 32'd32);
    write_reg(A_WEIGHT_SCALE, 32'd16);
    zone_offsets(36, 32, 29);
    arm(3'b110);

    // sectors at full rate with servo gaps, a calibration every eight sectors
    throughput_on = 1;
    /* verilator unroll_disable */
    for (int sector = 0; sector < 32; sector++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 2048; i++) begin
        logic [3:0] truth;
        logic [95:0] data;
        data = reader_beat(cycles_sent, truth);
        llr_truth(data, truth);
      end
      idle(12);
      read_async(A_STATUS);
      read_async(sector % 2 == 0 ? A_WORD_COUNT : A_HISTORY_DROPS);
      if (sector % 8 == 7) begin
        dec_hold = 1;
        idle(30);
        write_reg(A_SWAP, 32'd1);
        idle(30);
        read_async(A_STATUS);
        dec_hold = 0;
      end
      idle(30);
    end
    throughput_on = 0;
    drain_decoder(20000);
    wait_engine(0);
    read_all_registers();
  endtask

  // end of a run
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("checked %0d output slots: %0d LLR words with data compared, %0d LLR words with data left to the design, %0d responses with data compared, %0d with some bits left to the design",
             model.checked_slots, model.checked_words, model.masked_words, model.checked_responses, model.masked_responses);
    $display("edges %0d, LLR beats sent %0d, LLR words seen %0d, decisions returned %0d, resets accepted %0d",
             edge_count, llr_beats_sent, llr_words_seen, dec_returned, accepts);
    if (llr_words_seen > 0) begin
      $display("pin-to-pin latency less the alignment offset: %0d to %0d cycles", latency_min, latency_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (test_name == "workload" && throughput_beats > 0)
      $display("FIGURE bits_per_cycle %0.3f", 4.0 * real'(throughput_words) / real'(throughput_beats));
    if (model.verbose)
      $display("output sign against the decoder's bit: %0d of %0d agree", truth_agree, truth_checked);
    if (model.violations > 0)
      $display("BENCH FAIL reference model saw %0d stimulus violations", model.violations);
    if (failures == 0 && model.violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // watchdog
  initial begin
    #(20_000_000.0);
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin
    // every bench variable is set here, because gate-level runs start from random values
    edge_count = 0;
    last_edge_time = 0.0;
    nominal_period = 0.909;
    restarts = 0;
    rst_fell = 0;
    rst_rose = 0;
    unlock_rose = 0;
    awaiting = 1;
    await_min_edge = 0;
    release_pin = NONE;
    release_restart = NONE;
    release_hold = NONE;
    last_accept = NONE;
    accepts = 0;
    accept_offset = 0;
    next_data = '0;
    next_kind = BEAT_IDLE;
    next_truth = '0;
    next_set = 0;
    cycles_sent = 0;
    next_tag = 8'h01;
    bench_q = 0;
    synth_value = SYNTH_RESET;
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++) begin
      response_seen[i] = 0;
      response_data[i] = '0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4096; i++)
      truth_bits[i] = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < HISTORY; i++) begin
      sampled[i] = '0;
      seen[i] = '0;
      reset_marks[i] = '0;
    end
    latency_max = 0;
    truth_checked = 0;
    truth_agree = 0;
    latency_min = 1000;
    llr_beats_sent = 0;
    llr_words_seen = 0;
    throughput_on = 0;
    throughput_beats = 0;
    throughput_words = 0;
    dec_latency = 100;
    dec_hold = 0;
    dec_stall_percent = 0;
    dec_good_percent = 100;
    dec_codeword = 64;
    dec_left = 64;
    dec_current_good = 1;
    dec_lose = 0;
    dec_extra = 0;
    dec_capture = 0;
    dec_invert = 0;
    dec_returned = 0;
    failures = 0;
    finished = 0;
    scan_clock_on = 0;
    int_values = '{0, 10, 63};
    error_base = '{5, 10, 20};
    magnitude_set = '{1, 2, 4, 8, 12, 16, 24, 31};
    track_offset = '{0, 0, 0};
    track_seed = 1;
    track_alternate = 0;
    reader_shift = '{0, 0, 0};
    reader_last = '{'{0, 0}, '{0, 0}, '{0, 0}};
    truth_seed = 7;

    trace_from = 0;
    trace_to = -1;
    if ($value$plusargs("trace_from=%d", trace_from))
      trace_to = trace_from + 40;
    if ($value$plusargs("trace_to=%d", trace_to))
      ;
    if ($value$plusargs("debug_word=%d", model.debug_word))
      ;
    if ($test$plusargs("verbose"))
      model.verbose = 1;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
    truth_seed = longint'(next_random());

    // power-up: rst_n held for its minimum length from time zero
    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    det_data = '0;
    det_valid = 1'b0;
    det_cfg = 1'b0;
    dec_bits = '0;
    dec_valid = 1'b0;
    dec_good = 1'b0;
    freq_synth_control_pkg::force_unlock = 1'b0;

    // the monitors start after time zero, when every net has left its random start value
    #0.0005;
    bench_ready = 1;
    #0.0005;
    fork
      rst_pulse(32.0 * ref_period);
    join_none

    $display("run %s, seed %0d, ref_clk period %0.3f ns", test_name, seed, ref_period);
    case (test_name)
      "reset": run_reset();
      "config": run_config();
      "align": run_align();
      "track": run_track();
      "history": run_history();
      "calib": run_calib();
      "saturate": run_saturate();
      "synth": run_synth();
      "scan": run_scan();
      "workload": run_workload();
      default: fail({"unknown test ", test_name});
    endcase

    // let the checker catch up with the pins
    idle(bench_q + LAG + 40);
    finish_run();
  end

endmodule
