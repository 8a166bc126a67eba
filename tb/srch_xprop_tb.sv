// Four-state reset check: no control output of srch is unknown once reset has acted
`timescale 1ns / 1ps

module srch_xprop_tb;

  localparam real CLOCK_NS = 7.2338;
  localparam real RING_NS = 40.0;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 600;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [5:0]  smp_ant0_i = '0;
  logic [5:0]  smp_ant0_q = '0;
  logic [5:0]  smp_ant1_i = '0;
  logic [5:0]  smp_ant1_q = '0;
  logic        dec_valid = 1'b0;
  logic [7:0]  dec_symbol = '0;
  logic        dec_bit = 1'b0;
  logic        dec_ready;
  logic        path_valid;
  logic [7:0]  path_delay;
  logic [1:0]  path_bin;
  logic [23:0] path_energy;
  logic        path_last;
  logic        path_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  srch u_dut (.*);

  always #(CLOCK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  // sample stream, one word every 18 cycles, frame mark on the third
  logic [23:0] lfsr = 24'h5a3c1f;
  int          cycle = 0;
  int          sample_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr <= {lfsr[22:0], lfsr[23] ^ lfsr[22] ^ lfsr[21] ^ lfsr[16]};
    if (rst_n && cycle % 18 == 0) begin
      smp_valid <= 1'b1;
      smp_frame <= sample_count == 2;
      {smp_ant0_i, smp_ant0_q, smp_ant1_i, smp_ant1_q} <= lfsr;
      sample_count <= sample_count + 1;
    end else begin
      smp_valid <= 1'b0;
      smp_frame <= 1'b0;
    end
  end

  // decisions with no job running, accepted and dropped
  always @(posedge clk) begin
    if (rst_n && lfsr[3:0] == 4'd9) begin
      dec_valid <= 1'b1;
      dec_symbol <= lfsr[11:4];
      dec_bit <= lfsr[12];
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  // control outputs, checked at every falling edge once reset has acted
  logic checking = 1'b0;
  int   checks = 0;
  int   unknown = 0;

  task automatic check_outputs(input string clock_name);
    logic [12:0] controls;
    controls = {dec_ready, path_valid, path_last, ring_out_valid, scan_out};
    checks++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("unknown control output at %t (%s): dec_ready %b path_valid %b path_last %b ring_out_valid %b scan_out %b",
               $realtime, clock_name, dec_ready, path_valid, path_last, ring_out_valid, scan_out);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs("clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_outputs("ring_clk");
    end
  end

  // Reset is asserted after time 0, so every asynchronous reset sees a falling edge.
  initial begin
    $timeformat(-9, 1, " ns", 10);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both clocks have ticked under reset
    #(2 * RING_NS);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // ring reset released first, core reset mid-cycle a few clocks later
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #(CLOCK_NS / 3);
    rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    if (unknown != 0 || checks == 0) begin
      $error("XPROP FAIL: %0d of %0d checks saw an unknown control output", unknown, checks);
    end else begin
      $display("XPROP PASS: %0d checks, no unknown control output", checks);
    end
    $finish;
  end

endmodule
