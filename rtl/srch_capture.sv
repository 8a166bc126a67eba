// Sample capture into the three interleaved sample banks.
//
// Two half-chip samples form one 48-bit chip word (first half in the low 24
// bits). A frame sample always opens a new word and drops a first half that is
// still waiting. The word goes to bank c mod 3 at address (c mod 768) / 3 as
// soon as the window is not reading that bank, and the chip count advances with
// the write. The frame start is recorded when its word is written. The pairing
// registers are clocked only by a sample, and the chip position and frame
// starts only while a word waits, so capture idles between samples.
module srch_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [5:0]  smp_ant0_i,
  input  logic [5:0]  smp_ant0_q,
  input  logic [5:0]  smp_ant1_i,
  input  logic [5:0]  smp_ant1_q,

  input  logic        window_read,
  input  logic [1:0]  window_bank,

  output logic [2:0]  bank_write,
  output logic [7:0]  write_address,
  output logic [47:0] write_data,

  output logic [16:0] count,
  output logic        chip_written,
  output logic        chip_frame,
  output logic [10:0] chip_position,

  output logic        frame_written,
  output logic [16:0] frame_count,
  output logic [1:0]  frame_bank,
  output logic [7:0]  frame_address,
  output logic [16:0] previous_count,
  output logic [1:0]  previous_bank,
  output logic [7:0]  previous_address
);

  // boundary registers
  logic        sample_valid;
  logic        sample_frame;
  logic [23:0] sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_frame <= 1'b0;
      sample_data  <= '0;
    end else begin
      sample_valid <= smp_valid;
      sample_frame <= smp_frame;
      sample_data  <= {smp_ant1_q, smp_ant1_i, smp_ant0_q, smp_ant0_i};
    end
  end

  // clock gates
  logic half_waiting;
  logic word_pending;
  logic sample_clk;
  logic word_clk;

  srch_clock_gate u_gate_capture_sample (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  srch_clock_gate u_gate_capture_word (
    .clk         (clk),
    .enable      (word_pending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // half-chip pairing
  logic        half_frame;
  logic [23:0] half_data;
  logic        word_frame;
  logic        pair_now;

  logic        write_now;
  logic [1:0]  bank;
  logic [7:0]  address;

  assign pair_now  = sample_valid && !sample_frame && half_waiting;
  assign write_now = word_pending && !(window_read && window_bank == bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
    end else if (pair_now) begin
      word_pending <= 1'b1;
    end else if (write_now) begin
      word_pending <= 1'b0;
    end
  end

  // halves and words, clocked by each sample
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_waiting <= 1'b0;
      half_frame   <= 1'b0;
      half_data    <= '0;
      word_frame   <= 1'b0;
      write_data   <= '0;
    end else if (sample_frame || !half_waiting) begin
      half_waiting <= 1'b1;
      half_frame   <= sample_frame;
      half_data    <= sample_data;
    end else begin
      half_waiting <= 1'b0;
      word_frame   <= half_frame;
      write_data   <= {sample_data, half_data};
    end
  end

  // bank write, window read first
  always_comb begin
    bank_write = '0;
    bank_write[bank] = write_now;
  end

  assign write_address = address;

  // chip position
  // The code generator reads chip_position only with chip_written, so it
  // follows the count on word_clk alone.
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      bank          <= '0;
      address       <= '0;
      chip_position <= '0;
    end else begin
      chip_position <= count[10:0];
      if (write_now) begin
        count <= count + 17'd1;
        if (bank == 2'd2) begin
          bank    <= 2'd0;
          address <= address + 8'd1;
        end else begin
          bank <= bank + 2'd1;
        end
      end
    end
  end

  // chip and frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_written  <= 1'b0;
      chip_frame    <= 1'b0;
      frame_written <= 1'b0;
    end else begin
      chip_written  <= write_now;
      chip_frame    <= write_now && word_frame;
      frame_written <= write_now && word_frame;
    end
  end

  // current and previous frame start
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count      <= '0;
      frame_bank       <= '0;
      frame_address    <= '0;
      previous_count   <= '0;
      previous_bank    <= '0;
      previous_address <= '0;
    end else if (write_now && word_frame) begin
      frame_count      <= count;
      frame_bank       <= bank;
      frame_address    <= address;
      previous_count   <= frame_count;
      previous_bank    <= frame_bank;
      previous_address <= frame_address;
    end
  end

endmodule
