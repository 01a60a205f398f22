module mrc_corr #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [31:0] funnel_llr_0,
  input  logic [31:0] funnel_llr_1,
  input  logic [31:0] funnel_llr_2,
  input  logic        word_llr,
  input  logic        tracking_enable,
  input  logic [10:0] track_threshold,
  input  logic        zone_write_0,
  input  logic        zone_write_1,
  input  logic        zone_write_2,
  output logic [7:0]  step_0,
  output logic        step_valid_0,
  output logic [7:0]  step_2,
  output logic        step_valid_2,
  output logic [31:0] peak_0,
  output logic [31:0] peak_2
);

  localparam int HALF = LAGS / 2;
  localparam int LEAD = (HALF + 2) / 4;
  localparam int HISTORY = 4 * LEAD + HALF + 4;
  localparam int POSITION_BITS = $clog2(LAGS);

  typedef enum logic [1:0] {
    COUNT,
    SHIFT,
    REPORT,
    WAIT
  } state_t;

  // lane signs
  logic [3:0] signs_0;
  logic [3:0] signs_1;
  logic [3:0] signs_2;

  assign signs_0 = {funnel_llr_0[31], funnel_llr_0[23], funnel_llr_0[15], funnel_llr_0[7]};
  assign signs_1 = {funnel_llr_1[31], funnel_llr_1[23], funnel_llr_1[15], funnel_llr_1[7]};
  assign signs_2 = {funnel_llr_2[31], funnel_llr_2[23], funnel_llr_2[15], funnel_llr_2[7]};

  // outer sign history, newest word at the top
  logic [HISTORY-1:0] history_0;
  logic [HISTORY-1:0] history_2;

  always_ff @(posedge clk) begin
    history_0 <= {signs_0, history_0[HISTORY-1:4]};
    history_2 <= {signs_2, history_2[HISTORY-1:4]};
  end

  // center signs and word flag, delayed by LEAD words behind the history top
  logic [3:0] center [LEAD+1];
  logic       center_llr [LEAD+1];

  always_ff @(posedge clk) begin
    center[0] <= signs_1;
    center_llr[0] <= word_llr;
    for (int j = 1; j <= LEAD; j++) begin
      center[j] <= center[j-1];
      center_llr[j] <= center_llr[j-1];
    end
  end

  // window control
  state_t                   state;
  logic                     search;
  logic [POSITION_BITS-1:0] position;
  logic [7:0]               words;
  logic                     shifting;
  logic                     count_enable;
  logic                     last_position;
  logic                     restart;
  logic                     gap;
  logic                     step_next_0;
  logic                     step_next_2;

  assign shifting = state == SHIFT;
  assign count_enable = state == COUNT && center_llr[LEAD];
  assign last_position = position == POSITION_BITS'(LAGS - 1);
  assign restart = zone_write_0 || zone_write_1 || zone_write_2;

  // After a step the outer history jumps by the step at the next non-LLR word. The window waits
  // for that word, not counting the strobe cycle in case the strobe is registered first, and a
  // flush of LAGS cycles then refills the history with corrected signs.
  assign gap = !word_llr && !step_valid_0 && !step_valid_2;

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      state <= SHIFT;
      search <= 1'b0;
      position <= '0;
      words <= '0;
    end else begin
      case (state)
        COUNT: begin
          if (count_enable && words == 8'd255) begin
            state <= SHIFT;
            search <= 1'b1;
          end
        end
        SHIFT: begin
          if (last_position && search) begin
            state <= REPORT;
          end else if (last_position) begin
            state <= COUNT;
          end
        end
        REPORT: begin
          if (step_next_0 || step_next_2) begin
            state <= WAIT;
          end else begin
            state <= COUNT;
          end
        end
        default: begin
          if (gap) begin
            state <= SHIFT;
            search <= 1'b0;
          end
        end
      endcase
      if (count_enable) begin
        words <= words + 8'd1;
      end
      if (shifting) begin
        position <= last_position ? '0 : position + 1'b1;
      end
    end
  end

  // accumulator bank clock
  logic bank_clock;

  mrc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (shifting || count_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  // accumulator banks, position p holds lag 0, -1, 1, -2, 2, ... so that the
  // scan meets the lags in tie-break order
  logic [10:0] bank_0 [LAGS];
  logic [10:0] bank_2 [LAGS];

  for (genvar p = 0; p < LAGS; p++) begin : g_position
    localparam int LAG = p % 2 == 1 ? -(p + 1) / 2 : p / 2;

    logic [3:0]  match_0;
    logic [3:0]  match_2;
    logic [2:0]  ones_0;
    logic [2:0]  ones_2;
    logic [10:0] shift_in_0;
    logic [10:0] shift_in_2;

    assign match_0 = history_0[HALF + LAG +: 4] ~^ center[LEAD];
    assign match_2 = history_2[HALF + LAG +: 4] ~^ center[LEAD];
    assign ones_0 = 3'(match_0[0]) + 3'(match_0[1]) + 3'(match_0[2]) + 3'(match_0[3]);
    assign ones_2 = 3'(match_2[0]) + 3'(match_2[1]) + 3'(match_2[2]) + 3'(match_2[3]);

    if (p == LAGS - 1) begin : g_tail
      assign shift_in_0 = '0;
      assign shift_in_2 = '0;
    end else begin : g_link
      assign shift_in_0 = bank_0[p+1];
      assign shift_in_2 = bank_2[p+1];
    end

    always_ff @(posedge bank_clock) begin
      bank_0[p] <= shifting ? shift_in_0 : bank_0[p] + 11'(ones_0);
      bank_2[p] <= shifting ? shift_in_2 : bank_2[p] + 11'(ones_2);
    end
  end

  // peak scan
  logic [POSITION_BITS-1:0] position_lag;
  logic [10:0]              best_count_0;
  logic [10:0]              best_count_2;
  logic [POSITION_BITS-1:0] best_lag_0;
  logic [POSITION_BITS-1:0] best_lag_2;

  assign position_lag = {position[0], position[POSITION_BITS-1:1] ^ {(POSITION_BITS-1){position[0]}}};

  always_ff @(posedge clk) begin
    if (shifting && (position == '0 || bank_0[0] > best_count_0)) begin
      best_count_0 <= bank_0[0];
      best_lag_0 <= position_lag;
    end
    if (shifting && (position == '0 || bank_2[0] > best_count_2)) begin
      best_count_2 <= bank_2[0];
      best_lag_2 <= position_lag;
    end
  end

  // report and correction strobes
  logic [10:0]              peak_count_0;
  logic [10:0]              peak_count_2;
  logic [POSITION_BITS-1:0] peak_lag_0;
  logic [POSITION_BITS-1:0] peak_lag_2;

  assign step_next_0 = tracking_enable && best_count_0 >= track_threshold && best_lag_0 != '0;
  assign step_next_2 = tracking_enable && best_count_2 >= track_threshold && best_lag_2 != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      peak_count_0 <= '0;
      peak_count_2 <= '0;
      peak_lag_0 <= '0;
      peak_lag_2 <= '0;
      step_valid_0 <= 1'b0;
      step_valid_2 <= 1'b0;
    end else begin
      step_valid_0 <= state == REPORT && step_next_0 && !restart;
      step_valid_2 <= state == REPORT && step_next_2 && !restart;
      if (state == REPORT) begin
        peak_count_0 <= best_count_0;
        peak_count_2 <= best_count_2;
        peak_lag_0 <= best_lag_0;
        peak_lag_2 <= best_lag_2;
      end
    end
  end

  assign peak_0 = {5'd0, peak_count_0, 8'd0, 8'(signed'(peak_lag_0))};
  assign peak_2 = {5'd0, peak_count_2, 8'd0, 8'(signed'(peak_lag_2))};
  assign step_0 = 8'd0 - peak_0[7:0];
  assign step_2 = 8'd0 - peak_2[7:0];

endmodule
