// Job sequencer: ring handshake, decisions, window start and the drain.
//
// A job waits for a frame start, then classifies each decision in three cycles
// (previous frame, before the job, late, repeated, early) and starts the window
// at once or when enough of the symbol has been captured. The symbol and
// interval counters give the rotator and energy stage their write-or-add flags,
// and after the last symbol the energy banks are scanned into the path list.
// dec_ready is low from an acceptance until the symbol's last write, or for
// three cycles after a dropped decision. Only the handshake, the job state and
// the decision flags run on the free clock. The rest stops at idle, and the
// classification registers run only while a decision passes through.
//
// The core takes the job's configuration from the ring node's registers into
// registers of its own as it takes the start request, and reads only those: a
// ring reset clears the node's registers at any time. The window of a
// cancelled job reads on without waiting for capture, so that an abort never
// waits for samples.
module srch_seq #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        job_req,
  input  logic        abort_req,
  input  logic        fresh_ack,
  output logic        job_ack,
  output logic        job_aborted,
  output logic        job_late,
  output logic        core_active,
  output logic        core_fresh,
  input  logic [23:0] code_number,
  input  logic [9:0]  window_base,
  input  logic [3:0]  coherent_m1,
  input  logic [5:0]  intervals_m1,
  output logic [23:0] job_code_number,
  output logic [9:0]  job_window_base,

  input  logic        dec_valid,
  input  logic [7:0]  dec_symbol,
  input  logic        dec_bit,
  output logic        dec_ready,

  input  logic [16:0] count,
  input  logic        frame_written,
  input  logic [16:0] frame_count,
  input  logic [1:0]  frame_bank,
  input  logic [7:0]  frame_address,
  input  logic [16:0] previous_count,
  input  logic [1:0]  previous_bank,
  input  logic [7:0]  previous_address,

  output logic        code_run,

  output logic        window_start,
  output logic        window_cancel,
  output logic [1:0]  window_bank,
  output logic [7:0]  window_address,
  output logic [10:0] window_code_start,
  output logic        window_decision,
  output logic [9:0]  window_captured,
  input  logic        window_busy,
  input  logic        step_valid,
  input  logic        step_last,

  output logic        hold_shift,
  output logic        drain_valid,
  output logic [2:0]  drain_step,
  output logic [7:0]  drain_delay,
  output logic        drain_final,
  output logic [5:0]  symbol_distance,
  output logic        first_symbol,
  output logic        last_symbol,
  input  logic        coherent_done,
  input  logic        rotator_busy,

  output logic        first_interval,
  input  logic        final_valid,
  input  logic        energy_done,
  input  logic        energy_busy,
  output logic        scan_start,
  input  logic        scan_done,

  output logic        report_start,
  input  logic        report_done,

  output logic        enable_window,
  output logic        enable_lanes,
  output logic        enable_rotator,
  output logic        enable_energy,
  output logic        enable_pathlist
);

  // earliest safe and latest start, from the window timing
  function automatic int earliest_start(input int lanes);
    case (lanes)
      12:      earliest_start = 256;
      14:      earliest_start = 257;
      16:      earliest_start = 272;
      18:      earliest_start = 284;
      20:      earliest_start = 293;
      22:      earliest_start = 300;
      default: earliest_start = 307;
    endcase
  endfunction

  function automatic int latest_start(input int lanes);
    latest_start = lanes == 12 ? 736 : 760;
  endfunction

  localparam logic signed [18:0] R_EARLY = 19'(earliest_start(LANES));
  localparam logic signed [18:0] R_LATE  = 19'(latest_start(LANES));

  // ring requests
  logic job_req_s;
  logic abort_req_s;
  logic fresh_ack_s;

  srch_sync u_job_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (job_req),
    .q     (job_req_s)
  );

  srch_sync u_abort_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_req),
    .q     (abort_req_s)
  );

  srch_sync u_fresh_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fresh_ack),
    .q     (fresh_ack_s)
  );

  typedef enum logic [2:0] {
    IDLE,
    WAIT_FRAME,
    RUN,
    ABORTING,
    SCAN,
    REPORT,
    FINISH
  } job_state_t;

  job_state_t state;

  logic processing;
  logic take;
  logic cancel;
  logic units_idle;
  logic symbol_active;
  logic symbol_done;
  logic last_interval;
  logic [3:0] symbol_index;
  logic [5:0] interval_index;
  logic [2:0] report_wait;

  assign processing = state == RUN;
  assign take       = state == IDLE && job_req_s && !job_ack && !core_fresh && !fresh_ack_s;
  assign cancel     = !job_req_s || abort_req_s;
  // A window start still on its way counts as busy, so that a job cancelled as
  // its window starts waits for that window too.
  assign units_idle = !window_start && !symbol_active && !window_busy && !drain_valid && !rotator_busy && !energy_busy;
  assign symbol_done = symbol_active && (last_symbol ? energy_done : coherent_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      core_active  <= 1'b0;
      core_fresh   <= 1'b1;
      job_ack      <= 1'b0;
      job_aborted  <= 1'b0;
      scan_start   <= 1'b0;
      report_start <= 1'b0;
      report_wait  <= '0;
    end else begin
      scan_start   <= 1'b0;
      report_start <= 1'b0;
      if (fresh_ack_s) begin
        core_fresh <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state       <= WAIT_FRAME;
            core_active <= 1'b1;
            job_aborted <= 1'b0;
          end
        end

        WAIT_FRAME: begin
          if (cancel) begin
            state       <= FINISH;
            job_aborted <= 1'b1;
          end else if (frame_written) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (cancel) begin
            state       <= ABORTING;
            job_aborted <= 1'b1;
          end else if (symbol_done && last_symbol && last_interval) begin
            state      <= SCAN;
            scan_start <= 1'b1;
          end
        end

        ABORTING: begin
          if (units_idle) begin
            state <= FINISH;
          end
        end

        SCAN: begin
          if (cancel) begin
            state       <= ABORTING;
            job_aborted <= 1'b1;
            report_wait <= '0;
          end else if (scan_done) begin
            report_wait <= 3'd4;
          end else if (report_wait != 3'd0) begin
            report_wait <= report_wait - 3'd1;
            if (report_wait == 3'd1) begin
              state        <= REPORT;
              report_start <= 1'b1;
            end
          end
        end

        REPORT: begin
          if (report_done) begin
            state <= FINISH;
          end
        end

        default: begin
          if (!job_req_s) begin
            state       <= IDLE;
            job_ack     <= 1'b0;
            core_active <= 1'b0;
          end else begin
            job_ack <= 1'b1;
          end
        end
      endcase
    end
  end

  // clock gates
  // Registers on job_clk hold while the state is IDLE. Each of them holds
  // through IDLE in any case or is loaded again before the next job reads it.
  // A classification register is read only in the cycle after its stage's
  // valid, so classify_clk runs in those three cycles alone. The valids stay on
  // clk, because a decision taken as a job aborts can still be in the pipeline
  // when the state reaches IDLE.
  logic taken;
  logic c1_valid;
  logic c2_valid;
  logic job_clk;
  logic classify_clk;

  srch_clock_gate u_gate_seq_job (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  srch_clock_gate u_gate_seq_classify (
    .clk         (clk),
    .enable      (taken || c1_valid || c2_valid),
    .test_enable (scan_en),
    .gated_clk   (classify_clk)
  );

  // job configuration
  // Loaded at the edge that takes the start request, on a clock of their own
  // that runs at that edge alone. The node refuses configuration writes from
  // the START write until the core is idle again, so the registers are static
  // when they are taken, unless a ring reset clears them; that reset also drops
  // the request, which cancels the job within two cycles, while the state waits
  // for a frame and follows none of these registers.
  logic [3:0] job_coherent_m1;
  logic [5:0] job_intervals_m1;
  logic       config_clk;

  srch_clock_gate u_gate_seq_config (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_code_number  <= '0;
      job_window_base  <= '0;
      job_coherent_m1  <= '0;
      job_intervals_m1 <= '0;
    end else if (take) begin
      job_code_number  <= code_number;
      job_window_base  <= window_base;
      job_coherent_m1  <= coherent_m1;
      job_intervals_m1 <= intervals_m1;
    end
  end

  // decision port
  // dec_valid reaches only dec_ready and taken, each through one gate. The
  // decision stays busy from taken until its symbol finishes.
  logic [7:0] symbol_q;
  logic       bit_q;
  logic       decision_busy;
  logic       finish_now;
  logic       hold_low;

  assign hold_low = processing && (decision_busy || taken) && !finish_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
      taken     <= 1'b0;
    end else begin
      dec_ready <= !(hold_low || (dec_valid && dec_ready && processing));
      taken     <= dec_valid && dec_ready && processing;
    end
  end

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_q      <= '0;
      bit_q         <= 1'b0;
      decision_busy <= 1'b0;
    end else begin
      symbol_q      <= dec_symbol;
      bit_q         <= dec_bit;
      decision_busy <= hold_low;
    end
  end

  // window base as a buffer position
  // Loaded from WAIT_FRAME on. A job's first decision reaches stage 2 in the
  // fourth cycle after IDLE at the earliest, when both stages have settled.
  logic [9:0] base_wrapped;
  logic [9:0] base_wrapped_q;
  logic [7:0] base_address;
  logic [1:0] base_bank;
  logic [19:0] base_third;

  assign base_wrapped = job_window_base >= 10'd768 ? job_window_base - 10'd768 : job_window_base;
  assign base_third   = base_wrapped_q * 10'd683;

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_wrapped_q <= '0;
      base_address   <= '0;
      base_bank      <= '0;
    end else begin
      base_wrapped_q <= base_wrapped;
      base_address   <= base_third[18:11];
      base_bank      <= 2'(base_wrapped_q - 10'(base_third[18:11]) * 10'd3);
    end
  end

  // classify, stage 1: r against the current frame
  // Capture loads frame_count and previous_count at the edge that raises
  // frame_written, and has_previous follows one edge later. In that cycle a
  // frame start written while the job runs already makes the previous count a
  // frame start of the job, so the flag that stage 1 takes describes the same
  // frame starts as the counts it takes beside it.
  logic               has_previous;
  logic               previous_in_job;
  logic [16:0]        since_frame;
  logic signed [18:0] c1_r_frame;
  logic [16:0]        c1_base;
  logic [16:0]        c1_frame_count;
  logic [16:0]        c1_previous_count;
  logic [16:0]        c1_frame_length;
  logic [1:0]         c1_frame_bank;
  logic [7:0]         c1_frame_address;
  logic [1:0]         c1_previous_bank;
  logic [7:0]         c1_previous_address;
  logic [1:0]         c1_symbol_bank;
  logic [7:0]         c1_symbol_address;
  logic [2:0]         c1_symbol_low;
  logic [16:0]        c1_count;
  logic               c1_bit;
  logic               c1_has_previous;
  logic [3:0]         symbol_pairs;
  logic [1:0]         symbol_mod3;

  // chip counts wrap at 2^17, so differences are taken at that width
  assign since_frame = count - frame_count;
  assign previous_in_job = has_previous || (frame_written && state == RUN);

  // 4^k = 1 mod 3, so the base-4 digits add up to s mod 3
  assign symbol_pairs = 4'(symbol_q[1:0]) + 4'(symbol_q[3:2]) + 4'(symbol_q[5:4]) + 4'(symbol_q[7:6]);
  assign symbol_mod3  = 2'(symbol_pairs % 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      c1_valid <= taken;
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge classify_clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_r_frame          <= '0;
      c1_base             <= '0;
      c1_frame_count      <= '0;
      c1_previous_count   <= '0;
      c1_frame_length     <= '0;
      c1_frame_bank       <= '0;
      c1_frame_address    <= '0;
      c1_previous_bank    <= '0;
      c1_previous_address <= '0;
      c1_symbol_bank      <= '0;
      c1_symbol_address   <= '0;
      c1_symbol_low       <= '0;
      c1_count            <= '0;
      c1_bit              <= 1'b0;
      c1_has_previous     <= 1'b0;
    end else begin
      c1_r_frame          <= 19'(since_frame) - 19'({symbol_q, 8'd0}) - 19'(job_window_base);
      c1_base             <= {1'b0, symbol_q, 8'd0} + 17'(job_window_base);
      c1_frame_count      <= frame_count;
      c1_previous_count   <= previous_count;
      c1_frame_length     <= frame_count - previous_count;
      c1_frame_bank       <= frame_bank;
      c1_frame_address    <= frame_address;
      c1_previous_bank    <= previous_bank;
      c1_previous_address <= previous_address;
      c1_symbol_bank      <= symbol_mod3;
      c1_symbol_address   <= symbol_mod3 == 2'd0 ? 8'd0 : (symbol_mod3 == 2'd1 ? 8'd85 : 8'd170);
      c1_symbol_low       <= symbol_q[2:0];
      c1_count            <= count;
      c1_bit              <= bit_q;
      c1_has_previous     <= previous_in_job;
    end
  end

  // classify, stage 2: previous frame, first chip A and its buffer positions
  function automatic logic [9:0] position_sum(input logic [1:0] bank_a, input logic [7:0] address_a,
                                              input logic [1:0] bank_b, input logic [7:0] address_b,
                                              input logic [1:0] bank_c, input logic [7:0] address_c);
    logic [2:0] bank_total;
    logic [1:0] carry;
    logic [1:0] bank;
    logic [7:0] address;
    bank_total = 3'(bank_a) + 3'(bank_b) + 3'(bank_c);
    carry      = bank_total >= 3'd6 ? 2'd2 : (bank_total >= 3'd3 ? 2'd1 : 2'd0);
    bank       = 2'(bank_total - 3'(carry) * 3'd3);
    address    = address_a + address_b + address_c + 8'(carry);
    position_sum = {address, bank};
  endfunction

  logic               use_previous;
  logic [16:0]        start_count;
  logic [1:0]         start_bank;
  logic [7:0]         start_address;
  logic               c2_previous;
  logic signed [18:0] c2_r;
  logic [16:0]        c2_a;
  logic [9:0]         c2_position;
  logic [10:0]        c2_code;
  logic [16:0]        c2_count;
  logic               c2_bit;
  logic               c2_has_previous;

  assign use_previous  = c1_r_frame < -19'sd256;
  assign start_count   = use_previous ? c1_previous_count : c1_frame_count;
  assign start_bank    = use_previous ? c1_previous_bank : c1_frame_bank;
  assign start_address = use_previous ? c1_previous_address : c1_frame_address;

  always_ff @(posedge classify_clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_previous     <= 1'b0;
      c2_r            <= '0;
      c2_a            <= '0;
      c2_position     <= '0;
      c2_code         <= '0;
      c2_count        <= '0;
      c2_bit          <= 1'b0;
      c2_has_previous <= 1'b0;
    end else begin
      c2_previous     <= use_previous;
      c2_r            <= use_previous ? c1_r_frame + 19'(c1_frame_length) : c1_r_frame;
      c2_a            <= start_count + c1_base;
      c2_position     <= position_sum(start_bank, start_address, c1_symbol_bank, c1_symbol_address,
                                      base_bank, base_address);
      c2_code         <= start_count[10:0] + {c1_symbol_low, 8'd0};
      c2_count        <= c1_count;
      c2_bit          <= c1_bit;
      c2_has_previous <= c1_has_previous;
    end
  end

  // classify, stage 3: decide
  logic signed [18:0] r_selected;
  logic [16:0]        a_selected;
  logic [16:0]        a_after_last;
  logic               have_last;
  logic [16:0]        a_last;
  logic               before_job;
  logic               late;
  logic               older;
  logic               early;
  logic               drop;
  logic               decide;
  logic               held;
  logic               start_now;
  logic signed [18:0] r_class;
  logic [16:0]        count_class;
  logic signed [18:0] r_now;
  logic [16:0]        since_class;
  logic signed [18:0] r_running;

  assign r_selected   = c2_r;
  assign a_selected   = c2_a;
  assign a_after_last = a_selected - a_last;
  assign before_job   = c2_previous && !c2_has_previous;
  assign late         = r_selected > R_LATE;
  assign older        = have_last && (a_after_last == 17'd0 || a_after_last[16]);
  assign early        = r_selected < R_EARLY;
  assign drop         = before_job || late || older;
  assign decide       = c2_valid && processing;

  assign finish_now = (decide && drop) || symbol_done;
  assign start_now  = processing && ((decide && !drop && !early) || (held && r_now >= R_EARLY));
  assign since_class = count - count_class;
  assign r_running   = r_class + 19'(since_class);

  function automatic logic [9:0] clamp_captured(input logic signed [18:0] value);
    if (value < 19'sd0) begin
      clamp_captured = '0;
    end else if (value > 19'sd1023) begin
      clamp_captured = 10'd1023;
    end else begin
      clamp_captured = value[9:0];
    end
  endfunction

  // The late status is a level to the ring and clears as a job starts in
  // IDLE, so it stays on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_late <= 1'b0;
    end else if (take) begin
      job_late <= 1'b0;
    end else if (decide && late && !before_job) begin
      job_late <= 1'b1;
    end
  end

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_last       <= 1'b0;
      held            <= 1'b0;
      r_now           <= '0;
      window_captured <= '0;
      window_start    <= 1'b0;
    end else begin
      window_start <= start_now;
      if (start_now || !processing) begin
        held <= 1'b0;
      end

      if (state == WAIT_FRAME) begin
        have_last <= 1'b0;
      end

      if (decide && !drop) begin
        have_last       <= 1'b1;
        held            <= early;
        r_now           <= r_selected;
        window_captured <= clamp_captured(r_selected);
      end else begin
        r_now           <= r_running;
        window_captured <= clamp_captured(r_running);
      end
    end
  end

  always_ff @(posedge classify_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_last            <= '0;
      r_class           <= '0;
      count_class       <= '0;
      window_bank       <= '0;
      window_address    <= '0;
      window_code_start <= '0;
      window_decision   <= 1'b0;
    end else if (decide && !drop) begin
      a_last            <= a_selected;
      r_class           <= r_selected;
      count_class       <= c2_count;
      window_bank       <= c2_position[1:0];
      window_address    <= c2_position[9:2];
      window_code_start <= c2_code;
      window_decision   <= c2_bit;
    end
  end

  // symbol and interval bookkeeping
  logic [13:0] a_first;
  logic [13:0] a_distance;

  assign last_interval = interval_index == job_intervals_m1;
  assign a_distance    = a_last[13:0] - a_first;

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      has_previous    <= 1'b0;
      symbol_active   <= 1'b0;
      symbol_index    <= '0;
      interval_index  <= '0;
      first_symbol    <= 1'b0;
      last_symbol     <= 1'b0;
      first_interval  <= 1'b0;
      a_first         <= '0;
      symbol_distance <= '0;
    end else begin
      if (state == WAIT_FRAME) begin
        has_previous   <= 1'b0;
        symbol_index   <= '0;
        interval_index <= '0;
      end else if (frame_written) begin
        has_previous <= 1'b1;
      end

      if (window_start) begin
        symbol_active  <= 1'b1;
        first_symbol   <= symbol_index == 4'd0;
        last_symbol    <= symbol_index == job_coherent_m1;
        first_interval <= interval_index == 6'd0;
        if (symbol_index == 4'd0) begin
          a_first         <= a_last[13:0];
          symbol_distance <= '0;
        end else begin
          symbol_distance <= a_distance[13:8];
        end
      end

      if (symbol_done) begin
        symbol_active <= 1'b0;
        if (last_symbol) begin
          symbol_index   <= '0;
          interval_index <= interval_index + 6'd1;
        end else begin
          symbol_index <= symbol_index + 4'd1;
        end
      end
    end
  end

  // drain of the holding registers, one lane every 8 cycles
  logic [8:0] group_delay;
  logic [4:0] drain_lane;
  logic       group_end;
  logic       drain_lane_last;

  assign group_end       = step_valid && step_last;
  assign drain_final     = drain_delay == 8'd255;
  assign drain_lane_last = drain_final || drain_lane == 5'(LANES - 1);
  assign hold_shift      = drain_valid && drain_step == 3'd7;

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_delay <= '0;
      drain_valid <= 1'b0;
      drain_step  <= '0;
      drain_delay <= '0;
      drain_lane  <= '0;
    end else begin
      if (window_start) begin
        group_delay <= '0;
      end else if (group_end) begin
        group_delay <= group_delay + 9'(LANES);
      end

      if (group_end) begin
        drain_valid <= 1'b1;
        drain_step  <= '0;
        drain_delay <= group_delay[7:0];
        drain_lane  <= '0;
      end else if (drain_valid) begin
        drain_step <= drain_step + 3'd1;
        if (drain_step == 3'd7) begin
          if (drain_lane_last) begin
            drain_valid <= 1'b0;
          end else begin
            drain_delay <= drain_delay + 8'd1;
            drain_lane  <= drain_lane + 5'd1;
          end
        end
      end
    end
  end

  // clock enables
  logic [3:0] pathlist_linger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pathlist_linger <= '0;
    end else if (state == SCAN || state == REPORT) begin
      pathlist_linger <= 4'd15;
    end else if (pathlist_linger != 4'd0) begin
      pathlist_linger <= pathlist_linger - 4'd1;
    end
  end

  assign code_run        = state == WAIT_FRAME || state == RUN || state == ABORTING;
  assign window_cancel   = state == ABORTING;
  assign enable_window   = window_start || window_busy;
  assign enable_lanes    = step_valid || hold_shift;
  assign enable_rotator  = drain_valid || rotator_busy;
  assign enable_energy   = final_valid || energy_busy || scan_start;
  assign enable_pathlist = state == SCAN || state == REPORT || pathlist_linger != 4'd0;

`ifndef SYNTHESIS
  // No window outlives its job.
  idle_window : assert property (@(posedge clk) disable iff (!rst_n)
    state == IDLE |-> !window_start && !window_busy && !symbol_active);
`endif

endmodule
