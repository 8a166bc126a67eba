Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it, before the RTL was written. A second review of the
plan added cases R2-1 to R2-4. Each finding below gives the failing case, its
severity, the fix now in the specification and the bench run or flow run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``dec_ready`` also waited for the next symbol's samples, so with decisions
       back to back both acceptance and its rise came every 9,216 cycles, against
       4,396 at 16 lanes.
     - high
     - ``dec_ready`` is low only from acceptance to the symbol's last update.
       ``window_cycles`` and ``update_latency_cycles`` are measured at the ports.
     - ``test=workload`` (FIGURE lines against the goals)
   * - DR-2
     - With the window held until all 383 chips were in, a decision at chip
       256s + B + 288 had its last update about 7,600 cycles after arrival.
     - high
     - The window starts at the earliest safe start R_E (272 at 16 lanes), every
       read checks that its chip is captured, and early decisions are held.
     - ``test=decisions`` (decisions at R_E, earlier, and at the latest start)
   * - DR-3
     - With the chip count restarted by ``smp_frame``, the next frame's code
       overwrote the code of the last symbols of a frame, and a late decision at
       a large window base despread with the wrong code.
     - high
     - Both buffers are addressed by the free-running chip count. ``smp_frame``
       only records the frame start.
     - ``test=frame_boundary`` (window base 1,023, last symbols of a frame whose
       length is not a multiple of 2,048 chips)
   * - DR-4
     - After a core reset alone the ring's start toggle stayed set and the core
       started an unrequested job. A ring reset alone looked like a second start,
       and a configuration write right after a start still saw busy low.
     - high
     - Level request and acknowledge handshakes, both ends cleared on either
       reset, the core's reset flag held until the ring node acknowledges it, a
       ring reset aborts the job, and BUSY is set on the START write itself.
     - ``test=core_reset``, ``test=ring_reset``, ``test=ring_registers``
   * - DR-5
     - A new code number took effect only at the next frame, so a job started
       mid-frame despread its first symbols with the previous user's code.
     - high
     - A job begins at the first frame start after its request, where the code
       generator loads the job's code number, and earlier decisions are dropped.
     - ``test=code_change``
   * - DR-6
     - Reloading the window between groups and a long last part-group broke the
       window time for most lane counts.
     - medium
     - The next group's first words are prefilled from the idle banks, the lane
       count is even, and lanes past delay 255 are masked.
     - ``test=workload`` at the built lane count, and the model's self-test at
       12 and 18 lanes (``python3 model/srch_model.py --selftest``)
   * - DR-7
     - Coherent and energy fields overflowed within 16 symbols of a clean path.
     - medium
     - 16-bit lane sums, partial sums scaled by 2^-10 after the phasor (2^-4 of
       the sum) with rounding and saturation, energies dropping 8 bits, and a
       saturating energy bank.
     - ``test=saturation`` (full-scale samples, 16-symbol intervals, several
       intervals, bit-exact against the model)
   * - DR-8
     - With both sides registered, an entry was taken twice with ``path_ready``
       held high, and a decision was accepted in the cycle after another.
     - medium
     - Outputs come from flops, with one gate between ready or valid and the flop
       that it controls.
     - ``test=random`` (``path_ready`` held high, toggled every cycle and held
       low mid-report), ``test=decisions`` (decisions back to back)
   * - DR-9
     - A core sized from the first synthesis rose to 56 or 57% once scan and the
       macros' hold buffers were added.
     - medium
     - The outline is sized from a netlist with scan flops in place plus about
       four points for hold buffers and the clock tree.
     - the floorplan check on the placed layout; the routed layout in the first
       full pass
   * - DR-10
     - A ring node with both ports registered cannot replace the word after a
       read header in one cycle.
     - low
     - Two ring cycles per node, input and output registered.
     - ``test=ring_registers`` (reads and writes through a chain of bench nodes)
   * - R2-1
     - A core reset that ends between the two samples of a chip pairs every later
       sample one half-chip off, and every reported delay is one too large.
     - high
     - ``smp_frame`` starts a new word and discards an unpaired first half, so
       each job, which starts at a frame, is paired correctly.
     - ``test=core_reset``
   * - R2-2
     - A core reset of 15 ns fits between two ring clock edges, so the ring node
       never saw it and stayed busy. A 50 ns reset with a start pending let the
       core run a cancelled job.
     - high
     - The core holds a reset flag after reset until the ring node has seen it
       and acknowledged it, and takes no start until then.
     - ``test=short_reset``
   * - R2-3
     - A job whose decisions stopped could end only by a reset.
     - medium
     - An ABORT command, accepted while BUSY, crosses by a level handshake and
       returns the job as done with the ABORTED status.
     - ``test=abort``
   * - R2-4
     - A ring reset during the path report withdrew ``path_valid`` before
       ``path_last``, and the next job's list followed the broken one.
     - medium
     - A report in progress finishes through ``path_last``, and the ring node
       stays busy, refusing a new start, until the core is idle.
     - ``test=ring_reset``

