// Monitor of the deep-bank derivative's slot table (doc/plan.rst, Deep
// coherent store), run beside the bench by tools/slot_table.sh: every access
// of each shared bank, each pin-edge register's load and the slices' first
// and fourth fields against the table, in edges of the bank's clock after
// R, the first bin's read edge of a delay, which is the second edge after
// the edge that ends the drain's step 0 of that delay.
//   R       read, first bin          R + 2   read, second bin
//   R + 2   first bin's pin loads    R + 4   second bin's pin and the hold register load
//   R + 5   slices take field 0      R + 11  slices take field 3
//   R + 12  write, first bin         R + 14  write, second bin
// The first symbol of an interval reads nothing, the last writes nothing.
module deep_slot_monitor;

  localparam int EVENTS = 4096;

  typedef enum int {READ_FIRST, READ_SECOND, WRITE_FIRST, WRITE_SECOND, LOAD_FIRST, LOAD_SECOND,
                    FIELD_FIRST, FIELD_FOURTH} kind_t;

  int unsigned edge_count = 0;
  int unsigned checked = 0;
  int unsigned failures = 0;
  int unsigned delays = 0;

  // expected events of bank b, by kind: edge and address, in a ring
  localparam int KINDS = 8;
  int unsigned expect_edge [2][KINDS][EVENTS];
  int unsigned expect_address [2][KINDS][EVENTS];
  bit          expect_live [2][KINDS][EVENTS];

  function automatic string name_of(kind_t kind);
    case (kind)
      READ_FIRST:   return "read, first bin";
      READ_SECOND:  return "read, second bin";
      WRITE_FIRST:  return "write, first bin";
      WRITE_SECOND: return "write, second bin";
      LOAD_FIRST:   return "first bin's pin load";
      LOAD_SECOND:  return "second bin's pin load";
      FIELD_FIRST:  return "slices take field 0";
      default:      return "slices take field 3";
    endcase
  endfunction

  // the planned loads of each pin-edge register, kept to judge its value
  bit          load_planned [2][2][EVENTS];
  int unsigned load_edge [2][2][EVENTS];

  task automatic plan(int b, int unsigned at, kind_t kind, int unsigned address);
    int slot = int'(at % EVENTS);
    if (kind == LOAD_FIRST || kind == LOAD_SECOND) begin
      load_planned[b][kind == LOAD_SECOND][slot] = 1'b1;
      load_edge[b][kind == LOAD_SECOND][slot] = at;
    end
    if (expect_live[b][kind][slot]) begin
      $display("SLOT FAIL bank %0d: %s planned twice at edge %0d", b, name_of(kind), at);
      failures++;
    end
    expect_edge[b][kind][slot] = at;
    expect_address[b][kind][slot] = address;
    expect_live[b][kind][slot] = 1'b1;
  endtask

  // an event seen at this edge must be one planned for it
  task automatic seen(int b, int unsigned at, kind_t kind, int unsigned address);
    int slot = int'(at % EVENTS);
    checked++;
    if (!expect_live[b][kind][slot] || expect_edge[b][kind][slot] != at ||
        (kind <= WRITE_SECOND && expect_address[b][kind][slot] != address)) begin
      $display("SLOT FAIL bank %0d edge %0d: %s at address %0d, not planned there", b, at, name_of(kind), address);
      failures++;
    end else begin
      expect_live[b][kind][slot] = 1'b0;
    end
  endtask

  // planned events that this edge passed without them
  task automatic missed(int b, int unsigned at);
    int slot = int'(at % EVENTS);
    for (int k = 0; k < KINDS; k++) begin
      if (expect_live[b][k][slot] && expect_edge[b][k][slot] == at) begin
        $display("SLOT FAIL bank %0d edge %0d: %s planned, not seen", b, at, name_of(kind_t'(k)));
        failures++;
        expect_live[b][k][slot] = 1'b0;
      end
    end
  endtask

  // The bank clock is the rotators' gated clock, which runs on every edge of
  // clk while the drain or the banks are busy; edges count on clk.
  always @(posedge srch_tb.dut.clk) begin
    edge_count++;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    // each pin-edge register's value at the last edge, to see at which edge it loaded
    logic [63:0] last_pin [2];
    int unsigned last_edge = 0;

    always @(posedge srch_tb.dut.rotator_clk) begin
      automatic int unsigned now = edge_count;
      automatic logic [63:0] pin [2];
      automatic int unsigned r;
      automatic logic menable, mwrite;
      automatic logic [8:0] maddress;
      if (b == 0) begin
        menable = srch_tb.dut.u_coherent_bank0.u_macro.A_MEN;
        mwrite = srch_tb.dut.u_coherent_bank0.u_macro.A_WEN;
        maddress = srch_tb.dut.u_coherent_bank0.u_macro.A_ADDR;
      end else begin
        menable = srch_tb.dut.u_coherent_bank1.u_macro.A_MEN;
        mwrite = srch_tb.dut.u_coherent_bank1.u_macro.A_WEN;
        maddress = srch_tb.dut.u_coherent_bank1.u_macro.A_ADDR;
      end
      // a drain step 0 ends at this edge: plan its delay
      if (srch_tb.dut.drain_valid && srch_tb.dut.drain_step == 3'd0) begin
        r = now + 1;
        if (b == 0) delays++;
        if (!srch_tb.dut.first_symbol) begin
          plan(b, r, READ_FIRST, {1'b0, srch_tb.dut.drain_delay});
          plan(b, r + 2, READ_SECOND, {1'b1, srch_tb.dut.drain_delay});
          plan(b, r + 2, LOAD_FIRST, 0);
          plan(b, r + 4, LOAD_SECOND, 0);
        end
        plan(b, r + 5, FIELD_FIRST, 0);
        plan(b, r + 11, FIELD_FOURTH, 0);
        if (!srch_tb.dut.last_symbol) begin
          plan(b, r + 12, WRITE_FIRST, {1'b0, srch_tb.dut.drain_delay});
          plan(b, r + 14, WRITE_SECOND, {1'b1, srch_tb.dut.drain_delay});
        end
      end
      // what the bank does at this edge
      if (menable) begin
        seen(b, now, mwrite ? (maddress[8] ? WRITE_SECOND : WRITE_FIRST) : (maddress[8] ? READ_SECOND : READ_FIRST), maddress);
      end
      if (b == 0 ? srch_tb.dut.u_coherent_bank0.first_load : srch_tb.dut.u_coherent_bank1.first_load) begin
        seen(b, now, LOAD_FIRST, 0);
      end
      if (b == 0 ? srch_tb.dut.u_coherent_bank0.second_load : srch_tb.dut.u_coherent_bank1.second_load) begin
        seen(b, now, LOAD_SECOND, 0);
      end
      if (srch_tb.dut.g_rotator[2 * b].u_rotator.m2_valid && srch_tb.dut.g_rotator[2 * b].u_rotator.m2_step == 3'd1) begin
        seen(b, now, FIELD_FIRST, 0);
      end
      if (srch_tb.dut.g_rotator[2 * b].u_rotator.m2_valid && srch_tb.dut.g_rotator[2 * b].u_rotator.m2_step == 3'd7) begin
        seen(b, now, FIELD_FOURTH, 0);
      end
      missed(b, now);
      // A pin-edge register whose value changed loaded at the last edge,
      // which must be a planned load of it (the clock runs on every edge
      // while the bank is busy).
      pin[0] = b == 0 ? srch_tb.dut.u_coherent_bank0.pin_first : srch_tb.dut.u_coherent_bank1.pin_first;
      pin[1] = b == 0 ? srch_tb.dut.u_coherent_bank0.pin_second : srch_tb.dut.u_coherent_bank1.pin_second;
      for (int k = 0; k < 2; k++) begin
        if (last_edge != 0 && pin[k] != last_pin[k]) begin
          checked++;
          if (!load_planned[b][k][last_edge % EVENTS] || load_edge[b][k][last_edge % EVENTS] != last_edge ||
              now != last_edge + 1) begin
            $display("SLOT FAIL bank %0d edge %0d: the %s bin's pin register loaded, no load planned there", b,
                     last_edge, k == 0 ? "first" : "second");
            failures++;
          end
        end
        last_pin[k] = pin[k];
      end
      last_edge = now;
    end
  end

  final begin
    if (failures != 0 || checked == 0 || delays == 0) begin
      $display("SLOT FAIL: %0d faults in %0d events of %0d delays", failures, checked, delays);
    end else begin
      $display("SLOT PASS: %0d events of %0d delays, each at its edge of the table", checked, delays);
    end
  end

endmodule
