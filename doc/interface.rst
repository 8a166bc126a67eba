Zevio-SRCH interface
====================

The searcher has three data interfaces on ``clk`` (samples, decisions and the
path report), the ring on ``ring_clk``, and clock, reset and test pins. Function
and numbers are in ``doc/spec.rst``. This page gives what can be seen at the
ports and in the ring registers, enough to verify from.

Ports
-----

========================== ===== ===== ========== ==================================================
port                       dir   width clock      meaning
========================== ===== ===== ========== ==================================================
``clk``                    in    1                core clock, 138.24 MHz
``rst_n``                  in    1                core reset, active low, asynchronous assertion
``ring_clk``               in    1                ring clock, 25 MHz
``ring_rst_n``             in    1                ring reset, active low, asynchronous assertion
``test_mode``              in    1                1 in shift mode: bypasses the reset synchronizers
``scan_en``                in    1                1 in shift mode: scan path, clock gates open
``scan_in``                in    9                scan chain inputs (chain 8 on ``ring_clk``)
``scan_out``               out   9                scan chain outputs, 0 until the chains are stitched
``smp_valid``              in    1     clk        a sample is present
``smp_frame``              in    1     clk        the sample is the first half-chip of a frame
``smp_ant0_i``             in    6     clk        antenna 0, in-phase, two's complement
``smp_ant0_q``             in    6     clk        antenna 0, quadrature
``smp_ant1_i``             in    6     clk        antenna 1, in-phase
``smp_ant1_q``             in    6     clk        antenna 1, quadrature
``dec_valid``              in    1     clk        a decision is offered
``dec_symbol``             in    8     clk        DPCCH symbol index within its frame
``dec_bit``                in    1     clk        tentative decision, 0 for +1 and 1 for -1
``dec_ready``              out   1     clk        a decision is taken in a cycle with both high
``path_valid``             out   1     clk        a path entry is offered
``path_delay``             out   8     clk        delay in half-chips from the window base
``path_bin``               out   2     clk        Doppler bin
``path_energy``            out   24    clk        accumulated energy
``path_last``              out   1     clk        final entry of the list
``path_ready``             in    1     clk        the entry is taken in a cycle with both high
``ring_in_valid``          in    1     ring_clk   ring word present
``ring_in_data``           in    16    ring_clk   ring word
``ring_out_valid``         out   1     ring_clk   ring word present
``ring_out_data``          out   16    ring_clk   ring word
========================== ===== ===== ========== ==================================================

Every output comes from a flip-flop. Data inputs are registered at the boundary.
The sample and decision data are sampled in the cycle in which their valid is
high, and ignored otherwise.

Samples
-------

A sample is taken in each cycle with ``smp_valid`` high. There is no back
pressure, and samples may come at most once every 4 cycles. ``smp_frame`` is read
only with ``smp_valid``.

Decisions
---------

A decision is transferred in a cycle with ``dec_valid`` and ``dec_ready`` both
high. ``dec_symbol`` and ``dec_bit`` must hold while ``dec_valid`` waits. The
transfer is never lost or taken twice: after a transfer ``dec_ready`` is low in
the next cycle whenever a job processes symbols, and stays high when none does.

``dec_ready`` is:

* low in core reset and in the first two cycles after it, while the reset
  synchronizer releases;
* high with no job processing symbols (idle, waiting for the job's first frame,
  scanning, reporting): each decision is taken and dropped;
* during a job, low from a decision's acceptance until that symbol's last update
  is written, and low for exactly 3 cycles after a decision that is dropped.

A decision that arrives while a window runs waits at the port. A decision for a
symbol whose window cannot start yet is accepted and held, with ``dec_ready``
low, and its window starts at the earliest safe start.

Path report
-----------

When a job's scan has ended, the list is offered entry by entry, strongest first.
An entry is transferred in a cycle with ``path_valid`` and ``path_ready`` both
high, and the next entry follows in the next cycle. ``path_ready`` may be held
high, toggle or stay low for any time: no entry is lost or repeated.
``path_last`` is high with the final entry. ``path_delay``, ``path_bin``,
``path_energy`` and ``path_last`` are 0 while ``path_valid`` is low.

Ring
----

The ring is a chain of word registers through the four searchers and the
controller. Every word passes from ``ring_in`` to ``ring_out`` with exactly two
``ring_clk`` cycles of latency, through an input and an output register, and a
cycle with ``ring_in_valid`` low passes as a cycle with ``ring_out_valid`` low.

A frame is two words on consecutive valid cycles: a header and a data word.

======== ====== ======================================================
bits     field  meaning
======== ====== ======================================================
15       H      1 for a header
14       WR     1 for a write, 0 for a read
13:12    HOP    node count: 0 addresses this node
11:4     --     0
3:0      REG    register address
======== ====== ======================================================