Release 1.2
-----------

Release 1.2 adds spare cells to the base and takes the OPTIONS.WIDE change as a
metal-only ECO (``doc/plan.rst``, Spare cells; ``doc/eco.rst``). The plan of
that change was reviewed in the same way, from the requirements, the plan and
release 1.1's layout records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The tie stage removes every buffer and inverter behind a tie and gives
       each pin of a cell other than an SRAM its own tie. A grid group's 24
       tied inputs would take 24 ties, its spare buffers and inverters would
       go, and the floorplan check fails a tie that serves several cells.
     - high
     - The spare stage shares one tie among up to 8 spare inputs within a
       group, the tie stage leaves those ties whole, and the floorplan check
       has a branch for spare ties.
     - ``make check-floorplan`` (ties, spares) and ``make check-floorplan-bad``
       (a spare taken away, a spare output wired, a spare tie moved 300 um)
   * - R3-2
     - ``[frozen] layers`` with the signal layers fails every metal-only change,
       since the router moves neighbouring wires too. Without any layer, a
       change of the grid goes unseen.
     - medium
     - ``base_layers`` keeps every cell, fill and decap, and ``layers`` names
       the grid's TopVia1 and TopMetal1 alone.
     - sign-off's frozen check of the ECO revision (runs 15 and 16)
   * - R3-3
     - A spare flop with a tied clock fails the flow's unclocked-end check,
       is never stitched, and changes the frozen tree once connected. Run 14's
       leaf for WIDE was full, so a flop joined later may find no leaf.
     - high
     - Spare flops take a neighbouring register's clock and reset nets before
       the tree is built and join the chains, with D tied low. The WIDE flop is
       the spare ``u_ring.wide_spare`` on the configuration clock.
     - ``make check-floorplan`` (spares); the ECO's frozen clock tree and
       ``eco_cells_changed`` of 0 (run 16); ``make scan-shift``
   * - R3-4
     - One spare cluster cannot serve the list loop: one XOR driving across
       the list cost 0.62 ns (run 8, layout K). With a group at each entry but
       the nearest free spare taken, entry 15 took entry 9's cells 184 um away
       and the change cost 0.229 ns.
     - medium
     - A group beside each entry's neighbour-term driver, found by the ECO's
       net search on the placed netlist, and the ECO takes an entry's cells
       from its own group first.
     - run 15 (trial) and run 16 (setup of the ECO revision)
   * - R3-5
     - A 13th bench run for the ``have_last`` mutant breaks sign-off's limit of
       12 runs.
     - low
     - The case is two program words more in ``test=decisions``.
     - sign-off's bench and mutants checks (control mutants 20 of 20)
   * - R3-6
     - ``eco/wide.patch`` edits the case generator, so a bench edit moves its
       hunks, and ``eco/apply.sh`` applies with no fuzz and stops.
     - low
     - The patch's bench hunks follow each bench edit, and the patch is applied
       after every one.
     - ``make eco-design-check`` in CI, which applies the patch

Release 2.0
-----------

