Zevio-SRCH verification
=======================

The top-level testbench ``tb/srch_tb.sv`` drives ``srch`` at its ports only. It
plays a program and a sample stream for each case, both written by
``tests/cases/make_cases.py`` from the reference model ``model/srch_model.py``
for 12 lanes. The program offers decisions, sets the pace of ``path_ready``,
reads and writes the ring registers and asserts resets, and it carries the path
list that the model reports for every job. The ring around the searcher is made
of bench nodes (``tb/srch_tb_node.sv``), so register accesses to the other
positions pass through the searcher as well.

Checks
------

The bench checks these in every case:

* Every path entry against the model's list, in order, with ``path_last`` on
  the final entry only, and ``path_delay``, ``path_bin``, ``path_energy`` and
  ``path_last`` at 0 while ``path_valid`` is low. An entry must not change while
  it waits for ``path_ready``.
* ``dec_ready`` at every cycle: low in core reset and in the two cycles after
  it, low from an acceptance until the window ends, low for exactly 3 cycles
  after a dropped decision, and high otherwise. Each decision's outcome (window,
  held, dropped, late, no job) is given by the model, and a window must last at
  least ceil(256 / L) x 256 cycles and at most the bound in ``doc/spec.rst``.
* Every word at ``ring_out`` against an exact model of the node, two ring cycles
  after it entered, with HOP decremented and read data replaced.
* STATUS and register reads where the program asks for them.

A watchdog stops a run when a case reaches three million cycles.

Runs
----

A run plays one case (``+test=abort``) or a comma-separated list of cases in
turn (``+test=abort,stalled_abort``). Each case starts from reset as in a run of
its own. The bench stops both clocks, asserts both resets, clears its own state
and loads the next case's files, and then starts the clocks and the power-up
sequence again from time 0. Times and cycles in its messages count from the
start of the case. A failure in any case fails the run, which ends with
``BENCH PASS`` only when every case has passed. The figures and the power
window come from the workload's run, which plays one case, and a run of several
cases fails if it reaches the step that prints them.

The bench holds twelve runs, so the cases ``count_wrap``, ``stalled_abort``
and ``frame_start_sweep`` play after the decision, abort and frame boundary
cases. A run is named by its plusargs. Cycles are the length of each case's
sample stream as the generator writes it. Seconds are the wall time of the run in the bench check of ``signoff run
signoff/srch.toml --only lock,design,bench -j 12``, 25.3 s for all twelve,
taken while other jobs loaded the machine. The row of
``test=abort,stalled_abort`` comes from a later run of the same command,
after ``stalled_abort`` gained its sweeps, whose bench check took 18 s. The
row of ``test=frame_boundary,frame_start_sweep`` comes from the bench check
of ``signoff run signoff/srch.toml --only
lock,design,bench,coverage,mutants -j 6`` after ``frame_start_sweep`` was
added, which took 18.9 s for all twelve while other jobs loaded the machine.

