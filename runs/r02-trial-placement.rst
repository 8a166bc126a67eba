Run 2: trial placement at 12 lanes
==================================

The full-size design at 12 lanes, with scan flops and the five unit clock
gates in, was placed on the designed floorplan at the specification's clock.
The flow is that of commit ``b23b185`` at 8 threads, placement density 0.8.

==================== ============ ======== ======== ============= =========== ========
stage                cells        WNS      TNS      hold          overflow    area
==================== ============ ======== ======== ============= =========== ========
detailed placement   36,827       +0.84 ns 0        not repaired  3 gcells    50.4%
==================== ============ ======== ======== ============= =========== ========

WNS is at the slow corner with ideal clocks, 5% derates and 0.22 ns of setup
uncertainty. Overflow is from a trial global route on the placed design, by
the adjusted capacity of the layers.

Worst paths
-----------

The worst paths are the SRAM reads into their pin-edge registers, for example
energy bank 0 into ``u_energy.energy_pin[0][26]``: 5.59 ns from the macro's
clock to its data at the slow corner, one buffer, and 0.35 ns of setup, for
+0.84 ns. The sample banks into ``u_window.bank*_pin`` follow at +0.93 ns. The
logic paths (the rotator's multiply, the path list's compare, the lanes' adders
behind the wide ``step_first`` fan-out) have a nanosecond or more in hand. No
RTL change was needed for the period.

The recovery path from the core reset synchronizer to the lanes' registers
runs through a chain of about 25 buffers that repair built one after another
(+1.75 ns). It meets, but the clock-tree stage rebuilds the reset as a
balanced tree.

Congestion
----------

Three gcell edges are over capacity by one or two tracks, all just above the
middle gap of the coherent-bank spine (x about 1,050 to 1,065 um, y about
806 to 814 um), where rotator 0's final fields cross rotator 1's multiplier and
address buses. The placement is clustered: the lanes fill the west half of the
upper band, each rotator slice sits beside its own bank, and much of the lower
band is empty.

Density
-------

On an earlier 16-lane RTL, densities of 0.5 to 0.9 were tried once each to see
whether spreading the clusters helped timing. It did not: 0.5 left WNS at
-0.74 ns and 71 gcell edges over capacity, 0.8 gave +0.93 ns with 7 to 16, and
0.9 put a buffer between the stages of a synchronizer. The flow keeps 0.8, and
the synchronizers' nets are marked don't-touch.
