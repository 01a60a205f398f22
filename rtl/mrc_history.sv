module mrc_history (
  input  logic        clk,
  input  logic        reset_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  dec_bits,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        dec_valid,
  input  logic        dec_good,
  input  logic        accept,
  input  logic        arm,
  input  logic        disarm,
  input  logic        sample_strobe,
  input  logic [17:0] sample_bins,
  input  logic [8:0]  sample_contexts,
  output logic        armed,
  output logic [15:0] word_count,
  output logic [15:0] return_count,
  output logic [15:0] history_drops,
  output logic [15:0] return_misses,
  output logic [15:0] history_discards,
  output logic        update_valid,
  output logic [7:0]  update_address_0,
  output logic [7:0]  update_address_1,
  output logic [7:0]  update_address_2,
  output logic        update_odd_0,
  output logic        update_odd_1,
  output logic        update_odd_2,
  output logic        update_agree_0,
  output logic        update_agree_1,
  output logic        update_agree_2
);

  // return registers, only lane 0 is used
  logic return_valid;
  logic return_bit;
  logic return_good;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= dec_valid & accept & armed & !arm;
    end
  end

  always_ff @(posedge clk) begin
    return_bit <= dec_bits[0];
    return_good <= dec_good;
  end

  // arming
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (disarm) begin
      armed <= 1'b0;
    end
  end

  // word and return counts
  logic word_strobe;
  logic eighth_return;

  assign word_strobe = sample_strobe & armed;
  assign eighth_return = return_valid & (return_count[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_count <= 16'd0;
      return_count <= 16'd0;
    end else if (arm) begin
      word_count <= 16'd0;
      return_count <= 16'd0;
    end else begin
      if (word_strobe) begin
        word_count <= word_count + 16'd1;
      end
      if (return_valid) begin
        return_count <= return_count + 16'd1;
      end
    end
  end

  // pointers carry a wrap bit
  logic [11:0] write_pointer;
  logic [11:0] read_pointer;
  logic [11:0] fetch_pointer;
  logic        history_full;

  assign history_full = (write_pointer[11] != read_pointer[11]) & (write_pointer[10:0] == read_pointer[10:0]);

  // search state
  logic        search_active;
  logic [11:0] search_expected;
  logic        search_bit;
  logic        search_good;
  logic        fetch_1;
  logic        fetch_2;
  logic [38:0] head;
  logic [38:0] fifo_read_data;

  // head decision
  logic [11:0] head_distance;
  logic        decide;
  logic        head_match;
  logic        head_behind;
  logic        head_ahead;
  logic        history_empty;
  logic        search_end;
  logic        pop;
  logic        abandon;
  logic        miss;

  assign head_distance = head[38:27] - search_expected;
  assign decide = search_active & fetch_2 & !eighth_return;
  assign head_match = decide & (head_distance == 12'd0);
  assign head_behind = decide & head_distance[11];
  assign head_ahead = decide & !head_distance[11] & (head_distance != 12'd0);
  assign history_empty = search_active & !eighth_return & !fetch_1 & !fetch_2 & (fetch_pointer == write_pointer);
  assign search_end = head_match | head_ahead | history_empty;
  assign pop = head_match | head_behind;
  assign abandon = eighth_return & search_active;
  assign miss = head_ahead | history_empty | abandon;

  // port requests, a head read goes first unless the push already waited
  logic        read_request;
  logic        read_issue;
  logic [10:0] read_address;
  logic        push_valid;
  logic        push_waited;
  logic [38:0] push_data;
  logic        push_write;
  logic        push_free;
  logic        capture;
  logic        drop;

  assign read_request = eighth_return ? (read_pointer != write_pointer) : (search_active & (fetch_pointer != write_pointer));
  assign read_address = eighth_return ? read_pointer[10:0] : fetch_pointer[10:0];
  assign push_write = push_valid & !history_full & (!read_request | push_waited);
  assign read_issue = read_request & !push_write;
  assign push_free = !push_valid | push_write;
  assign capture = word_strobe & (word_count[2:0] == 3'd0);
  assign drop = capture & !push_free;

  // a sample that finds the history full waits in the push register, which then holds
  // a 2049th entry and carries a decoder latency of 16,384 words; the next sample drops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
      push_waited <= 1'b0;
    end else if (arm) begin
      push_valid <= 1'b0;
      push_waited <= 1'b0;
    end else begin
      push_valid <= (push_valid & !push_write) | capture;
      push_waited <= push_valid & !push_free;
    end
  end

  always_ff @(posedge clk) begin
    if (capture & push_free) begin
      push_data <= {word_count[14:3],
                    sample_bins[17:12], sample_contexts[8:6],
                    sample_bins[11:6], sample_contexts[5:3],
                    sample_bins[5:0], sample_contexts[2:0]};
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 12'd0;
      read_pointer <= 12'd0;
      fetch_pointer <= 12'd0;
    end else if (arm) begin
      write_pointer <= 12'd0;
      read_pointer <= 12'd0;
      fetch_pointer <= 12'd0;
    end else begin
      if (push_write) begin
        write_pointer <= write_pointer + 12'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 12'd1;
      end
      if (eighth_return) begin
        fetch_pointer <= read_pointer + {11'd0, read_issue};
      end else if (read_issue) begin
        fetch_pointer <= fetch_pointer + 12'd1;
      end
    end
  end

  // search, a new eighth return abandons the running one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      search_active <= 1'b0;
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
    end else if (arm) begin
      search_active <= 1'b0;
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
    end else begin
      search_active <= eighth_return | (search_active & !search_end);
      fetch_1 <= read_issue;
      fetch_2 <= fetch_1 & !eighth_return;
    end
  end

  always_ff @(posedge clk) begin
    if (eighth_return) begin
      search_expected <= return_count[14:3];
      search_bit <= return_bit;
      search_good <= return_good;
    end
  end

  always_ff @(posedge clk) begin
    head <= fifo_read_data;
  end

  // single-port history
  mrc_ram_sp_2048x39 u_fifo (
    .clk          (clk),
    .enable       (read_issue | push_write),
    .write_enable (push_write),
    .address      (push_write ? write_pointer[10:0] : read_address),
    .write_data   (push_data),
    .read_data    (fifo_read_data)
  );

  // count updates, sample fields {bin, context} of reader r at [9r+8:9r]
  logic update;

  assign update = head_match & search_good;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      update_address_0 <= 8'd0;
      update_address_1 <= 8'd0;
      update_address_2 <= 8'd0;
      update_odd_0 <= 1'b0;
      update_odd_1 <= 1'b0;
      update_odd_2 <= 1'b0;
      update_agree_0 <= 1'b0;
      update_agree_1 <= 1'b0;
      update_agree_2 <= 1'b0;
    end else begin
      update_valid <= update;
      if (update) begin
        update_address_0 <= {head[2:0], head[8:4]};
        update_address_1 <= {head[11:9], head[17:13]};
        update_address_2 <= {head[20:18], head[26:22]};
        update_odd_0 <= head[3];
        update_odd_1 <= head[12];
        update_odd_2 <= head[21];
        update_agree_0 <= head[8] == search_bit;
        update_agree_1 <= head[17] == search_bit;
        update_agree_2 <= head[26] == search_bit;
      end
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_drops <= 16'd0;
      return_misses <= 16'd0;
      history_discards <= 16'd0;
    end else begin
      if (drop & ~&history_drops) begin
        history_drops <= history_drops + 16'd1;
      end
      if (miss & ~&return_misses) begin
        return_misses <= return_misses + 16'd1;
      end
      if (head_behind & ~&history_discards) begin
        history_discards <= history_discards + 16'd1;
      end
    end
  end

  // the port carries one operation per cycle
  assert property (@(posedge clk) disable iff (!reset_n) !(read_issue && push_write));

endmodule