Release 2.0 adds the fast grade, 153.60 MHz on the same layout (``doc/plan.rst``,
Fast grade). Its plan was reviewed in the same way, from the requirements, the
plan and release 1.2's layout timed at the new period (run 17).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - At 6.5104 ns the setup slack that covered the north-west quarter's
       droop in release 1.2 is gone: the lanes' and sample banks' paths close
       to about zero, while the window and lanes draw 55% of the power at 69
       to 80% local utilization with decap for 269 pF against a need of
       about 720 pF.
     - high
     - The droop estimate is a script that runs on every routed layout at the
       grade's period. Placement at density 0.40 and decap in every free gap
       less a reserve of 0.05 give each unit rows for its decap. A region
       still over the budget gets extra setup uncertainty on its registers in
       the constraints, from the slow library's delay per mV.
     - ``make droop-estimate GRADE=fast`` (runs 19 to 22) and
       ``make droop-estimate-bad``; ``make delay-per-mv``
   * - R4-2
     - ``eco/wide.patch`` edits the literal ``set_max_delay 7.2338`` of the
       crossings. Once the period is a variable, the hunk no longer applies
       with no fuzz, and ``make eco``, ``make signoff`` and CI's ECO checks
       stop.
     - high
     - The patch's constraint hunk is rebased onto ``$crossing_bound`` in the
       commit that brings the variable.
     - ``make eco-design-check`` in CI at both grades, which applies the patch
   * - R4-3
     - The ECO revision's design description gives ``clk`` at 7.2338 ns, so a
       fast-grade sign-off of it would run its bench and power at the
       standard clock.
     - medium
     - ``eco/apply.sh`` writes ``design_fast.json`` beside ``design.json``,
       with the same run swap and ``clk`` at 6.5104 ns.
     - ``srch_fast-eco``'s bench and power in sign-off; CI's
       ``eco-design-check``
   * - R4-4
     - With ``tb/`` locked, open items kept in ``signoff/pending`` as well
       make sign-off stop on two lists.
     - low
     - One list, ``tb/pending``, and every row stands in the README.
     - ``signoff lock`` and every sign-off run
   * - R4-5
     - On release 1.2's core the 53% +/- 0.5 band leaves about 6,000 um2 for
       the fast grade's repair, and the first clock-built layout at 6.5104 ns
       held 53.4% before routing added its cells.
     - high
     - The core grows to the largest outline under the die limit, 2097.60 by
       1304.10 um (die 2,793,791 um2), before the timing work.
     - ``make check-outline`` and sign-off's ``die_area_um2`` goal
   * - R4-6
     - Coverage and mutants are run on the standard grade alone. A fault that
       shows only at 6.5104 ns would pass CI.
     - low
     - Coverage and mutants do not depend on the period, since the bench
       counts cycles. CI runs the locked bench at both grades on the base and
       the ECO revision, and every sign-off run of the four configurations
       runs coverage and mutants at its own period.
     - ``make design-check`` and ``make eco-design-check`` in CI; the four
       sign-off runs
   * - R4-7
     - The candidate's spare group stands beside candidate bit 0's flop.
       At the spread density that flop can land in the other logic band, and
       the group's AND2 then drives the WIDE term 530 um to all 16 entries:
       the trial ECO of run 24 missed by 1.5 ns.
     - high
     - The group stands in the middle of the 16 entry groups, and its flop
       still takes candidate bit 0's clock.
     - the trial ECO of every base (runs 25 and 26) and ``srch_fast-eco``'s
       setup
   * - R4-8
     - The change's two gates in the list's loop cost 0.24 ns at 6.5104 ns,
       while the fast base left about +0.15 ns on the loop (run 25).
     - high
     - The flow's repair keeps 0.35 ns more at the entries, in the clock-tree
       and route stages only, so the base holds the room that the ECO needs.
     - ``srch_fast-eco``'s setup (run 26)
   * - R4-9
     - The layout tool's DEF can order a net's paths so that OpenROAD's reader
       takes the net as open although its metal is joined: run 27's
       ``spare_tie_net_88`` failed sign-off's parasitics check.
     - high
     - ``flow/def_joins.tcl`` finds such nets by extraction,
       ``flow/def_joins.py`` writes their wiring again in OpenROAD's order of
       the same shapes, and the check fails on any net left open.
     - the check's failure on run 27's DEF; sign-off's parasitics check on
       runs 28 and 29
   * - R4-10
     - The droop margins are setup uncertainty on the window's and rotators'
       registers, and the tree builder answers them with latency: sign-off's
       mean clock arrival at the slow corner rose from 2.40 ns (run 26) to
       2.79 ns (run 28) and 3.07 ns (run 29), and the own clock report reads
       3.251 ns of insertion at a rotator register against the 3.0 ns target.
     - high
     - Closed in run 31. The longest way did not run through the rotators:
       the lanes' holding gates and the window's prefill gate clocked
       registers 400 to 1,600 um apart, behind unit gates that stood in the
       spine gap, and the builder padded every other branch to that way (run
       30 rebuilt: at least 0.37 ns of single-load cells on every register's
       clock). ``flow/cts.tcl`` copies an inner gate for its second group of
       registers and leaves the unit gates at their loads (a692523); the
       margins stay. ``runs/r31-clock-gate-copies.rst``.
     - ``make clock-report`` (fails on run 29 and on run 30 at 3.216 ns,
       passes on run 31 at 2.876 ns)
   * - R4-11
     - ``make signoff`` passed the base's routed inputs, its typical SPEF
       among them, to the ECO revision's fast-grade idle power, gate
       activity and droop, so runs 26 to 30 read the ECO netlist with the
       base's parasitics there.
     - medium
     - Closed in 817506d: ``ROUTED_CHECK_INPUTS_OF`` gives each build folder
       its own inputs. Run 31's ECO figures come from the ECO's own SPEF.
     - ``make -k REVISION=eco GRADE=fast checks-grade delivered-timing`` on
       run 31 with the ECO's inputs (idle power 12.1%, droop window 54.2 mV,
       rotators 66.5 mV)
   * - R4-12
     - The unit clock gates leave the spine gap and the inner gates get
       copies: the copies are cells that the RTL does not name, the tree
       builder's latency moves by 0.2 to 0.5 ns between neighbouring copy
       distances, and the loop's margin for the ECO had to rise from 0.55 to
       0.70 ns on the new tree.
     - medium
     - Open as a watch item: equivalence proves the copies (sign-off's equiv
       and ``make REVISION=eco equivalence`` pass on run 31), and the clock
       report measures insertion on every routed layout; a change upstream
       of the tree is judged on that report, not on the builder's figure.
     - sign-off's equiv, ``make clock-report`` and the ECO's hand-off view
       (``runs/r31-clock-gate-copies.rst``)