.. list-table::
   :header-rows: 1
   :widths: 18 10 6 66

   * - run
     - cycles
     - s
     - covers
   * - ``test=workload``
     - 223,954
     - 0.94
     - A job of 8 x 2 symbols at the nominal rate, decisions from R_E to R_L,
       two wrong decisions and a catch-up burst. It prints ``window_cycles``,
       ``update_latency_cycles`` and the load and idle windows for power.
   * - ``test=decisions,count_wrap``
     - 142,782 + 2,127,894
     - 10.78
     - Every decision rule: no job, previous frame before the job, early and
       held, repeated, R_E, R_L, late, back to back, and decisions taken and
       dropped during the scan and the report. Then ``count_wrap``: a window
       during which the 17-bit chip count wraps, and a decision held just
       before the next wrap whose window starts after it, described below.
   * - ``test=frame_boundary,frame_start_sweep``
     - 94,746 + 166,940
     - 1.28
     - Window base 1,023 and the last symbols of a frame that is not a multiple
       of 2,048 chips, with random ``path_ready``. Then ``frame_start_sweep``:
       six jobs, each with one decision for the last symbol of its first
       frame, transferred from one cycle before to four cycles after the
       second sample of its second frame's start, described below.
   * - ``test=saturation``
     - 1,101,156
     - 6.05
     - Full-scale samples over 16 x 11 symbols, so the coherent and energy
       fields saturate.
   * - ``test=code_change``
     - 137,588
     - 0.90
     - A second job with another code started in mid-frame, writes refused
       while busy, and r = -257 and -256.
   * - ``test=abort,stalled_abort``
     - 154,756 + 410,396
     - 2.69
     - Abort after the report has begun, while waiting for the frame, with
       decisions stopped, while idle, and with both bits. Then
       ``stalled_abort``: an abort and a ring reset of a job whose window
       waits for samples that have stopped, 24 short jobs whose ABORT or ring
       reset reaches the core around their window's start, and a job that
       reports in full, described below.
   * - ``test=core_reset``
     - 153,492
     - 0.80
     - Core reset in mid-job with a decision waiting, in mid-report, released
       between the two samples of a chip, and between the end of the scan and
       the report, each followed by a job.
   * - ``test=short_reset``
     - 158,436
     - 0.32
     - A 15 ns core reset in mid-job and a 50 ns one while the start request
       crosses.
   * - ``test=ring_reset``
     - 203,948
     - 0.91
     - Words in flight and an access in the first ring cycles after the
       release, and ring resets in mid-window (the node stays busy and refuses
       a start), during the report, during the scan and between the end of the
       scan and the report.
   * - ``test=ring_registers``
     - 23,988
     - 0.05
     - Defaults, masks, unused addresses, the other nodes, the framing rules
       and writes refused while busy.
   * - ``test=random``
     - 324,683
     - 1.74
     - Three jobs of random code, base, N_c and N_i with wrong, repeated and
       late decisions, the last one at a sample every 5 cycles.
   * - ``test=short_list``
     - 108,030
     - 0.73
     - A list of six entries, described below.

Short list
~~~~~~~~~~

With noise or real paths the energy falls from one delay to the next at about
every other delay, so the list is full long before the scan ends. It stays
short only if the energy rises from each delay to the next: every candidate then
replaces its weaker neighbour, and a new entry starts only after a delay that
was suppressed. ``test=short_list`` builds such a profile. Its job has N_c = 1 and N_i = 16, with decisions on every
second symbol so that the windows do not share samples. For each symbol the
generator solves for the samples whose lane sums give a chosen energy at every
delay, and then moves single samples by one step until every delay's energy is
exact. The sum over the 16 symbols rises by one from each delay to the next in
six stretches, each ending in a drop, so the list holds six entries. The
generator asserts the length from the model.

Reset before the report
~~~~~~~~~~~~~~~~~~~~~~~

Between the end of the scan and the first entry the sequencer waits a few
cycles, and a reset there must abort the job without leaving anything behind.
The bench measures the time from a job's last window to its first entry on an
earlier report of the same run (266 cycles at 12 lanes), and in the step it
asserts the reset a set number of cycles before the first entry would come: 6
for the core reset and 7 for the ring reset, which reaches the core through two
synchronizer stages. The job after it must report in full.

Chip-count wraps and stopped samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hardware counts chips in 17 bits, so the count wraps every 131,072 chips,
while the model counts on. To reach a wrap the stream must carry about 262,000
samples, more than the bench's sample memory holds. A sample word with bit 26
set therefore stands for a run of silence: bits 23:0 give the number of zero
samples, played one every bits 31:27 cycles. The generator writes the stretches
where no window runs as such runs, at one sample every 4 cycles, and starts a
new word at every frame sample. It captures each silent sample in its model as
the bench plays it, so frame starts and windows fall on the same chips in both.
A word with bit 25 set stops the stream after its sample, and the program's
``SAMPLES_START`` resumes it with the next word.

