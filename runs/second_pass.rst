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

Slice clock tree and routing
----------------------------

``make slice-cts slice-grt slice-route slice-final slice-views`` took run 6 to
GDS and views. After the tree, repair with the new margins reached +0.311 ns
of setup and inserted 28 hold buffers. It could not reach the 0.15 ns hold
margin everywhere (RSZ-0064). Global routing had no overflow (20.6 % used)
and its repair left setup at +0.165 ns and hold at +0.012 ns. Detailed routing
reached 0 markers in its fifth pass (8,785, 2,390, 1,691, 30, 0), and four
rounds of antenna repair followed (13, 2, 1 and 1 violations), each rerouting
to 0 markers. The post-tree script found no inferred clock gate whose loads
spread over 100 um without a tree of their own, so it added no buffer.

.. list-table:: Routed slice, flow's own extraction (``route_summary.txt``)
   :header-rows: 1

   * - Figure
     - First pass (run 2)
     - This pass (run 3)
   * - Setup WNS, slow
     - +0.072 ns
     - +0.410 ns
   * - Hold WNS, slow / fast
     - -0.007 / -0.054 ns
     - +0.087 / -0.039 ns
   * - Register clock latency, slow (min / mean / max)
     - 1.990 / 2.208 / 2.438 ns
     - 1.947 / 2.140 / 2.638 ns
   * - Cell area
     - 788,912 um2
     - 820,894 um2
   * - Utilisation
     - 56.6 % of 1.948 mm2
     - 53.5 % of 2.121 mm2
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0

The one hold miss is a scan link, from ``u_trace_ram/rdata[25]`` to the scan
input of ``u_detector/acc_sum[4]``, which repair left at RSZ-0064. The cells
grew by 16 % from placement (706,520 um2) to routing, against 12 % in the
first pass, because of the larger margins. The outline's 53 % is missed by
0.5 points.

Top strip fences
----------------

The top was placed, given its tree and routed against the abstract of slice
run 6 (``make slice-abstract``, then the top with ``SLICE_VIEWS`` set to the
slice's results), to judge the strip before the slice was routed. Its slice
pins and outline are those of the routed slice.

With the east fence moved to start under slice 3 (x of 3,680 um), placement's
congestion estimate, which uses the slice's layer adjustments, overflowed by
72 (Metal5 48, Metal3 17) at x of 3,600 to 3,800 um, and the top's own global
routing, with its lower adjustments, had none. Detailed routing went from
9,325 markers to 565, 349, 311 and 245 in its fifth pass, all in one patch::

    189 markers at x 3,600 to 3,700 um, y 150 to 200 um, Metal2
     66 Metal5, 41 Metal4, 11 Metal3
    most frequent nets: trc_data (65), u_global_regs/_0169_ (38),
    cfg_rdata (36), u_collector/_0298_ (32)

The patch had followed the fence's west corner. Every slice's trace and read
data ran east along the strip and turned into the collector and the global
registers at that corner, beside slice 3's scan and sample pins. The run was
stopped. The east fence now starts under slice 2 (x of 2,547 um) and reaches
the east end, so slices 2 and 3 bring their buses down into it where their
pins are, and only slices 0 and 1 turn in at its west end. The placer counts
about 160,000 um2 of fixed area in every fence (GPL-0017), which a fence of
under about 180,000 um2 cannot take (GPL-0301 at 178 %), so all three fences
now take the strip's full height and keep 90 um clear of the slices' scan
pins instead.

With these fences the congestion estimate had no overflow (Metal3 47 %,
Metal5 42 %), global routing had none, and detailed routing reached 0 markers
in its fifth pass (9,325, 1,361, 924, 2, 0). Its two rounds of antenna repair
were running when the trial was stopped, because the routed slice's views
were ready.

Closure ECO on the routed slice, stopped
----------------------------------------

An ECO script was tried on a copy of ``6_1_fill.odb``, outside ``build/``. It
extracted the slice with the kit's RC rules and found 7 hold endpoints under
0.06 ns at the fast corner and 6 signal drivers over 90 % of their slew or
load limit at the slow corner. It put a delay cell in front of each hold
endpoint, took five drivers to the next drive strength::

    [INFO FLW-0911] ECO: u_trace_ram/_145_ sg13g2_nand2b_1 to sg13g2_nand2b_2.
    [INFO FLW-0911] ECO: fanout6343 sg13g2_buf_1 to sg13g2_buf_2.

and then removed the fill, legalised, removed the wires of the 68 nets on new,
resized or moved cells, and ran global and detailed routing incrementally.
The detailed router stopped on reading the untouched wires of the macro and
port pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(612.3, 215.59)
    end=(612.48, 215.04), layer Metal2 on net u_trace_ram/net7296

With the wires of all 1,264 nets on macro and port pins removed as well, the
router's first pass counted 132,543 violations at 70 % and was stopped. The
script was not kept, and the slice's last misses stay open (below).
