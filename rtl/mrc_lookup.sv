module mrc_lookup (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] funnel_llr_0,
  input  logic [31:0] funnel_llr_1,
  input  logic [31:0] funnel_llr_2,
  input  logic [2:0]  funnel_signs_0,
  input  logic [2:0]  funnel_signs_1,
  input  logic [2:0]  funnel_signs_2,
  input  logic        word_llr,
  input  logic        word_cfg,
  input  logic        init_active,
  input  logic [7:0]  init_address,
  input  logic        table_write_enable_0,
  input  logic [3:0]  table_write_lanes_0,
  input  logic [5:0]  table_write_bin_0,
  input  logic [2:0]  table_write_context_0,
  input  logic [7:0]  table_write_byte_0,
  input  logic        table_write_enable_1,
  input  logic [3:0]  table_write_lanes_1,
  input  logic [5:0]  table_write_bin_1,
  input  logic [2:0]  table_write_context_1,
  input  logic [7:0]  table_write_byte_1,
  input  logic        table_write_enable_2,
  input  logic [3:0]  table_write_lanes_2,
  input  logic [5:0]  table_write_bin_2,
  input  logic [2:0]  table_write_context_2,
  input  logic [7:0]  table_write_byte_2,
  output logic [95:0] table_llr,
  output logic        word_llr_4,
  output logic        word_cfg_4,
  output logic        sample_strobe,
  output logic [17:0] sample_bins,
  output logic [8:0]  sample_contexts
);

  logic [2:0][31:0] funnel_llr;
  logic [2:0][2:0]  funnel_signs;
  logic [2:0]       write_enable;
  logic [2:0][3:0]  write_lanes;
  logic [2:0][5:0]  write_bin;
  logic [2:0][2:0]  write_context;
  logic [2:0][7:0]  write_byte;

  assign funnel_llr = {funnel_llr_2, funnel_llr_1, funnel_llr_0};
  assign funnel_signs = {funnel_signs_2, funnel_signs_1, funnel_signs_0};
  assign write_enable = {table_write_enable_2, table_write_enable_1, table_write_enable_0};
  assign write_lanes = {table_write_lanes_2, table_write_lanes_1, table_write_lanes_0};
  assign write_bin = {table_write_bin_2, table_write_bin_1, table_write_bin_0};
  assign write_context = {table_write_context_2, table_write_context_1, table_write_context_0};
  assign write_byte = {table_write_byte_2, table_write_byte_1, table_write_byte_0};

  // identity sweep
  logic        init_write;
  logic [63:0] identity_word;

  assign init_write = init_active && init_address[7:6] == 2'b00;
  assign identity_word = {8{init_address[5:0], 2'b10}};

  // flags to stage 4
  logic word_llr_3;
  logic word_cfg_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_llr_3 <= 1'b0;
      word_cfg_3 <= 1'b0;
      word_llr_4 <= 1'b0;
      word_cfg_4 <= 1'b0;
    end
    else begin
      word_llr_3 <= word_llr;
      word_cfg_3 <= word_cfg;
      word_llr_4 <= word_llr_3;
      word_cfg_4 <= word_cfg_3;
    end
  end

  assign sample_strobe = word_llr_3;

  for (genvar r = 0; r < 3; r++) begin : g_reader
    // signs of bits -2 to +4 of the word, bit j - 2 at index j
    logic [6:0]  sign_window;
    logic [63:0] context_mask;
    logic [5:0]  table_address;
    logic [63:0] table_data;
    logic [63:0] table_mask;
    logic [5:0]  sample_bin;

    assign sign_window = {funnel_signs[r][2],
                          funnel_llr[r][31],
                          funnel_llr[r][23],
                          funnel_llr[r][15],
                          funnel_llr[r][7],
                          funnel_signs[r][1],
                          funnel_signs[r][0]};

    // write port of the reader
    for (genvar b = 0; b < 8; b++) begin : g_mask
      assign context_mask[8*b +: 8] = {8{write_context[r] == 3'(b)}};
    end

    assign table_address = init_write ? init_address[5:0] : write_bin[r];
    assign table_data = init_write ? identity_word : {8{write_byte[r]}};
    assign table_mask = init_write ? 64'hFFFF_FFFF_FFFF_FFFF : context_mask;

    // sample tap
    always_ff @(posedge clk) begin
      sample_bin <= funnel_llr[r][7:2];
    end

    assign sample_bins[6*r +: 6] = sample_bin;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic        lane_write;
      logic [63:0] read_data;
      logic [2:0]  context_2;
      logic [2:0]  context_3;
      logic [7:0]  entry;

      assign lane_write = init_write || (write_enable[r] && write_lanes[r][k]);
      assign context_2 = {sign_window[k + 1], sign_window[k + 3], sign_window[k]};

      mrc_ram_1r1w_64x64 u_table (
        .clk           (clk),
        .read_enable   (word_llr),
        .read_address  (funnel_llr[r][8*k + 2 +: 6]),
        .read_data     (read_data),
        .write_enable  (lane_write),
        .write_address (table_address),
        .write_data    (table_data),
        .write_mask    (table_mask)
      );

      always_ff @(posedge clk) begin
        context_3 <= context_2;
      end

      // byte select, undefined in slots without an llr word
      always_ff @(posedge clk) begin
        entry <= read_data[8*context_3 +: 8];
      end

      assign table_llr[32*r + 8*k +: 8] = entry;
    end

    assign sample_contexts[3*r +: 3] = g_lane[0].context_3;
  end

  // calibration writes would be lost under the identity sweep
  assert property (@(posedge clk) disable iff (!reset_n) !(init_write && (|write_enable)));

endmodule
