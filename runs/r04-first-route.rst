Run 4: first routed layout
==========================

The first pass through the new stages (run A) went from synthesis to the
hand-off views with the flow of the uncommitted working tree of 2026-12-22 at
8 threads. Its RTL was the working tree before commit 1dc8896, which already
had the finer clock gates inside the units. Runs B and C repeated the layout
stages on the same netlist after the fixes below.

The layout itself came out clean at the first try. Global routing left no
overflow (at most 30 gcell edges over the adjusted capacity, all with free
tracks), detailed routing converged in six iterations to no violation, and
the antenna and wiring checks found nothing. Sign-off's slack and
electrical groups passed at 0.730 ns of setup and 0.040 ns of hold. Three
faults turned up in the views and in the reports.

Parasitics of the corners
-------------------------

The slow and fast SPEF were first extracted with the kit's maximum and minimum
rule sets, and the slow corner then read a setup slack of -3.355 ns with a TNS
of -1,342 ns. The total capacitance showed why:

======================================== ==============
rules                                    total C (pF)
======================================== ==============
flow's own (``rcx_patterns.rules``)      298
kit's minimum set                        660
kit's nominal set                        749
kit's maximum set                        835
======================================== ==============

The kit's sets differ from the flow's rules by a factor of 2.5, so they are no
corners of them. Only their spread (resistance 0.77 and 1.23, capacitance 0.88
and 1.12 of nominal) is used now, applied to the flow's rules. The layout tool
cannot scale an extraction to a corner, so OpenROAD's extractor writes the
three SPEF files with its ``adjust_rc``.

Names of the port diodes
------------------------

The clock report on the extracted layout stopped with
``FAIL parasitics: 57 driven nets without parasitics, such as
{port_diode_dec_symbol[0]/A}``. The diodes took their port's name, brackets
and all, and the SPEF escaped the brackets, so 57 bus ports lost their
annotation when the file was read. The diodes are now named without brackets
(``port_diode_dec_symbol0``).

Buffer trees of scan_en and the resets
--------------------------------------

Sign-off's electrical group passed, but its worst slew was on the new scan
enable tree, 2.348 ns against a limit of 2.507 ns at the slow corner, at
``scan_enable_buffer_820/A``. Timing repair had sized every buffer of that
untimed net down to ``sg13g2_buf_1`` and moved the root buffer 800 um away
from its pin. The trees are now held (dont_touch) once built, with
``sg13g2_buf_2`` at the leaves and a larger cell on each level up. Run B gave
the trees their cells by level and run C held them.

================================ ============ ============ ============
figure                           run A        run B        run C
================================ ============ ============ ============
setup WNS, slow (own, routed)    +0.700 ns    +0.805 ns    +0.771 ns
hold WNS, fast (own, routed)     +0.042 ns    +0.034 ns    +0.036 ns
setup / hold, sign-off           +0.730 /     +0.815 /     not run
                                 +0.040 ns    +0.036 ns
worst scan_en slew, slow         2.348 ns     2.297 ns     0.441 ns
worst reset slew, slow           not read     not read     0.636 ns
DRC / antennas                   0 / 0        0 / 0        0 / 0
standard cells (no fill)         39,274       not counted  38,984
area with macros                 1,437,623    1,437,309    1,437,115
                                 um2, 52%     um2, 52%     um2, 52%
================================ ============ ============ ============

The own figures come from the layout tool's extraction with the flow's rules.
Run C went through sign-off's placement, grid, macros, antenna and routing
checks, which all passed (utilisation 51.57%, 2,039,246 um of wire, no
router violation). Those checks were not repeated on later runs.
