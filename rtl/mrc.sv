module mrc #(
    parameter int LAGS = 96
) (
    input  logic        ref_clk,
    input  logic        rst_n,
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out,

    input  logic [95:0] det_data,
    input  logic        det_valid,
    input  logic        det_cfg,
    output logic        chan_clk,

    output logic [31:0] llr_data,
    output logic        llr_valid,
    output logic        llr_resp,
    output logic [7:0]  llr_tag,
    input  logic [3:0]  dec_bits,
    input  logic        dec_valid,
    input  logic        dec_good
);

    // clocks and reset
    logic       clk;
    logic       synth_clk;
    logic       lock;
    // llr_valid and llr_resp take the internal reset asynchronously, every other flop synchronously
    // verilator lint_off SYNCASYNCNET
    logic       reset_n;
    // verilator lint_on SYNCASYNCNET
    logic       lock_sync;
    logic [5:0] fb_div;
    logic [2:0] cp_trim;

    // ingress
    logic [95:0] beat_data;
    logic        beat_llr;
    logic        beat_cfg;
    logic [95:0] bypass_data_1;
    logic        bypass_llr_1;
    logic        bypass_cfg_1;
    logic [95:0] bypass_data_2;
    logic        bypass_llr_2;
    logic        bypass_cfg_2;
    logic [15:0] protocol_errors;

    // configuration
    logic        accept;
    logic        init_active;
    logic [7:0]  init_address;
    logic        init_done;
    logic        arm;
    logic        disarm;
    logic        tracking_enable;
    logic        engine_enable;
    logic        automatic_weights;
    logic [9:0]  zone_offset_0;
    logic [9:0]  zone_offset_1;
    logic [9:0]  zone_offset_2;
    logic        zone_write_0;
    logic        zone_write_1;
    logic        zone_write_2;
    logic [10:0] track_threshold;
    logic [7:0]  weight_0;
    logic [7:0]  weight_1;
    logic [7:0]  weight_2;
    logic [16:0] calib_min_count;
    logic [7:0]  calib_scale;
    logic [7:0]  weight_scale;
    logic        swap_request;
    logic        config_table_write;
    logic [1:0]  config_table_reader;
    logic [1:0]  config_table_lane;
    logic [5:0]  config_table_bin;
    logic [2:0]  config_table_context;
    logic [7:0]  config_table_data;
    logic        synth_write;
    logic [10:0] synth_write_data;
    logic        response_valid;
    logic [31:0] response_data;
    logic [7:0]  response_tag;

    // alignment
    logic [31:0] funnel_llr_0;
    logic [31:0] funnel_llr_1;
    logic [31:0] funnel_llr_2;
    logic [2:0]  funnel_signs_0;
    logic [2:0]  funnel_signs_1;
    logic [2:0]  funnel_signs_2;
    logic        word_llr;
    logic        word_cfg;
    logic [9:0]  delay_0;
    logic [9:0]  delay_1;
    logic [9:0]  delay_2;
    logic [15:0] clamps_0;
    logic [15:0] clamps_1;
    logic [15:0] clamps_2;

    // tracking
    logic [7:0]  step_0;
    logic        step_valid_0;
    logic [7:0]  step_2;
    logic        step_valid_2;
    logic [31:0] peak_0;
    logic [31:0] peak_2;

    // lookup and combine
    logic [95:0] table_llr;
    logic        word_llr_4;
    logic        sample_strobe;
    logic [17:0] sample_bins;
    logic [8:0]  sample_contexts;

    // history and histograms
    logic        armed;
    logic [15:0] word_count;
    logic [15:0] return_count;
    logic [15:0] history_drops;
    logic [15:0] return_misses;
    logic [15:0] history_discards;
    logic        update_valid;
    logic [7:0]  update_address_0;
    logic [7:0]  update_address_1;
    logic [7:0]  update_address_2;
    logic        update_odd_0;
    logic        update_odd_1;
    logic        update_odd_2;
    logic        update_agree_0;
    logic        update_agree_1;
    logic        update_agree_2;
    logic [63:0] idle_read_data_0;
    logic [63:0] idle_read_data_1;
    logic [63:0] idle_read_data_2;
    logic        busy_0;
    logic        busy_1;
    logic        busy_2;
    logic [15:0] halvings_0;
    logic [15:0] halvings_1;
    logic [15:0] halvings_2;

    // calibration
    logic        active_bank;
    logic        swap_pending;
    logic        engine_busy;
    logic        idle_enable;
    logic        idle_write_enable;
    logic [7:0]  idle_address;
    logic [63:0] idle_write_data_0;
    logic [63:0] idle_write_data_1;
    logic [63:0] idle_write_data_2;
    logic        table_write_enable_0;
    logic [3:0]  table_write_lanes_0;
    logic [5:0]  table_write_bin_0;
    logic [2:0]  table_write_context_0;
    logic [7:0]  table_write_byte_0;
    logic        table_write_enable_1;
    logic [3:0]  table_write_lanes_1;
    logic [5:0]  table_write_bin_1;
    logic [2:0]  table_write_context_1;
    logic [7:0]  table_write_byte_1;
    logic        table_write_enable_2;
    logic [3:0]  table_write_lanes_2;
    logic [5:0]  table_write_bin_2;
    logic [2:0]  table_write_context_2;
    logic [7:0]  table_write_byte_2;
    logic        weight_load;
    logic [7:0]  weight_value_0;
    logic [7:0]  weight_value_1;
    logic [7:0]  weight_value_2;

    // the forwarded clock is the mux output, scan chains are stitched after placement
    assign chan_clk = clk;
    assign scan_out = 8'd0;

    freq_synth u_synth (
        .ref_clk (ref_clk),
        .fb_div  (fb_div),
        .cp_trim (cp_trim),
        .clk_out (synth_clk),
        .lock    (lock)
    );

    mrc_clock_mux u_clock_mux (
        .func_clk  (synth_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (clk)
    );

    mrc_synth_ctrl u_synth_ctrl (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .lock             (lock),
        .synth_write      (synth_write),
        .synth_write_data (synth_write_data),
        .init_done        (init_done),
        .reset_n          (reset_n),
        .lock_sync        (lock_sync),
        .fb_div           (fb_div),
        .cp_trim          (cp_trim)
    );

    mrc_ingress u_ingress (
        .clk             (clk),
        .reset_n         (reset_n),
        .det_data        (det_data),
        .det_valid       (det_valid),
        .det_cfg         (det_cfg),
        .accept          (accept),
        .beat_data       (beat_data),
        .beat_llr        (beat_llr),
        .beat_cfg        (beat_cfg),
        .bypass_data_1   (bypass_data_1),
        .bypass_llr_1    (bypass_llr_1),
        .bypass_cfg_1    (bypass_cfg_1),
        .bypass_data_2   (bypass_data_2),
        .bypass_llr_2    (bypass_llr_2),
        .bypass_cfg_2    (bypass_cfg_2),
        .protocol_errors (protocol_errors)
    );

    mrc_cfg u_cfg (
        .clk                  (clk),
        .reset_n              (reset_n),
        .beat_data            (beat_data[63:0]),
        .beat_llr             (beat_llr),
        .beat_cfg             (beat_cfg),
        .funnel_llr           (funnel_llr_1),
        .word_cfg             (word_cfg),
        .llr_valid            (llr_valid),
        .response_valid       (response_valid),
        .response_data        (response_data),
        .response_tag         (response_tag),
        .accept               (accept),
        .init_active          (init_active),
        .init_address         (init_address),
        .init_done            (init_done),
        .arm                  (arm),
        .disarm               (disarm),
        .tracking_enable      (tracking_enable),
        .engine_enable        (engine_enable),
        .automatic_weights    (automatic_weights),
        .zone_offset_0        (zone_offset_0),
        .zone_offset_1        (zone_offset_1),
        .zone_offset_2        (zone_offset_2),
        .zone_write_0         (zone_write_0),
        .zone_write_1         (zone_write_1),
        .zone_write_2         (zone_write_2),
        .track_threshold      (track_threshold),
        .weight_0             (weight_0),
        .weight_1             (weight_1),
        .weight_2             (weight_2),
        .weight_load          (weight_load),
        .weight_value_0       (weight_value_0),
        .weight_value_1       (weight_value_1),
        .weight_value_2       (weight_value_2),
        .calib_min_count      (calib_min_count),
        .calib_scale          (calib_scale),
        .weight_scale         (weight_scale),
        .swap_request         (swap_request),
        .config_table_write   (config_table_write),
        .config_table_reader  (config_table_reader),
        .config_table_lane    (config_table_lane),
        .config_table_bin     (config_table_bin),
        .config_table_context (config_table_context),
        .config_table_data    (config_table_data),
        .synth_write          (synth_write),
        .synth_write_data     (synth_write_data),
        .fb_div               (fb_div),
        .cp_trim              (cp_trim),
        .lock_sync            (lock_sync),
        .armed                (armed),
        .engine_busy          (engine_busy),
        .active_bank          (active_bank),
        .swap_pending         (swap_pending),
        .delay_0              (delay_0),
        .delay_1              (delay_1),
        .delay_2              (delay_2),
        .peak_0               (peak_0),
        .peak_2               (peak_2),
        .protocol_errors      (protocol_errors),
        .clamps_0             (clamps_0),
        .clamps_1             (clamps_1),
        .clamps_2             (clamps_2),
        .history_drops        (history_drops),
        .return_misses        (return_misses),
        .history_discards     (history_discards),
        .halvings_0           (halvings_0),
        .halvings_1           (halvings_1),
        .halvings_2           (halvings_2),
        .word_count           (word_count),
        .return_count         (return_count)
    );

    // the flags come from the center reader only
    // verilator lint_off PINCONNECTEMPTY
    mrc_align #(
        .READER (0)
    ) u_align_0 (
        .clk             (clk),
        .reset_n         (reset_n),
        .beat_data       (beat_data[31:0]),
        .beat_llr        (beat_llr),
        .beat_cfg        (beat_cfg),
        .bypass_data_1   (bypass_data_1[31:0]),
        .bypass_llr_1    (bypass_llr_1),
        .bypass_cfg_1    (bypass_cfg_1),
        .bypass_data_2   (bypass_data_2[31:0]),
        .bypass_llr_2    (bypass_llr_2),
        .bypass_cfg_2    (bypass_cfg_2),
        .zone_offset     (zone_offset_0),
        .zone_write      (zone_write_0),
        .step            (step_0),
        .step_valid      (step_valid_0),
        .center_word_llr (word_llr),
        .funnel_llr      (funnel_llr_0),
        .funnel_signs    (funnel_signs_0),
        .word_llr        (),
        .word_cfg        (),
        .delay           (delay_0),
        .clamps          (clamps_0)
    );

    // the center reader is never corrected
    mrc_align #(
        .READER (1)
    ) u_align_1 (
        .clk             (clk),
        .reset_n         (reset_n),
        .beat_data       (beat_data[63:32]),
        .beat_llr        (beat_llr),
        .beat_cfg        (beat_cfg),
        .bypass_data_1   (bypass_data_1[63:32]),
        .bypass_llr_1    (bypass_llr_1),
        .bypass_cfg_1    (bypass_cfg_1),
        .bypass_data_2   (bypass_data_2[63:32]),
        .bypass_llr_2    (bypass_llr_2),
        .bypass_cfg_2    (bypass_cfg_2),
        .zone_offset     (zone_offset_1),
        .zone_write      (zone_write_1),
        .step            (8'd0),
        .step_valid      (1'b0),
        .center_word_llr (word_llr),
        .funnel_llr      (funnel_llr_1),
        .funnel_signs    (funnel_signs_1),
        .word_llr        (word_llr),
        .word_cfg        (word_cfg),
        .delay           (delay_1),
        .clamps          (clamps_1)
    );

    mrc_align #(
        .READER (2)
    ) u_align_2 (
        .clk             (clk),
        .reset_n         (reset_n),
        .beat_data       (beat_data[95:64]),
        .beat_llr        (beat_llr),
        .beat_cfg        (beat_cfg),
        .bypass_data_1   (bypass_data_1[95:64]),
        .bypass_llr_1    (bypass_llr_1),
        .bypass_cfg_1    (bypass_cfg_1),
        .bypass_data_2   (bypass_data_2[95:64]),
        .bypass_llr_2    (bypass_llr_2),
        .bypass_cfg_2    (bypass_cfg_2),
        .zone_offset     (zone_offset_2),
        .zone_write      (zone_write_2),
        .step            (step_2),
        .step_valid      (step_valid_2),
        .center_word_llr (word_llr),
        .funnel_llr      (funnel_llr_2),
        .funnel_signs    (funnel_signs_2),
        .word_llr        (),
        .word_cfg        (),
        .delay           (delay_2),
        .clamps          (clamps_2)
    );

    // verilator lint_on PINCONNECTEMPTY

    mrc_corr #(
        .LAGS (LAGS)
    ) u_corr (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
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
    mrc_lookup u_lookup (
        .clk                   (clk),
        .reset_n               (reset_n),
        .funnel_llr_0          (funnel_llr_0),
        .funnel_llr_1          (funnel_llr_1),
        .funnel_llr_2          (funnel_llr_2),
        .funnel_signs_0        (funnel_signs_0),
        .funnel_signs_1        (funnel_signs_1),
        .funnel_signs_2        (funnel_signs_2),
        .word_llr              (word_llr),
        .word_cfg              (word_cfg),
        .init_active           (init_active),
        .init_address          (init_address),
        .table_write_enable_0  (table_write_enable_0),
        .table_write_lanes_0   (table_write_lanes_0),
        .table_write_bin_0     (table_write_bin_0),
        .table_write_context_0 (table_write_context_0),
        .table_write_byte_0    (table_write_byte_0),
        .table_write_enable_1  (table_write_enable_1),
        .table_write_lanes_1   (table_write_lanes_1),
        .table_write_bin_1     (table_write_bin_1),
        .table_write_context_1 (table_write_context_1),
        .table_write_byte_1    (table_write_byte_1),
        .table_write_enable_2  (table_write_enable_2),
        .table_write_lanes_2   (table_write_lanes_2),
        .table_write_bin_2     (table_write_bin_2),
        .table_write_context_2 (table_write_context_2),
        .table_write_byte_2    (table_write_byte_2),
        .table_llr             (table_llr),
        .word_llr_4            (word_llr_4),
        .word_cfg_4            (),
        .sample_strobe         (sample_strobe),
        .sample_bins           (sample_bins),
        .sample_contexts       (sample_contexts)
    );

    // verilator lint_on PINCONNECTEMPTY

    mrc_combine u_combine (
        .clk            (clk),
        .reset_n        (reset_n),
        .table_llr      (table_llr),
        .word_llr_4     (word_llr_4),
        .weight_0       (weight_0),
        .weight_1       (weight_1),
        .weight_2       (weight_2),
        .response_valid (response_valid),
        .response_data  (response_data),
        .response_tag   (response_tag),
        .llr_valid      (llr_valid),
        .llr_resp       (llr_resp),
        .llr_data       (llr_data),
        .llr_tag        (llr_tag)
    );

    mrc_history u_history (
        .clk              (clk),
        .reset_n          (reset_n),
        .dec_bits         (dec_bits),
        .dec_valid        (dec_valid),
        .dec_good         (dec_good),
        .accept           (accept),
        .arm              (arm),
        .disarm           (disarm),
        .sample_strobe    (sample_strobe),
        .sample_bins      (sample_bins),
        .sample_contexts  (sample_contexts),
        .armed            (armed),
        .word_count       (word_count),
        .return_count     (return_count),
        .history_drops    (history_drops),
        .return_misses    (return_misses),
        .history_discards (history_discards),
        .update_valid     (update_valid),
        .update_address_0 (update_address_0),
        .update_address_1 (update_address_1),
        .update_address_2 (update_address_2),
        .update_odd_0     (update_odd_0),
        .update_odd_1     (update_odd_1),
        .update_odd_2     (update_odd_2),
        .update_agree_0   (update_agree_0),
        .update_agree_1   (update_agree_1),
        .update_agree_2   (update_agree_2)
    );

    mrc_hist u_hist_0 (
        .clk               (clk),
        .reset_n           (reset_n),
        .init_active       (init_active),
        .init_address      (init_address),
        .active_bank       (active_bank),
        .update_valid      (update_valid),
        .update_address    (update_address_0),
        .update_odd        (update_odd_0),
        .update_agree      (update_agree_0),
        .idle_enable       (idle_enable),
        .idle_write_enable (idle_write_enable),
        .idle_address      (idle_address),
        .idle_write_data   (idle_write_data_0),
        .idle_read_data    (idle_read_data_0),
        .busy              (busy_0),
        .halvings          (halvings_0)
    );

    mrc_hist u_hist_1 (
        .clk               (clk),
        .reset_n           (reset_n),
        .init_active       (init_active),
        .init_address      (init_address),
        .active_bank       (active_bank),
        .update_valid      (update_valid),
        .update_address    (update_address_1),
        .update_odd        (update_odd_1),
        .update_agree      (update_agree_1),
        .idle_enable       (idle_enable),
        .idle_write_enable (idle_write_enable),
        .idle_address      (idle_address),
        .idle_write_data   (idle_write_data_1),
        .idle_read_data    (idle_read_data_1),
        .busy              (busy_1),
        .halvings          (halvings_1)
    );

    mrc_hist u_hist_2 (
        .clk               (clk),
        .reset_n           (reset_n),
        .init_active       (init_active),
        .init_address      (init_address),
        .active_bank       (active_bank),
        .update_valid      (update_valid),
        .update_address    (update_address_2),
        .update_odd        (update_odd_2),
        .update_agree      (update_agree_2),
        .idle_enable       (idle_enable),
        .idle_write_enable (idle_write_enable),
        .idle_address      (idle_address),
        .idle_write_data   (idle_write_data_2),
        .idle_read_data    (idle_read_data_2),
        .busy              (busy_2),
        .halvings          (halvings_2)
    );

    mrc_calib u_calib (
        .clk                   (clk),
        .reset_n               (reset_n),
        .swap_request          (swap_request),
        .engine_enable         (engine_enable),
        .automatic_weights     (automatic_weights),
        .calib_min_count       (calib_min_count),
        .calib_scale           (calib_scale),
        .weight_scale          (weight_scale),
        .busy_0                (busy_0),
        .busy_1                (busy_1),
        .busy_2                (busy_2),
        .idle_read_data_0      (idle_read_data_0),
        .idle_read_data_1      (idle_read_data_1),
        .idle_read_data_2      (idle_read_data_2),
        .config_table_write    (config_table_write),
        .config_table_reader   (config_table_reader),
        .config_table_lane     (config_table_lane),
        .config_table_bin      (config_table_bin),
        .config_table_context  (config_table_context),
        .config_table_data     (config_table_data),
        .active_bank           (active_bank),
        .swap_pending          (swap_pending),
        .engine_busy           (engine_busy),
        .idle_enable           (idle_enable),
        .idle_write_enable     (idle_write_enable),
        .idle_address          (idle_address),
        .idle_write_data_0     (idle_write_data_0),
        .idle_write_data_1     (idle_write_data_1),
        .idle_write_data_2     (idle_write_data_2),
        .table_write_enable_0  (table_write_enable_0),
        .table_write_lanes_0   (table_write_lanes_0),
        .table_write_bin_0     (table_write_bin_0),
        .table_write_context_0 (table_write_context_0),
        .table_write_byte_0    (table_write_byte_0),
        .table_write_enable_1  (table_write_enable_1),
        .table_write_lanes_1   (table_write_lanes_1),
        .table_write_bin_1     (table_write_bin_1),
        .table_write_context_1 (table_write_context_1),
        .table_write_byte_1    (table_write_byte_1),
        .table_write_enable_2  (table_write_enable_2),
        .table_write_lanes_2   (table_write_lanes_2),
        .table_write_bin_2     (table_write_bin_2),
        .table_write_context_2 (table_write_context_2),
        .table_write_byte_2    (table_write_byte_2),
        .weight_load           (weight_load),
        .weight_value_0        (weight_value_0),
        .weight_value_1        (weight_value_1),
        .weight_value_2        (weight_value_2)
    );

endmodule
