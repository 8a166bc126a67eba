Run 1: first synthesis and the lane count
=========================================

The lane count is the sizing parameter, to be set from the first synthesis to
the even value from 12 to 24 that comes nearest 30,000 placed cells. The first
full synthesis and placement ran at 16 lanes, the planned count.

====================== ============ ============ ====================
lanes                  synthesized  placed       placed slack (slow)
====================== ============ ============ ====================
16                     36,006       41,397       +0.93 ns
12                     31,775       36,827       +0.84 ns
====================== ============ ============ ====================

Cell counts leave out the ten macros. The placed count is after scan
replacement, port buffers, timing repair and tie cells (1,678 of them, most on
the macros' tied-off test inputs), before the clock tree and hold repair. At
16 lanes a lane took about 940 cells against the 480 planned, since its 128
flip-flops (four sums and four holding registers of 16 bits) dominate, so
even 12 lanes lies above the planned 30,000. Twelve is the lane count nearest
it, and the design is built at 12 lanes from here on.

At 12 lanes a window takes 22 groups, 5,632 cycles, against the bound of
65,536 / 12 + 300 = 5,761. The last group has four live delays, so its drain is
short, and the window from acceptance to the rise of ``dec_ready`` came to
5,689 cycles in the first smoke run of the RTL, 72 cycles inside the bound.

The outline was sized again from the 12-lane netlist with scan flops in place:
1.282 mm2 synthesized with the macros, plus 14.5 um2 for each of 5,808 scan
flops, gives 1.367 mm2. A core of 2112.48 um by 1319.22 um (2.787 mm2, 1.60:1)
holds it at 49%, which leaves four points for the clock tree and hold buffers.
The placed design came to 50.4%.

Both placements ran with the flow of this commit's parent at 8 threads, with
placement density 0.8.
