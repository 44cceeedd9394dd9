walker-1: partition sizes against the outline of the top
========================================================

The first walker placement met setup (+46 ps at SS) with no congestion, but
its floorplan check failed on utilization:

.. code-block:: text

   FAIL  utilization 47.2% within 48 to 54%

Both partitions had been sized with one growth factor (1.45 times the
synthesised cell area, for scan, taps, repair, the clock tree and hold
buffers). Measured at placement, the slice grew by 1.24 and the walker by
1.20. The slice has 552 SRAM inputs that take hold buffers after the tree,
and the walker 150, so the walker now uses 1.32 and the slice keeps 1.45.

The same runs fixed the partitions' height. At 90.7 um, the height of the
first cut, the slice came out 184 um wide and the walker 114 um, which
makes the top about 565 x 226 um, or 2.5:1 against the required 2.2:1. The
top's width is the west strip, two slice columns with their 12 um channels
and the walker; its height two slice rows and the 40 um spine. With the
partitions' areas fixed by utilization, a common core height of 98 um
gives 2.2:1, and still leaves a 14 um strip of rows under the 84 um SRAMs.

==================  ===============  ===============  ===============  ===============
figure              slice-2          slice-3          walker-1         walker-2
==================  ===============  ===============  ===============  ===============
core (um)           190.9 x 90.7     178.2 x 98.0     114.2 x 90.7     98.6 x 98.0
utilization         49.6%            48.9%            47.2%            50.5%
setup WNS (SS)      -5.3 ps          +7.6 ps          +46.0 ps         +30.1 ps
==================  ===============  ===============  ===============  ===============

Slice-3 also carries a newer slice RTL, so its timing is not a result of the
shape alone.