Release 2.1: the column outline
-------------------------------

Release 2.1 adds the column outline, the same block in a 1:1.6 core for a
chip that stacks four searchers in one column (``doc/plan.rst``, Column
outline). Its plan was reviewed from the requirements, the plan and the
chip's column, before the first column layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - Stacked searchers meet at a seam with no channel. A ring pin whose
       partner stands at another x, on another layer or with another shape,
       or any other pin on the south or north edge, cannot be reached in the
       column. The ring clock and reset, which the base takes on its south
       edge, would be such pins.
     - high
     - Each ``ring_out`` bit and ``scan_out[8]`` is placed on the north edge
       at the x, layer and shape of the ``ring_in`` bit and ``scan_in[8]``
       that it feeds; ``ring_clk`` and ``ring_rst_n`` enter on the west edge
       with the other clocks. The floorplan check's ``abutment`` item tests
       both rules.
     - ``make OUTLINE=column check-floorplan`` and ``check-floorplan-bad``
       (the spoiled case moves ``ring_out_data[3]`` by one track and puts
       ``smp_valid`` on the north edge), in CI
   * - R5-2
     - The IR feed points stood in ``signoff/srch_common.toml``, which every
       configuration includes and none can override. On the column's core
       137 of the 364 points lie outside the core and its top 798 um has none.
     - high
     - One file of feed points per outline, included by that outline's
       configurations, written from the grid by ``scripts/feed_points.py``;
       for the base it gives release 2.0's 364 points in their order.
     - ``make check-feed-points`` and ``check-feed-points-bad`` in CI for
       both outlines; sign-off's grid, power and ir on the base's four
       configurations at a3fcd5a (20.98 and 23.29 mW, 0.074% and 0.083%, as
       run 31)
   * - R5-3
     - The droop margin is a figure of the layout, but the droop check read
       the one literal ``droop_excess_mv`` line of the constraints. A lookup
       there leaves the base's check uncovered (rotators 68.6 and 66.5 mV
       against 57.6 mV), and a second literal line would set the last value
       for both outlines.
     - high
     - One table, ``droop_excess_mv_by_outline``, holds each outline's row;
       the constraints take the row of the mode variable ``OUTLINE``, and
       ``scripts/checks.mk`` reads the same line for the outline that it
       builds. A missing row leaves no region covered, so the check fails.
     - ``make droop-estimate`` on both outlines at both grades; the base's
       rows pass as in release 2.0
   * - R5-4
     - Droop needs the tree, the decap of the route stage and a SPEF, so a
       floorplan judged at placement alone can leave a region over its
       margin until sign-off.
     - medium
     - Each column floorplan was taken through routing and judged by the
       droop estimate at the fast grade before the next was chosen; the
       column's rotator margin came from run 34's figure.
     - ``runs/r32-column-floorplan.rst``, runs 32 to 36
   * - R5-5
     - CI built the base alone, so a change to a shared script could break
       the column's floorplan, scan, equivalence or constraints unseen until
       a release run.
     - medium
     - CI also takes the column through detailed placement at 6.5104 ns,
       with its floorplan check and spoiled case, the equivalence of its
       placed netlist, its feed points and the early sign-off of its
       constraints in both grades, and checks the lock of its four
       configurations.
     - ``make ci`` (``.ci/run``)