The case ``count_wrap`` runs two jobs on 38,400-chip frames. The first (N_c =
N_i = 1, B = 29) has its frame start at chip 130,554. Its decision for symbol 0
is taken at r = 420, and with a sample every 18 cycles the count wraps 69 chips
into the window. The second (N_c = 2, B = 218) takes symbol 63, whose first
chip is 262,100. Its decision is held at r = 20, 24 chips before the count
reaches 2^18, and its window starts at R_E, 212 chips after it. Symbol 64
follows as a normal window. The case checks the window time bound, the held
window's start and both reports against the model.

The case ``stalled_abort`` has N_c = 2, B = 280 and frames of 2,048 chips. The
first job is started before the stream, so its frame starts at chip 0. Its
decision for symbol 0 starts a window at r = 296, and the samples stop with
chip 586 next, short of the window's last chip (A + 382 = 662). ABORT is
written 2,500 cycles later, and STATUS must read ABORTED within 100 reads
while no sample comes. The stream resumes 15,000 cycles after the stop. The
second job repeats this in the next frame with a ring reset pulse alone in
place of the ABORT. STATUS reads BUSY right after the reset and then 0 within
100 reads, with neither DONE nor ABORTED, and the configuration registers read
their defaults.

Two sweeps follow, each of twelve short jobs on the default registers (N_c =
N_i = 1, B = 0) with a frame of their own. In each job a decision for symbol 0
at r = 286 to about 560 transfers a set number of cycles after a STATUS read,
while the cancel reaches the core at the same cycle of every job. The first
sweep sends an ABORT right after the read and offers the decision 21 to 32
cycles after it. The second starts a ring reset 23 cycles after the read and
offers the decision 11 to 22 cycles after it. The reads are 13,149 cycles
apart, which keeps the phase of ``ring_clk`` within 0.14 ns from one job to the
next at both grades, so each step of the delay moves the decision by exactly
one cycle against the cancel. One job of each sweep has its window start
registered in the cycle that the cancel arrives, as a monitor of ``srch_seq``
bound into the bench showed: the delays 25 (ABORT) and 15 (ring reset) at
7.2338 ns, and 28 and 18 at 6.5104 ns. The bench leaves the outcomes of the
swept decisions unchecked. Every job must end within 150 reads of STATUS, with
ABORTED after the ABORT and 0 after the ring reset, and the assertion
``idle_window`` in ``srch_seq`` must hold: no window start, busy window or
active symbol while the sequencer is idle. A last job of two symbols must
report in full.

When ``units_idle`` leaves out ``window_start``, the job whose window starts
as the cancel arrives ends at once and leaves the window stalled, and the run
at 7.2338 ns stops in the ABORT job of delay 25::

    [1703610000] %Error: srch_seq.sv:727: Assertion failed in srch_tb.dut.u_seq.idle_window: 'assert' failed.

The checks at the ports do not see that fault. With the simulator's assertions
switched off the run passes on that RTL, and gate-level runs, which carry no
assertion, do not check it.

Decisions at a frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame start counts for a decision transferred two or more cycles after the
second sample of the frame's first chip, and an earlier decision is related to
the frame before (``doc/spec.rst``, Samples and the chip count). The case
``frame_start_sweep`` puts the decision of a job on both sides of that cycle.
It runs six jobs with N_c = N_i = 1 and B = 133 on frames of 1,024 chips, so
symbol 3 is the last symbol of a frame. Each job is started while BUSY is low
and begins at the next frame start F0. Its one decision, for symbol 3 of that
frame, transfers at a set offset from the clk edge that takes the second
sample of chip F0 + 1,024, the first chip of the job's second frame: -1 in the
first job, 0 in the second and so on to 4. Counted from the second frame, r is
about -900, so at every offset the decision belongs to the job's first frame,
at r = 123 or 124. It is held, its window starts at R_E, and the job must
report the model's list. Samples come every 18 cycles from 40 chips before the
second frame until the report, and every 4 cycles otherwise. The program and
samples are written by ``make_cases.py`` like those of the other cases.

