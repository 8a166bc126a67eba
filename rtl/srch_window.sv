// Sample window: feeds the lanes one chip word per cycle.
//
// Group g reads chips A + gH + H - 1 + j for steps j = 0 to 255 (H = LANES / 2)
// into an H-word shift register, so lane l sees half-chip sample offset l. The
// words of steps 1 to H - 1 are also kept in a prefill chain, which becomes the
// next group's first H - 1 words, so groups follow each other with no reload.
// Every read waits until capture has written its chip, and a code word is read
// only at a word boundary, which leaves the code buffer free for the generator.
// Once the job is cancelled the window reads on without waiting, since the
// chips that it waits for may never come, and ends as usual.
module srch_window #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic                  cancel,
  input  logic [1:0]            start_bank,
  input  logic [7:0]            start_address,
  input  logic [10:0]           code_start,
  input  logic                  decision,
  input  logic [9:0]            captured,
  input  logic [9:0]            window_base,
  output logic                  busy,

  output logic                  read_enable,
  output logic [1:0]            read_bank,
  output logic [7:0]            read_address,
  input  logic [47:0]           bank0_data,
  input  logic [47:0]           bank1_data,
  input  logic [47:0]           bank2_data,

  output logic                  code_read,
  output logic [7:0]            code_address,
  input  logic [15:0]           code_data,

  output logic                  step_valid,
  output logic                  step_first,
  output logic                  step_last,
  output logic [2*LANES-1:0]    step_code,
  output logic [24*LANES-1:0]   step_samples
);

  localparam int HALF   = LANES / 2;
  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam int LAST_NEEDED = 382;
  localparam logic [1:0] HALF_BANK    = 2'(HALF % 3);
  localparam logic [7:0] HALF_ADDRESS = 8'(HALF / 3);

  // read sequencer
  logic       active;
  logic       preloading;
  logic [8:0] offset;
  logic [8:0] group_offset;
  logic [7:0] chip_step;
  logic [4:0] group;
  logic [1:0] position_bank;
  logic [7:0] position_address;
  logic [1:0] group_bank;
  logic [7:0] group_address;
  logic [10:0] code_position;
  logic        decision_q;

  logic        code_needed;
  logic        sample_ready;
  logic        code_ready;
  logic        go;
  logic [8:0]  offset_next;
  logic        group_end;
  logic        window_end;
  logic [2:0]  next_group_bank_sum;
  logic [1:0]  next_group_bank;
  logic [7:0]  next_group_address;

  assign code_needed  = !preloading && (chip_step == 8'd0 || code_position[2:0] == 3'd0);
  assign go           = active && (cancel || (sample_ready && code_ready));
  assign offset_next  = offset + 9'd1;
  assign group_end    = !preloading && chip_step == 8'd255;
  assign window_end   = group_end && group == 5'(GROUPS - 1);

  assign next_group_bank_sum = {1'b0, group_bank} + {1'b0, HALF_BANK};
  assign next_group_bank     = next_group_bank_sum >= 3'd3 ? 2'(next_group_bank_sum - 3'd3) : next_group_bank_sum[1:0];
  assign next_group_address  = group_address + HALF_ADDRESS + 8'(next_group_bank_sum >= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      preloading       <= 1'b0;
      offset           <= '0;
      group_offset     <= '0;
      chip_step        <= '0;
      group            <= '0;
      position_bank    <= '0;
      position_address <= '0;
      group_bank       <= '0;
      group_address    <= '0;
      code_position    <= '0;
      decision_q       <= 1'b0;
    end else if (start) begin
      active           <= 1'b1;
      preloading       <= 1'b1;
      offset           <= '0;
      chip_step        <= '0;
      group            <= '0;
      position_bank    <= start_bank;
      position_address <= start_address;
      code_position    <= code_start;
      decision_q       <= decision;
    end else if (go) begin
      if (preloading) begin
        if (offset == 9'(HALF - 2)) begin
          preloading <= 1'b0;
        end
      end else if (chip_step == 8'd0) begin
        group_offset  <= offset;
        group_bank    <= position_bank;
        group_address <= position_address;
      end

      if (group_end) begin
        if (window_end) begin
          active <= 1'b0;
        end
        group            <= group + 5'd1;
        chip_step        <= '0;
        offset           <= group_offset + 9'(HALF);
        position_bank    <= next_group_bank;
        position_address <= next_group_address;
        code_position    <= code_start;
      end else begin
        if (!preloading) begin
          chip_step     <= chip_step + 8'd1;
          code_position <= code_position + 11'd1;
        end
        offset <= offset + 9'd1;
        if (position_bank == 2'd2) begin
          position_bank    <= 2'd0;
          position_address <= position_address + 8'd1;
        end else begin
          position_bank <= position_bank + 2'd1;
        end
      end
    end
  end

  // Readiness is judged a cycle ahead for the next chip (offset + 1), so go comes
  // from flops. That asks for one chip more than the read needs, once per window.
  // A code word is read only once all its eight chips are captured. The generator
  // writes a chip's word at most four cycles after its sample, while captured
  // reaches the read no earlier than four cycles after the sample, and code reads
  // come at most two in a row, so the word is always written before it is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
      code_ready   <= 1'b0;
    end else if (start) begin
      sample_ready <= 1'b0;
      code_ready   <= 1'b0;
    end else begin
      sample_ready <= (offset > 9'(LAST_NEEDED)) || ({1'b0, offset_next} < captured);
      code_ready   <= {3'b000, chip_step} + 11'd8 < {1'b0, captured} + {1'b0, window_base};
    end
  end

  // read stage
  logic       read_step;
  logic       read_first;
  logic       read_last;
  logic       read_prefill;
  logic [2:0] read_code_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable      <= 1'b0;
      read_bank        <= '0;
      read_address     <= '0;
      code_read        <= 1'b0;
      code_address     <= '0;
      read_step        <= 1'b0;
      read_first       <= 1'b0;
      read_last        <= 1'b0;
      read_prefill     <= 1'b0;
      read_code_select <= '0;
    end else begin
      read_enable      <= go;
      read_bank        <= position_bank;
      read_address     <= position_address;
      code_read        <= go && code_needed;
      code_address     <= code_position[10:3];
      read_step        <= !preloading;
      read_first       <= chip_step == 8'd0;
      read_last        <= chip_step == 8'd255;
      read_prefill     <= preloading || (chip_step != 8'd0 && chip_step < 8'(HALF));
      read_code_select <= code_position[2:0];
    end
  end

  // data on its way out of the macros
  logic       arrive_valid;
  logic [1:0] arrive_bank;
  logic       arrive_step;
  logic       arrive_first;
  logic       arrive_last;
  logic       arrive_prefill;
  logic       arrive_code;
  logic [2:0] arrive_code_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid       <= 1'b0;
      arrive_bank        <= '0;
      arrive_step        <= 1'b0;
      arrive_first       <= 1'b0;
      arrive_last        <= 1'b0;
      arrive_prefill     <= 1'b0;
      arrive_code        <= 1'b0;
      arrive_code_select <= '0;
    end else begin
      arrive_valid       <= read_enable;
      arrive_bank        <= read_bank;
      arrive_step        <= read_step;
      arrive_first       <= read_first;
      arrive_last        <= read_last;
      arrive_prefill     <= read_prefill;
      arrive_code        <= code_read;
      arrive_code_select <= read_code_select;
    end
  end

  // pin-edge registers, loaded every cycle (a macro output holds between reads)
  logic [47:0] bank0_pin;
  logic [47:0] bank1_pin;
  logic [47:0] bank2_pin;
  logic [15:0] code_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_pin <= '0;
      bank1_pin <= '0;
      bank2_pin <= '0;
      code_pin  <= '0;
    end else begin
      bank0_pin <= bank0_data;
      bank1_pin <= bank1_data;
      bank2_pin <= bank2_data;
      code_pin  <= code_data;
    end
  end

  logic       use_valid;
  logic [1:0] use_bank;
  logic       use_step;
  logic       use_first;
  logic       use_last;
  logic       use_prefill;
  logic       use_code;
  logic [2:0] use_code_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_valid       <= 1'b0;
      use_bank        <= '0;
      use_step        <= 1'b0;
      use_first       <= 1'b0;
      use_last        <= 1'b0;
      use_prefill     <= 1'b0;
      use_code        <= 1'b0;
      use_code_select <= '0;
    end else begin
      use_valid       <= arrive_valid;
      use_bank        <= arrive_bank;
      use_step        <= arrive_step;
      use_first       <= arrive_first;
      use_last        <= arrive_last;
      use_prefill     <= arrive_prefill;
      use_code        <= arrive_code;
      use_code_select <= arrive_code_select;
    end
  end

  // shift register and prefill chain
  logic [47:0] sample;
  logic [15:0] code_word;
  logic [15:0] code_source;
  logic [1:0]  code_pair;
  logic [47:0] window_word  [HALF];
  logic [47:0] prefill_word [HALF-1];

  always_comb begin
    case (use_bank)
      2'd0:    sample = bank0_pin;
      2'd1:    sample = bank1_pin;
      default: sample = bank2_pin;
    endcase
  end

  assign code_source = use_code ? code_pin : code_word;
  assign code_pair   = code_source[2*use_code_select +: 2];

  // The prefill words load on a group's prefill reads alone, about one cycle
  // in fifty of the window's, so they have a clock gate of their own.
  logic prefill_load;
  logic prefill_clk;

  assign prefill_load = use_valid && use_prefill;

  srch_clock_gate u_gate_prefill (
    .clk         (clk),
    .enable      (prefill_load),
    .test_enable (scan_en),
    .gated_clk   (prefill_clk)
  );

  always_ff @(posedge prefill_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < HALF - 1; q++) begin
        prefill_word[q] <= '0;
      end
    end else if (prefill_load) begin
      for (int q = 0; q < HALF - 2; q++) begin
        prefill_word[q] <= prefill_word[q+1];
      end
      prefill_word[HALF-2] <= sample;
    end
  end

`ifndef SYNTHESIS
  // No load of the prefill words is lost behind their gate. The window's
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

  prefill_takes_sample : assert property (@(posedge clk) disable iff (!rst_n)
    prefill_load |=> reset_since || prefill_word[HALF-2] == $past(sample));
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_word <= '0;
      for (int q = 0; q < HALF; q++) begin
        window_word[q] <= '0;
      end
    end else if (use_valid) begin
      if (use_code) begin
        code_word <= code_pin;
      end
      if (use_step) begin
        for (int q = 0; q < HALF - 1; q++) begin
          window_word[q] <= use_first ? prefill_word[q] : window_word[q+1];
        end
        window_word[HALF-1] <= sample;
      end
    end
  end

  // lane step
  // The code pair has one register for each lane, bits 2k+1:2k for lane k, so
  // that each copy drives only its own lane's despreading and stands beside
  // it. All copies hold the same value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last  <= 1'b0;
      step_code  <= '0;
    end else begin
      step_valid <= use_valid && use_step;
      step_first <= use_first;
      step_last  <= use_last;
      step_code  <= {LANES{code_pair ^ {2{decision_q}}}};
    end
  end

  always_comb begin
    for (int q = 0; q < HALF; q++) begin
      step_samples[48*q +: 48] = window_word[q];
    end
  end

  assign busy = active || read_enable || arrive_valid || use_valid || step_valid;

endmodule