Every node decrements HOP by one, modulo 4, in each header that it passes on, so
the node at position k after the controller is addressed by HOP = k. The
addressed node executes a write with the data word, and on a read replaces the
data word with the register's value. A word whose H bit is 0 where a header is
expected, and a header whose next cycle has ``ring_in_valid`` low, pass on
unchanged and have no effect. A header that follows another header directly is
the first one's data word. While the ring is in reset, ``ring_out_valid`` is low
and ring words are not taken. The node takes words from the third ``ring_clk``
edge after ``ring_rst_n`` rises, or the fourth if the rise comes too close to the
first edge to be seen there, and the controller sends none before.

Ring registers
--------------

All registers are 16 bits. Unused bits read 0, and writes to unused bits or
addresses have no effect. Reading an unused address returns 0.

======= =============== ===== ======== ====================================================
address name            type  reset    fields
======= =============== ===== ======== ====================================================
0x0     CONTROL         W     --       bit 0 START, bit 1 ABORT; reads 0
0x1     STATUS          R     0        bit 0 BUSY, bit 1 DONE, bit 2 ABORTED,
                                       bit 3 CORE_RESET, bit 4 LATE
0x2     CODE_LO         RW    0        code number bits 15:0
0x3     CODE_HI         RW    0        bits 7:0: code number bits 23:16
0x4     WINDOW_BASE     RW    0        bits 9:0: window base B in chips
0x5     COHERENT        RW    0        bits 3:0: coherent length N_c - 1
0x6     INTERVALS       RW    0        bits 5:0: intervals N_i - 1
0x7     OPTIONS         RW    0        bit 0 WIDE: reserved in the base revision (reads 0,
                                       writes ignored), W = 2 in the ECO revision
======= =============== ===== ======== ====================================================

Writing START while BUSY is low sets BUSY in the same ring cycle and sends the
start request to the core. It also clears DONE, ABORTED, CORE_RESET and LATE.
Writing ABORT while the node has a job pending, from its START until its end
comes back, sends the abort request. A write of both bits together has no
effect. While BUSY is high, writes to CODE_LO to OPTIONS and START are refused:
they have no effect, and a read returns the old value.

BUSY stays high from the START write until the job's end has come back from the
core and the core is idle again. The job's end sets DONE for a job that reported
its list, or ABORTED for one that was aborted. LATE is set with the job's end,
for a job that dropped a decision as late.

BUSY is also high during a core reset and the reset handshake that follows it,
and a START is refused meanwhile. BUSY rises by the third ``ring_clk`` edge
after ``rst_n`` falls, and the handshake ends by the seventh edge after
``rst_n`` rises, or by the ninth after the later of the two resets ends at
power-up. These counts hold with ``clk`` at 138.24 MHz or faster. The handshake
sets CORE_RESET, so after power-up STATUS reads 0x0008 once it has ended (0x0001
or 0x0009 before).

Crossings
---------

The start and abort requests, the job's end and the core's reset flag cross
between the domains as levels through two-flop synchronizers, each as a
four-phase handshake. The configuration fields cross as static signals. The node
refuses configuration writes from the START write until the core is idle again,
and the core copies the fields at the ``clk`` edge that takes the start request,
so they are static when it copies them. A ring reset can clear them at any time,
but it also drops the request, which cancels the job.

Where requests meet
-------------------

================================================ ====================================================
requests                                         outcome
================================================ ====================================================
capture write and window read on one sample bank the window read goes first, the capture word waits
                                                 at most two cycles, and no sample is lost
code write and window read on the code buffer    the window read goes first, the code word waits
configuration write while BUSY                   refused, the register keeps its value
START while BUSY                                 refused
START during a core reset or its handshake       refused, and a START that the node took
                                                 before BUSY rose is cancelled with ABORTED
ABORT while idle                                 no effect
ABORT after the report has begun                 no effect, the job ends as DONE
decision while a window runs                     waits at the port (``dec_ready`` low)
decision while no job processes symbols          accepted and dropped
``path_ready`` low                               the entry waits, the list and the scan are held
core reset during a decision transfer            ``dec_ready`` falls with the reset, so nothing is
                                                 taken in reset
core reset during a report                       ``path_valid`` falls at once, the list is lost
                                                 and the job is aborted
core reset during a job                          job aborted, ring sees CORE_RESET and ABORTED
ring reset during a job before its report        job aborted, registers to defaults
ring reset during a report                       report finishes, BUSY high until the core is idle
ring reset during a ring frame                   the frame is lost, words in flight are dropped
ring reset during the core's reset handshake     CORE_RESET is free afterwards (0 or 1)
smp_frame with an unpaired first half waiting    the waiting half is discarded
================================================ ====================================================

A chip counts for a decision transferred two or more cycles after the chip's
second sample, and not for one transferred in the same or the next cycle.