The program marks the swept decisions, and the bench fails the case when one
of them does not transfer in the first cycle it is offered, since the sweep
would then miss its cycle. A copy of the case that offered a second marked
decision while the first one's window ran failed on that check::

    BENCH FAIL at 173243.4 ns, cycle 23948: symbol 3 transferred 10442 cycles after it was first offered

On the RTL of ``badc8da`` capture loaded the new frame counts at the edge two
cycles after the sample, and ``has_previous`` in ``srch_seq`` followed one
edge later. The decision transferred at that edge reached classification
stage 1 with the new counts and ``has_previous`` still low, and it was dropped
as before the job, with ``dec_ready`` low for 3 cycles. The run
``test=frame_boundary,frame_start_sweep`` fails there in the fourth job
(offset 2), and the later jobs of the case then miss their cycles. A
monitor of ``srch_seq`` in a copy of the bench showed
``frame_written`` rising at the edge of offset 2, and stage 1 taking
``has_previous`` low there on that RTL and high on the mended one::

    BENCH FAIL at 684217.0 ns, cycle 94583: held symbol 3 ran -4750 cycles from its start
    BENCH FAIL at 973591.5 ns, cycle 134585: report incomplete, 16 entries missing

Copies of the case with other offsets passed on that RTL at offsets -3 to 1
and 3 to 8, and one with offset 2 alone failed, so offset 2 is the only one
of these that shows the fault. On the RTL of ``16558df``, which takes a frame
start written while the job runs as the job's previous frame in the cycle it
is written, every job reports in full. The run passes on the base at 7.2338
and 6.5104 ns, on the deep-bank derivative and on the ECO revision
(``signoff run --only lock,design,bench`` of ``srch``, ``srch_fast`` and
``srch_deep``, and ``--only design,bench`` of ``srch_eco``). The case adds
166,940 cycles to its run. The bench built by the ``srch`` run above took
0.39 s for ``+test=frame_start_sweep`` alone and 0.25 s for
``+test=frame_boundary`` alone. The run of the table's seconds, with coverage
and mutants, passes both: 99.9% of lines and 98.4% of branches, 27 of 30
mutants over all modules and 20 of 20 in control logic, with the three
survivors listed under the derivative below. ``eco/wide.patch`` carries the
same change as before, and its hunk that adds run ``wide`` to the generator's
list of runs now follows ``frame_start_sweep``.

The case has limits. It sweeps one sample spacing (18 cycles) around the
frame start, and it does not cover the rule that a job waits four or more
cycles for its first frame. On a faulty RTL the job that misses its decision
leaves the later jobs off their cycles, so the offset that fails was found
with separate copies of the case, which are not committed. The check of the
first offered cycle holds only the marked decisions: a decision of another
case may still slip a cycle unseen. The mutants check's draw did not touch the
mended line, so its figures do not show what the case adds.

Mutants
-------

The mutants check of ``signoff run signoff/srch.toml --only
lock,design,bench,mutants`` needs every run to pass. Before the RTL freeze it
was run with the last step of ``test=ring_reset`` replaced by a job that
reports normally, on the RTL of commit ``3aea116``, which still had the fault
described under Release 1.0's fault, below:

============= ========== ======== =====
draw          caught     needed   result
============= ========== ======== =====
all modules   27 of 30   26       pass
control       20 of 20   14       pass
============= ========== ======== =====

