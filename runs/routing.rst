Clock tree and routing of both levels
=====================================

These runs took the placed slice of the placement record through the clock
tree, global and detailed routing, fill and GDS, wrote its views, and then
took the top from synthesis to GDS against those views. Every run used
``OR_SEED=17``, with ``NUM_CORES`` of 6 or 8 for the slice and 2 to 8 for the
top. Slack is from ORFS's own reports at each stage, with the slow and fast
corners loaded.

.. list-table:: Slice
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - DRC markers
     - Cell area (um2)
   * - 1
     - global route
     - -0.094 / -0.30
     - 0.034 / -
     - 0 (22.1 % used)
     -
     - 789,894
   * - 2, ``test_mode`` repaired
     - global route
     - -0.066 / -0.34
     - 0.049 / -
     - 0 (22.1 % used)
     -
     - 788,781
   * - 2
     - GDS, extracted
     - +0.072 / 0
     - -0.007 / -0.054
     - 0
     - 0
     - 788,912

Slice run 1: the held test net
------------------------------

The tree met timing at once. After the tree, repair reached +0.051 ns of setup
with 30 resized cells and 4 buffers, and inserted 231 hold buffers. Global
routing had no
overflow, with Metal2 at 54 % and Metal3 at 36 %, and setup read -0.094 ns.
The design rules did not pass, though::

    u_delay_ram0/_281_/SCE                  2.507    8.012   -5.505 (VIOLATED)
    u_reset_sync/_6_/B                      2.507    4.289   -1.781 (VIOLATED)

There were 336 slew violations, all but four on ``test_mode``, which reaches
the test enable of every inferred clock gate and the bypass of the reset
synchroniser. The other four were on the BIST controller's read enable.
The flow constraints hold ``test_mode`` at 0, and repair leaves a net under
case analysis alone, so the port drove several hundred pins unbuffered. The
clock tree step now lifts the case for one ``repair_design`` before its timing
repair (``post_cts.tcl``). In run 2 that inserted 29 buffers on 4 nets, and one
slew violation of 6 ps was left, at ``A_BIST_REN`` of the trace SRAM, whose
limit is 0.595 ns.

Run 2 still has 11 fanout violations of up to 15 loads against the kit's 8.
Each is a buffer on the coefficient read data (``coef_rdata``) that global
routing gave antenna diodes, which count as loads. They were left, because
the diodes add little capacitance and the slew on those nets is within limits.

Slice run 2: routed
-------------------

Detailed routing went from 9,191 markers after its first pass to 1,969,
1,572, 32 and none in the fifth. Two rounds of antenna repair added 21 and then 3 diodes, and each
round cost the router's first passes again, so the stage took 45 min 39 s on
8 cores. Fill placed 84,531 cells. The stage times were 2 min 34 s for the
tree, 8 min 45 s for global routing, 45 min 39 s for detailed routing and
4 min 15 s for the final report, GDS excluded.

On extracted wires setup met by 72 ps at the slow corner, in the detector's
bin sums (``u_detector/power[0]`` to ``closed_sum[0][46]``). Hold missed by
up to 54 ps at the fast corner, at the BIST pins of the SRAMs::

    u_bist/bist_wen[0]$_DFF_PN0_/Q  ->  u_trace_ram/u_macro/A_BIST_WEN
       1.21   clock at A_BIST_CLK, after 7 delay buffers of the tree's balance
      -0.05   slack (VIOLATED)

The tree balances each SRAM's clock pin with a chain of delay buffers, so the
SRAMs see the clock up to 0.3 ns after the registers that drive their BIST
pins, and global routing's estimate had left those paths at +0.049 ns. The
register clock latency is 1.99 to 2.44 ns at the slow corner (mean 2.21) and
0.88 to 1.16 ns at the fast corner (mean 1.01), over 4,883 registers.

Slice views
-----------

``make slice-views`` wrote the LEF and the three Liberty views of routed slice
run 2, one session per corner, in 2 min 7 s. Each corner's view has its own
clock-to-output, for example at ``cfg_ack`` at the smallest load:

.. list-table::
   :header-rows: 1

   * - View
     - ``clk`` to ``cfg_ack`` (ns)
     - Clock tree path, shortest / longest (ns)
   * - slow
     - 3.022
     - 1.839 / 2.296
   * - typ
     - 1.944
     - 1.197 / 1.563
   * - fast
     - 1.364
     - 0.856 / 1.147

The LEF has the same pins as the abstract of the placed slice. Its
obstructions reach 1,143.5 um in x, against 1,142.4 um before, because routes
now run to the core's edge.

