// The ring node passes every word through an input and an output register.
// A header followed directly by a valid word leaves with its HOP decremented,
// and the node it addresses writes that data word into a register or replaces
// it with the register's value. Start, abort and the core's reset flag are
// four-phase handshakes on synchronized levels, and BUSY covers each of them,
// so the configuration stays static while the core reads it.
module srch_ring (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [23:0] code_number,
  output logic [9:0]  window_base,
  output logic [3:0]  coherent_m1,
  output logic [5:0]  intervals_m1,
  output logic        job_req,
  output logic        abort_req,
  output logic        fresh_ack,
  input  logic        job_ack,
  input  logic        job_aborted,
  input  logic        job_late,
  input  logic        core_active,
  input  logic        core_fresh
);

  localparam logic [3:0] CONTROL     = 4'h0;
  localparam logic [3:0] STATUS      = 4'h1;
  localparam logic [3:0] CODE_LO     = 4'h2;
  localparam logic [3:0] CODE_HI     = 4'h3;
  localparam logic [3:0] WINDOW_BASE = 4'h4;
  localparam logic [3:0] COHERENT    = 4'h5;
  localparam logic [3:0] INTERVALS   = 4'h6;

  // Core levels
  logic ack_sync;
  logic aborted_sync;
  logic late_sync;
  logic active_sync;
  logic fresh_sync;

  srch_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'b00000)
  ) u_core_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     ({job_ack, job_aborted, job_late, core_active, core_fresh}),
    .q     ({ack_sync, aborted_sync, late_sync, active_sync, fresh_sync})
  );

  // Input register
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // Frame decode
  // A header counts only when a valid word follows it directly. That word is
  // then its data word, whatever its H bit.
  logic       data_slot;
  logic       header_slot;
  logic       frame_start;
  logic       access_write;
  logic       access_read;
  logic [3:0] access_register;
  logic [1:0] hop_out;

  assign header_slot = in_valid & ~data_slot & in_data[15];
  assign frame_start = header_slot & ring_in_valid;
  assign hop_out = in_data[13:12] - 2'd1;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_slot <= 1'b0;
      access_write <= 1'b0;
      access_read <= 1'b0;
      access_register <= '0;
    end else begin
      data_slot <= frame_start;
      access_write <= frame_start & (in_data[13:12] == 2'd0) & in_data[14];
      access_read <= frame_start & (in_data[13:12] == 2'd0) & ~in_data[14];
      access_register <= in_data[3:0];
    end
  end

  // Register file
  logic        busy;
  logic        done;
  logic        aborted;
  logic        core_reset;
  logic        late;
  logic        ack_seen;
  logic        register_write;
  logic        config_write;
  logic        start_write;
  logic        abort_write;
  logic [15:0] read_value;
  logic        config_clk;

  assign busy = job_req | abort_req | ack_sync | active_sync | fresh_sync | fresh_ack;
  assign register_write = data_slot & access_write;
  assign config_write = register_write & ~busy;
  assign start_write = register_write & (access_register == CONTROL) & (in_data[1:0] == 2'b01);
  assign abort_write = register_write & (access_register == CONTROL) & (in_data[1:0] == 2'b10);

  // configuration, clocked only by a write that the node takes
  srch_clock_gate u_gate_ring_config (
    .clk         (ring_clk),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_number <= '0;
      window_base <= '0;
      coherent_m1 <= '0;
      intervals_m1 <= '0;
    end else begin
      case (access_register)
        CODE_LO: code_number[15:0] <= in_data;
        CODE_HI: code_number[23:16] <= in_data[7:0];
        WINDOW_BASE: window_base <= in_data[9:0];
        COHERENT: coherent_m1 <= in_data[3:0];
        INTERVALS: intervals_m1 <= in_data[5:0];
        default: ;
      endcase
    end
  end

  // Job handshake
  // We act on the acknowledge one cycle after it is synchronized, because
  // job_aborted and job_late may change with it and their own synchronizers
  // can resolve a cycle later.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
      job_req <= 1'b0;
      abort_req <= 1'b0;
      fresh_ack <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      core_reset <= 1'b0;
      late <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      fresh_ack <= fresh_sync;
      if (fresh_sync) begin
        job_req <= 1'b0;
        abort_req <= 1'b0;
        core_reset <= 1'b1;
        if (job_req) begin
          aborted <= 1'b1;
        end
      end else if (job_req && ack_seen) begin
        job_req <= 1'b0;
        abort_req <= 1'b0;
        done <= ~aborted_sync;
        aborted <= aborted_sync;
        late <= late_sync;
      end else if (start_write && !busy) begin
        job_req <= 1'b1;
        done <= 1'b0;
        aborted <= 1'b0;
        core_reset <= 1'b0;
        late <= 1'b0;
      end else if (abort_write && job_req) begin
        abort_req <= 1'b1;
      end
    end
  end

  // Read data
  always_comb begin
    case (access_register)
      STATUS: read_value = {11'd0, late, core_reset, aborted, done, busy};
      CODE_LO: read_value = code_number[15:0];
      CODE_HI: read_value = {8'd0, code_number[23:16]};
      WINDOW_BASE: read_value = {6'd0, window_base};
      COHERENT: read_value = {12'd0, coherent_m1};
      INTERVALS: read_value = {10'd0, intervals_m1};
      default: read_value = '0;
    endcase
  end

  // Output register
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      if (frame_start) begin
        ring_out_data <= {in_data[15:14], hop_out, in_data[11:0]};
      end else if (data_slot && access_read) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

endmodule
