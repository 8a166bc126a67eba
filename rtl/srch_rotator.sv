// Rotator slice for one Doppler bin.
//
// The drain presents one lane's four sums for eight cycles, and one multiplier
// forms the eight products of the phasor c - js in turn. Each pair of products
// gives one rounded partial sum, which is added with saturation to its field of
// the coherent word that was read for this delay. The first symbol of an
// interval writes without reading, and the last one hands every final field to
// the energy stage.
module srch_rotator #(
  parameter int BIN = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  symbol_distance,
  input  logic        first_symbol,
  input  logic        last_symbol,

  input  logic        drain_valid,
  input  logic [2:0]  drain_step,
  input  logic [7:0]  drain_delay,
  input  logic        drain_final,
  input  logic [63:0] hold,

  output logic        bank_enable,
  output logic        bank_write,
  output logic [7:0]  bank_address,
  output logic [63:0] bank_write_data,
  input  logic [63:0] bank_read_data,

  output logic        final_valid,
  output logic [15:0] final_field,
  output logic [1:0]  final_index,
  output logic [7:0]  final_delay,
  output logic        final_end,
  output logic        write_done,
  output logic        busy
);

  localparam logic [5:0] PHASE_STEP = 6'((2 * BIN - 3 + 64) % 64);

  // round(64 cos(2 pi n / 64)) for n = 0 to 16
  function automatic logic [6:0] quarter_cos(input logic [4:0] n);
    case (n)
      5'd0:    quarter_cos = 7'd64;
      5'd1:    quarter_cos = 7'd64;
      5'd2:    quarter_cos = 7'd63;
      5'd3:    quarter_cos = 7'd61;
      5'd4:    quarter_cos = 7'd59;
      5'd5:    quarter_cos = 7'd56;
      5'd6:    quarter_cos = 7'd53;
      5'd7:    quarter_cos = 7'd49;
      5'd8:    quarter_cos = 7'd45;
      5'd9:    quarter_cos = 7'd41;
      5'd10:   quarter_cos = 7'd36;
      5'd11:   quarter_cos = 7'd30;
      5'd12:   quarter_cos = 7'd24;
      5'd13:   quarter_cos = 7'd19;
      5'd14:   quarter_cos = 7'd12;
      5'd15:   quarter_cos = 7'd6;
      default: quarter_cos = 7'd0;
    endcase
  endfunction

  function automatic logic signed [7:0] phasor_cos(input logic [5:0] phase);
    logic [4:0] index;
    logic [7:0] magnitude;
    index     = phase[4] ? 5'd16 - {1'b0, phase[3:0]} : {1'b0, phase[3:0]};
    magnitude = {1'b0, quarter_cos(index)};
    phasor_cos = (phase[5] ^ phase[4]) ? -magnitude : magnitude;
  endfunction

  // phasor of this bin
  logic [5:0]        phase;
  logic signed [7:0] cos_value;
  logic signed [7:0] sin_value;

  assign phase     = 6'(symbol_distance * PHASE_STEP);
  assign cos_value = phasor_cos(phase);
  assign sin_value = phasor_cos(phase - 6'd16);

  // operand select
  logic        [1:0]  field_select;
  logic signed [15:0] operand;
  logic signed [7:0]  coefficient;

  assign field_select = {drain_step[2], drain_step[1] ^ drain_step[0]};
  assign operand      = hold[16*field_select +: 16];

  always_comb begin
    case (drain_step[1:0])
      2'd1:    coefficient = sin_value;
      2'd3:    coefficient = -sin_value;
      default: coefficient = cos_value;
    endcase
  end

  logic               m0_valid;
  logic [2:0]         m0_step;
  logic [7:0]         m0_delay;
  logic               m0_final;
  logic signed [15:0] m0_operand;
  logic signed [7:0]  m0_coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_valid       <= 1'b0;
      m0_step        <= '0;
      m0_delay       <= '0;
      m0_final       <= 1'b0;
      m0_operand     <= '0;
      m0_coefficient <= '0;
    end else begin
      m0_valid       <= drain_valid;
      m0_step        <= drain_step;
      m0_delay       <= drain_delay;
      m0_final       <= drain_final;
      m0_operand     <= operand;
      m0_coefficient <= coefficient;
    end
  end

  // multiply, radix-4 Booth digits of the coefficient in pairs
  function automatic logic signed [18:0] booth_product(input logic signed [15:0] value, input logic [2:0] bits);
    logic signed [18:0] single;
    single = 19'(value);
    case (bits)
      3'b001, 3'b010: booth_product = single;
      3'b011:         booth_product = single <<< 1;
      3'b100:         booth_product = -(single <<< 1);
      3'b101, 3'b110: booth_product = -single;
      default:        booth_product = '0;
    endcase
  endfunction

  logic               m1_valid;
  logic [2:0]         m1_step;
  logic [7:0]         m1_delay;
  logic               m1_final;
  logic signed [20:0] m1_low;
  logic signed [20:0] m1_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_step  <= '0;
      m1_delay <= '0;
      m1_final <= 1'b0;
      m1_low   <= '0;
      m1_high  <= '0;
    end else begin
      m1_valid <= m0_valid;
      m1_step  <= m0_step;
      m1_delay <= m0_delay;
      m1_final <= m0_final;
      m1_low   <= 21'(booth_product(m0_operand, {m0_coefficient[1:0], 1'b0})) +
                  (21'(booth_product(m0_operand, m0_coefficient[3:1])) <<< 2);
      m1_high  <= 21'(booth_product(m0_operand, m0_coefficient[5:3])) +
                  (21'(booth_product(m0_operand, m0_coefficient[7:5])) <<< 2);
    end
  end

  logic               m2_valid;
  logic [2:0]         m2_step;
  logic [7:0]         m2_delay;
  logic               m2_final;
  logic signed [23:0] m2_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid   <= 1'b0;
      m2_step    <= '0;
      m2_delay   <= '0;
      m2_final   <= 1'b0;
      m2_product <= '0;
    end else begin
      m2_valid   <= m1_valid;
      m2_step    <= m1_step;
      m2_delay   <= m1_delay;
      m2_final   <= m1_final;
      m2_product <= (24'(m1_high) <<< 4) + 24'(m1_low);
    end
  end

  // partial sum, rounded by 2^-10, and its coherent field
  // |Re|, |Im| <= 16,384 and |c|, |s| <= 64 keep it within 13 bits, so sat16 never acts.
  logic               m3_valid;
  logic [1:0]         m3_field;
  logic [7:0]         m3_delay;
  logic               m3_final;
  logic signed [23:0] pair_product;
  logic signed [23:0] pair_sum;
  logic signed [12:0] m3_partial;
  logic signed [15:0] m3_coherent;
  logic [63:0]        coherent_pin;

  assign pair_sum = pair_product + m2_product + 24'sd512;

`ifdef SRCH_DEEP
  // deep-bank derivative: the shared bank's pin-edge registers are in
  // srch_coherent_pair, and this is the slice's view of them
  assign coherent_pin = bank_read_data;
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherent_pin <= '0;
    end else begin
      coherent_pin <= bank_read_data;
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m3_valid     <= 1'b0;
      m3_field     <= '0;
      m3_delay     <= '0;
      m3_final     <= 1'b0;
      pair_product <= '0;
      m3_partial   <= '0;
      m3_coherent  <= '0;
    end else begin
      m3_valid <= m2_valid && m2_step[0];
      m3_field <= m2_step[2:1];
      m3_delay <= m2_delay;
      m3_final <= m2_final;
      if (m2_valid && !m2_step[0]) begin
        pair_product <= m2_product;
      end
      if (m2_valid && m2_step[0]) begin
        m3_partial  <= pair_sum[22:10];
        m3_coherent <= first_symbol ? 16'sd0 : coherent_pin[16*m2_step[2:1] +: 16];
      end
    end
  end

  // coherent add with saturation
  logic signed [16:0] coherent_sum;
  logic signed [15:0] coherent_next;

  assign coherent_sum  = 17'(m3_coherent) + 17'(m3_partial);
  assign coherent_next = coherent_sum[16] != coherent_sum[15] ? {coherent_sum[16], {15{!coherent_sum[16]}}}
                                                              : coherent_sum[15:0];

`ifdef SRCH_DEEP
  // deep-bank derivative: the first bin of a shared bank writes in the cycle
  // its fourth field is summed, so that field goes to the bank unregistered
  logic [63:0] write_word;
  logic        fourth_field;

  assign fourth_field = m3_valid && m3_field == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word  <= '0;
      final_field <= '0;
    end else if (m3_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (m3_field == 2'(k)) begin
          write_word[16*k +: 16] <= coherent_next;
        end
      end
      final_field <= coherent_next;
    end
  end

  assign bank_write_data = {fourth_field ? coherent_next : write_word[63:48], write_word[47:0]};
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_data <= '0;
      final_field     <= '0;
    end else if (m3_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (m3_field == 2'(k)) begin
          bank_write_data[16*k +: 16] <= coherent_next;
        end
      end
      final_field <= coherent_next;
    end
  end
`endif

  // The slices run in step, so the energy stage and the sequencer take the
  // delay, field and done flags from slice 0 alone.
  if (BIN == 0) begin : g_lead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        final_valid <= 1'b0;
        final_index <= '0;
        final_delay <= '0;
        final_end   <= 1'b0;
        write_done  <= 1'b0;
      end else begin
        if (m3_valid) begin
          final_index <= m3_field;
          final_delay <= m3_delay;
          final_end   <= m3_final && m3_field == 2'd3;
        end
        final_valid <= m3_valid && last_symbol;
        write_done  <= m3_valid && m3_final && m3_field == 2'd3;
      end
    end
  end else begin : g_follow
    assign final_valid = 1'b0;
    assign final_index = '0;
    assign final_delay = '0;
    assign final_end   = 1'b0;
    assign write_done  = 1'b0;
  end

`ifdef SRCH_DEEP
  // deep-bank derivative: the slice asks for its write in the cycle its
  // fourth field is summed, but for the last symbol of an interval, and the
  // shared bank issues the reads and places the writes
  assign bank_enable  = fourth_field && !last_symbol;
  assign bank_write   = bank_enable;
  assign bank_address = m3_delay;

  assign busy = m0_valid || m1_valid || m2_valid || m3_valid || final_valid || write_done;
`else
  // bank access: read at step 2 of a delay, write after its fourth field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable  <= 1'b0;
      bank_write   <= 1'b0;
      bank_address <= '0;
    end else if (m3_valid && m3_field == 2'd3) begin
      bank_enable  <= 1'b1;
      bank_write   <= 1'b1;
      bank_address <= m3_delay;
    end else if (drain_valid && drain_step == 3'd1 && !first_symbol) begin
      bank_enable  <= 1'b1;
      bank_write   <= 1'b0;
      bank_address <= drain_delay;
    end else begin
      bank_enable  <= 1'b0;
      bank_write   <= 1'b0;
    end
  end

  assign busy = m0_valid || m1_valid || m2_valid || m3_valid || bank_enable || final_valid || write_done;
`endif

endmodule