.. list-table:: Top
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
     - DRC markers
     - Cell area (um2)
   * - trial 2, placed abstract
     - clock tree
     - -2.713 / -86.4
     - -
     - -
     -
     -
   * - trial 3, placed abstract
     - clock tree
     - -1.885 / -44.9
     - -
     - -
     -
     -
   * - trial 4, placed abstract
     - clock tree
     - met
     - met
     - -
     -
     -
   * - 1
     - placement
     - -0.063 / -0.063
     - 0.294 / 0.001
     - 0 (31.3 % used)
     -
     - 104,832
   * - 1
     - clock tree
     - -0.091 / -0.1
     - met
     -
     -
     -
   * - 1, slice adjustments
     - global route
     - -
     - -
     - not cleared after 60 rounds
     -
     -
   * - 1, top adjustments
     - global route
     - +0.108 / 0
     - 0.013
     - 0 (23.8 % used)
     -
     - 138,317
   * - 1
     - detailed route, stopped after pass 10
     - -
     - -
     - -
     - 168
     -

Top trials on the placed abstract
---------------------------------

The tree scripts were first tried on the top placed against the abstract of
the placed slice (``NUM_CORES=1`` or 2): trials 1 to 3 on the placement of the
placement record in a scratch folder, trial 4 on a new placement of the
current RTL. Each trial decided something.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change
   * - 1
     - stopped in the balance with RSZ-3017: no cell can be inserted next to
       a trunk buffer marked dont_touch
     - trunk buffers released during the balance
   * - 2
     - balanced to within 0.1 ns at 5.1 ns, but setup -2.71 ns at
       ``u_clock_control/slice_clock_on[1]``, TNS -86.4 ns
     - slice gates fed through delay cells beside the port, their enable
       registers back on the top's tree
   * - 3, ``CTS_BUF_DISTANCE`` 100 and 200
     - setup -1.89 and -1.99 ns at ``u_reg_port/u_ack_sync/meta_q[1]/SCD``,
       and the core reset synchroniser failing, both under path delays
     - constraints corrected, below; the buffer distance stays at 100 um
   * - 4, new top placement
     - setup met after the tree, 639 hold buffers
     -

In trial 2 the enable registers of the slice gates were clocked at the port
with their gates. The top's tree has 4.6 ns of insertion delay, because it
spans the 4.6 mm strip from a port at the west end, and every path into those
registers lost that much. On the top's tree (trial 3) the same registers met
with 0.80 ns to spare::

    5.451    5.451   clock network delay (propagated)
    0.000    5.451 ^ u_global_regs/target_slice[1]$_DFFE_PN0P_/CLK
            10.662   data arrival time
    4.722   11.862   clock network delay (propagated)
             0.798   slack (MET)       u_clock_control/slice_clock_on[0]/D

Trial 3 showed two faults in the top's constraints, which appear only once the
port budgets count from a register on the built tree. The ports of chains 18
(``jtag_tck``) and 19 (``reg_clk``) were timed against ``clk``, so that the
crossing bound of 7.14 ns applied to them with the 5.1 ns latency of the
reference register on top::

    2.000    7.081 ^ input external delay
    7.140    7.140   max_delay
   -1.630   slack (VIOLATED)       u_reg_port/u_ack_sync/meta_q[1]/SCD

Those ports now take their budgets from their own clocks. The bounds on
``rst_n`` and ``reg_rst_n`` ignored the clock latency at the capturing
register but not at the reference register of the input delay, which cost
them the whole insertion delay. They now keep the latency and end at
registers, because under case analysis the reset synchroniser's bypass gate
ended the path unclocked. Both changes are in every mode of the top.

Top run 1: against the routed slice
-----------------------------------

The top was placed again against the views of routed slice run 2, with the
constraints and scripts above (``make top-floorplan top-place top-cts
top-grt``, ``NUM_CORES=4``). Placement gave -0.063 ns of setup at the slow
corner, on one endpoint, and the tree balanced the five groups to within
0.11 ns at 4.59 to 4.70 ns (see the implementation manual, Top clock tree).
Repair after the tree left one setup miss of 91 ps at an inferred clock gate
of ``u_clock_control`` and inserted 74 hold buffers.

Global routing then did not converge. After 30 rounds it turned off the
non-default rule of a clock net and began another 30::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_global_regs\/_0525_
    [INFO GRT-0102] Start extra iteration 7/30

The congestion report placed the overflow in horizontal cells of the strip
under slices 2 and 3, at x of 3,190 to 3,220 um, crossed by up to 22 nets
where 20 fit: ``trc_data``, ``cfg_rdata``, ``bist_done_flags`` and the
collector's own nets on their way to the collector at the east end. The
strip's horizontal layers are Metal3 and Metal5, of which the slice's
adjustments left 50 % and 85 %. The run was stopped, and the top now lowers
the adjustments before its global routing (``global_route_top.tcl``). The
second global routing converged after 3 extra rounds.

.. list-table:: Top global routing
   :header-rows: 1

   * - Layer
     - Adjustment, first / second
     - Usage, second
   * - Metal2
     - 0.65 / 0.3
     - 9.6 %
   * - Metal3
     - 0.5 / 0.25
     - 42.6 %
   * - Metal4
     - 0.15 / 0.1
     - 5.4 %
   * - Metal5
     - 0.15 / 0.1
     - 33.6 %
   * - TopMetal1
     - 0.15 / 0.1
     - 0.3 %

