// The correlator and the two outer alignment units as the top connects them, with every other input free.
// The properties tie the end of the correlator's wait to the cycle in which a step reaches a delay.
module track_handshake (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] funnel_llr_0,
  input  logic [31:0] funnel_llr_1,
  input  logic [31:0] funnel_llr_2,
  input  logic        word_llr,
  input  logic        tracking_enable,
  input  logic [10:0] track_threshold,
  input  logic        zone_write_0,
  input  logic        zone_write_1,
  input  logic        zone_write_2,
  input  logic [9:0]  zone_offset_0,
  input  logic [9:0]  zone_offset_2,
  input  logic [95:0] beat_data,
  input  logic        beat_llr,
  input  logic        beat_cfg
);

  logic [7:0]  step_0;
  logic [7:0]  step_2;
  logic        step_valid_0;
  logic        step_valid_2;
  logic [31:0] peak_0;
  logic [31:0] peak_2;
  logic        zone_write_any;

  assign zone_write_any = zone_write_0 || zone_write_1 || zone_write_2;

  mrc_corr #(
    .LAGS (32)
  ) u_corr (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .funnel_llr_0    (funnel_llr_0),
    .funnel_llr_1    (funnel_llr_1),
    .funnel_llr_2    (funnel_llr_2),
    .word_llr        (word_llr),
    .tracking_enable (tracking_enable),
    .track_threshold (track_threshold),
    .zone_write_0    (zone_write_0),
    .zone_write_1    (zone_write_1),
    .zone_write_2    (zone_write_2),
    .step_0          (step_0),
    .step_valid_0    (step_valid_0),
    .step_2          (step_2),
    .step_valid_2    (step_valid_2),
    .peak_0          (peak_0),
    .peak_2          (peak_2)
  );

  // verilator lint_off PINCONNECTEMPTY
  mrc_align #(
    .READER (0)
  ) u_align_0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .beat_data       (beat_data[31:0]),
    .beat_llr        (beat_llr),
    .beat_cfg        (beat_cfg),
    .bypass_data_1   (beat_data[63:32]),
    .bypass_llr_1    (beat_llr),
    .bypass_cfg_1    (beat_cfg),
    .bypass_data_2   (beat_data[95:64]),
    .bypass_llr_2    (beat_llr),
    .bypass_cfg_2    (beat_cfg),
    .zone_offset     (zone_offset_0),
    .zone_write      (zone_write_0),
    .zone_write_any  (zone_write_any),
    .step            (step_0),
    .step_valid      (step_valid_0),
    .center_word_llr (word_llr),
    .funnel_llr      (),
    .funnel_signs    (),
    .word_llr        (),
    .word_cfg        (),
    .delay           (),
    .clamps          ()
  );

  mrc_align #(
    .READER (2)
  ) u_align_2 (
    .clk             (clk),
    .reset_n         (reset_n),
    .beat_data       (beat_data[95:64]),
    .beat_llr        (beat_llr),
    .beat_cfg        (beat_cfg),
    .bypass_data_1   (beat_data[31:0]),
    .bypass_llr_1    (beat_llr),
    .bypass_cfg_1    (beat_cfg),
    .bypass_data_2   (beat_data[63:32]),
    .bypass_llr_2    (beat_llr),
    .bypass_cfg_2    (beat_cfg),
    .zone_offset     (zone_offset_2),
    .zone_write      (zone_write_2),
    .zone_write_any  (zone_write_any),
    .step            (step_2),
    .step_valid      (step_valid_2),
    .center_word_llr (word_llr),
    .funnel_llr      (),
    .funnel_signs    (),
    .word_llr        (),
    .word_cfg        (),
    .delay           (),
    .clamps          ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // the window's wait ends exactly when a step is applied, and no step is held outside the wait
  logic initialized;
  logic wait_ends;
  logic step_applied;
  logic step_held;
  logic waiting;

  // the correlator's WAIT state, by its encoding
  assign waiting = u_corr.state == 2'd3;

  assign wait_ends = waiting && u_corr.gap && !u_corr.restart;
  assign step_applied = u_align_0.step_apply || u_align_2.step_apply;
  assign step_held = u_align_0.step_loaded || u_align_0.step_pending || u_align_2.step_loaded
    || u_align_2.step_pending;

  initial initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      starts_in_reset: assume (!reset_n);
    end else if (reset_n) begin
      ends_with_step: assert (wait_ends == step_applied);
      held_in_wait: assert (!step_held || waiting);
    end
  end

endmodule

// the buffer macro's read data is left free
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
endmodule

// The accumulator banks run on every edge. Their counts are free in effect, because the funnel inputs are.
module mrc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
