// Deep-bank derivative (SRCH_DEEP): one 512-word coherent bank shared by the
// rotator slices of two Doppler bins, and the drain delay that lines the
// slices up with the bank's slot table (doc/plan.rst, Deep coherent store).
//
// Bank b holds bins 2b (the first bin) and 2b + 1 (the second), at address
// {bin bit 0, delay}. The macro gives its read data more than a fast-grade
// period after its clock, so every access is followed by one cycle without
// access, and the pin-edge registers take the read data at the second edge
// after the read, a multicycle path of two cycles (flow/srch_func.sdc).
//
// Slot table, in macro clock edges, with R the first bin's read edge of a
// delay whose drain step 0 is cycle D (R = D + 2):
//   R       read, first bin        R + 2   read, second bin
//   R + 4   write, first bin of the delay before
//   R + 6   write, second bin of the delay before
//   R + 8   next delay's first read, R + 10 its second read
//   R + 2   first bin's pin register loads, R + 4 the second bin's
//   R + 4   the first bin's fourth field goes to its hold register, since
//           that pin register reloads at R + 10, before the slices take the
//           fourth field at R + 11
//   R + 12  write of this delay's first bin, whose fourth field comes
//           straight from its slice's saturating adder
//   R + 14  write of this delay's second bin
// The first symbol of an interval writes without reading, the last reads
// without writing.
module srch_coherent_pair (
  input  logic        clk,
  input  logic        rst_n,

  // the drain, undelayed: reads are issued at its steps 0 and 2
  input  logic        drain_valid,
  input  logic [2:0]  drain_step,
  input  logic [7:0]  drain_delay,
  input  logic        first_symbol,

  // write requests of the two slices, in the cycle their fourth field is in
  // the slices' last stage; the fourth field of the first bin is not
  // registered yet
  input  logic        first_write,
  input  logic [7:0]  first_address,
  input  logic [63:0] first_write_data,
  input  logic        second_write,
  input  logic [7:0]  second_address,
  input  logic [63:0] second_write_data,

  // each slice's coherent word: the first bin's fourth field from the hold register
  output logic [63:0] first_read_data,
  output logic [63:0] second_read_data,
  output logic        busy
);

  // read accesses, each presented for one cycle
  logic       read_first;
  logic       read_second;
  logic [7:0] read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first  <= 1'b0;
      read_second <= 1'b0;
      read_delay  <= '0;
    end else begin
      read_first  <= drain_valid && drain_step == 3'd0 && !first_symbol;
      read_second <= drain_valid && drain_step == 3'd2 && !first_symbol;
      if (drain_valid && drain_step == 3'd0) begin
        read_delay <= drain_delay;
      end
    end
  end

  // the second bin's write, two cycles after the first bin's
  logic       write_second_wait;
  logic       write_second;
  logic [7:0] write_second_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_second_wait    <= 1'b0;
      write_second         <= 1'b0;
      write_second_address <= '0;
    end else begin
      write_second_wait <= second_write;
      write_second      <= write_second_wait;
      if (second_write) begin
        write_second_address <= second_address;
      end
    end
  end

  // macro pins
  logic        bank_enable;
  logic        bank_write;
  logic [8:0]  bank_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data;

  assign bank_enable = read_first || read_second || first_write || write_second;
  assign bank_write  = first_write || write_second;

  always_comb begin
    if (first_write) begin
      bank_address = {1'b0, first_address};
    end else if (write_second) begin
      bank_address = {1'b1, write_second_address};
    end else begin
      bank_address = {read_second, read_delay};
    end
  end

  assign bank_write_data = first_write ? first_write_data : second_write_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (bank_enable),
    .A_WEN       (bank_write),
    .A_REN       (bank_enable & ~bank_write),
    .A_ADDR      (bank_address),
    .A_DIN       (bank_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The read data settles after the edge that follows the read, so each
  // pin-edge register loads at the second edge after its read.
  logic        first_wait;
  logic        first_load;
  logic        second_wait;
  logic        second_load;
  logic [63:0] pin_first;
  logic [63:0] pin_second;
  logic [15:0] hold_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_wait  <= 1'b0;
      first_load  <= 1'b0;
      second_wait <= 1'b0;
      second_load <= 1'b0;
    end else begin
      first_wait  <= read_first;
      first_load  <= first_wait;
      second_wait <= read_second;
      second_load <= second_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_first <= '0;
    end else if (first_load) begin
      pin_first <= bank_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_second <= '0;
    end else if (second_load) begin
      pin_second <= bank_read_data;
    end
  end

  // The first bin's fourth field, kept from the edge the second bin's pin
  // register loads until the next one, past the first pin register's reload.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_first <= '0;
    end else if (second_load) begin
      hold_first <= pin_first[63:48];
    end
  end

  assign first_read_data  = {hold_first, pin_first[47:0]};
  assign second_read_data = pin_second;

  assign busy = read_first || read_second || first_wait || first_load || second_wait || second_load ||
                write_second_wait || write_second;

endmodule

// Deep-bank derivative (SRCH_DEEP): the drain as the rotator slices see it,
// two cycles late, so that both reads of a shared bank are back before the
// slices take the first field. The holding register shifts at step 7, so the
// upper two fields, which steps 6 and 7 multiply, are kept for those steps.
module srch_drain_delay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drain_valid,
  input  logic [2:0]  drain_step,
  input  logic [7:0]  drain_delay,
  input  logic        drain_final,
  input  logic [63:0] hold,

  output logic        late_valid,
  output logic [2:0]  late_step,
  output logic [7:0]  late_delay,
  output logic        late_final,
  output logic [63:0] late_hold,
  output logic        busy
);

  logic        wait_valid;
  logic [2:0]  wait_step;
  logic [7:0]  wait_delay;
  logic        wait_final;
  logic [31:0] hold_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_step  <= '0;
      wait_delay <= '0;
      wait_final <= 1'b0;
      late_valid <= 1'b0;
      late_step  <= '0;
      late_delay <= '0;
      late_final <= 1'b0;
    end else begin
      wait_valid <= drain_valid;
      wait_step  <= drain_step;
      wait_delay <= drain_delay;
      wait_final <= drain_final;
      late_valid <= wait_valid;
      late_step  <= wait_step;
      late_delay <= wait_delay;
      late_final <= wait_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_upper <= '0;
    end else if (drain_valid && drain_step == 3'd7) begin
      hold_upper <= hold[63:32];
    end
  end

  assign late_hold = late_step[2:1] == 2'b11 ? {hold_upper, hold[31:0]} : hold;
  assign busy      = wait_valid || late_valid;

endmodule
