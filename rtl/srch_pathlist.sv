// The path list keeps the 16 strongest candidates, one per neighbourhood of
// W half-chips, in decreasing energy. A pipeline stage picks each delay's
// strongest bin, and the list then takes one candidate per cycle. We compare
// the candidate with all entries at once and move every entry through a
// three-way mux (keep, shift down, take the candidate), so the loop closes in
// one cycle. The report reads the list through a pointer into the outputs.
module srch_pathlist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wide,
  input  logic        cand_valid,
  input  logic        cand_first,
  input  logic [7:0]  cand_delay,
  input  logic [95:0] cand_energy,
  input  logic        report_start,
  output logic        path_valid,
  output logic [7:0]  path_delay,
  output logic [1:0]  path_bin,
  output logic [23:0] path_energy,
  output logic        path_last,
  input  logic        path_ready,
  output logic        report_done
);

  localparam int ENTRIES = 16;

  // Strongest bin, lower bin on a tie
  logic [23:0] bin_energy [4];
  logic        above01;
  logic        above02;
  logic        above03;
  logic        above12;
  logic        above13;
  logic        above23;
  logic [3:0]  winner;
  logic [23:0] pick_energy;
  logic [1:0]  pick_bin;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bin_energy[b] = cand_energy[24*b +: 24];
    end
  end

  assign above01 = bin_energy[1] > bin_energy[0];
  assign above02 = bin_energy[2] > bin_energy[0];
  assign above03 = bin_energy[3] > bin_energy[0];
  assign above12 = bin_energy[2] > bin_energy[1];
  assign above13 = bin_energy[3] > bin_energy[1];
  assign above23 = bin_energy[3] > bin_energy[2];

  assign winner[0] = ~above01 & ~above02 & ~above03;
  assign winner[1] = above01 & ~above12 & ~above13;
  assign winner[2] = above02 & above12 & ~above23;
  assign winner[3] = above03 & above13 & above23;

  always_comb begin
    pick_energy = '0;
    for (int b = 0; b < 4; b++) begin
      pick_energy = pick_energy | (bin_energy[b] & {24{winner[b]}});
    end
  end

  assign pick_bin = {winner[2] | winner[3], winner[1] | winner[3]};

  // Candidate register
  logic        cand_valid_q;
  logic [7:0]  cand_delay_q;
  logic [1:0]  cand_bin_q;
  logic [23:0] cand_energy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      cand_delay_q <= '0;
      cand_bin_q <= '0;
      cand_energy_q <= '0;
    end else begin
      cand_valid_q <= cand_valid;
      if (cand_valid) begin
        cand_delay_q <= cand_delay;
        cand_bin_q <= pick_bin;
        cand_energy_q <= pick_energy;
      end
    end
  end

  // List entries
  logic        entry_valid  [ENTRIES];
  logic [7:0]  entry_delay  [ENTRIES];
  logic [1:0]  entry_bin    [ENTRIES];
  logic [23:0] entry_energy [ENTRIES];

  // Neighbours of the candidate
  // Candidates arrive in increasing delay, so every entry lies below the
  // candidate and only d - 1 (and d - 2 when wide) can be neighbours. We
  // compare the upper seven delay bits with d / 2 and d / 2 - 1 so that the
  // wide case costs only a few gates per entry on top of W = 1.
  logic [6:0]         cand_pair;
  logic [6:0]         previous_pair;
  logic               previous_pair_exists;
  logic [ENTRIES-1:0] same_pair;
  logic [ENTRIES-1:0] lower_pair;
  logic [ENTRIES-1:0] near;

  assign cand_pair = cand_delay_q[7:1];
  assign previous_pair = cand_pair - 7'd1;
  assign previous_pair_exists = |cand_pair;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same_pair[i] = entry_delay[i][7:1] == cand_pair;
      lower_pair[i] = previous_pair_exists & (entry_delay[i][7:1] == previous_pair);
      if (cand_delay_q[0]) begin
        near[i] = entry_valid[i] & ((same_pair[i] & ~entry_delay[i][0])
                                    | (wide & lower_pair[i] & entry_delay[i][0]));
      end else begin
        near[i] = entry_valid[i] & lower_pair[i] & (entry_delay[i][0] | wide);
      end
    end
  end

  // Energy comparisons, a thermometer code over the sorted list
  logic [ENTRIES-1:0] stronger;
  logic               suppress;
  logic               update;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stronger[i] = entry_valid[i] & (entry_energy[i] >= cand_energy_q);
    end
  end

  assign suppress = |(stronger & near);
  assign update = cand_valid_q & ~suppress;

  // Entry moves
  // The candidate goes to the first entry that is weaker. Entries from there
  // down to the removed neighbour move one place down, and the rest stay.
  logic [ENTRIES-1:0] past_near;
  logic [ENTRIES-1:0] take_candidate;
  logic [ENTRIES-1:0] take_previous;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      past_near[i] = seen;
      seen = seen | near[i];
    end
  end

  always_comb begin
    take_candidate[0] = update & ~stronger[0];
    take_previous[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      take_candidate[i] = update & stronger[i-1] & ~stronger[i];
      take_previous[i] = update & ~stronger[i-1] & ~past_near[i];
    end
  end

  logic        shift_valid  [ENTRIES];
  logic [7:0]  shift_delay  [ENTRIES];
  logic [1:0]  shift_bin    [ENTRIES];
  logic [23:0] shift_energy [ENTRIES];

  always_comb begin
    shift_valid[0] = 1'b0;
    shift_delay[0] = '0;
    shift_bin[0] = '0;
    shift_energy[0] = '0;
    for (int i = 1; i < ENTRIES; i++) begin
      shift_valid[i] = entry_valid[i-1];
      shift_delay[i] = entry_delay[i-1];
      shift_bin[i] = entry_bin[i-1];
      shift_energy[i] = entry_energy[i-1];
    end
  end

  // The first candidate of a scan empties the list as it enters the pick
  // stage, one cycle before the loop sees it.
  logic clear_list;

  assign clear_list = cand_valid & cand_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= 1'b0;
        entry_delay[i] <= '0;
        entry_bin[i] <= '0;
        entry_energy[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (take_candidate[i]) begin
          entry_delay[i] <= cand_delay_q;
          entry_bin[i] <= cand_bin_q;
          entry_energy[i] <= cand_energy_q;
        end else if (take_previous[i]) begin
          entry_delay[i] <= shift_delay[i];
          entry_bin[i] <= shift_bin[i];
          entry_energy[i] <= shift_energy[i];
        end
      end

      for (int i = 0; i < ENTRIES; i++) begin
        if (clear_list) begin
          entry_valid[i] <= 1'b0;
        end else if (take_candidate[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (take_previous[i]) begin
          entry_valid[i] <= shift_valid[i];
        end
      end
    end
  end

  // Report
  // The next output is prepared from the list alone. It is loaded whenever
  // the output registers are empty or being taken, so path_ready passes one
  // gate to the flops it enables. The report waits while a candidate is
  // still in the loop stage.
  logic        reporting;
  logic [4:0]  read_pointer;
  logic [3:0]  read_index;
  logic [3:0]  next_index;
  logic        entry_available;
  logic        final_entry;
  logic        fill_reporting;
  logic [4:0]  fill_pointer;
  logic        fill_valid;
  logic [7:0]  fill_delay;
  logic [1:0]  fill_bin;
  logic [23:0] fill_energy;
  logic        fill_last;
  logic        fill_done;
  logic        output_free;

  assign read_index = read_pointer[3:0];
  assign next_index = read_index + 4'd1;
  assign entry_available = ~read_pointer[4] & entry_valid[read_index];
  assign final_entry = (read_index == 4'd15) | ~entry_valid[next_index];

  always_comb begin
    fill_reporting = reporting;
    fill_pointer = read_pointer;
    fill_valid = 1'b0;
    fill_delay = '0;
    fill_bin = '0;
    fill_energy = '0;
    fill_last = 1'b0;
    fill_done = 1'b0;
    if (reporting && !cand_valid_q) begin
      if (entry_available) begin
        fill_pointer = read_pointer + 5'd1;
        fill_valid = 1'b1;
        fill_delay = entry_delay[read_index];
        fill_bin = entry_bin[read_index];
        fill_energy = entry_energy[read_index];
        fill_last = final_entry;
      end else begin
        fill_reporting = 1'b0;
        fill_done = 1'b1;
      end
    end
  end

  assign output_free = ~path_valid | path_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reporting <= 1'b0;
      read_pointer <= '0;
      report_done <= 1'b0;
      path_valid <= 1'b0;
      path_delay <= '0;
      path_bin <= '0;
      path_energy <= '0;
      path_last <= 1'b0;
    end else begin
      if (report_start) begin
        reporting <= 1'b1;
        read_pointer <= '0;
      end else if (output_free) begin
        reporting <= fill_reporting;
        read_pointer <= fill_pointer;
      end

      report_done <= 1'b0;
      if (output_free) begin
        report_done <= fill_done;
        path_valid <= fill_valid;
        path_delay <= fill_delay;
        path_bin <= fill_bin;
        path_energy <= fill_energy;
        path_last <= fill_last;
      end
    end
  end

endmodule
