// Correlation lane: despreads one half-chip delay on both antennas.
//
// Each step adds (I a + Q b) and (Q a - I b) of both antennas into four 16-bit
// sums, with the decision already folded into the code pair. The last step of a
// group copies the sums into the holding register, and the holding registers of
// all lanes form a chain that the rotator drains from lane 0. The holding
// registers load in about one cycle of twenty, so they have a clock gate of
// their own.
module srch_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_valid,
  input  logic        step_first,
  input  logic        step_last,
  input  logic [1:0]  step_code,
  input  logic [23:0] sample,

  input  logic        hold_shift,
  input  logic [63:0] hold_in,
  output logic [63:0] hold_out
);

  // With a = b the terms are a (I + Q) and a (Q - I); with a = -b they are
  // -a (Q - I) and a (I + Q). So each antenna needs one sum and one difference,
  // and the code only swaps and negates them (bit 1 of the pair stands for -1).
  logic swap;
  logic negate_real;
  logic negate_imaginary;

  assign swap             = step_code[0] ^ step_code[1];
  assign negate_real      = step_code[1];
  assign negate_imaginary = step_code[0];

  logic signed [6:0]  plus  [2];
  logic signed [6:0]  minus [2];
  logic signed [15:0] term  [4];
  logic               negate [4];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      plus[k]  = 7'($signed(sample[12*k +: 6])) + 7'($signed(sample[12*k+6 +: 6]));
      minus[k] = 7'($signed(sample[12*k+6 +: 6])) - 7'($signed(sample[12*k +: 6]));
      term[2*k]     = 16'(swap ? minus[k] : plus[k]);
      term[2*k+1]   = 16'(swap ? plus[k] : minus[k]);
      negate[2*k]   = negate_real;
      negate[2*k+1] = negate_imaginary;
    end
  end

  // accumulate and hold
  logic [15:0] sum      [4];
  logic [15:0] sum_next [4];
  logic [15:0] hold     [4];

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      sum_next[f] = (step_first ? 16'd0 : sum[f]) + (term[f] ^ {16{negate[f]}}) + 16'(negate[f]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 4; f++) begin
        sum[f] <= '0;
      end
    end else if (step_valid) begin
      for (int f = 0; f < 4; f++) begin
        sum[f] <= sum_next[f];
      end
    end
  end

  logic hold_load;
  logic hold_clk;

  assign hold_load = (step_valid && step_last) || hold_shift;

  srch_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 4; f++) begin
        hold[f] <= '0;
      end
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (step_valid && step_last) begin
          hold[f] <= sum_next[f];
        end else if (hold_shift) begin
          hold[f] <= hold_in[16*f +: 16];
        end
      end
    end
  end

`ifndef SYNTHESIS
  // No write of the holding registers is lost behind their gate. The lanes'
  // clock may stop while a reset comes and goes, so a reset since the last
  // edge excuses that edge's check.
  logic reset_since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_since <= 1'b1;
    end else begin
      reset_since <= 1'b0;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_hold_check
    hold_copies_sum : assert property (@(posedge clk) disable iff (!rst_n)
      step_valid && step_last |=> reset_since || hold[f] == $past(sum_next[f]));
    hold_shifts : assert property (@(posedge clk) disable iff (!rst_n)
      !(step_valid && step_last) && hold_shift |=> reset_since || hold[f] == $past(hold_in[16*f +: 16]));
  end
`endif

  assign hold_out = {hold[3], hold[2], hold[1], hold[0]};

endmodule
