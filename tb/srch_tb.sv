`timescale 1ns / 1ps

// Top-level testbench, playing tests/cases/NAME.prog and NAME.smp for +test=NAME, one case after another for a list
module srch_tb;

  // program words hold op[63:56], a[55:32] and b[31:0]
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT_SAMPLE = 8'h01;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h02;
  localparam logic [7:0] OP_SAMPLES_START = 8'h03;
  localparam logic [7:0] OP_SET_LANES = 8'h04;
  localparam logic [7:0] OP_DECISION = 8'h10;
  localparam logic [7:0] OP_WAIT_DECISIONS = 8'h11;
  localparam logic [7:0] OP_WINDOW_CUT = 8'h12;
  localparam logic [7:0] OP_RING_WRITE = 8'h20;
  localparam logic [7:0] OP_RING_READ = 8'h21;
  localparam logic [7:0] OP_RING_SEND = 8'h22;
  localparam logic [7:0] OP_RING_EXPECT = 8'h23;
  localparam logic [7:0] OP_POLL_STATUS = 8'h24;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_RING_RESET = 8'h31;
  localparam logic [7:0] OP_CORE_RESET_ON_START = 8'h32;
  localparam logic [7:0] OP_RING_RESET_IN_FLIGHT = 8'h33;
  localparam logic [7:0] OP_RESET_BEFORE_REPORT = 8'h34;
  localparam logic [7:0] OP_EXPECT_REPORT = 8'h40;
  localparam logic [7:0] OP_WAIT_REPORT = 8'h41;
  localparam logic [7:0] OP_READY_MODE = 8'h42;
  localparam logic [7:0] OP_EXPECT_CLEAR = 8'h43;
  localparam logic [7:0] OP_MARK = 8'h50;
  localparam logic [7:0] OP_FIGURES = 8'h51;

  // decision outcomes
  localparam int OUTCOME_START = 0;
  localparam int OUTCOME_HELD = 1;
  localparam int OUTCOME_DROPPED = 2;
  localparam int OUTCOME_LATE = 3;
  localparam int OUTCOME_IDLE = 4;
  localparam int OUTCOME_CUT = 5;

  localparam int HOLD_TOLERANCE = 12;

  localparam int PROGRAM_WORDS = 8192;
  localparam int SAMPLE_WORDS = 131072;
  localparam longint CYCLE_LIMIT = 64'd3000000;
  localparam int RING_TIMEOUT = 40;
  localparam int MAX_ERRORS = 20;

  localparam real RING_PERIOD = 40.0;

  // clocks and resets
  real clock_period = 7.2338;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Between two cases of a run both clocks stop low and start again as at time 0, so that every case
  // meets clk and ring_clk in the phases of a run of its own.
  bit clocks_on = 1'b1;
  bit clk_running = 1'b0;
  bit ring_clk_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 7.2338;
    forever begin
      wait (clocks_on);
      clk_running = 1'b1;
      while (clocks_on || clk)
        #(clock_period / 2.0) clk = !clk;
      clk_running = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      ring_clk_running = 1'b1;
      #3.1;
      while (clocks_on || ring_clk)
        #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
      ring_clk_running = 1'b0;
    end
  end

  // device under test
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [5:0]  smp_ant0_i = 6'd0;
  logic [5:0]  smp_ant0_q = 6'd0;
  logic [5:0]  smp_ant1_i = 6'd0;
  logic [5:0]  smp_ant1_q = 6'd0;
  logic        dec_valid = 1'b0;
  logic [7:0]  dec_symbol = 8'd0;
  logic        dec_bit = 1'b0;
  logic        dec_ready;
  logic        path_valid;
  logic [7:0]  path_delay;
  logic [1:0]  path_bin;
  logic [23:0] path_energy;
  logic        path_last;
  logic        path_ready = 1'b0;
  logic        dut_in_valid;
  logic [15:0] dut_in_data;
  logic        dut_out_valid;
  logic [15:0] dut_out_data;
  logic [8:0]  scan_out;

  srch dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_ant0_i(smp_ant0_i),
    .smp_ant0_q(smp_ant0_q),
    .smp_ant1_i(smp_ant1_i),
    .smp_ant1_q(smp_ant1_q),
    .dec_valid(dec_valid),
    .dec_symbol(dec_symbol),
    .dec_bit(dec_bit),
    .dec_ready(dec_ready),
    .path_valid(path_valid),
    .path_delay(path_delay),
    .path_bin(path_bin),
    .path_energy(path_energy),
    .path_last(path_last),
    .path_ready(path_ready),
    .ring_in_valid(dut_in_valid),
    .ring_in_data(dut_in_data),
    .ring_out_valid(dut_out_valid),
    .ring_out_data(dut_out_data)
  );

  // ring of the controller, node 0, the searcher at position 1 and nodes 2 and 3
  logic        nodes_rst_n = 1'b0;
  logic        control_valid = 1'b0;
  logic [15:0] control_data = 16'h0000;
  logic        node2_valid;
  logic [15:0] node2_data;
  logic        return_valid;
  logic [15:0] return_data;

  srch_tb_node node0 (
    .clk(ring_clk), .rst_n(nodes_rst_n), .position(2'd0),
    .in_valid(control_valid), .in_data(control_data),
    .out_valid(dut_in_valid), .out_data(dut_in_data)
  );

  srch_tb_node node2 (
    .clk(ring_clk), .rst_n(nodes_rst_n), .position(2'd2),
    .in_valid(dut_out_valid), .in_data(dut_out_data),
    .out_valid(node2_valid), .out_data(node2_data)
  );

  srch_tb_node node3 (
    .clk(ring_clk), .rst_n(nodes_rst_n), .position(2'd3),
    .in_valid(node2_valid), .in_data(node2_data),
    .out_valid(return_valid), .out_data(return_data)
  );

  // errors, counted for each case
  int errors = 0;
  string case_names[$];
  realtime case_zero = 0.0;
  string test_name = "";
  string case_folder = "tests/cases";

  // The cases are written for one lane count, and every window is held to it.
  int lanes = 16;
  int window_groups = 16;
  int window_bound = 65536 / 16 + 300;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime - case_zero, cycle, text);
  endfunction

  // Processes read cycle as the index of the current clk edge, because it counts with a nonblocking update.
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  bit checks_on = 1'b0;

  // program and samples
  logic [63:0] program_memory [PROGRAM_WORDS];
  logic [31:0] sample_memory [SAMPLE_WORDS];
  longint sample_cycle [SAMPLE_WORDS];

  // samples, driven between edges
  // Sample words hold the cycles to the next sample in [31:27], stop in [25], frame in [24] and the
  // four values in [23:0]. A word with bit 26 set is a run of silence instead: [23:0] samples of
  // value 0, one every [31:27] cycles, so that a long stretch with no job takes one word. The stream
  // stops after a word with bit 25, and SAMPLES_START resumes it with the next word.
  bit samples_on = 1'b0;
  bit samples_done = 1'b0;
  int sample_index = 0;
  longint sample_due = 0;
  logic [31:0] run_word;
  int run_left = 0;

  always @(negedge clk) begin
    smp_valid = 1'b0;
    smp_frame = 1'($urandom);
    {smp_ant0_i, smp_ant0_q, smp_ant1_i, smp_ant1_q} = 24'($urandom);
    if (samples_on && !samples_done && cycle == sample_due) begin
      if (run_left == 0) begin
        run_word = sample_memory[sample_index];
        sample_cycle[sample_index] = cycle;
        sample_index++;
        run_left = 1;
        if (run_word[26]) begin
          run_left = int'(run_word[23:0]);
          if (run_left == 0)
            fail($sformatf("empty run of silence in sample word %0d", sample_index - 1));
          run_word[24:0] = '0;
        end
      end
      smp_valid = 1'b1;
      smp_frame = run_word[24];
      {smp_ant0_i, smp_ant0_q, smp_ant1_i, smp_ant1_q} = run_word[23:0];
      sample_due = cycle + longint'(run_word[31:27]);
      if (run_left > 0)
        run_left--;
      if (run_left == 0 && run_word[25])
        samples_done = 1'b1;
    end
  end

  // decisions
  typedef struct {
    int symbol;
    int bit_value;
    int outcome;
    int flags;
    int field;
    bit seen;
    bit free;
    longint first_valid;
  } decision_t;

  decision_t decision_queue[$];

  always @(negedge clk) begin
    if (decision_queue.size() > 0) begin
      dec_valid = 1'b1;
      dec_symbol = 8'(decision_queue[0].symbol);
      dec_bit = 1'(decision_queue[0].bit_value);
    end else begin
      dec_valid = 1'b0;
      dec_symbol = 8'($urandom);
      dec_bit = 1'($urandom);
    end
  end

  // decision port checks and figures
  bit        tracking = 1'b0;
  decision_t tracked;
  longint    accept_cycle = 0;
  longint    release_edge = -100;
  int        reference_window = 0;
  longint    window_sum = 0;
  int        window_count = 0;
  int        latency_max = 0;
  int        latency_count = 0;
  int        transfers = 0;

  always @(posedge clk) begin
    longint since;
    int busy;
    if (checks_on && !rst_n) begin
      if (dec_ready !== 1'b0)
        fail("dec_ready high in core reset");
      tracking = 1'b0;
    end else if (checks_on) begin
      since = cycle - release_edge;
      if (since >= 0 && since <= 2) begin
        if (dec_ready !== 1'b0)
          fail($sformatf("dec_ready high %0d cycles after the core reset", since));
      end else if (since == 3 && dec_ready !== 1'b1) begin
        fail("dec_ready still low in the third cycle after the core reset");
      end else if (tracking) begin
        since = cycle - accept_cycle;
        case (tracked.outcome)
          OUTCOME_START, OUTCOME_HELD: begin
            if (since == 1 && dec_ready !== 1'b0)
              fail($sformatf("dec_ready high after accepting symbol %0d", tracked.symbol));
            else if (since > 1 && dec_ready === 1'b1) begin
              // the rise came at the edge before the one that samples dec_ready high
              busy = int'(since) - 1;
              tracking = 1'b0;
              window_done(busy);
            end
          end
          OUTCOME_DROPPED, OUTCOME_LATE: begin
            if (since <= 3 && dec_ready !== 1'b0)
              fail($sformatf("dec_ready high %0d cycles after dropping symbol %0d", since, tracked.symbol));
            if (since == 4) begin
              tracking = 1'b0;
              if (dec_ready !== 1'b1)
                fail($sformatf("dec_ready low 4 cycles after dropping symbol %0d", tracked.symbol));
            end
          end
          OUTCOME_IDLE: begin
            tracking = 1'b0;
            if (dec_ready !== 1'b1)
              fail($sformatf("dec_ready fell after symbol %0d with no job processing", tracked.symbol));
          end
          default: begin
            if (dec_ready === 1'b1)
              tracking = 1'b0;
          end
        endcase
      end else if (since > 3 && dec_ready !== 1'b1) begin
        fail("dec_ready low with no decision in progress");
      end

      if (dec_valid && decision_queue.size() > 0 && !decision_queue[0].seen) begin
        decision_queue[0].seen = 1'b1;
        decision_queue[0].first_valid = cycle;
        decision_queue[0].free = dec_ready === 1'b1;
      end
      if (dec_valid && dec_ready === 1'b1) begin
        if (decision_queue.size() == 0) begin
          fail("decision transfer with nothing offered");
        end else begin
          tracked = decision_queue.pop_front();
          tracking = 1'b1;
          accept_cycle = cycle;
          transfers++;

          // A swept decision must transfer in the cycle it is first offered, or the sweep misses its cycle.
          if (tracked.flags[17] && tracked.first_valid != cycle)
            fail($sformatf("symbol %0d transferred %0d cycles after it was first offered", tracked.symbol,
                           cycle - tracked.first_valid));
        end
      end
    end
  end

  function automatic void window_done(int busy);
    int latency;
    int window;
    if (tracked.outcome == OUTCOME_START) begin
      if (tracked.field != 0 && busy > tracked.field)
        fail($sformatf("window of symbol %0d took %0d cycles, over %0d", tracked.symbol, busy, tracked.field));
      if (busy < 256 * window_groups)
        fail($sformatf("window of symbol %0d took %0d cycles, under %0d groups of 256 at %0d lanes", tracked.symbol,
                       busy, window_groups, lanes));
      reference_window = busy;
      if (tracked.flags[16]) begin
        window_sum += busy;
        window_count++;
        if (tracked.free) begin
          latency = int'(cycle - 1 - tracked.first_valid);
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
    end else begin
      // a held window starts when capture reaches R_E, given in cycles from the first sample
      window = int'(cycle - 1 - sample_cycle[0] - longint'(tracked.field));
      if (reference_window != 0 && (window - reference_window > HOLD_TOLERANCE ||
                                    reference_window - window > HOLD_TOLERANCE))
        fail($sformatf("held symbol %0d ran %0d cycles from its start, expected %0d", tracked.symbol, window,
                       reference_window));
      if (reference_window == 0 && (window < 256 * window_groups || window > window_bound + HOLD_TOLERANCE))
        fail($sformatf("held symbol %0d ran %0d cycles from its start", tracked.symbol, window));
    end
  endfunction

  // path report
  typedef struct packed {
    logic        last;
    logic [23:0] energy;
    logic [1:0]  doppler_bin;
    logic [7:0]  delay;
  } entry_t;

  entry_t expected[$];
  bit     path_waiting = 1'b0;
  entry_t path_held;
  int     ready_mode = 0;
  int     ready_count = 0;
  int     entries_taken = 0;
  bit     unexpected_seen = 1'b0;

  always @(negedge clk) begin
    case (ready_mode)
      0: path_ready = 1'b1;
      1: path_ready = !path_ready;
      2: path_ready = 1'($urandom);
      default: path_ready = ready_count > 0;
    endcase
  end

  always @(posedge clk) begin
    entry_t seen;
    seen = '{last: path_last, energy: path_energy, doppler_bin: path_bin, delay: path_delay};
    if (checks_on && !rst_n) begin
      if (path_valid !== 1'b0)
        fail("path_valid high in core reset");
      path_waiting = 1'b0;
    end else if (checks_on) begin
      if (path_valid !== 1'b1 && seen !== '0)
        fail($sformatf("path outputs %h while path_valid is low", seen));
      if (path_waiting && (path_valid !== 1'b1 || seen !== path_held))
        fail("path entry changed or withdrawn while waiting for path_ready");
      if (path_valid === 1'b1 && path_ready) begin
        entries_taken++;
        if (ready_count > 0)
          ready_count--;
        if (expected.size() == 0) begin
          if (!unexpected_seen)
            fail($sformatf("unexpected path entry delay %0d bin %0d energy %0d", path_delay, path_bin,
                           path_energy));
          unexpected_seen = 1'b1;
        end else begin
          if (seen !== expected[0])
            fail($sformatf("path entry delay %0d bin %0d energy %0d last %0d, expected %0d %0d %0d %0d",
                           path_delay, path_bin, path_energy, path_last, expected[0].delay,
                           expected[0].doppler_bin, expected[0].energy, expected[0].last));
          void'(expected.pop_front());
        end
      end
      path_waiting = path_valid === 1'b1 && !path_ready;
      path_held = seen;
    end
  end

  // cycles from the end of a job's last window to its first path entry
  longint ready_rise = 0;
  longint report_delay = 0;
  bit     ready_seen = 1'b0;
  bit     valid_seen = 1'b0;
  bit     report_armed = 1'b0;

  always @(posedge clk) begin
    if (dec_ready === 1'b1 && !ready_seen) begin
      ready_rise = cycle;
      report_armed = 1'b1;
    end
    if (path_valid === 1'b1 && !valid_seen && report_armed) begin
      report_delay = cycle - ready_rise;
      report_armed = 1'b0;
    end
    ready_seen = dec_ready === 1'b1;
    valid_seen = path_valid === 1'b1;
  end

  // ring controller
  typedef struct {
    logic [15:0] data;
    bit          gap;
  } ring_word_t;

  ring_word_t  send_queue[$];
  logic [15:0] receive_queue[$];
  longint      receive_cycle[$];
  bit          gap_now = 1'b0;

  always @(negedge ring_clk) begin
    if (gap_now || send_queue.size() == 0) begin
      gap_now = 1'b0;
      control_valid = 1'b0;
      control_data = 16'($urandom);
    end else begin
      control_valid = 1'b1;
      control_data = send_queue[0].data;
      gap_now = send_queue[0].gap;
      void'(send_queue.pop_front());
    end
  end

  always @(posedge ring_clk) begin
    if (return_valid) begin
      receive_queue.push_back(return_data);
      receive_cycle.push_back(ring_cycle);
    end
  end

  // exact model of the searcher's ring node, checked at its ports
  logic [15:0] in_history [3];
  bit          in_valid_history [3];
  bit          monitor_on = 1'b0;
  bit          monitor_expect_data = 1'b0;
  bit          monitor_read = 1'b0;
  int          ring_quiet = 0;
  int          ring_reset_edges = 0;
  bit          arm_core_reset = 1'b0;
  real         armed_reset_ns = 0.0;

  initial begin
    for (int index = 0; index < 3; index++) begin
      in_history[index] = 16'h0000;
      in_valid_history[index] = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    logic [15:0] word;
    logic [15:0] predicted;
    bit          valid;
    bit          any;
    in_history[2] = in_history[1];
    in_valid_history[2] = in_valid_history[1];
    in_history[1] = in_history[0];
    in_valid_history[1] = in_valid_history[0];
    in_history[0] = dut_in_data;
    in_valid_history[0] = dut_in_valid;

    if (!ring_rst_n) begin
      monitor_on = 1'b0;
      ring_quiet = 0;
      ring_reset_edges++;
      if (ring_reset_edges > 2 && dut_out_valid !== 1'b0)
        fail("ring_out_valid high in ring reset");
    end else begin
      ring_reset_edges = 0;
      if (monitor_on) begin
        word = in_history[2];
        valid = in_valid_history[2];
        predicted = word;
        any = 1'b0;
        if (!valid) begin
          monitor_expect_data = 1'b0;
        end else if (monitor_expect_data) begin
          monitor_expect_data = 1'b0;
          any = monitor_read;
        end else if (word[15] && in_valid_history[1]) begin
          monitor_expect_data = 1'b1;
          monitor_read = word[13:12] == 2'd0 && !word[14];
          predicted = {word[15:14], word[13:12] - 2'd1, word[11:0]};
        end
        if (dut_out_valid !== valid)
          fail($sformatf("ring_out_valid %b two ring cycles after ring_in_valid %b", dut_out_valid, valid));
        else if (valid && !any && dut_out_data !== predicted)
          fail($sformatf("ring_out_data %h, expected %h", dut_out_data, predicted));
      end
      ring_quiet = in_valid_history[0] || in_valid_history[1] ? 0 : ring_quiet + 1;
      if (!monitor_on && ring_quiet >= 3) begin
        monitor_on = 1'b1;
        monitor_expect_data = 1'b0;
        monitor_read = 1'b0;
      end
    end

    // the data word of a CONTROL write reaches the searcher's input register
    if (arm_core_reset && ring_rst_n && in_valid_history[0] && in_valid_history[1] &&
        in_history[1][15:12] == 4'b1100 && in_history[1][3:0] == 4'd0) begin
      arm_core_reset = 1'b0;
      fork
        pulse_core_reset(5.0, armed_reset_ns);
      join_none
    end
  end

  // script helpers
  task automatic wait_cycle(longint target, string what);
    while (cycle < target)
      @(posedge clk);
    if (cycle > target)
      fail($sformatf("%s reached %0d cycles late", what, cycle - target));
  endtask

  task automatic pulse_core_reset(real delay_ns, real length_ns);
    #(delay_ns);
    rst_n = 1'b0;
    #(1.0);
    if (dec_ready !== 1'b0 || path_valid !== 1'b0)
      fail("dec_ready or path_valid still high after the core reset was asserted");
    #(length_ns - 1.0);
    rst_n = 1'b1;
    release_edge = cycle;
  endtask

  task automatic ring_transfer(logic [15:0] head, logic [15:0] data, output logic [15:0] got, output bit ok);
    int waited;
    receive_queue.delete();
    receive_cycle.delete();
    @(posedge ring_clk);
    send_queue.push_back('{data: head, gap: 1'b0});
    send_queue.push_back('{data: data, gap: 1'b1});
    waited = 0;
    while (receive_queue.size() < 2 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    #1;
    ok = 1'b0;
    got = 16'h0000;
    if (receive_queue.size() < 2) begin
      fail($sformatf("ring frame %h %h did not return", head, data));
    end else if (receive_queue[0] !== head || receive_cycle[1] != receive_cycle[0] + 1) begin
      fail($sformatf("ring header %h returned as %h", head, receive_queue[0]));
    end else begin
      ok = 1'b1;
      got = receive_queue[1];
    end
    receive_queue.delete();
    receive_cycle.delete();
  endtask

  task automatic ring_access(bit write, int hop, int register, logic [15:0] data, output logic [15:0] got);
    bit ok;
    ring_transfer(16'h8000 | (16'(write) << 14) | (16'(hop) << 12) | 16'(register), data, got, ok);
  endtask

  task automatic ring_reset_pulse(real length_ns, bit probe, logic [15:0] status);
    logic [15:0] head;
    logic [15:0] data;
    int waited;
    head = 16'h8000 | (16'd1 << 12) | 16'd1;
    data = 16'h2C5A;
    receive_queue.delete();
    receive_cycle.delete();
    @(negedge ring_clk);
    #3;
    ring_rst_n = 1'b0;
    #(1.0);
    if (dut_out_valid !== 1'b0)
      fail("ring_out_valid still high after the ring reset was asserted");
    #(length_ns - 1.0);
    // the probe reaches the searcher's input in the first ring cycle after the release
    @(posedge ring_clk);
    if (probe) begin
      send_queue.push_back('{data: head, gap: 1'b0});
      send_queue.push_back('{data: data, gap: 1'b1});
    end
    @(posedge ring_clk);
    @(posedge ring_clk);
    #5;
    ring_rst_n = 1'b1;
    if (probe) begin
      waited = 0;
      while (waited < RING_TIMEOUT) begin
        @(posedge ring_clk);
        waited++;
      end
      #1;
      if (receive_queue.size() == 2 && receive_queue[0] === head) begin
        if (receive_queue[1] !== status)
          fail($sformatf("STATUS read in the first cycle after the ring reset gave %h, expected %h",
                         receive_queue[1], status));
        $display("note: the access in the first ring cycle after the ring reset was taken");
      end else if (receive_queue.size() == 0) begin
        $display("note: the access in the first ring cycle after the ring reset was dropped in reset");
      end else if (receive_queue.size() == 1 && receive_queue[0] === data) begin
        $display("note: the header after the ring reset was dropped in reset and its data word passed on");
      end else begin
        // a word taken in reset must not come out, not even as a cleared one
        fail($sformatf("the access in the first ring cycle after the ring reset returned %0d words, the first %h",
                       receive_queue.size(), receive_queue.size() > 0 ? receive_queue[0] : 16'h0000));
      end
      receive_queue.delete();
      receive_cycle.delete();
    end
  endtask

  task automatic ring_reset_in_flight(real length_ns);
    logic [15:0] head;
    int waited;
    head = 16'h8000 | (16'd1 << 12) | 16'd2;
    receive_queue.delete();
    receive_cycle.delete();
    @(posedge ring_clk);
    send_queue.push_back('{data: head, gap: 1'b0});
    send_queue.push_back('{data: 16'h0000, gap: 1'b1});
    waited = 0;
    while (!(dut_in_valid && dut_in_data === (head & 16'hEFFF)) && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    #5;
    ring_rst_n = 1'b0;
    #(1.0);
    if (dut_out_valid !== 1'b0)
      fail("ring_out_valid still high after the ring reset was asserted");
    #(length_ns - 1.0);
    ring_rst_n = 1'b1;
    repeat (RING_TIMEOUT) @(posedge ring_clk);
    #1;
    if (receive_queue.size() != 0)
      fail($sformatf("%0d ring words in flight came back through a ring reset", receive_queue.size()));
    receive_queue.delete();
    receive_cycle.delete();
  endtask

  // cases of a run, given as NAME or NAME,NAME; an empty name fails the list
  function automatic bit list_cases(string list);
    int first;
    bit named;
    first = 0;
    named = 1'b1;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        case_names.push_back(list.substr(first, index - 1));
        named &= index > first;
        first = index + 1;
      end
    end
    return named;
  endfunction

  // The checks stop before the resets are asserted at the end of a case, since the next case makes its own
  // power-up checks.
  task automatic stop_case();
    checks_on = 1'b0;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    nodes_rst_n = 1'b0;
    clocks_on = 1'b0;
    wait (!clk_running && !ring_clk_running);
  endtask

  // bench state of time 0 for the next case
  task automatic restart_bench();
    errors = 0;
    lanes = 16;
    window_groups = 16;
    window_bound = 65536 / 16 + 300;

    // The counters take nonblocking updates only, and with both clocks stopped nothing else writes them.
    cycle <= 0;
    ring_cycle <= 0;

    // samples and decisions
    samples_on = 1'b0;
    samples_done = 1'b0;
    sample_index = 0;
    sample_due = 0;
    run_left = 0;
    decision_queue.delete();
    tracking = 1'b0;
    accept_cycle = 0;
    release_edge = -100;
    reference_window = 0;
    window_sum = 0;
    window_count = 0;
    latency_max = 0;
    latency_count = 0;
    transfers = 0;

    // path report
    expected.delete();
    path_waiting = 1'b0;
    ready_mode = 0;
    ready_count = 0;
    entries_taken = 0;
    unexpected_seen = 1'b0;
    ready_rise = 0;
    report_delay = 0;
    ready_seen = 1'b0;
    valid_seen = 1'b0;
    report_armed = 1'b0;

    // ring
    send_queue.delete();
    receive_queue.delete();
    receive_cycle.delete();
    gap_now = 1'b0;
    for (int index = 0; index < 3; index++) begin
      in_history[index] = 16'h0000;
      in_valid_history[index] = 1'b0;
    end
    monitor_on = 1'b0;
    monitor_expect_data = 1'b0;
    monitor_read = 1'b0;
    ring_quiet = 0;
    ring_reset_edges = 0;
    arm_core_reset = 1'b0;
    armed_reset_ns = 0.0;

    // inputs of the design
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    {smp_ant0_i, smp_ant0_q, smp_ant1_i, smp_ant1_q} = 24'd0;
    dec_valid = 1'b0;
    dec_symbol = 8'd0;
    dec_bit = 1'b0;
    path_ready = 1'b0;
    control_valid = 1'b0;
    control_data = 16'h0000;

    // The next case's files fill the memories only as far as they go.
    for (int index = 0; index < PROGRAM_WORDS; index++)
      program_memory[index] = 'x;
    for (int index = 0; index < SAMPLE_WORDS; index++) begin
      sample_memory[index] = 'x;
      sample_cycle[index] = 0;
    end

    case_zero = $realtime;
    clocks_on = 1'b1;
  endtask

  // program interpreter
  task automatic play_case();
    logic [63:0] instruction;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [15:0] got;
    bit          ok;
    int          pc;
    int          attempts;
    longint      target;
    decision_t   decision;
    real         mark_ns [4];
    int          waited;

    for (int index = 0; index < 4; index++)
      mark_ns[index] = 0.0;
    $readmemh({case_folder, "/", test_name, ".prog"}, program_memory);
    $readmemh({case_folder, "/", test_name, ".smp"}, sample_memory);
    $display("note: run %s, clk period %0.4f ns", test_name, clock_period);

    // power-up with both resets asserted together and released apart
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    #150;
    nodes_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #80.3;
    rst_n = 1'b1;
    release_edge = cycle;
    #1000;
    @(posedge clk);

    pc = 0;
    forever begin
      instruction = program_memory[pc];
      op = instruction[63:56];
      a = instruction[55:32];
      b = instruction[31:0];
      pc++;
      case (op)
        OP_END: break;
        OP_WAIT_SAMPLE: begin
          while (sample_index <= int'(b))
            @(posedge clk);
          wait_cycle(sample_cycle[b] + longint'(a), $sformatf("sample %0d + %0d", b, a));
        end
        OP_WAIT_CYCLES: repeat (b) @(posedge clk);
        OP_SET_LANES: begin
          lanes = int'(a);
          window_groups = (256 + lanes - 1) / lanes;
          window_bound = 65536 / lanes + 300;
          $display("note: cases written for %0d lanes", lanes);
        end
        OP_SAMPLES_START: begin
          sample_due = cycle + 1;
          samples_on = 1'b1;
          samples_done = 1'b0;
        end
        OP_DECISION: begin
          decision.symbol = int'(a[7:0]);
          decision.bit_value = int'(a[8]);
          decision.outcome = int'(a[15:12]);
          decision.flags = int'(a);
          decision.field = int'(b);
          decision.seen = 1'b0;
          decision.free = 1'b0;
          decision.first_valid = 0;
          decision_queue.push_back(decision);
        end
        OP_WINDOW_CUT: begin
          if (tracking && (tracked.outcome == OUTCOME_START || tracked.outcome == OUTCOME_HELD))
            tracked.outcome = OUTCOME_CUT;
        end
        OP_WAIT_DECISIONS: begin
          waited = 0;
          while ((decision_queue.size() > 0 || tracking) && waited < 40000) begin
            @(posedge clk);
            waited++;
          end
          if (waited >= 40000)
            fail("decisions not taken");
          @(posedge clk);
        end
        OP_RING_WRITE, OP_RING_READ: begin
          ring_access(op == OP_RING_WRITE, int'(a[1:0]), int'(a[7:4]), op == OP_RING_WRITE ? b[15:0] : 16'h0000,
                      got);
          if (op == OP_RING_READ && (got & b[31:16]) !== b[15:0])
            fail($sformatf("ring read of node %0d register %0d gave %h, expected %h under %h", a[1:0], a[7:4],
                           got, b[15:0], b[31:16]));
          @(posedge clk);
        end
        OP_POLL_STATUS: begin
          attempts = 0;
          ok = 1'b0;
          while (!ok && attempts < int'(a)) begin
            ring_access(1'b0, 1, 1, 16'h0000, got);
            ok = (got & b[31:16]) === b[15:0];
            attempts++;
          end
          if (!ok)
            fail($sformatf("STATUS %h, expected %h under %h", got, b[15:0], b[31:16]));
          else if (attempts > 2)
            $display("note: STATUS %h after %0d reads", got, attempts);
          @(posedge clk);
        end
        OP_RING_SEND: send_queue.push_back('{data: b[15:0], gap: a[0]});
        OP_RING_EXPECT: begin
          waited = 0;
          while (receive_queue.size() == 0 && waited < int'(a[23:1])) begin
            @(posedge ring_clk);
            waited++;
          end
          #1;
          if (a[0]) begin
            if (receive_queue.size() != 0)
              fail($sformatf("ring word %h returned, expected none", receive_queue[0]));
          end else if (receive_queue.size() == 0) begin
            fail($sformatf("ring word %h did not return", b[15:0]));
          end else if (receive_queue[0] !== b[15:0]) begin
            fail($sformatf("ring word %h returned, expected %h", receive_queue[0], b[15:0]));
          end
          if (receive_queue.size() != 0) begin
            void'(receive_queue.pop_front());
            void'(receive_cycle.pop_front());
          end
          @(posedge clk);
        end
        OP_CORE_RESET: begin
          pulse_core_reset(1.7, real'(b) / 1000.0);
          @(posedge clk);
        end
        OP_CORE_RESET_ON_START: begin
          armed_reset_ns = real'(b) / 1000.0;
          arm_core_reset = 1'b1;
        end
        OP_RING_RESET: begin
          ring_reset_pulse(real'(b) / 1000.0, a[16], a[15:0]);
          @(posedge clk);
        end
        OP_RING_RESET_IN_FLIGHT: begin
          ring_reset_in_flight(real'(b) / 1000.0);
          @(posedge clk);
        end
        OP_RESET_BEFORE_REPORT: begin
          // The reset comes a[15:8] cycles before the first entry would, as timed on an earlier report
          // of the run, while the scan has ended and the report has not begun.
          if (report_delay == 0) begin
            fail("no earlier report to time the reset against");
          end else begin
            target = ready_rise + report_delay - longint'(a[15:8]);
            wait_cycle(target, "reset before the report");
            if (path_valid !== 1'b0)
              fail("the report had begun before the reset");
            if (a[0]) begin
              #(1.7);
              ring_rst_n = 1'b0;
              #(real'(b) / 1000.0);
              ring_rst_n = 1'b1;
            end else begin
              pulse_core_reset(1.7, real'(b) / 1000.0);
            end
          end
          @(posedge clk);
        end
        OP_EXPECT_REPORT: begin
          for (int index = 0; index < int'(a); index++)
            expected.push_back(entry_t'(program_memory[int'(b) + index][34:0]));
        end
        OP_WAIT_REPORT: begin
          waited = 0;
          while (expected.size() > 0 && waited < int'(b)) begin
            @(posedge clk);
            waited++;
          end
          if (expected.size() > 0)
            fail($sformatf("report incomplete, %0d entries missing", expected.size()));
          expected.delete();
        end
        OP_READY_MODE: begin
          ready_mode = int'(a);
          ready_count = int'(b);
        end
        OP_EXPECT_CLEAR: expected.delete();
        OP_MARK: mark_ns[a[1:0]] = $realtime;
        OP_FIGURES: begin
          // Sign-off takes the figures and the power window from the workload's run alone, which plays one case.
          if (case_names.size() > 1) begin
            fail("figures are printed only in a run of one case");
            continue;
          end
          $display("FIGURE lanes %0d", lanes);
          if (window_count > 0)
            $display("FIGURE window_cycles %0d", (window_sum + window_count / 2) / window_count);
          else
            fail("no window measured");
          if (latency_count > 0)
            $display("FIGURE update_latency_cycles %0d", latency_max);
          else
            fail("no update latency measured");
          $display("FIGURE load_start_ns %0d", longint'(mark_ns[0]));
          $display("FIGURE load_end_ns %0d", longint'(mark_ns[1]));
          $display("FIGURE idle_start_ns %0d", longint'(mark_ns[2]));
          $display("FIGURE idle_end_ns %0d", longint'(mark_ns[3]));
          $display("note: %0d windows measured, %0d latencies", window_count, latency_count);
        end
        default: begin
          fail($sformatf("unknown program word %h at %0d", instruction, pc - 1));
          break;
        end
      endcase
    end

    repeat (20) @(posedge clk);
    if (decision_queue.size() != 0)
      fail($sformatf("%0d decisions never taken", decision_queue.size()));
    if (expected.size() != 0)
      fail($sformatf("%0d path entries never reported", expected.size()));
    $display("note: %0d decisions and %0d path entries transferred in %0d cycles", transfers, entries_taken, cycle);
  endtask

  // Every case plays as a run of its own, from time 0 with both clocks and resets.
  task automatic play_cases();
    int cases_failed;
    cases_failed = 0;
    foreach (case_names[number]) begin
      test_name = case_names[number];
      if (number > 0) begin
        restart_bench();
        $display("note: case %s starts at %0.1f ns, and its times and cycles count from there", test_name,
                 case_zero);
      end
      play_case();
      if (number < case_names.size() - 1)
        stop_case();
      if (errors != 0)
        cases_failed++;
      if (case_names.size() > 1 && errors == 0)
        $display("note: case %s passed", test_name);
      else if (case_names.size() > 1)
        $display("BENCH FAIL: %0d errors in case %s", errors, test_name);
    end

    if (cases_failed == 0)
      $display("BENCH PASS");
    else if (case_names.size() == 1)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH FAIL: %0d of %0d cases failed", cases_failed, case_names.size());
  endtask

  initial begin
    string list;
    if (!$value$plusargs("test=%s", list)) begin
      $display("BENCH FAIL: no +test=NAME");
    end else if (!list_cases(list)) begin
      $display("BENCH FAIL: empty case name in +test=%s", list);
    end else begin
      if ($value$plusargs("cases=%s", case_folder))
        $display("note: cases from %s", case_folder);
      play_cases();
    end
    $finish;
  end

  // watchdog, for each case
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      if (case_names.size() > 1)
        $display("BENCH FAIL: watchdog at cycle %0d of case %s", cycle, test_name);
      else
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