Release 2.2: the deep-bank derivative
-------------------------------------

Release 2.2 adds the deep-bank derivative, whose coherent store is two
512x64 macros each shared by two bins (``doc/plan.rst``, Deep-bank
derivative). Its slot table, model and views were reviewed from the
requirements, the kit's views of the 512x64 and the RTL before the first
deep layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - A shared bank reads its second bin two edges after its first, and
       each pin-edge register loads two edges after its read. The first
       bin's pin register then reloads with the next delay's word at R + 10,
       one edge before the slices take the fourth field at R + 11, so the
       first bin would sum its fourth field onto the next delay's.
     - high
     - Each bank keeps the first bin's fourth field in a 16-bit hold
       register, loaded from the pin register at R + 4, and the first
       bin's slice takes that field from it. The slot table with this hold
       register is in ``doc/plan.rst`` (Deep coherent store).
     - every locked bench run on the RTL and both netlists (sign-off's bench
       and gatesim); ``make slot-table``, which holds the fourth field's
       edge and each pin register's loads to the table
   * - R6-2
     - The multicycle path from the macro to its pin registers is true only
       if no register loads at the first edge after a read. The kit's model
       gives the data at the read edge, cells simulate with no delay, and
       the flat netlists drop the wrapper's assertions, so a register that
       loads one edge early would pass every run.
     - high
     - The derivative's configurations name the read-latency model
       ``model/RM_IHPSG13_1P_512x64_c2_bm_bist.v``: random data until just
       before the second edge after a read, and an error on an access at the
       edge after an access. It is the exception's proof.
     - sign-off's faults check in all four deep configurations
       (``deep_early_load.patch`` and ``deep_back_to_back.patch`` fail the
       bench); ``make slot-table-bad``
   * - R6-3
     - The flow platform's Liberty copy of the 512x64 gives ``A_DOUT`` a
       ``max_capacitance`` of 6.4e-14 pF, as its copies of the 256-word
       macros do, so repair would buffer every read data pin and sign-off
       would read each as over its limit.
     - medium
     - The derivative's flow (``flow/config.mk``, ``SRAM64``) and its
       configurations (``signoff/srch_store_512x64.toml``) name the kit's own
       LEF and Liberty of the 512x64, whose limit is 0.064 pF.
     - sign-off's macros and electrical checks in the deep configurations
       (run 37 and on)
   * - R6-4
     - The first bin writes in the cycle its fourth field is summed, so that
       field reaches the macro's ``A_DIN`` from the saturating adder without a
       register: a path that synthesis and repair must close into a macro
       pin, and one that a register would move into the next write slot.
     - medium
     - The write data is the first bin's write register for fields 0 to 2
       and the adder's output for field 3; the second bin's write, two
       cycles later, takes its register. Timed like any path into the macro.
     - sign-off's slack at the slow corner in both grades (run 38)
   * - R6-5
     - The shared RTL and scripts change for the derivative
       (``rtl/srch.sv``, ``rtl/srch_rotator.sv``, ``flow/srch_func.sdc``,
       ``tools/synth.tcl``, ``flow/floorplan.tcl``, ``flow/checks.tcl``),
       which could move release 2.1's four layouts.
     - high
     - Every change for the derivative stands under the define
       ``SRCH_DEEP`` or ``OUTLINE`` deep, and the base's and the column's
       layouts of both revisions are rebuilt from the changed sources and
       compared with release 2.1's.
     - routed and placed DEFs and final netlists of all four byte-equal to
       release 2.1's (runs 37 and 38); the clean-clone ``make signoff``
   * - R6-6
     - CI built the base and the column alone, so a change to a shared
       script could break the derivative's floorplan, scan, equivalence or
       constraints unseen until a release run.
     - medium
     - CI also checks the lock of the derivative's four configurations, its
       design, bench, coverage and mutants, its slot table and spoiled case,
       its flow through detailed placement at 6.5104 ns with the floorplan
       check and its spoiled case, the equivalence of its placed netlist,
       its feed points and the early sign-off of its constraints at both
       grades.
     - ``make ci`` (``.ci/run``)