Global routing's repair met setup with 0.108 ns and hold with 0.013 ns. The
907 diodes at the slice edges did not cover the long strip nets: the router
still found 111 antenna violations, and mended them with 124 jumpers and 24
more diodes.

The trunk buffers are marked dont_touch, and ``global_connect`` skips such
cells, so their supply pins were on no net
(``[WARNING ODB-0383] ... u_slice3_trunk1503 is marked do not touch and will
be skipped in global connections``). ``trunk_supplies.tcl`` now releases them
for the connection ahead of detailed routing.

Sign-off of the routed slice
----------------------------

``signoff run signoff/aclr_slice.toml -j 4 --out build/signoff/aclr_slice_full``
ran on the GDS of slice run 2. Its ``[files]`` already named ``1_2_yosys.v``,
``6_final.odb`` and ``6_final.gds`` of the slice's results folder. The layout
checks passed (structure, placement, antenna, routing, grid, lvs, macros and
the kit's drc), as did the bench, gate simulation, parasitics, power
(61.1 mW), ir, crossings, corners, coverage, sdc, constrained and exceptions.
The run took 64 minutes and ended::

    SIGNOFF FAIL aclr_slice (not signed off): 23 passed; failed: equiv, rtl, slack, clocks, electrical, record

These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -0.234 ns (slow, func and bist), 23 endpoints, in the detector's
       bin sums; hold -0.058 ns (fast, every mode), 18 endpoints, at the
       SRAMs' BIST pins
     - sign-off's extraction reads setup 0.31 ns worse than ORFS's (+0.072 ns);
       hold as ORFS saw it
   * - electrical
     - slew up to 3.37 ns (limit 2.51) at ``u_bist/_230_/B`` and
       ``_127_/B``, 369 fF (limit 300) on ``u_bist/bist_ren[0]``;
       ``scan_in[0]`` to ``[3]`` reach a flop with no buffer
     - global routing's estimate had these nets inside their limits; the scan
       inputs are stitched after the port buffers are placed
   * - clocks
     - clock slew of 327 ps (limit 150) at the typical corner on 3 of 4,883
       clock pins, the worst at ``u_trace_ram/expect_pending``
     - not analysed
   * - equiv, rtl
     - 4,857 registers' next states and the ``scan_out`` ports differ
     - the configuration of that run listed no scan as inserted, which it now
       does; not run again
   * - record
     - no row for ``aclr_slice`` in ``runs/signoff.csv``
     - the run was not made with ``--record``

The fanout of up to 15 that the antenna diodes give the coefficient read
buffers was reported by sign-off's timing but not judged.

A repair of the routed slice on its extracted wires was tried in a scratch
folder and stopped. Neither repair used the extraction (``[WARNING EST-0027]
no estimated parasitics. Using wire load models.``), so setup repair found
nothing below a margin of 0.35 ns, and hold repair inserted 631 buffers
against wires of no length. The routed slice stands as run 2.

Top run 1: detailed routing
---------------------------

Detailed routing went from 8,823 markers after its first pass to 1,813, 1,395,
462, 350, 341, 283, 227, 169 and 168, at 2 to 4 minutes a pass on 4 cores,
and was stopped there. By the fifth pass every marker lay in one patch of the strip,
x from 3,000 to 3,400 um and y from 150 to 210 um, just under slice 2 and west
of the register port, where the collector and the global registers meet the
trace and read data of all four slices. Two thirds were Metal2 shorts between
the two units' own nets::

    violation type: Short
        srcs: net:cfg_rdata\[70\] net:u_global_regs/net581
        bbox = (3198.6200, 188.0600) - (3198.8250, 188.2600) on Layer Metal2

It is the patch where global routing overflowed in its first try. Cell
density there is not high (30 % over x 3,200 to 3,400 um in the upper half of
the strip), but the patch lies at the west edge of the east fence, right under
slice 2's pin row and its diodes, and the trace and read data of all four
slices turn there into the collector and the global registers.

The top therefore has no routed database, GDS, picture or extracted timing.
``make top-route top-final`` restarts from ``5_1_grt.odb``. More passes are
not the fix: the router needs room in that patch, for example by moving the
east fence's west edge away from slice 2's pins, or by padding the cells of
the collector and the global registers near the slices' pin row, and the
placement would then be judged again at global routing.

Not checked
-----------

The slice's hold and electrical misses above are open, and the fix belongs in
the flow rather than in an ECO on the routed layout: a setup margin of about
0.35 ns and a hold margin of about 0.15 ns in the slice's repairs, slew and
capacitance margins for ``repair_design``, and a buffer on each scan input
when the chains are stitched. The slice was not routed again with them.

The top's balance uses the middle of the slice view's clock tree paths, 0.14 ns
short of the slice registers' mean. Its hold at the slice boundary was judged
on the views only, with no flat timing of the top and slices together. No
sign-off run was made on the top.
