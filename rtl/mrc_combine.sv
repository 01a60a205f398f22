module mrc_combine (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [95:0] table_llr,
  input  logic        word_llr_4,
  input  logic [7:0]  weight_0,
  input  logic [7:0]  weight_1,
  input  logic [7:0]  weight_2,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic [7:0]  response_tag,
  output logic        llr_valid,
  output logic        llr_resp,
  output logic [31:0] llr_data,
  output logic [7:0]  llr_tag
);

  // The flags take no reset, so that reset_n stays asynchronous in this unit. The lookup clears
  // word_llr_4 in reset, which flushes them within two cycles.
  logic word_llr_5;
  logic word_llr_6;

  always_ff @(posedge clk) begin
    word_llr_5 <= word_llr_4;
    word_llr_6 <= word_llr_5;
  end

  // local copy of the weights
  logic [2:0][7:0] weight;

  always_ff @(posedge clk) begin
    weight <= {weight_2, weight_1, weight_0};
  end

  // weight multiply
  logic [2:0][3:0][15:0] product;

  for (genvar r = 0; r < 3; r++) begin : g_reader
    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic signed [7:0]  entry;
      logic signed [8:0]  factor;
      logic signed [15:0] full_product;
      logic [15:0]        registered_product;

      assign entry = table_llr[32*r + 8*k +: 8];
      assign factor = {1'b0, weight[r]};
      assign full_product = entry * factor;

      always_ff @(posedge clk) begin
        registered_product <= full_product;
      end

      assign product[r][k] = registered_product;
    end
  end

  // sum, round and saturate
  logic [31:0] word_data_6;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic signed [17:0] sum;
    logic signed [11:0] rounded;
    logic               in_range;
    logic [7:0]         saturated;
    logic [7:0]         result;

    assign sum = 18'(signed'(product[0][k])) + 18'(signed'(product[1][k])) + 18'(signed'(product[2][k])) + 18'sd32;
    assign rounded = 12'(sum >>> 6);
    assign in_range = rounded[11:7] == {5{rounded[7]}};
    assign saturated = in_range ? rounded[7:0] : {rounded[11], {7{!rounded[11]}}};

    always_ff @(posedge clk) begin
      result <= saturated;
    end

    assign word_data_6[8*k +: 8] = result;
  end

  // output register
  logic response_slot;

  assign response_slot = response_valid && !word_llr_6;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      llr_valid <= 1'b0;
      llr_resp <= 1'b0;
    end
    else begin
      llr_valid <= word_llr_6;
      llr_resp <= response_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (word_llr_6) begin
      llr_data <= word_data_6;
      llr_tag <= 8'h00;
    end
    else if (response_slot) begin
      llr_data <= response_data;
      llr_tag <= response_tag;
    end
    else begin
      llr_data <= 32'h0000_0000;
      llr_tag <= 8'h00;
    end
  end

endmodule
