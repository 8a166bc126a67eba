// Energy stage and scan of the energy banks.
//
// The four rotator slices give one final coherent field each every second
// cycle. Two squarers take bins 0 and 1 and bins 2 and 3 on alternate cycles,
// add the four squares of each bin, drop 8 bits and add the result with
// saturation into the energy word of the delay. After the last interval the scan
// reads both banks at one delay per cycle and hands every delay to the path
// list.
module srch_energy (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        first_interval,

  input  logic        final_valid,
  input  logic [15:0] final_field0,
  input  logic [15:0] final_field1,
  input  logic [15:0] final_field2,
  input  logic [15:0] final_field3,
  input  logic [1:0]  final_index,
  input  logic [7:0]  final_delay,
  input  logic        final_end,

  input  logic        scan_start,

  output logic        bank_enable,
  output logic        bank_write,
  output logic [7:0]  bank_address,
  output logic [47:0] bank0_write_data,
  output logic [47:0] bank1_write_data,
  input  logic [47:0] bank0_read_data,
  input  logic [47:0] bank1_read_data,

  output logic        cand_valid,
  output logic        cand_first,
  output logic [7:0]  cand_delay,
  output logic [95:0] cand_energy,
  output logic        scan_done,

  output logic        write_done,
  output logic        busy
);

  localparam logic [25:0] ENERGY_MAX = 26'h0ff_ffff;

  // squarer operands, even bins first
  logic               final_second;
  logic               s0_valid;
  logic               s0_odd;
  logic [1:0]         s0_index;
  logic [7:0]         s0_delay;
  logic               s0_end;
  logic signed [15:0] s0_operand [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_second  <= 1'b0;
      s0_valid      <= 1'b0;
      s0_odd        <= 1'b0;
      s0_index      <= '0;
      s0_delay      <= '0;
      s0_end        <= 1'b0;
      s0_operand[0] <= '0;
      s0_operand[1] <= '0;
    end else begin
      final_second <= final_valid;
      s0_valid     <= final_valid || final_second;
      s0_odd       <= final_second;
      s0_index     <= final_index;
      s0_delay     <= final_delay;
      s0_end       <= final_end;
      if (final_valid) begin
        s0_operand[0] <= final_field0;
        s0_operand[1] <= final_field2;
      end else begin
        s0_operand[0] <= final_field1;
        s0_operand[1] <= final_field3;
      end
    end
  end

  // square as three 8 x 8 products
  logic               s1_valid;
  logic               s1_odd;
  logic [1:0]         s1_index;
  logic [7:0]         s1_delay;
  logic               s1_end;
  logic signed [15:0] s1_high_high [2];
  logic signed [16:0] s1_high_low  [2];
  logic        [15:0] s1_low_low   [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_odd   <= 1'b0;
      s1_index <= '0;
      s1_delay <= '0;
      s1_end   <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        s1_high_high[k] <= '0;
        s1_high_low[k]  <= '0;
        s1_low_low[k]   <= '0;
      end
    end else begin
      s1_valid <= s0_valid;
      s1_odd   <= s0_odd;
      s1_index <= s0_index;
      s1_delay <= s0_delay;
      s1_end   <= s0_end;
      for (int k = 0; k < 2; k++) begin
        s1_high_high[k] <= $signed(s0_operand[k][15:8]) * $signed(s0_operand[k][15:8]);
        s1_high_low[k]  <= $signed(s0_operand[k][15:8]) * $signed({1'b0, s0_operand[k][7:0]});
        s1_low_low[k]   <= s0_operand[k][7:0] * s0_operand[k][7:0];
      end
    end
  end

  logic               s2_valid;
  logic               s2_odd;
  logic [1:0]         s2_index;
  logic [7:0]         s2_delay;
  logic               s2_end;
  logic        [31:0] s2_square [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_odd       <= 1'b0;
      s2_index     <= '0;
      s2_delay     <= '0;
      s2_end       <= 1'b0;
      s2_square[0] <= '0;
      s2_square[1] <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_odd   <= s1_odd;
      s2_index <= s1_index;
      s2_delay <= s1_delay;
      s2_end   <= s1_end;
      for (int k = 0; k < 2; k++) begin
        s2_square[k] <= 32'((32'(s1_high_high[k]) <<< 16) + (32'(s1_high_low[k]) <<< 9) + 32'(s1_low_low[k]));
      end
    end
  end

  // sum of four squares per bin
  logic        s3_valid;
  logic        s3_odd;
  logic [7:0]  s3_delay;
  logic        s3_end;
  logic [32:0] bin_sum [2][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_odd   <= 1'b0;
      s3_delay <= '0;
      s3_end   <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        bin_sum[k][0] <= '0;
        bin_sum[k][1] <= '0;
      end
    end else begin
      s3_valid <= s2_valid && s2_index == 2'd3;
      s3_odd   <= s2_odd;
      s3_delay <= s2_delay;
      s3_end   <= s2_end;
      if (s2_valid) begin
        for (int k = 0; k < 2; k++) begin
          bin_sum[k][s2_odd] <= (s2_index == 2'd0 ? 33'd0 : bin_sum[k][s2_odd]) + {1'b0, s2_square[k]};
        end
      end
    end
  end

  // saturating add into the energy word
  logic [47:0] energy_pin [2];
  logic [24:0] interval_energy [2];
  logic [23:0] stored_energy [2];
  logic [25:0] energy_sum [2];
  logic [23:0] energy_next [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_pin[0] <= '0;
      energy_pin[1] <= '0;
    end else begin
      energy_pin[0] <= bank0_read_data;
      energy_pin[1] <= bank1_read_data;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      interval_energy[k] = bin_sum[k][s3_odd][32:8];
      stored_energy[k]   = first_interval ? 24'd0 : energy_pin[k][24*s3_odd +: 24];
      energy_sum[k]      = {2'b00, stored_energy[k]} + {1'b0, interval_energy[k]};
      energy_next[k]     = energy_sum[k] > ENERGY_MAX ? 24'hff_ffff : energy_sum[k][23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_write_data <= '0;
      bank1_write_data <= '0;
      write_done       <= 1'b0;
    end else begin
      if (s3_valid) begin
        if (s3_odd) begin
          bank0_write_data[47:24] <= energy_next[0];
          bank1_write_data[47:24] <= energy_next[1];
        end else begin
          bank0_write_data[23:0] <= energy_next[0];
          bank1_write_data[23:0] <= energy_next[1];
        end
      end
      write_done <= s3_valid && s3_odd && s3_end;
    end
  end

  // scan sequencer
  logic       scanning;
  logic [7:0] scan_delay;
  logic       scan_read;
  logic       scan_arrive;
  logic [7:0] scan_read_delay;
  logic [7:0] scan_arrive_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning   <= 1'b0;
      scan_delay <= '0;
    end else if (scan_start) begin
      scanning   <= 1'b1;
      scan_delay <= '0;
    end else if (scanning) begin
      scan_delay <= scan_delay + 8'd1;
      if (scan_delay == 8'd255) begin
        scanning <= 1'b0;
      end
    end
  end

  // bank access: RMW read, RMW write or scan read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable  <= 1'b0;
      bank_write   <= 1'b0;
      bank_address <= '0;
    end else if (s3_valid && s3_odd) begin
      bank_enable  <= 1'b1;
      bank_write   <= 1'b1;
      bank_address <= s3_delay;
    end else if (s0_valid && !s0_odd && s0_index == 2'd3 && !first_interval) begin
      bank_enable  <= 1'b1;
      bank_write   <= 1'b0;
      bank_address <= s0_delay;
    end else if (scanning) begin
      bank_enable  <= 1'b1;
      bank_write   <= 1'b0;
      bank_address <= scan_delay;
    end else begin
      bank_enable  <= 1'b0;
      bank_write   <= 1'b0;
    end
  end

  // candidates from the pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read         <= 1'b0;
      scan_read_delay   <= '0;
      scan_arrive       <= 1'b0;
      scan_arrive_delay <= '0;
      cand_valid        <= 1'b0;
      cand_first        <= 1'b0;
      cand_delay        <= '0;
      scan_done         <= 1'b0;
    end else begin
      scan_read         <= scanning;
      scan_read_delay   <= scan_delay;
      scan_arrive       <= scan_read;
      scan_arrive_delay <= scan_read_delay;
      cand_valid        <= scan_arrive;
      cand_first        <= scan_arrive && scan_arrive_delay == 8'd0;
      cand_delay        <= scan_arrive_delay;
      scan_done         <= scan_arrive && scan_arrive_delay == 8'd255;
    end
  end

  assign cand_energy = {energy_pin[1], energy_pin[0]};

  assign busy = final_second || s0_valid || s1_valid || s2_valid || s3_valid || bank_enable || write_done ||
                scanning || scan_read || scan_arrive || cand_valid || scan_done;

endmodule
