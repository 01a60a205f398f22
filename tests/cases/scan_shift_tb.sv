`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_WIDTH = 4096;

  logic        scan_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        chan_clk;
  logic [31:0] llr_data;
  logic        llr_valid;
  logic        llr_resp;
  logic [7:0]  llr_tag;

  mrc dut (
    .ref_clk   (ref_clk),
    .rst_n     (1'b1),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .det_data  (96'd0),
    .det_valid (1'b0),
    .det_cfg   (1'b0),
    .chan_clk  (chan_clk),
    .llr_data  (llr_data),
    .llr_valid (llr_valid),
    .llr_resp  (llr_resp),
    .llr_tag   (llr_tag),
    .dec_bits  (4'd0),
    .dec_valid (1'b0),
    .dec_good  (1'b0)
  );

  // 100 MHz shift clock, 25 MHz reference
  always #5 scan_clk = !scan_clk;
  always #20 ref_clk = !ref_clk;

  logic [7:0] stimulus [MAX_WIDTH];
  int length [CHAINS];
  int parity [CHAINS];
  int width;
  int cycles;
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors;
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("width=%d", width)) begin
      $display("scan_shift_tb: ERROR missing +stimulus or +width");
      $finish;
    end
    if (width > MAX_WIDTH) begin
      $display("scan_shift_tb: ERROR width %0d above %0d", width, MAX_WIDTH);
      $finish;
    end
    $readmemh(path, stimulus, 0, width - 1);
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), value)) begin
        $display("scan_shift_tb: ERROR missing length of chain %0d", k);
        $finish;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("parity_%0d=%%d", k), value)) begin
        $display("scan_shift_tb: ERROR missing parity of chain %0d", k);
        $finish;
      end
      parity[k] = value;
      if (length[k] < 1) begin
        $display("scan_shift_tb: ERROR chain %0d length %0d", k, length[k]);
        $finish;
      end
      if (length[k] - 1 + width > cycles) begin
        cycles = length[k] - 1 + width;
      end
      checked[k] = 0;
      errors[k] = 0;
    end

    // bit n enters before rising edge n and leaves after rising edge n + length - 1
    @(negedge scan_clk);
    for (int n = 0; n < cycles; n++) begin
      scan_in = n < width ? stimulus[n] : 8'd0;
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        logic expected;
        index = n - length[k] + 1;
        if (index >= 0 && index < width) begin
          expected = stimulus[index][k] ^ parity[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 5) begin
              $display("scan_shift_tb: chain %0d edge %0d scan_out %b expected %b", k, n, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
      end
    end

    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift_tb: chain %0d length %0d parity %0d checked %0d mismatches %0d",
               k, length[k], parity[k], checked[k], errors[k]);
      total_errors += errors[k];
    end
    if (total_errors == 0) begin
      $display("scan_shift_tb: PASS %0d shift cycles", cycles);
    end else begin
      $display("scan_shift_tb: FAIL %0d mismatches", total_errors);
    end
    $finish;
  end

endmodule
