module mrc_ingress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [95:0] det_data,
  input  logic        det_valid,
  input  logic        det_cfg,
  input  logic        accept,
  output logic [95:0] beat_data,
  output logic        beat_llr,
  output logic        beat_cfg,
  output logic [95:0] bypass_data_1,
  output logic        bypass_llr_1,
  output logic        bypass_cfg_1,
  output logic [95:0] bypass_data_2,
  output logic        bypass_llr_2,
  output logic        bypass_cfg_2,
  output logic [15:0] protocol_errors
);

  logic beat_error;

  // input registers
  // The pins leave under 300 ps for this stage, so the data bits go straight into flops and only the
  // flags see a gate.
  always_ff @(posedge clk) begin
    beat_data <= det_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_llr <= 1'b0;
      beat_cfg <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_llr <= det_valid & ~det_cfg & accept;
      beat_cfg <= det_cfg & ~det_valid & accept;
      beat_error <= det_valid & det_cfg & accept;
    end
  end

  // bypass registers
  always_ff @(posedge clk) begin
    bypass_data_1 <= beat_data;
    bypass_data_2 <= bypass_data_1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass_llr_1 <= 1'b0;
      bypass_cfg_1 <= 1'b0;
      bypass_llr_2 <= 1'b0;
      bypass_cfg_2 <= 1'b0;
    end else begin
      bypass_llr_1 <= beat_llr;
      bypass_cfg_1 <= beat_cfg;
      bypass_llr_2 <= bypass_llr_1;
      bypass_cfg_2 <= bypass_cfg_1;
    end
  end

  // protocol error count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      protocol_errors <= 16'd0;
    end else if (beat_error && protocol_errors != 16'hFFFF) begin
      protocol_errors <= protocol_errors + 16'd1;
    end
  end

endmodule
