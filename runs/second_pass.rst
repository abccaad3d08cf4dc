Second pass of both levels
==========================

This pass applied the fixes that the first whole sign-off of the slice called
for, took the slice to GDS again and took the top through routing. Every run
used ``OR_SEED=17``, ``NUM_CORES=8`` for the slice and 6 for the top trials.
The RTL was not changed.

Slice placement
---------------

The core grew to 1,188.96 by 1,784.16 um (implementation manual, Slice
outline), and the flow gained repair margins: 0.3 ns of setup and 0.15 ns of
hold in the tree's and global routing's repairs, and 20 % of slew and load in
``repair_design``. The scan inputs and outputs got a buffer at their pins.

.. list-table:: Slice placement (``make slice-place``)
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Global route overflow
     - Utilisation
   * - 4
     - new outline and margins, chains cut into columns
     - +0.003
     - 0.010 / 0.007
     - 53 (Metal2)
     - 48.1 %
   * - 5
     - chains cut into rows
     - -0.069
     - 0.010 / 0.007
     - 71 (Metal2 16, Metal3 1, Metal4 54)
     - 48.1 %
   * - 6
     - scan pins at the west end, chains ending at the west
     - -0.011
     - 0.002 / 0.004
     - 0 (Metal2 48 %)
     - 48.1 %

Run 4 overflowed in Metal2 columns that lie over the trace macro, where the
vertical layers have no capacity::

    violation type: Vertical congestion
        srcs: net:u_detector/power\[0\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (410.4000, 230.4000) - (417.6000, 237.6000) on Layer -

Each chain had been a column of the slice, so the three columns east of the
routing strip each had one link from the south band across the middle macro
pair, and each chain ended at the top of the filter band, about 1,600 um from
its output port at the south edge. In run 5 the chains were cut into rows, and
the overflow moved to the output links of chains 1 and 3, which still ran
straight over the macros to the scan pins at the east end of the south edge::

    == net6254
      output_scan_out_3 sg13g2_buf_2 A  1102.56    3.78
      wire6257          sg13g2_buf_8 X  1100.16  967.68

For run 6 the scan and test pins moved to the west end of the south edge,
below the routing strip, and each chain snakes through an even number of bands
so that it starts and ends at the west side of its rows. Its port links then
run up the strip. Global routing had no overflow.

The detector's squarer registers (``power``, ``square_i``) were placed north
of the middle pair, at y of about 510 um, beside the filter's outputs, while
their adder lies in the south band, so the 36 power bits cross the macro pair.
They route round it through the strip, and the run left them there.
