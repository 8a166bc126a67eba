// Uplink long scrambling code generator and code buffer writer.
//
// The x and y sequences step once for every chip that capture writes, so code
// chip i of a frame lands at chip count F + i. The generator loads the job's
// code number at every frame start while a job runs. Each chip's (a, b) pair is
// merged into the current 16-bit word, and the whole word is written back after
// every chip, so a chip is readable a few cycles after its sample. With no job
// and nothing left to write, the generator's clock stops.
module srch_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run,
  input  logic [23:0] code_number,

  input  logic        chip_written,
  input  logic        chip_frame,
  input  logic [10:0] chip_position,

  input  logic        window_read,

  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [15:0] write_data
);

  logic        running;
  logic [24:0] x_state;
  logic [24:0] y_state;
  logic        odd_chip;
  logic        z2_even;
  logic        pending;
  logic        code_clk;

  // clock gate
  // It stays open for the cycle that clears running after the job and until
  // the last word is written.
  srch_clock_gate u_gate_code (
    .clk         (clk),
    .enable      (run || running || pending),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // state for this chip, reloaded at a frame start
  logic        load;
  logic        step;
  logic [24:0] x_now;
  logic [24:0] y_now;
  logic        odd_now;
  logic        z1;
  logic        z2;
  logic        z2_pair;
  logic        bit_a;
  logic        bit_b;

  assign load    = chip_written && chip_frame && run;
  assign step    = chip_written && (running || load);
  assign x_now   = load ? {1'b1, code_number} : x_state;
  assign y_now   = load ? '1 : y_state;
  assign odd_now = load ? 1'b0 : odd_chip;

  assign z1      = x_now[0] ^ y_now[0];
  assign z2      = x_now[4] ^ x_now[7] ^ x_now[18] ^ y_now[4] ^ y_now[6] ^ y_now[17];
  assign z2_pair = odd_now ? z2_even : z2;
  assign bit_a   = z1;
  assign bit_b   = z1 ^ odd_now ^ z2_pair;

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      x_state  <= '0;
      y_state  <= '0;
      odd_chip <= 1'b0;
      z2_even  <= 1'b0;
    end else begin
      if (!run) begin
        running <= 1'b0;
      end else if (load) begin
        running <= 1'b1;
      end
      if (step) begin
        x_state  <= {x_now[3] ^ x_now[0], x_now[24:1]};
        y_state  <= {y_now[3] ^ y_now[2] ^ y_now[1] ^ y_now[0], y_now[24:1]};
        odd_chip <= !odd_now;
        if (!odd_now) begin
          z2_even <= z2;
        end
      end
    end
  end

  // word merge and write, window read first
  assign write_enable = pending && !window_read;

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      if (step) begin
        pending       <= 1'b1;
        write_address <= chip_position[10:3];
        for (int k = 0; k < 8; k++) begin
          if (chip_position[2:0] == 3'(k)) begin
            write_data[2*k +: 2] <= {bit_b, bit_a};
          end
        end
      end else if (write_enable) begin
        pending <= 1'b0;
      end
    end
  end

endmodule