These survivors of the earlier bench are now caught:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - mutant
     - caught by
     - check
   * - ``srch_pathlist``: ``entry_available`` stuck at 1 for ``fill_last``
     - ``test=short_list``
     - ``path_last`` is 0 while ``path_valid`` is low after the sixth entry.
   * - ``srch_pathlist``: next value of ``entry_valid[6]`` stuck at 1
     - ``test=short_list``
     - There is no seventh entry, and ``path_last`` comes with the sixth.
   * - ``srch_seq``: ``report_wait`` never reset
     - ``test=core_reset``
     - The job after a core reset before the report reports in full.
   * - ``srch_seq``: RUN compared as ABORTING for ``core_active``
     - ``test=ring_reset``
     - STATUS reads BUSY after a ring reset in mid-window, and a START then has
       no effect.
   * - ``srch_ring``: ``in_valid`` never reset
     - ``test=ring_reset``
     - No word comes out for a word that arrived in reset.

Three survivors remain. No sequence at the ports can show them:

* ``srch_pathlist``: ``cand_pair[0]`` stuck at 1 in ``|cand_pair``, and
  ``previous_pair_exists`` stuck at 1 in ``lower_pair``. Both change the list
  only for a candidate at delay 0 or 1 with a valid entry at delay 254 or 255.
  The first candidate of every scan is delay 0 and clears the list, so at delay
  0 the list is empty and at delay 1 it holds delay 0 at most. With W = 1 the
  odd delay 1 does not use ``lower_pair`` at all.
* ``srch_code``: ``pending`` never reset. The only difference is one extra write
  of code word 0 in the first cycle of a core reset that came while a word was
  waiting. After a core reset every job writes each code word that it reads,
  from its own first frame on, before it reads it, so the extra write is never
  read.

Release 2.0
-----------

