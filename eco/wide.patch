diff -ru a/rtl/srch.sv b/rtl/srch.sv
--- a/rtl/srch.sv
+++ b/rtl/srch.sv
@@ -106,8 +106,10 @@
   logic [9:0]  window_base;
   logic [3:0]  coherent_m1;
   logic [5:0]  intervals_m1;
+  logic        wide;
   logic [23:0] job_code_number;
   logic [9:0]  job_window_base;
+  logic        job_wide;
   logic        job_req;
   logic        abort_req;
   logic        fresh_ack;
@@ -129,6 +131,7 @@
     .window_base    (window_base),
     .coherent_m1    (coherent_m1),
     .intervals_m1   (intervals_m1),
+    .wide           (wide),
     .job_req        (job_req),
     .abort_req      (abort_req),
     .fresh_ack      (fresh_ack),
@@ -574,7 +577,7 @@
   srch_pathlist u_pathlist (
     .clk          (pathlist_clk),
     .rst_n        (core_rst_n),
-    .wide         (1'b0),
+    .wide         (job_wide),
     .cand_valid   (cand_valid),
     .cand_first   (cand_first),
     .cand_delay   (cand_delay),
@@ -608,8 +611,10 @@
     .window_base       (window_base),
     .coherent_m1       (coherent_m1),
     .intervals_m1      (intervals_m1),
+    .wide              (wide),
     .job_code_number   (job_code_number),
     .job_window_base   (job_window_base),
+    .job_wide          (job_wide),
     .dec_valid         (dec_valid),
     .dec_symbol        (dec_symbol),
     .dec_bit           (dec_bit),
diff -ru a/rtl/srch_ring.sv b/rtl/srch_ring.sv
--- a/rtl/srch_ring.sv
+++ b/rtl/srch_ring.sv
@@ -16,6 +16,7 @@
   output logic [9:0]  window_base,
   output logic [3:0]  coherent_m1,
   output logic [5:0]  intervals_m1,
+  output logic        wide,
   output logic        job_req,
   output logic        abort_req,
   output logic        fresh_ack,
@@ -33,6 +34,7 @@
   localparam logic [3:0] WINDOW_BASE = 4'h4;
   localparam logic [3:0] COHERENT    = 4'h5;
   localparam logic [3:0] INTERVALS   = 4'h6;
+  localparam logic [3:0] OPTIONS     = 4'h7;
 
   // Core levels
   logic ack_sync;
@@ -128,6 +130,7 @@
       window_base <= '0;
       coherent_m1 <= '0;
       intervals_m1 <= '0;
+      wide <= 1'b0;
     end else begin
       case (access_register)
         CODE_LO: code_number[15:0] <= in_data;
@@ -135,6 +138,7 @@
         WINDOW_BASE: window_base <= in_data[9:0];
         COHERENT: coherent_m1 <= in_data[3:0];
         INTERVALS: intervals_m1 <= in_data[5:0];
+        OPTIONS: wide <= in_data[0];
         default: ;
       endcase
     end
@@ -191,6 +195,7 @@
       WINDOW_BASE: read_value = {6'd0, window_base};
       COHERENT: read_value = {12'd0, coherent_m1};
       INTERVALS: read_value = {10'd0, intervals_m1};
+      OPTIONS: read_value = {15'd0, wide};
       default: read_value = '0;
     endcase
   end
diff -ru a/rtl/srch_seq.sv b/rtl/srch_seq.sv
--- a/rtl/srch_seq.sv
+++ b/rtl/srch_seq.sv
@@ -34,8 +34,10 @@
   input  logic [9:0]  window_base,
   input  logic [3:0]  coherent_m1,
   input  logic [5:0]  intervals_m1,
+  input  logic        wide,
   output logic [23:0] job_code_number,
   output logic [9:0]  job_window_base,
+  output logic        job_wide,
 
   input  logic        dec_valid,
   input  logic [7:0]  dec_symbol,
@@ -306,11 +308,13 @@
       job_window_base  <= '0;
       job_coherent_m1  <= '0;
       job_intervals_m1 <= '0;
+      job_wide         <= 1'b0;
     end else if (take) begin
       job_code_number  <= code_number;
       job_window_base  <= window_base;
       job_coherent_m1  <= coherent_m1;
       job_intervals_m1 <= intervals_m1;
+      job_wide         <= wide;
     end
   end
 
diff -u a/model/srch_model.py b/model/srch_model.py
--- a/model/srch_model.py
+++ b/model/srch_model.py
@@ -209,13 +209,14 @@
 class Job:
     """Coherent and energy banks of one job, fed symbol by symbol."""
 
-    def __init__(self, number, base, coherent, intervals):
+    def __init__(self, number, base, coherent, intervals, wide=False):
         assert 0 <= number < 1 << 24 and 0 <= base < 1024
         assert 1 <= coherent <= 16 and 1 <= intervals <= 64
         self.number = number
         self.base = base
         self.coherent = coherent
         self.intervals = intervals
+        self.wide = wide
         self.count = 0
         self.first_chip = None
         self.coherent_bank = np.zeros((BINS, 4, DELAYS), dtype=np.int64)
@@ -232,6 +233,11 @@
     def finished(self):
         return self.count >= self.symbols
 
+    @property
+    def width(self):
+        """Suppression width W of the path list: 2 with OPTIONS.WIDE set, else 1."""
+        return 2 if self.wide else 1
+
     def _code(self, length):
         if len(self.code_a) < length:
             self.code_a, self.code_b = code_bits(self.number, max(length, 2 * len(self.code_a)))
@@ -263,9 +269,9 @@
         self.trace.append((symbol, first, distance, bit))
         self.count += 1
 
-    def report(self, width=1):
+    def report(self):
         assert self.finished
-        return path_list(self.energy_bank, width)
+        return path_list(self.energy_bank, self.width)
 
 
 # capture and decisions
@@ -467,6 +473,17 @@
     entries = path_list(energy)
     _check(len(entries) == 16 and entries[-1][2] == 985 and (200, 1, 980) not in entries,
            'full list drops the weakest and a candidate no stronger')
+
+    # wide suppression, W = 2
+    energy = np.zeros((BINS, DELAYS), dtype=np.int64)
+    for delay, value in ((10, 90), (12, 80), (21, 90), (23, 90), (30, 40), (32, 50), (41, 40), (43, 50)):
+        energy[0, delay] = value
+    narrow = path_list(energy, 1)
+    entries = path_list(energy, 2)
+    _check([entry[0] for entry in narrow[:8]] == [10, 21, 23, 12, 32, 43, 30, 41]
+           and [entry[0] for entry in entries[:4]] == [10, 21, 32, 43],
+           'W = 2 suppresses and removes at d - 2 for both parities, the earlier delay on a tie')
+    _check(Job(1, 0, 1, 1, wide=True).width == 2 and Job(1, 0, 1, 1).width == 1, 'OPTIONS.WIDE sets the width of a job')
     return 0
 
 
diff -u a/tests/cases/make_cases.py b/tests/cases/make_cases.py
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -229,7 +229,7 @@
 class Levels:
     """Silence, with designed windows for given symbols of the first frame."""
 
-    def __init__(self, count, first_frame, base, number, symbols, energy, seed):
+    def __init__(self, count, first_frame, base, number, symbols, energy, seed, repeat=()):
         rng = np.random.default_rng(seed)
         a, b = model.code_bits(number, SYMBOL * (max(symbols) + 1))
         code = (1 - 2 * a.astype(np.int64)) + 1j * (1 - 2 * b.astype(np.int64))
@@ -244,6 +244,11 @@
                     self.values[start + half:start + 766:2, antenna, 0] = x.real.astype(np.int64)
                     self.values[start + half:start + 766:2, antenna, 1] = x.imag.astype(np.int64)
 
+        # the same windows again, a number of samples later
+        designed = self.values.copy()
+        for offset in repeat:
+            self.values[offset:] += designed[:count - offset]
+
     def bit(self, frame, symbol):
         return 0
 
@@ -323,6 +328,8 @@
         self.dropped = np.zeros(count, dtype=bool)
         self.captures = None
         self.decisions = []
+        self.wide = False
+        self.node_busy = False
         self.emit(SET_LANES, LANES)
 
     # stream
@@ -414,6 +421,10 @@
     def emit(self, op, a=0, b=0):
         assert 0 <= a < 1 << 24 and 0 <= b < 1 << 32, (op, a, b)
         self.program.append((op << 56) | (a << 32) | b)
+
+        # a ring reset returns OPTIONS to 0
+        if op in (RING_RESET, RING_RESET_IN_FLIGHT) or (op == RESET_BEFORE_REPORT and a & 1):
+            self.wide = False
         return len(self.program) - 1
 
     def advance(self, low, high=None):
@@ -449,13 +460,27 @@
         self.emit(RING_WRITE, (register << 4) | hop, value)
         self.advance(RING_LOW, RING_HIGH)
 
+        # The node is taken as busy from a START until a STATUS read shows BUSY low, and refuses
+        # an OPTIONS write meanwhile.
+        if hop == DUT_HOP and register == CONTROL and (value & 3) == 1:
+            self.node_busy = True
+        elif hop == DUT_HOP and register == OPTIONS and not self.node_busy:
+            self.wide = bool(value & 1)
+
+    def status_seen(self, expect, mask):
+        if mask & BUSY and not expect & BUSY:
+            self.node_busy = False
+
     def ring_read(self, register, expect, mask=0xFFFF, hop=DUT_HOP):
         self.emit(RING_READ, (register << 4) | hop, (mask << 16) | (expect & mask))
         self.advance(RING_LOW, RING_HIGH)
+        if hop == DUT_HOP and register == STATUS:
+            self.status_seen(expect, mask)
 
     def poll_status(self, expect, mask=0xFFFF, attempts=60, estimate=None):
         self.emit(POLL_STATUS, attempts, (mask << 16) | (expect & mask))
         self.advance(RING_LOW, RING_HIGH * attempts if estimate is None else estimate)
+        self.status_seen(expect, mask)
 
     def ring_send(self, word, gap_after=False):
         self.emit(RING_SEND, int(gap_after), word)
@@ -475,16 +500,18 @@
 
     # jobs
 
-    def configure(self, number, base, coherent, intervals):
+    def configure(self, number, base, coherent, intervals, wide=None):
         self.ring_write(CODE_LO, number & 0xFFFF)
         self.ring_write(CODE_HI, number >> 16)
         self.ring_write(WINDOW_BASE, base)
         self.ring_write(COHERENT, coherent - 1)
         self.ring_write(INTERVALS, intervals - 1)
+        if wide is not None:
+            self.ring_write(OPTIONS, int(wide))
 
-    def start(self, number, base, coherent, intervals, configure=True, job=None):
+    def start(self, number, base, coherent, intervals, configure=True, job=None, wide=None):
         if configure:
-            self.configure(number, base, coherent, intervals)
+            self.configure(number, base, coherent, intervals, wide)
         self.ring_read(STATUS, 0, BUSY)
         begin = self.now[0]
         self.ring_write(CONTROL, 1)
@@ -505,6 +532,7 @@
         job.state = 'waiting'
         job.frame_sample = q
         job.begin = int(self.times[q]) + 3
+        job.model.wide = self.wide
 
     def start_first(self, number, base, coherent, intervals):
         """Power-up with a job started before the stream, so that it begins at chip 0."""
@@ -523,6 +551,7 @@
         job.state = 'waiting'
         job.frame_sample = 0
         job.begin = 3
+        job.model.wide = self.wide
         self.start_samples()
         return job
 
@@ -1253,11 +1282,16 @@
     sc = Scenario('ring_registers', 20, frame_length, first, count, piecewise([(0, PACE)]))
     sc.set_air(Air(sc.rng, frame_length, first, 0, random_paths(sc.rng, 2), 4.0, lambda k: 1))
     power_up(sc)
+    register_checks(sc)
+    return sc
+
 
+def register_checks(sc):
     # defaults, masks and unused addresses
     for register in range(16):
         sc.ring_read(register, CORE_RESET_FLAG if register == STATUS else 0)
-    masks = {CODE_LO: 0xFFFF, CODE_HI: 0x00FF, WINDOW_BASE: 0x03FF, COHERENT: 0x000F, INTERVALS: 0x003F, OPTIONS: 0}
+    masks = {CODE_LO: 0xFFFF, CODE_HI: 0x00FF, WINDOW_BASE: 0x03FF, COHERENT: 0x000F, INTERVALS: 0x003F,
+             OPTIONS: 0x0001}
     for register in range(1, 16):
         sc.ring_write(register, 0xFFFF)
     for register in range(16):
@@ -1317,13 +1351,12 @@
     sc.ring_write(CONTROL, 1)
     sc.ring_read(STATUS, BUSY)
     for register, value in ((CODE_LO, header(0, 2, STATUS)), (CODE_HI, 0x42), (WINDOW_BASE, 0x2B7), (COHERENT, 6),
-                            (INTERVALS, 0x15), (OPTIONS, 0), (CONTROL, 0)):
+                            (INTERVALS, 0x15), (OPTIONS, int(sc.wide)), (CONTROL, 0)):
         sc.ring_read(register, value)
     sc.ring_write(CONTROL, 2)
     sc.poll_status(ABORTED, attempts=10)
     sc.ring_write(CODE_LO, 0x1111)
     sc.ring_read(CODE_LO, 0x1111)
-    return sc
 
 
 def short_list():
@@ -1644,8 +1677,66 @@
     return sc
 
 
+def wide():
+    frame_length = 3072
+    first = 5200
+    base = 40
+    number = 0x2E6B13
+    symbols = [0, 2, 4, 6]
+    frame = lambda k: first + 2 * frame_length * k
+    count = frame(3)
+    sc = Scenario('wide', 24, frame_length, first, count, piecewise([(0, 6)]))
+
+    # Energy by delay, summed over the four symbols, with silence between the groups. Each group is
+    # one case of W = 2 at d - 1 or d - 2 for an even or an odd candidate: suppression, removal or a
+    # tie. The groups from delay 150 on fill the list, and the last ones enter the full list, remove
+    # a neighbour from it and are dropped.
+    steps = {
+        0: 12, 1: 13, 3: 11,
+        10: 14, 12: 12, 21: 15, 23: 11,
+        30: 9, 32: 13, 41: 8, 43: 16,
+        50: 11, 52: 11, 61: 10, 63: 10, 70: 12, 71: 12,
+        89: 7, 90: 13, 100: 6, 101: 14, 111: 15, 112: 9, 120: 13, 121: 8,
+        130: 5, 131: 7, 132: 9,
+        150: 5, 160: 4, 170: 3, 180: 3, 190: 4, 200: 2, 210: 5, 212: 7, 221: 4, 223: 6,
+        230: 8, 233: 7, 240: 8, 243: 9, 245: 10, 250: 8,
+    }
+    energy = np.zeros(model.DELAYS, dtype=np.int64)
+    for delay, value in steps.items():
+        energy[delay] = value
+
+    # the same groups a delay later, for the other parity, with delay 2 against delay 0
+    shifted = np.zeros(model.DELAYS, dtype=np.int64)
+    shifted[5:] = energy[4:-1]
+    shifted[:3] = (12, 5, 12)
+
+    bins = np.tile(energy, (model.BINS, 1))
+    assert model.path_list(bins, 1) != model.path_list(bins, 2)
+    air = Levels(count, frame(0), base, number, symbols, energy, 24, repeat=[frame(1) - frame(0)])
+    air.values += Levels(count, frame(2), base, number, symbols, shifted, 25).values
+    sc.set_air(air)
+    power_up(sc)
+    register_checks(sc)
+
+    # WIDE set, cleared and set again, each taking effect at the next job, and refused while busy
+    for k, setting in enumerate((1, 0, 1)):
+        job = sc.start(number, base, 1, len(symbols), wide=setting)
+        assert job.frame_sample == frame(k), f'wide: job {k} waits for a later frame'
+        job.length = model.LIST_SIZE
+        for symbol in symbols:
+            sc.decide_r(k, symbol, SAFE, 0, expect='start')
+            if symbol == 0:
+                sc.ring_write(OPTIONS, 1 - setting)
+                sc.ring_read(OPTIONS, setting)
+        sc.expect_report(job)
+        sc.wait_decisions()
+        sc.wait_report(job)
+        sc.job_done(job, DONE)
+    return sc
+
+
 RUNS = [workload, decisions, frame_boundary, saturation, code_change, abort, core_reset, short_reset,
-        ring_reset, ring_registers, random_jobs, short_list, count_wrap, stalled_abort, frame_start_sweep]
+        ring_reset, ring_registers, random_jobs, short_list, count_wrap, stalled_abort, frame_start_sweep, wide]
 
 
 def main():
diff -u a/tb/srch_tb.sv b/tb/srch_tb.sv
--- a/tb/srch_tb.sv
+++ b/tb/srch_tb.sv
@@ -171,6 +171,18 @@
   string test_name = "";
   string case_folder = "tests/cases";
 
+  // Cases are read from tests/cases beside the folder of this file, so that a patched copy of the
+  // sources plays its own cases when the simulator runs from the project's root.
+  function automatic string cases_beside(string path);
+    string tail;
+    int start;
+    tail = "/tb/srch_tb.sv";
+    start = path.len() - tail.len();
+    if (start >= 0 && path.substr(start, path.len() - 1) == tail)
+      return {path.substr(0, start), "tests/cases"};
+    return "tests/cases";
+  endfunction
+
   // The cases are written for one lane count, and every window is held to it.
   int lanes = 16;
   int window_groups = 16;
@@ -1069,8 +1081,9 @@
     end else if (!list_cases(list)) begin
       $display("BENCH FAIL: empty case name in +test=%s", list);
     end else begin
-      if ($value$plusargs("cases=%s", case_folder))
-        $display("note: cases from %s", case_folder);
+      if (!$value$plusargs("cases=%s", case_folder))
+        case_folder = cases_beside(`__FILE__);
+      $display("note: cases from %s", case_folder);
       play_cases();
     end
     $finish;
diff -u a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -39,9 +39,9 @@
       "+test=core_reset",
       "+test=short_reset",
       "+test=ring_reset",
-      "+test=ring_registers",
       "+test=random",
-      "+test=short_list"
+      "+test=short_list",
+      "+test=wide"
     ]
   },
   "spec": "doc/spec.rst",
diff -u a/flow/srch_crossings.sdc b/flow/srch_crossings.sdc
--- a/flow/srch_crossings.sdc
+++ b/flow/srch_crossings.sdc
@@ -31,5 +31,6 @@
 # them from the start request until the core is idle again, so they are static
 # when the copies load. A ring reset that clears them also drops the request,
 # and the job is cancelled before anything but data follows the copies.
-set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ring.code_number* u_ring.window_base* u_ring.coherent_m1* u_ring.intervals_m1*}] -to [get_cells {u_seq.job_code_number* u_seq.job_window_base* u_seq.job_coherent_m1* u_seq.job_intervals_m1*}]
-set_false_path -hold -from [get_cells {u_ring.code_number* u_ring.window_base* u_ring.coherent_m1* u_ring.intervals_m1*}] -to [get_cells {u_seq.job_code_number* u_seq.job_window_base* u_seq.job_coherent_m1* u_seq.job_intervals_m1*}]
+# OPTIONS.WIDE is one of them.
+set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ring.code_number* u_ring.window_base* u_ring.coherent_m1* u_ring.intervals_m1* u_ring.wide*}] -to [get_cells {u_seq.job_code_number* u_seq.job_window_base* u_seq.job_coherent_m1* u_seq.job_intervals_m1* u_seq.job_wide*}]
+set_false_path -hold -from [get_cells {u_ring.code_number* u_ring.window_base* u_ring.coherent_m1* u_ring.intervals_m1* u_ring.wide*}] -to [get_cells {u_seq.job_code_number* u_seq.job_window_base* u_seq.job_coherent_m1* u_seq.job_intervals_m1* u_seq.job_wide*}]
