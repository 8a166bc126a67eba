// Scan shift simulation of the stitched srch netlist, every chain at once
`timescale 1ns / 1ps

module srch_scan_tb;

  localparam int CHAINS = 9;
  localparam real SHIFT_NS = 40.0;
  localparam int PATTERN_BITS = 300;
  localparam int MAX_LENGTH = 4096;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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
  logic        path_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  srch u_dut (.*);

  // traced chain lengths and polarities, from plusargs
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

  // A pseudo-random stream of its own for each chain, so that a chain that
  // reaches the wrong output is seen too.
  logic [15:0] lfsr [CHAINS];
  logic        stream [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          early [CHAINS];
  int          first_wrong [CHAINS];
  int          failed = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k])) begin
        $fatal(1, "SCAN FAIL: no traced length or polarity for chain %0d", k);
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has a traced length of %0d", k, length[k]);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      lfsr[k] = 16'hace1 ^ (16'h1357 * (k + 1));
      compared[k] = 0;
      wrong[k] = 0;
      early[k] = 0;
      first_wrong[k] = -1;
    end

    // Shift mode holds scan_en and test_mode high from the start. Each cycle
    // reads scan_out and then drives the next bit while both clocks are low.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (stream[k][cycle - length[k]] ^ inverted[k][0])) begin
            wrong[k]++;
            if (first_wrong[k] < 0) begin
              first_wrong[k] = cycle;
            end
          end
        end else if (!$isunknown(scan_out[k])) begin
          // every flop starts unknown, so a known bit this early came by a shorter path
          early[k]++;
        end
        stream[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
        lfsr[k] = {1'b0, lfsr[k][15:1]} ^ (lfsr[k][0] ? 16'hb400 : 16'h0000);
      end
      #(SHIFT_NS / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_NS / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // report
    for (int k = 0; k < CHAINS; k++) begin
      if (wrong[k] != 0 || early[k] != 0 || compared[k] < PATTERN_BITS) begin
        failed++;
        $error("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong (first at cycle %0d), %0d known bits before cycle %0d",
               k, length[k], wrong[k], compared[k], first_wrong[k], early[k], length[k]);
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d bits arrived after exactly %0d shifts", k, length[k], compared[k], length[k]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    end
    $finish;
  end

endmodule
