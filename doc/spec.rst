Zevio-SRCH path searcher: specification
=======================================

The searcher finds the strongest propagation paths of one uplink user for a
WCDMA base-station receiver. It captures the samples of two antennas into a
768-chip buffer. Once the rake's tentative decision for a DPCCH symbol arrives,
the searcher correlates that symbol over a window of 256 half-chip delays,
removes the modulation with the decision, rotates the result by four Doppler
phasors and adds it coherently over up to 16 symbols. Coherent sums become
energies, energies add over several coherent intervals, and at the end of a job
the path list picks the 16 strongest paths, one per neighbourhood, and reports
them to the finger manager.

The block is one hardened level, ``srch``, laid out flat in IHP SG13G2. This
document gives the function that the reference model (``model/srch_model.py``)
and the testbench check. The ports, the ring registers and every place where two
requests meet are in ``doc/interface.rst``. The floorplan, clocking and budgets
are in ``doc/plan.rst``.

Clocks and rates
----------------

``clk`` runs at 138.24 MHz, 36 times the chip rate of 3.84 Mchip/s, so one chip
lasts 36 cycles and a half-chip sample arrives every 18 cycles on average. A
DPCCH symbol has 256 chips (9,216 cycles) and a radio frame 150 symbols. The
fast grade runs ``clk`` at 153.60 MHz, 40 times the chip rate, with the same
function. The ring runs on ``ring_clk`` at 25 MHz, asynchronous to ``clk``.

Samples and the chip count
--------------------------

A sample carries one half-chip instant of both antennas: ``smp_ant0_i``,
``smp_ant0_q``, ``smp_ant1_i`` and ``smp_ant1_q``, each a 6-bit two's complement
value from -32 to 31. Capture pairs two consecutive samples into one chip word,
the first half (h = 0) and the second half (h = 1). Half-chip sample n of the
stream is chip c = n / 2, half h = n mod 2.

The chip count c is free-running from core reset. It counts words written to the
sample buffer and is never restarted. Chip c is stored in sample bank c mod 3 at
address (c mod 768) / 3, and its code chip in code-buffer word (c mod 2048) / 8,
bit pair c mod 8. The block holds c in 17 bits, so it keeps c mod 2^17 and
takes every difference of chip counts modulo 2^17.

