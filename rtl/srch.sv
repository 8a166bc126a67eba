// Zevio-SRCH uplink path searcher, top level
module srch #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [5:0]  smp_ant0_i,
  input  logic [5:0]  smp_ant0_q,
  input  logic [5:0]  smp_ant1_i,
  input  logic [5:0]  smp_ant1_q,
  input  logic        dec_valid,
  input  logic [7:0]  dec_symbol,
  input  logic        dec_bit,
  output logic        dec_ready,
  output logic        path_valid,
  output logic [7:0]  path_delay,
  output logic [1:0]  path_bin,
  output logic [23:0] path_energy,
  output logic        path_last,
  input  logic        path_ready,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_rst_n_sync;

  srch_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  srch_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  // clock gates
  logic enable_lanes;
  logic enable_window;
  logic enable_rotator;
  logic enable_energy;
  logic enable_pathlist;
  logic lanes_clk;
  logic window_clk;
  logic rotator_clk;
  logic energy_clk;
  logic pathlist_clk;

  srch_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (enable_lanes),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  srch_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (enable_window),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  srch_clock_gate u_gate_rotator (
    .clk         (clk),
    .enable      (enable_rotator),
    .test_enable (scan_en),
    .gated_clk   (rotator_clk)
  );

  srch_clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (enable_energy),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  srch_clock_gate u_gate_pathlist (
    .clk         (clk),
    .enable      (enable_pathlist),
    .test_enable (scan_en),
    .gated_clk   (pathlist_clk)
  );

  // ring node, and the job's copies of its configuration in u_seq, which the core
  // reads in its place
  logic [23:0] code_number;
  logic [9:0]  window_base;
  logic [3:0]  coherent_m1;
  logic [5:0]  intervals_m1;
  logic [23:0] job_code_number;
  logic [9:0]  job_window_base;
  logic        job_req;
  logic        abort_req;
  logic        fresh_ack;
  logic        job_ack;
  logic        job_aborted;
  logic        job_late;
  logic        core_active;
  logic        core_fresh;

  srch_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_n_sync),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .code_number    (code_number),
    .window_base    (window_base),
    .coherent_m1    (coherent_m1),
    .intervals_m1   (intervals_m1),
    .job_req        (job_req),
    .abort_req      (abort_req),
    .fresh_ack      (fresh_ack),
    .job_ack        (job_ack),
    .job_aborted    (job_aborted),
    .job_late       (job_late),
    .core_active    (core_active),
    .core_fresh     (core_fresh)
  );

  // capture and sample banks
  logic        window_read;
  logic [1:0]  window_read_bank;
  logic [7:0]  window_read_address;
  logic [2:0]  capture_write;
  logic [7:0]  capture_address;
  logic [47:0] capture_data;
  logic [16:0] chip_count;
  logic        chip_written;
  logic        chip_frame;
  logic [10:0] chip_position;
  logic        frame_written;
  logic [16:0] frame_count;
  logic [1:0]  frame_bank;
  logic [7:0]  frame_address;
  logic [16:0] previous_count;
  logic [1:0]  previous_bank;
  logic [7:0]  previous_address;

  srch_capture u_capture (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_frame        (smp_frame),
    .smp_ant0_i       (smp_ant0_i),
    .smp_ant0_q       (smp_ant0_q),
    .smp_ant1_i       (smp_ant1_i),
    .smp_ant1_q       (smp_ant1_q),
    .window_read      (window_read),
    .window_bank      (window_read_bank),
    .bank_write       (capture_write),
    .write_address    (capture_address),
    .write_data       (capture_data),
    .count            (chip_count),
    .chip_written     (chip_written),
    .chip_frame       (chip_frame),
    .chip_position    (chip_position),
    .frame_written    (frame_written),
    .frame_count      (frame_count),
    .frame_bank       (frame_bank),
    .frame_address    (frame_address),
    .previous_count   (previous_count),
    .previous_bank    (previous_bank),
    .previous_address (previous_address)
  );

  logic [2:0]  sample_read;
  logic [47:0] sample_data [3];

  assign sample_read[0] = window_read && window_read_bank == 2'd0;
  assign sample_read[1] = window_read && window_read_bank == 2'd1;
  assign sample_read[2] = window_read && window_read_bank == 2'd2;

  srch_sram #(
    .WIDTH (48)
  ) u_sample_bank0 (
    .clk        (clk),
    .enable     (sample_read[0] || capture_write[0]),
    .write      (!sample_read[0]),
    .address    (sample_read[0] ? window_read_address : capture_address),
    .write_data (capture_data),
    .read_data  (sample_data[0])
  );

  srch_sram #(
    .WIDTH (48)
  ) u_sample_bank1 (
    .clk        (clk),
    .enable     (sample_read[1] || capture_write[1]),
    .write      (!sample_read[1]),
    .address    (sample_read[1] ? window_read_address : capture_address),
    .write_data (capture_data),
    .read_data  (sample_data[1])
  );

  srch_sram #(
    .WIDTH (48)
  ) u_sample_bank2 (
    .clk        (clk),
    .enable     (sample_read[2] || capture_write[2]),
    .write      (!sample_read[2]),
    .address    (sample_read[2] ? window_read_address : capture_address),
    .write_data (capture_data),
    .read_data  (sample_data[2])
  );

  // code generator and code buffer
  logic        code_run;
  logic        code_read;
  logic [7:0]  code_read_address;
  logic        code_write;
  logic [7:0]  code_write_address;
  logic [15:0] code_write_data;
  logic [15:0] code_data;

  srch_code u_code (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (code_run),
    .code_number   (job_code_number),
    .chip_written  (chip_written),
    .chip_frame    (chip_frame),
    .chip_position (chip_position),
    .window_read   (code_read),
    .write_enable  (code_write),
    .write_address (code_write_address),
    .write_data    (code_write_data)
  );

  srch_sram #(
    .WIDTH (16)
  ) u_code_buffer (
    .clk        (clk),
    .enable     (code_read || code_write),
    .write      (!code_read),
    .address    (code_read ? code_read_address : code_write_address),
    .write_data (code_write_data),
    .read_data  (code_data)
  );

  // sample window
  logic                window_start;
  logic                window_cancel;
  logic [1:0]          window_bank;
  logic [7:0]          window_address;
  logic [10:0]         window_code_start;
  logic                window_decision;
  logic [9:0]          window_captured;
  logic                window_busy;
  logic                step_valid;
  logic                step_first;
  logic                step_last;
  logic [2*LANES-1:0]  step_code;
  logic [24*LANES-1:0] step_samples;

  srch_window #(
    .LANES (LANES)
  ) u_window (
    .clk           (window_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (window_start),
    .cancel        (window_cancel),
    .start_bank    (window_bank),
    .start_address (window_address),
    .code_start    (window_code_start),
    .decision      (window_decision),
    .captured      (window_captured),
    .window_base   (job_window_base),
    .busy          (window_busy),
    .read_enable   (window_read),
    .read_bank     (window_read_bank),
    .read_address  (window_read_address),
    .bank0_data    (sample_data[0]),
    .bank1_data    (sample_data[1]),
    .bank2_data    (sample_data[2]),
    .code_read     (code_read),
    .code_address  (code_read_address),
    .code_data     (code_data),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_code     (step_code),
    .step_samples  (step_samples)
  );

  // lanes, holding registers chained towards lane 0
  logic        hold_shift;
  logic [63:0] hold_chain [LANES+1];

  assign hold_chain[LANES] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    srch_lane u_lane (
      .clk        (lanes_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .step_valid (step_valid),
      .step_first (step_first),
      .step_last  (step_last),
      .step_code  (step_code[2*k +: 2]),
      .sample     (step_samples[24*k +: 24]),
      .hold_shift (hold_shift),
      .hold_in    (hold_chain[k+1]),
      .hold_out   (hold_chain[k])
    );
  end

  // rotator slices and coherent banks
  logic        drain_valid;
  logic [2:0]  drain_step;
  logic [7:0]  drain_delay;
  logic        drain_final;
  logic [5:0]  symbol_distance;
  logic        first_symbol;
  logic        last_symbol;
  logic [3:0]  rotator_busy;
  logic [3:0]  final_valid;
  logic [15:0] final_field [4];
  logic [1:0]  final_index [4];
  logic [7:0]  final_delay [4];
  logic [3:0]  final_end;
  logic [3:0]  coherent_done;
  logic [3:0]  coherent_enable;
  logic [3:0]  coherent_write;
  logic [7:0]  coherent_address [4];
  logic [63:0] coherent_write_data [4];
  logic [63:0] coherent_read_data [4];

`ifdef SRCH_DEEP
  // Deep-bank derivative: the slices see the drain two cycles late, so that
  // both reads of each shared bank are back before they take the first field
  // (rtl/srch_coherent_pair.sv).
  logic        late_valid;
  logic [2:0]  late_step;
  logic [7:0]  late_delay;
  logic        late_final;
  logic [63:0] late_hold;
  logic        late_busy;
  logic [1:0]  pair_busy;

  srch_drain_delay u_drain_delay (
    .clk         (rotator_clk),
    .rst_n       (core_rst_n),
    .drain_valid (drain_valid),
    .drain_step  (drain_step),
    .drain_delay (drain_delay),
    .drain_final (drain_final),
    .hold        (hold_chain[0]),
    .late_valid  (late_valid),
    .late_step   (late_step),
    .late_delay  (late_delay),
    .late_final  (late_final),
    .late_hold   (late_hold),
    .busy        (late_busy)
  );
`endif

  for (genvar b = 0; b < 4; b++) begin : g_rotator
    srch_rotator #(
      .BIN (b)
    ) u_rotator (
      .clk             (rotator_clk),
      .rst_n           (core_rst_n),
      .symbol_distance (symbol_distance),
      .first_symbol    (first_symbol),
      .last_symbol     (last_symbol),
`ifdef SRCH_DEEP
      .drain_valid     (late_valid),
      .drain_step      (late_step),
      .drain_delay     (late_delay),
      .drain_final     (late_final),
      .hold            (late_hold),
`else
      .drain_valid     (drain_valid),
      .drain_step      (drain_step),
      .drain_delay     (drain_delay),
      .drain_final     (drain_final),
      .hold            (hold_chain[0]),
`endif
      .bank_enable     (coherent_enable[b]),
      .bank_write      (coherent_write[b]),
      .bank_address    (coherent_address[b]),
      .bank_write_data (coherent_write_data[b]),
      .bank_read_data  (coherent_read_data[b]),
      .final_valid     (final_valid[b]),
      .final_field     (final_field[b]),
      .final_index     (final_index[b]),
      .final_delay     (final_delay[b]),
      .final_end       (final_end[b]),
      .write_done      (coherent_done[b]),
      .busy            (rotator_busy[b])
    );
  end

`ifdef SRCH_DEEP
  // Deep-bank derivative: bank b is shared by bins 2b and 2b + 1.
  srch_coherent_pair u_coherent_bank0 (
    .clk               (rotator_clk),
    .rst_n             (core_rst_n),
    .drain_valid       (drain_valid),
    .drain_step        (drain_step),
    .drain_delay       (drain_delay),
    .first_symbol      (first_symbol),
    .first_write       (coherent_enable[0]),
    .first_address     (coherent_address[0]),
    .first_write_data  (coherent_write_data[0]),
    .second_write      (coherent_enable[1]),
    .second_address    (coherent_address[1]),
    .second_write_data (coherent_write_data[1]),
    .first_read_data   (coherent_read_data[0]),
    .second_read_data  (coherent_read_data[1]),
    .busy              (pair_busy[0])
  );

  srch_coherent_pair u_coherent_bank1 (
    .clk               (rotator_clk),
    .rst_n             (core_rst_n),
    .drain_valid       (drain_valid),
    .drain_step        (drain_step),
    .drain_delay       (drain_delay),
    .first_symbol      (first_symbol),
    .first_write       (coherent_enable[2]),
    .first_address     (coherent_address[2]),
    .first_write_data  (coherent_write_data[2]),
    .second_write      (coherent_enable[3]),
    .second_address    (coherent_address[3]),
    .second_write_data (coherent_write_data[3]),
    .first_read_data   (coherent_read_data[2]),
    .second_read_data  (coherent_read_data[3]),
    .busy              (pair_busy[1])
  );
`else
  srch_sram #(
    .WIDTH (64)
  ) u_coherent_bank0 (
    .clk        (rotator_clk),
    .enable     (coherent_enable[0]),
    .write      (coherent_write[0]),
    .address    (coherent_address[0]),
    .write_data (coherent_write_data[0]),
    .read_data  (coherent_read_data[0])
  );

  srch_sram #(
    .WIDTH (64)
  ) u_coherent_bank1 (
    .clk        (rotator_clk),
    .enable     (coherent_enable[1]),
    .write      (coherent_write[1]),
    .address    (coherent_address[1]),
    .write_data (coherent_write_data[1]),
    .read_data  (coherent_read_data[1])
  );

  srch_sram #(
    .WIDTH (64)
  ) u_coherent_bank2 (
    .clk        (rotator_clk),
    .enable     (coherent_enable[2]),
    .write      (coherent_write[2]),
    .address    (coherent_address[2]),
    .write_data (coherent_write_data[2]),
    .read_data  (coherent_read_data[2])
  );

  srch_sram #(
    .WIDTH (64)
  ) u_coherent_bank3 (
    .clk        (rotator_clk),
    .enable     (coherent_enable[3]),
    .write      (coherent_write[3]),
    .address    (coherent_address[3]),
    .write_data (coherent_write_data[3]),
    .read_data  (coherent_read_data[3])
  );

`endif

  // energy stage and energy banks
  logic        first_interval;
  logic        scan_start;
  logic        scan_done;
  logic        energy_done;
  logic        energy_busy;
  logic        energy_enable;
  logic        energy_write;
  logic [7:0]  energy_address;
  logic [47:0] energy_write_data [2];
  logic [47:0] energy_read_data [2];
  logic        cand_valid;
  logic        cand_first;
  logic [7:0]  cand_delay;
  logic [95:0] cand_energy;

  srch_energy u_energy (
    .clk              (energy_clk),
    .rst_n            (core_rst_n),
    .first_interval   (first_interval),
    .final_valid      (final_valid[0]),
    .final_field0     (final_field[0]),
    .final_field1     (final_field[1]),
    .final_field2     (final_field[2]),
    .final_field3     (final_field[3]),
    .final_index      (final_index[0]),
    .final_delay      (final_delay[0]),
    .final_end        (final_end[0]),
    .scan_start       (scan_start),
    .bank_enable      (energy_enable),
    .bank_write       (energy_write),
    .bank_address     (energy_address),
    .bank0_write_data (energy_write_data[0]),
    .bank1_write_data (energy_write_data[1]),
    .bank0_read_data  (energy_read_data[0]),
    .bank1_read_data  (energy_read_data[1]),
    .cand_valid       (cand_valid),
    .cand_first       (cand_first),
    .cand_delay       (cand_delay),
    .cand_energy      (cand_energy),
    .scan_done        (scan_done),
    .write_done       (energy_done),
    .busy             (energy_busy)
  );

  srch_sram #(
    .WIDTH (48)
  ) u_energy_bank0 (
    .clk        (energy_clk),
    .enable     (energy_enable),
    .write      (energy_write),
    .address    (energy_address),
    .write_data (energy_write_data[0]),
    .read_data  (energy_read_data[0])
  );

  srch_sram #(
    .WIDTH (48)
  ) u_energy_bank1 (
    .clk        (energy_clk),
    .enable     (energy_enable),
    .write      (energy_write),
    .address    (energy_address),
    .write_data (energy_write_data[1]),
    .read_data  (energy_read_data[1])
  );

  // path list
  logic report_start;
  logic report_done;

  srch_pathlist u_pathlist (
    .clk          (pathlist_clk),
    .rst_n        (core_rst_n),
    .wide         (1'b0),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_delay   (cand_delay),
    .cand_energy  (cand_energy),
    .report_start (report_start),
    .path_valid   (path_valid),
    .path_delay   (path_delay),
    .path_bin     (path_bin),
    .path_energy  (path_energy),
    .path_last    (path_last),
    .path_ready   (path_ready),
    .report_done  (report_done)
  );

  // sequencer
  srch_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .job_req           (job_req),
    .abort_req         (abort_req),
    .fresh_ack         (fresh_ack),
    .job_ack           (job_ack),
    .job_aborted       (job_aborted),
    .job_late          (job_late),
    .core_active       (core_active),
    .core_fresh        (core_fresh),
    .code_number       (code_number),
    .window_base       (window_base),
    .coherent_m1       (coherent_m1),
    .intervals_m1      (intervals_m1),
    .job_code_number   (job_code_number),
    .job_window_base   (job_window_base),
    .dec_valid         (dec_valid),
    .dec_symbol        (dec_symbol),
    .dec_bit           (dec_bit),
    .dec_ready         (dec_ready),
    .count             (chip_count),
    .frame_written     (frame_written),
    .frame_count       (frame_count),
    .frame_bank        (frame_bank),
    .frame_address     (frame_address),
    .previous_count    (previous_count),
    .previous_bank     (previous_bank),
    .previous_address  (previous_address),
    .code_run          (code_run),
    .window_start      (window_start),
    .window_cancel     (window_cancel),
    .window_bank       (window_bank),
    .window_address    (window_address),
    .window_code_start (window_code_start),
    .window_decision   (window_decision),
    .window_captured   (window_captured),
    .window_busy       (window_busy),
    .step_valid        (step_valid),
    .step_last         (step_last),
    .hold_shift        (hold_shift),
    .drain_valid       (drain_valid),
    .drain_step        (drain_step),
    .drain_delay       (drain_delay),
    .drain_final       (drain_final),
    .symbol_distance   (symbol_distance),
    .first_symbol      (first_symbol),
    .last_symbol       (last_symbol),
    .coherent_done     (coherent_done[0]),
`ifdef SRCH_DEEP
    .rotator_busy      (|rotator_busy || late_busy || |pair_busy),
`else
    .rotator_busy      (|rotator_busy),
`endif
    .first_interval    (first_interval),
    .final_valid       (final_valid[0]),
    .energy_done       (energy_done),
    .energy_busy       (energy_busy),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .report_start      (report_start),
    .report_done       (report_done),
    .enable_window     (enable_window),
    .enable_lanes      (enable_lanes),
    .enable_rotator    (enable_rotator),
    .enable_energy     (enable_energy),
    .enable_pathlist   (enable_pathlist)
  );

endmodule
