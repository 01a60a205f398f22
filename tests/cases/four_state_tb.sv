`timescale 1ns/1ps

module four_state_tb;

  localparam int INIT_CYCLES = 256;
  localparam int AFTER_CYCLES = 200;
  localparam realtime RESET_TIME = 32 * 40.0;
  localparam realtime TIME_LIMIT = 200_000.0;

  // inputs start unknown, apart from the clocks
  logic        ref_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [95:0] det_data;
  logic        det_valid;
  logic        det_cfg;
  logic [3:0]  dec_bits;
  logic        dec_valid;
  logic        dec_good;

  logic [7:0]  scan_out;
  logic        chan_clk;
  logic [31:0] llr_data;
  logic        llr_valid;
  logic        llr_resp;
  logic [7:0]  llr_tag;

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

  always #20 ref_clk = !ref_clk;
  always #5 scan_clk = !scan_clk;

  // state of the run
  bit      released = 1'b0;
  bit      locked = 1'b0;
  bit      data_checked = 1'b0;
  int      cycle = 0;
  int      init_done_cycle = -1;
  int      errors = 0;
  int      samples = 0;
  int      reset_samples = 0;
  realtime release_time;
  realtime lock_time;

  // a reduction is X when any bit is X or Z; Icarus's $isunknown misreads concatenations over 32 bits
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report_unknown(string signal, logic [31:0] value);
    if (errors < 10) begin
      $display("four_state_tb: %0.3f ns cycle %0d %s = %b", $realtime, cycle, signal, value);
    end
    errors++;
  endtask

  // stimulus: functional mode, idle stream, reset pin low for 32 reference periods
  initial begin
    #1;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    det_data = 96'd0;
    det_valid = 1'b0;
    det_cfg = 1'b0;
    dec_bits = 4'd0;
    dec_valid = 1'b0;
    dec_good = 1'b0;
    #(RESET_TIME);
    rst_n = 1'b1;
  end

  // lock of the synthesizer, seen at its pin
  always @(dut.lock) begin
    if (dut.lock === 1'b1 && !locked) begin
      locked = 1'b1;
      lock_time = $realtime;
    end
  end

  // internal reset released: counting starts
  always @(posedge dut.reset_n) begin
    if (!released && rst_n === 1'b1) begin
      released = 1'b1;
      release_time = $realtime;
    end
  end

  // any change on a control output after the release, or on chan_clk after lock
  always @(llr_valid or llr_resp or scan_out) begin
    if (released && unknown({llr_valid, llr_resp, scan_out})) begin
      report_unknown("{llr_valid, llr_resp, scan_out}", {22'd0, llr_valid, llr_resp, scan_out});
    end
  end

  always @(chan_clk) begin
    if (locked && unknown(chan_clk)) begin
      report_unknown("chan_clk", {31'd0, chan_clk});
    end
  end

  always @(llr_data or llr_tag) begin
    if (data_checked && unknown({llr_data, llr_tag})) begin
      report_unknown("{llr_data, llr_tag}", llr_data);
    end
  end

  // the flags are low while the internal reset is asserted, also before the synthesizer clock runs
  always @(posedge ref_clk or negedge dut.clk) begin
    if (!released && rst_n !== 1'bx && {llr_valid, llr_resp} !== 2'b00) begin
      report_unknown("{llr_valid, llr_resp} in reset", {30'd0, llr_valid, llr_resp});
    end
    if (!released && rst_n !== 1'bx) begin
      reset_samples++;
    end
  end

  // one sample a cycle, half a period after the edge
  always @(negedge dut.clk) begin
    if (released) begin
      cycle++;
      samples++;
      if (dut.init_done === 1'b1 && init_done_cycle < 0) begin
        init_done_cycle = cycle;
      end
      if (unknown({llr_valid, llr_resp, scan_out, chan_clk})) begin
        report_unknown("control outputs", {21'd0, llr_valid, llr_resp, scan_out, chan_clk});
      end
      if (init_done_cycle > 0 && cycle > init_done_cycle) begin
        data_checked = 1'b1;
        if (unknown({llr_data, llr_tag})) begin
          report_unknown("{llr_data, llr_tag}", llr_data);
        end
      end
      if (init_done_cycle < 0 && cycle > INIT_CYCLES + 1) begin
        $display("four_state_tb: FAIL no end of initialization by cycle %0d", cycle);
        $finish;
      end
      if (init_done_cycle > 0 && cycle == init_done_cycle + AFTER_CYCLES) begin
        $display("four_state_tb: lock at %0.3f ns, internal reset released at %0.3f ns, init_done in cycle %0d",
                 lock_time, release_time, init_done_cycle);
        if (errors == 0) begin
          $display("four_state_tb: PASS %0d samples in reset with the flags low, %0d cycles after the release with no X or Z",
                   reset_samples, samples);
        end else begin
          $display("four_state_tb: FAIL %0d unknown values", errors);
        end
        $finish;
      end
    end
  end

  // the synthesizer may never lock or the reset never release
  initial begin
    #(TIME_LIMIT);
    $display("four_state_tb: FAIL time-out at %0.3f ns, locked %0d, released %0d, cycle %0d",
             $realtime, locked, released, cycle);
    $finish;
  end

endmodule
