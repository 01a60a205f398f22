module mrc_hist (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        init_active,
  input  logic [7:0]  init_address,
  input  logic        active_bank,
  input  logic        update_valid,
  input  logic [7:0]  update_address,
  input  logic        update_odd,
  input  logic        update_agree,
  input  logic        idle_enable,
  input  logic        idle_write_enable,
  input  logic [7:0]  idle_address,
  input  logic [63:0] idle_write_data,
  output logic [63:0] idle_read_data,
  output logic        busy,
  output logic [15:0] halvings
);

  // read-modify-write stages: read, capture of the read word, modify and write
  logic        modify_read;
  logic        modify_capture;
  logic        modify_write;
  logic [7:0]  modify_address;
  logic        modify_odd;
  logic        modify_agree;
  logic [63:0] modify_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      modify_read <= 1'b0;
      modify_capture <= 1'b0;
      modify_write <= 1'b0;
      busy <= 1'b0;
    end else begin
      modify_read <= update_valid;
      modify_capture <= modify_read;
      modify_write <= modify_capture;
      busy <= update_valid | modify_read | modify_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      modify_address <= update_address;
      modify_odd <= update_odd;
      modify_agree <= update_agree;
    end
  end

  // the read word is registered and modified in the write cycle, away from the
  // macro's clock-to-output
  logic [63:0] bank_0_read_data;
  logic [63:0] bank_1_read_data;

  always_ff @(posedge clk) begin
    modify_data <= active_bank ? bank_1_read_data : bank_0_read_data;
  end

  // counts k = 0 to 3: agree even, disagree even, agree odd, disagree odd
  logic [1:0]  target;
  logic [3:0]  saturated;
  logic [63:0] modify_word;
  logic        overflow;

  assign target = {modify_odd, !modify_agree};

  // on overflow both counts are halved and the increment goes to the halved one
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [15:0] count;
      logic [15:0] partner;
      count = modify_data[16*k +: 16];
      partner = modify_data[16*(k ^ 1) +: 16];
      saturated[k] = &count;
      if (target == 2'(k)) begin
        modify_word[16*k +: 16] = saturated[k] ? 16'h8000 : count + 16'd1;
      end else if ((target == 2'(k ^ 1)) & (&partner)) begin
        modify_word[16*k +: 16] = {1'b0, count[15:1]};
      end else begin
        modify_word[16*k +: 16] = count;
      end
    end
  end

  assign overflow = saturated[target];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halvings <= 16'd0;
    end else if (modify_write & overflow & ~&halvings) begin
      halvings <= halvings + 16'd1;
    end
  end

  // bank ports: initialization, then the active or idle role
  logic        bank_0_enable;
  logic        bank_0_write_enable;
  logic [7:0]  bank_0_address;
  logic [63:0] bank_0_write_data;
  logic        bank_1_enable;
  logic        bank_1_write_enable;
  logic [7:0]  bank_1_address;
  logic [63:0] bank_1_write_data;

  always_comb begin
    if (init_active) begin
      bank_0_enable = 1'b1;
      bank_0_write_enable = 1'b1;
      bank_0_address = init_address;
      bank_0_write_data = 64'd0;
    end else if (!active_bank) begin
      bank_0_enable = modify_read | modify_write;
      bank_0_write_enable = modify_write;
      bank_0_address = modify_address;
      bank_0_write_data = modify_word;
    end else begin
      bank_0_enable = idle_enable;
      bank_0_write_enable = idle_write_enable;
      bank_0_address = idle_address;
      bank_0_write_data = idle_write_data;
    end
  end

  always_comb begin
    if (init_active) begin
      bank_1_enable = 1'b1;
      bank_1_write_enable = 1'b1;
      bank_1_address = init_address;
      bank_1_write_data = 64'd0;
    end else if (active_bank) begin
      bank_1_enable = modify_read | modify_write;
      bank_1_write_enable = modify_write;
      bank_1_address = modify_address;
      bank_1_write_data = modify_word;
    end else begin
      bank_1_enable = idle_enable;
      bank_1_write_enable = idle_write_enable;
      bank_1_address = idle_address;
      bank_1_write_data = idle_write_data;
    end
  end

  mrc_ram_sp_256x64 u_bank_0 (
    .clk          (clk),
    .enable       (bank_0_enable),
    .write_enable (bank_0_write_enable),
    .address      (bank_0_address),
    .write_data   (bank_0_write_data),
    .read_data    (bank_0_read_data)
  );

  mrc_ram_sp_256x64 u_bank_1 (
    .clk          (clk),
    .enable       (bank_1_enable),
    .write_enable (bank_1_write_enable),
    .address      (bank_1_address),
    .write_data   (bank_1_write_data),
    .read_data    (bank_1_read_data)
  );

  // read data is undefined until a bank is first read, so it is held at zero until then
  logic bank_0_read;
  logic bank_1_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_0_read <= 1'b0;
      bank_1_read <= 1'b0;
    end else begin
      bank_0_read <= bank_0_read | (bank_0_enable & !bank_0_write_enable);
      bank_1_read <= bank_1_read | (bank_1_enable & !bank_1_write_enable);
    end
  end

  assign idle_read_data = ({64{active_bank & bank_0_read}} & bank_0_read_data)
                        | ({64{!active_bank & bank_1_read}} & bank_1_read_data);

  // updates come at most one per eight cycles, and the bank stays put during one
  assert property (@(posedge clk) disable iff (!reset_n) !(update_valid && busy));
  assert property (@(posedge clk) disable iff (!reset_n) !($past(busy) && active_bank != $past(active_bank)));

endmodule
