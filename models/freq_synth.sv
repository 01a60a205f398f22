`timescale 1ns/1ps

module freq_synth (
  input  logic       ref_clk,
  input  logic [5:0] fb_div,
  input  logic [2:0] cp_trim,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_REF_CYCLES = 8;
  localparam int TAIL_CYCLES = 8;
  localparam int MIN_DIVIDER = 32;
  localparam int MAX_DIVIDER = 44;

  // acquisition
  bit         started = 1'b0;
  bit         locked = 1'b0;
  bit         acquiring = 1'b0;
  int         acquire_edges = 0;
  int         target_divider = 0;
  bit         change_pending = 1'b0;
  bit         force_held = 1'b0;

  // output clock
  logic       clock = 1'b0;
  bit         running = 1'b0;
  int         run_divider = 0;
  int         unlocked_edges = 0;
  longint     period_ps = 0;
  realtime    last_edge = 0.0;

  // changes seen between reference edges, so that a short pulse is not missed
  int unsigned control_events = 0;
  int unsigned control_taken = 0;
  int unsigned force_events = 0;
  int unsigned force_taken = 0;

  always @(fb_div or cp_trim) begin
    control_events++;
  end

  always @(posedge freq_synth_control_pkg::force_unlock) begin
    force_events++;
  end

  assign clk_out = clock;
  assign lock = locked && !freq_synth_control_pkg::force_unlock && force_events == force_taken;

  function automatic bit is_locked();
    return locked && !freq_synth_control_pkg::force_unlock && force_events == force_taken;
  endfunction

  function automatic bit in_range(int divider);
    return divider >= MIN_DIVIDER && divider <= MAX_DIVIDER;
  endfunction

  // edge h of the 2N half periods in one reference period, rounded to 1 ps
  function automatic longint edge_ps(int half, int divider);
    return (half * period_ps + longint'(divider)) / (2 * longint'(divider));
  endfunction

  task automatic restart();
    acquiring = !force_held;
    acquire_edges = 0;
    target_divider = int'(fb_div);
  endtask

  // a rising edge of clk_out is suppressed once eight have passed with lock low
  function automatic bit tail_over();
    if (!is_locked()) begin
      unlocked_edges++;
    end
    return unlocked_edges > TAIL_CYCLES;
  endfunction

  always @(posedge ref_clk) begin
    if (started) begin
      period_ps = longint'(($realtime - last_edge) * 1000.0);
    end
    last_edge = $realtime;

    if (acquiring && acquire_edges < LOCK_REF_CYCLES) begin
      acquire_edges++;
    end

    // forced loss of lock holds acquisition until the first edge after release
    if (freq_synth_control_pkg::force_unlock || force_events != force_taken) begin
      locked = 1'b0;
      acquiring = 1'b0;
      force_held = 1'b1;
      force_taken = force_events;
    end

    // a control change drops lock on the second edge after it
    if (change_pending) begin
      change_pending = 1'b0;
      locked = 1'b0;
      restart();
    end
    if (started && control_events != control_taken) begin
      change_pending = 1'b1;
    end
    control_taken = control_events;

    if (!started) begin
      started = 1'b1;
      restart();
    end

    if (force_held && !freq_synth_control_pkg::force_unlock) begin
      force_held = 1'b0;
      restart();
    end

    if (acquiring && !change_pending && acquire_edges == LOCK_REF_CYCLES && in_range(target_divider)) begin
      acquiring = 1'b0;
      locked = 1'b1;
      running = 1'b1;
      run_divider = target_divider;
      unlocked_edges = 0;
    end

    // one reference period of clk_out, realigned on every reference edge
    if (running && tail_over()) begin
      running = 1'b0;
    end
    if (running && period_ps > 0) begin
      clock <= 1'b1;
      for (int half = 1; half < 2 * run_divider; half++) begin
        #((edge_ps(half, run_divider) - edge_ps(half - 1, run_divider)) / 1000.0);
        if (half % 2 == 1) begin
          clock <= 1'b0;
        end else if (tail_over()) begin
          running = 1'b0;
          break;
        end else begin
          clock <= 1'b1;
        end
      end
    end
  end

endmodule
