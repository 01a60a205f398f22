module mrc_synth_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        lock,
    input  logic        synth_write,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [10:0] synth_write_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        init_done,

    output logic        reset_n,
    output logic        lock_sync,
    output logic [5:0]  fb_div,
    output logic [2:0]  cp_trim
);

    // block reset and lock synchronizers
    logic pin_reset_n;

    mrc_reset_sync u_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset_n       (pin_reset_n)
    );

    mrc_sync u_lock_sync (
        .clk      (clk),
        .data_in  (lock),
        .data_out (lock_sync)
    );

    // Flops reset by rst_n take it straight from the pin, so that a synchronizer that starts low in
    // simulation cannot hide the edge. Each one holds its reset value in the cycle of the release.

    // write permission, set only by the end of initialization
    logic write_permitted;
    logic write_enable;

    assign write_enable = synth_write && write_permitted && !scan_mode;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_permitted <= 1'b0;
        end else if (!reset_n || write_enable || scan_mode) begin
            write_permitted <= 1'b0;
        end else if (init_done) begin
            write_permitted <= 1'b1;
        end
    end

    // control register, the pins change one cycle after the internal reset asserts
    logic       write_taken;
    logic [8:0] write_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_taken <= 1'b0;
        end else begin
            write_taken <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (write_enable) begin
            write_value <= {synth_write_data[10:8], synth_write_data[5:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_div <= 6'd44;
            cp_trim <= 3'd4;
        end else if (write_taken) begin
            fb_div <= write_value[5:0];
            cp_trim <= write_value[8:6];
        end
    end

    // hold after a control write, longer than the synthesizer takes to drop lock
    logic [7:0] hold_count;
    logic       hold_done;

    assign hold_done = hold_count == 8'd0;

    always_ff @(posedge clk) begin
        if (!pin_reset_n) begin
            hold_count <= 8'd0;
        end else if (write_enable) begin
            hold_count <= 8'd128;
        end else if (!hold_done) begin
            hold_count <= hold_count - 8'd1;
        end
    end

    // consecutive cycles of lock after the hold
    logic [4:0] lock_count;
    logic       lock_steady;

    assign lock_steady = lock_sync && hold_done && !write_enable;

    always_ff @(posedge clk) begin
        if (!pin_reset_n) begin
            lock_count <= 5'd0;
        end else if (!lock_steady) begin
            lock_count <= 5'd0;
        end else if (lock_count != 5'd31) begin
            lock_count <= lock_count + 5'd1;
        end
    end

    // internal reset, released through the synchronizer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_n <= 1'b0;
        end else begin
            reset_n <= pin_reset_n && lock_steady && (reset_n || lock_count == 5'd31);
        end
    end

    // the pins change only while the internal reset is asserted
    pins_change_in_reset: assert property (@(posedge clk) disable iff (!pin_reset_n)
        !(write_taken && reset_n));

    no_release_during_hold: assert property (@(posedge clk) disable iff (!pin_reset_n)
        hold_done || !reset_n);

endmodule