``smp_frame`` marks the first half-chip sample of a radio frame. That sample
always starts a new word: an unpaired first half that is still waiting is
discarded, and the count does not advance for it. The chip that the frame sample
starts is recorded as the frame start F. The block keeps the start of the
current frame and of the one before it. A frame start counts for a decision
transferred two or more cycles after the second sample of the frame's first
chip, and a decision transferred earlier is related to the frame before. A job
that waits for its first frame processes decisions transferred four or more
cycles after that sample, and takes and drops any transferred before. A frame
may have any length that is a multiple of 256 chips (the system's is 38,400).
The testbench uses shorter frames to keep its runs short.

After a core reset capture is empty, and the first sample becomes a first half.
If the reset ended between the two samples of a chip, the pairing is one sample
off until the next ``smp_frame`` puts it right. No job uses samples from before
its first frame start, so no result depends on that pairing.

Samples may come at most once every 4 cycles. The bounds on decision arrival
below assume that while a window runs, capture is never more than 8 chips
ahead of the nominal rate of one sample every 18 cycles (20 at 153.60 MHz),
counted from the window's start. A larger lead lets capture overwrite chips that
the window has still to read, first in a window started near R_L. Samples that
come later than the nominal rate only lengthen the window.

Scrambling code
---------------

The searcher despreads with the uplink long scrambling code of TS 25.213
(section 4.3.2.2), numbered by the 24-bit code number n of the job. Two binary
m-sequences of degree 25 are used:

* x(i + 25) = x(i + 3) + x(i) mod 2, with x(0) to x(23) the bits n0 to n23 of n
  and x(24) = 1.
* y(i + 25) = y(i + 3) + y(i + 2) + y(i + 1) + y(i) mod 2, with y(0) to y(24)
  all 1.

The first code is z1(i) = x(i) + y(i). The second, shifted code is
z2(i) = x(i + 4) + x(i + 7) + x(i + 18) + y(i + 4) + y(i + 6) + y(i + 17), all
mod 2, which equals z1(i + 16,777,232). Chip i of the frame (i = 0 at the frame
start) has the complex code value C(i) = a + jb with

* a = 1 - 2 z1(i)
* b = 1 - 2 (z1(i) xor (i mod 2) xor z2(2 floor(i / 2)))

so C(i) = c1(i) (1 + j (-1)^i c2(2 floor(i/2))) as in TS 25.213. The code
generator loads n and restarts at i = 0 at every frame start of a job, and it
writes two bits (a, b) for every captured chip, so code chip i of the frame
that starts at F lies at chip count F + i. The generator may stop while no job
runs.

Job configuration
-----------------

A job is set up by ring registers (``doc/interface.rst``):

========================= ======= =================================================
field                     range   meaning
========================= ======= =================================================
code number n             24 bit  scrambling code of the user
window base B             0-1023  first chip of the window, from the frame timing
coherent length N_c       1-16    symbols added coherently, register holds N_c - 1
intervals N_i             1-64    coherent intervals added as energy, register holds N_i - 1
========================= ======= =================================================

A job begins at the first frame start after its start request. The core copies
the fields into registers of its own as it takes the start request, and the job
reads only that copy. The code generator loads n at the frame start, and the
job processes N_c x N_i symbols, then scans its energies and reports the path
list.

Correlation
-----------

Symbol s of a frame that starts at chip F covers frame chips 256s to 256s + 255.
Its first chip in the window is A = F + 256s + B. For delay d (0 to 255
half-chips) and antenna k (0 or 1) the lane sum is

  S_k(d) = D x sum over j = 0..255 of r_k(2(A + j) + d) x conj(C(256s + j))

where r_k(n) = I + jQ is half-chip sample n of antenna k, and D = +1 for
``dec_bit`` = 0 and -1 for ``dec_bit`` = 1. With C = a + jb this is

  Re = D sum (I a + Q b),   Im = D sum (Q a - I b).

Each term lies in -64 to 64, so both sums of 256 chips fit a 16-bit signed field
(-16,384 to 16,384) and never overflow. Delay d therefore covers the window from
chip A (d = 0) to A + 127.5 (d = 255), and the symbol uses chips A to A + 382.

Doppler rotation and coherent sums
----------------------------------

There are four Doppler bins b = 0 to 3, with a phase step of (2b - 3) pi / 32 per
symbol, about -703, -234, +234 and +703 Hz. For each processed symbol, m is its
distance in symbols from the first symbol of its coherent interval,
m = floor((A - A_first) / 256) mod 64, where A_first is the first chip of the
interval's first symbol. The phase index is p = (2b - 3) m mod 64, and the phasor
table gives

  c = round(64 cos(2 pi p / 64)),   s = round(64 sin(2 pi p / 64))

(round half away from zero, so c and s lie in -64 to 64). The partial sum of
antenna k in bin b is the lane sum multiplied by c - js and scaled by 2^-10 with
rounding:

  P_I = sat16((Re c + Im s + 512) >> 10)
  P_Q = sat16((Im c - Re s + 512) >> 10)

where >> is an arithmetic shift (floor) and sat16 clamps to -32,768 to 32,767.
The first symbol of an interval writes P into the coherent bank, and every later
one adds it: K = sat16(K + P), for each of the four fields (antenna 0 I and Q,
antenna 1 I and Q) of delay d in bin b. \|P\| stays below 1,449, so 16 symbols fit
the field, and the saturation only guards the format.

Energy
------

After the last symbol of an interval, each delay and bin gives the interval
energy

  e = (K0I^2 + K0Q^2 + K1I^2 + K1Q^2) >> 8

from its four final coherent fields, at most 2^24. The first interval writes
min(e, 2^24 - 1) into the energy bank, and every later one adds it with
saturation: E = min(E + e, 2^24 - 1).

Path list
---------

After the last interval, the candidates of delays 0 to 255 enter the path list
in increasing delay, one per cycle. The candidate of delay d is its strongest
bin, (d, b, E(d, b)), with the lower bin on a tie.

The list holds up to 16 entries in decreasing energy, and among equal energies
the earlier delay comes first. W is the suppression width in half-chips, 1 in
this revision. For each candidate (d, b, e):

1. If an entry within W half-chips of d (\|entry delay - d\| <= W) has an energy
   of e or more, the candidate is suppressed.
2. Otherwise every entry within W of d is removed, and the candidate is inserted
   after all entries of energy e or more.
3. If the list then holds 17 entries, the last is dropped. A candidate no
   stronger than the weakest entry of a full list is therefore dropped.

Entries of the list always lie more than W apart, so step 2 removes at most one
entry. The list is updated once per candidate, and the model's list after each
candidate is the one that the hardware holds after the same cycle. The list is
then reported strongest first, with ``path_last`` on its final entry. It can
hold fewer than 16 entries.

The wide option of the late change sets W = 2. Its register bit is reserved in
the base revision: it reads 0 and a write to it has no effect. In the ECO
revision (``doc/eco.rst``) OPTIONS.WIDE reads back what was written, and a job
runs with W = 2 when WIDE was set at its START.

Decisions
---------

``dec_symbol`` is the DPCCH symbol index s within its frame, and ``dec_bit`` the
tentative decision. At acceptance the block relates the decision to the captured
stream. With P the chip count of the next chip to be captured and F the start of
the current frame, r = P - (F + 256s + B) is the number of the symbol's window
chips that have been captured. If r < -256 the decision belongs to the previous
frame, and r is taken from that frame's start. This relates a decision to its
own frame if its r, counted from that frame, is at least -256, that frame is
longer than r + 256 chips and the next one longer than B + r - 256 chips.
Frames of 38,400 chips meet this for every r from -256 to 37,632. With shorter
frames a late decision can be related to the frame after its own, and the
block follows the rule as stated.

One window runs at a time, and a window for a decision starts when r reaches the
earliest safe start R_E. It must start before r passes the latest start R_L,
since capture then overwrites the window's first chips. Both follow from the lane
count L (``doc/plan.rst`` derives them):

==== ====== ====== ================================
L    R_E    R_L    window (ceil(256 / L) x 256)
==== ====== ====== ================================
12   256    736    5,632
14   257    760    4,864
16   272    760    4,096
18   284    760    3,840
20   293    760    3,328
22   300    760    3,072
24   307    760    2,816
==== ====== ====== ================================

Every read of the window also checks that its chip has been captured and waits
if it has not, so a start at R_E is safe however late the samples come.

While a job processes symbols, each accepted decision is taken in this order:

==================================== =====================================================
case                                 outcome
==================================== =====================================================
symbol before the job's first frame  dropped
late: r > R_L                        dropped, and counted in the status
repeated or older: A at or before    dropped
the last processed symbol's A
early: r < R_E                       held, and its window starts when r reaches R_E
otherwise                            its window starts at once
==================================== =====================================================

A dropped decision is not counted as one of the job's symbols, and a gap in the
symbol indices is allowed. With no job processing symbols (idle, waiting for the
first frame, scanning or reporting), decisions are accepted and dropped.

``dec_ready`` gives the state of the window. While a job processes symbols, it is
low from a decision's acceptance until that symbol's last update has been
written: the last coherent write, or for the last symbol of an interval the last
energy write. A dropped decision holds it low for 3 cycles. At no other time is
it low, except in core reset and the two cycles after it.

Window timing
-------------

The window runs in ceil(256 / L) groups of L delays. In group g, lane l handles
delay gL + l, and lanes past delay 255 are masked. Each group reads 256 chips,
one per cycle, so the lane sums of a group are ready 256 cycles after it starts.
At the end of a group each lane hands its four sums to the rotator and starts the
next group at once. The rotator drains them during the next group, so the window
time is ceil(256 / L) x 256 cycles plus a tail (the last group's drain and the
read-modify-write pipeline). The tail must keep the window time within
65,536 / L + 300 cycles. Throughput and the update bound are measured at the
ports as the bench's ``window_cycles`` and ``update_latency_cycles``. Both count
the cycles from a decision's transfer to the last cycle in which ``dec_ready``
is low, so ``dec_ready`` is high again in the cycle after the count. They cover
the workload's decisions whose window starts at once: ``window_cycles`` is the
mean of their counts, and ``update_latency_cycles`` the largest count among
those taken in the first cycle they were offered.

Jobs, aborts and resets
-----------------------

A start request from the ring begins a job at the next frame start. The job
processes N_c x N_i symbols, scans the 256 delays into the path list and reports
it. The ring node then sees the job done.

An abort request ends a job that has not begun reporting, with no report, and
the ring sees its end with the aborted status. The cancelled job's window reads
its remaining chips without waiting for capture and ends as usual, and the
lanes, drain, rotators and energy stage empty behind it, so an abort never
waits for samples. A job that still waits for its first frame ends at once, and
one that is scanning ends when the scan's pipeline has emptied. Even when a
window starts as the job is cancelled, the job ends within 5,700 ``clk``
cycles of the ABORT write, and BUSY falls within 1,050 ``ring_clk`` cycles of
it, at either grade. A job that has begun reporting always finishes its report through
``path_last``, since the report needs no configuration. An abort then has no
effect, and the job ends as done.

A core reset alone aborts any job, empties capture, holds ``dec_ready`` and
``path_valid`` low and restarts the chip count. The ring registers keep their
values, and the ring node sees the core reset however short it is: the core
holds a reset flag after reset until the ring node has acknowledged it. The node
then sets CORE_RESET and cancels any job or start that it has pending. It sets
ABORTED only when the reset cancels a job or a start, and DONE and LATE keep
their values. BUSY stays high and the core takes no start request until the
handshake is complete.

A ring reset alone returns the ring registers to their defaults and drops the
start request. The core takes that as an abort, so a job that has not begun
reporting ends as above, within 5,700 cycles of ``ring_rst_n`` falling, while a
report in progress finishes. The node stays busy, refusing a new start, until
the core is idle, and it sets neither DONE nor ABORTED for that job.

Either reset returns the ends of the handshakes on its own side to idle at
once, and the handshakes bring the other side's ends back (a core reset through
the reset handshake, a ring reset through the dropped start request), so
neither side sees a request or an answer that the other did not send. No port accepts a transfer while the logic behind it is in
reset.

Test modes
----------

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode
``test_mode`` is 1, which bypasses the reset synchronizers, and ``scan_en`` is 1,
which selects the scan path and opens every clock gate. There are nine scan
chains: chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``.