Release 2.0 adds the fast grade, 153.60 MHz, and locks the bench as it stood
at release 1.2: ``tb/`` and the case data (``tests/cases/*.prog``, ``*.smp``
and ``make_cases.py``) equal the specification's locked copies, and
``signoff lock`` checks them. The locked bench is what shows that the fast
grade keeps the function cycle-exact at the ports. It takes the core clock's
period from sign-off (``+period_ns``), and the base passes it at 7.2338 ns and
at 6.5104 ns after every RTL change of the release (``make design-check`` runs
both in CI). The ECO revision is judged by its patched bench, whose hunks are
those of release 1.2, at both grades (``make eco-design-check``).

The case data spaces the samples in cycles, one chip every 36 cycles, so at
6.5104 ns it stands for a sample stream 11% faster than a 40-times clock
gives. The window and update overheads are counted in cycles and do not move.

The only RTL change of the release gives each lane its own copy of the code
pair register. The copies hold the same value, so no run sees a difference,
and a mutant of one copy changes that lane's sums, which every run compares.
Coverage and mutants do not depend on the period, since the bench counts
cycles. CI runs them on the standard grade, and each of the four sign-off
configurations runs them at its own period (``runs/``).

Open items are listed in one file, ``tb/pending``, since the bench is locked.
It is empty at the release, and every row that it held in between stood in
the README.

Release 1.1
-----------

The bench, its cases and the model were locked for release 1.1, and the one
RTL change, the lanes' holding-register gates, passes them unchanged on both
revisions. The change moves the sign-off's draw of mutants. In run 14 the base
catches 28 of 30 mutants, with the two survivors of the path list above, and
19 of 20 control mutants. The new control survivor inverts ``have_last`` in
``srch_seq`` (line 513), which marks that a decision of the job has been
seen. The lanes' gates are checked by assertions in ``srch_lane`` (``make
gate-assertions``), in the workload and random runs, and a gate that misses
the group's last step fails them.

Release 1.2
-----------

The control mutant that inverts ``have_last`` is caught by ``test=decisions``
from release 1.2 on. The mutant inverts the flop's output, and the flop holds
its own value while a job runs, so the flag that ``older`` reads toggles on
every cycle after an accepted decision. A repeated or older decision is then
dropped only when it reaches the last classification stage on every other
cycle. Every repeat of the earlier bench came on that parity: the repeats of
``test=random`` and the back-to-back repeat of ``test=decisions`` wait at the
port for the end of a window of fixed length, and the repeat at r = 420
happened to meet it as well. ``test=decisions`` now offers the held symbol 0
of its second frame at r = 420 and offers it again 5 cycles later. A dropped
decision frees the port after 4 cycles, so the two repeats are classified 5
cycles apart, on cycles of opposite parity. The mutant accepts one of them,
which starts a window, and the bench stops on::

    BENCH FAIL at 258228.5 ns, cycle 35696: dec_ready low 4 cycles after dropping symbol 0

The case adds two program words to the run and no sample cycles, so the run
count stays at 12 and the run takes 0.71 s in place of 0.63 s. The ECO
revision keeps ``test=decisions`` as it is, so it holds the case too, and
``eco/apply.sh`` applies the patch with no fuzz. The figures come from
``signoff run --only mutants,coverage`` of the base and ``--only mutants`` of
the ECO revision, before and after the case was added:

========== ============= ========== ========== ==============================
revision   draw          before     after      needed
========== ============= ========== ========== ==============================
base       all modules   28 of 30   28 of 30   26
base       control       19 of 20   20 of 20   14
ECO        all modules   28 of 30   28 of 30   26
ECO        control       19 of 20   20 of 20   14
========== ============= ========== ========== ==============================

The two survivors of the path list described above remain in both revisions.
Coverage of the base is unchanged at 99.91% of lines and 98.93% of branches.
The release's own sign-off runs give the figures of record (``runs/``).

The other sequence that could show the mutant, a job whose first decision is
older than the previous job's last, needs about 65,536 chips between the two
jobs before the 17-bit chip count wraps. No run aims at it, since the repeat
above shows the mutant.

Release 1.0's fault
-------------------

Before the RTL freeze, ``test=ring_reset`` failed in its last step. When a
ring reset or an abort reached the sequencer in the four cycles after
``scan_done``, the job was aborted but ``report_wait`` in ``srch_seq`` kept its
count. The next job then started its report as soon as its own scan began, and
reported part of the previous list. The bench showed it with the ring reset::

    BENCH FAIL at 1401569.4 ns, cycle 193747: path entry delay 231 bin 0 energy 403 last 0, expected 230 0 821 0

``report_wait`` is cleared when SCAN is cancelled since commit ``1dc8896``,
before the RTL freeze. ``test=ring_reset`` has passed on every RTL since, with
the other eleven runs, in the bench check of each whole sign-off run from run
9 on, and in release 1.2's runs (``runs/``). An abort written over the ring
can meet the same four cycles, but its timing follows the ring clock, so no
run aims at it.

Release 2.2: the deep-bank derivative
-------------------------------------

The deep-bank derivative (``doc/plan.rst``, Deep-bank derivative) runs the
locked bench and its runs on its own design description,
``design_deep.json``, with the define ``SRCH_DEEP``. Every run passes on the
RTL, and sign-off's gatesim passes every run on its synthesized and final
netlists (``srch_deep`` and ``srch_deep_fast``, run 37). The bench reads
``window_overhead_cycles`` 225 and ``update_overhead_cycles`` 230 (release
2.1: 223 and 228), under the limit of 300: the slices see the drain two
cycles late.

Read-latency model
~~~~~~~~~~~~~~~~~~

The 512x64 macro's read data comes 6.42 to 6.56 ns after its clock at the
slow corner, so the pin-edge registers load at the second edge after a read,
under a multicycle path of two cycles. The kit's model gives the data at the
read edge itself, and cells simulate with no delay, so a register that loads
one edge early would pass every run with it; and the flat netlists that
gate-level runs use keep no wrapper assertion. The derivative's
configurations therefore name a model of their own for the 512x64,
``model/RM_IHPSG13_1P_512x64_c2_bm_bist.v`` (``signoff/srch_store_512x64.toml``),
kept outside the locked folders. It

* drives random data on ``A_DOUT`` from the read edge until the falling edge
  before the second edge after the read, and the word read from then on;
* stops the run with an error on an access at the edge after an access;
* writes under the bit mask, and stops on a BIST port that is not idle.

Sign-off uses it in the bench, coverage, mutants and gatesim checks, and the
project's own simulations (``tools/design_models.sh``) use it wherever the
design description names the 512x64. Its random words toggle the macro's
output pins while a read settles, which sign-off's power counts as the
macro's switching power (9.6 uW for each bank at 138.24 MHz).

Two spoiled cases, planted by sign-off's faults check in every deep
configuration, show it failing:

================================== ============================================ ==============================
case                               spoils                                       result
================================== ============================================ ==============================
``tests/cases/deep_early_load``    the first bin's pin register loads at the    every run fails with wrong
``.patch``                         first edge after its read, one edge early    path energies (BENCH FAIL)
``tests/cases/deep_back_to_back``  the second bin's write goes one cycle        every run stops on the
``.patch``                         early, right after the first bin's           model's error: access at the
                                                                                edge after an access
================================== ============================================ ==============================

Slot table
~~~~~~~~~~

``make slot-table`` (``tools/slot_table.sh``) runs the bench's workload and
random runs with ``tests/cases/deep_slot_monitor.sv`` beside the RTL. The
monitor plans each event of the slot table of ``doc/plan.rst`` from every
drain step 0: both reads and both writes of each bank with their addresses,
each pin-edge register's load and the slices' first and fourth fields. It
holds every access and every load to its planned edge, sees a load both by
the register's enable and by its value changing, and reports a planned event
that did not come. The workload run checked 73,728 events of 4,096 delays and
the random run 40,960 of 3,072. ``make slot-table-bad`` runs it with
``deep_early_load.patch``, and it fails on the first pin register's load at
an unplanned edge.

Coverage and mutants on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/srch_deep.toml --only coverage,mutants`` on the
derivative's RTL passes both checks: coverage reaches 99.9% of lines (1,174 of
1,175) and 98.8% of branches (397 of 402), and the benches catch 27 of 30
mutants drawn over all modules (bar 26) and 20 of 20 in control logic (bar
14). The uncovered line, ``rtl/srch_rotator.sv`` line 242, is the saturating
arm of the coherent sum, which no bench run drives past 16 bits. The three
survivors, and what would show each:

* ``srch_clock_gate``: the lanes' hold gate's ``test_enable`` inverted at the
  window gate's ``SCE`` pin. In functional mode the window's gate then stays
  open whenever the window is idle. That changes no output in any cycle, so
  no port sequence shows it; only the window's clock power in idle periods
  does, which no bench run measures.
* ``srch_pathlist``: ``cand_pair[0]`` stuck at 1 in ``|cand_pair``, and
  ``previous_pair_exists`` stuck at 1 in ``lower_pair``: release 1.2's two
  path-list survivors (Release 1.0's fault, above). They change the list only
  for a candidate at delay 0 or 1 with a valid entry at delay 254 or 255,
  which no job can present, since the first candidate of every scan is delay
  0 and clears the list.

The derivative's RTL adds no survivor of its own: the mutants drawn in
``srch_coherent_pair`` and ``srch_drain_delay`` are caught, since a bank's
wrong slot, address, select or hold field changes the path energies of every
run, and the model stops a run on a slot that follows an access.

Release 2.3
-----------

Release 2.3 mends the wrap of the chip count, the abort of a window that waits
for samples, the ring reset under a running job, and the cancel that meets a
window start (``runs/r39-rtl-mends.rst``). The bench gains the cases
``count_wrap`` and ``stalled_abort`` and plays a list of cases in one run,
while the twelve locked cases stay as they were. The sign-off of every
configuration passes coverage and mutants on the mended RTL: 99.9% of lines
and 98.4% of branches (98.5% on the derivative), 27 of 30 mutants over all
modules and 20 of 20 in control logic, with the three survivors of release
2.2 listed above under the derivative. The one new uncovered branch is the
``else`` of ``if (take)`` in the sequencer's configuration copies, whose
clock gate opens only when ``take`` is high, so the branch is there for a
reader of the RTL and never runs.
