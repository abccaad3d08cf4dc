First routed top and its sign-off
=================================

The top was built with ``make top`` against the views of the routed slice of
the second pass (``runs/second_pass.rst``), with ``NUM_CORES=8``. The first
detailed routing reached 0 markers in 27 minutes, and its antenna repair then
rerouted the top with 19 violations to mend, and one worker ran alone on one
core for over 20 minutes at 70 % of the third pass. The run was stopped, and
``make top-route top-final top-views`` ran again with
``SKIP_ANTENNA_REPAIR_POST_DRT = 1``. Detailed routing again reached 0 markers
(8,986, 1,173, 1,037, 77, 2, 2, 0), and the final stage stopped in the GDS
merge::

    [ERROR] LEF Cell 'aclr_slice' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration now names the routed slice's GDS (``ADDITIONAL_GDS``),
and the merge, report, picture and views were made again from the same
database.

.. list-table:: Routed top, flow's own extraction (``aclr_engine_route_summary.txt``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, slow
     - -1.853 / -42.08 ns
   * - Hold WNS, slow / fast
     - -0.223 / -0.152 ns
   * - ``clk`` register latency, slow (min / mean / max)
     - 3.870 / 4.345 / 4.851 ns over 774 registers
   * - Cells, cell area
     - 6,512, 134,153 um2
   * - Router markers, antenna violations
     - 0, 19

Global routing had read no setup miss after its repair, so most of the loss
came with the routed wires. The worst path runs from the register port's
write data through the decode of the global registers, whose gates drive
108 to 128 fF at 1.6 to 1.7 ns of slew, and through a chain of twelve
``rebuffer`` cells that repair left::

    u_reg_port/access_wdata[30]$_DFFE_PP_/Q    0.521    5.133
    u_global_regs/_1004_/Y (sg13g2_nor4_2)     1.472    6.605
    u_global_regs/_1006_/Y (sg13g2_nand3_1)    2.015    8.620
    u_global_regs/_1007_/Y (sg13g2_nor4_2)     1.762   10.383
    ...                                                  13.075
    slack (VIOLATED)                                     -1.853

The east fence now spans slices 2 and 3, so the global registers' cells lie
farther apart than before, and the top's repairs ran without the slice's
slew, load and setup margins.

Sign-off
--------

``signoff run signoff/aclr_engine.toml --record -j 8`` ran on this layout.
Seven checks could not run (ERROR), because the top's netlist gives 33 nets
the names of the clock-balance and trunk buffers that drive them::

    ERROR: Cannot add cell `\top_delay1385' because a signal with the same
    name was already created at .../layout/final.v:5769.7-5769.20!

and ``size`` found no ``1_synth.v``, which ``make top`` had removed with the
synthesis results before the run (``make synth-netlists`` writes it). The
flow's scripts (``clock_balance_top.tcl``, ``slice_trunks.tcl``) now give
these nets names of their own, which no run has used yet. To measure the
checks that stopped, a copy of the routed database with the 33 nets renamed
(``_clock`` appended, nothing else changed) was judged by
``signoff run ... --only size,structure,gatesim,rtl,equiv,crossings,parasitics,slack,electrical,clocks,power,ir
-D stage=6_final_renamed``.

The whole run ended::

    SIGNOFF FAIL aclr_engine (not signed off): 15 passed; failed: gatesim,
    size, equiv, rtl, structure, crossings, antenna, power, ir, parasitics,
    slack, clocks, electrical, levels; open: mutants; not applicable: frozen,
    rebuilt, faults, record

It wrote the top's first row of ``runs/signoff.csv`` (setup -2.563 ns, hold
-1.496 ns, 134,153 um2 of cells). ``levels`` failed because the slice's run
had ended FAIL on its stale pending row for the record, which was removed
afterwards.

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run
     - Renamed database
   * - lock, design, bench, coverage, placement, grid, macros, routing, lvs,
       corners, constrained, sdc, exceptions
     - pass
     -
   * - size
     - ERROR (no ``1_synth.v``)
     - pass, 3,509 cells
   * - structure, equiv, rtl, crossings
     - ERROR (names)
     - pass
   * - parasitics
     - fail: 29 clock nets unannotated
     - pass
   * - slack
     - setup -2.563 ns, hold -1.496 ns at slow
     - setup -2.563 ns, hold -0.517 ns at slow, -0.413 ns at fast
   * - electrical
     - fail: 174 pins over the slew limit at slow (``test_mode`` into the
       clock gates' test enables, 10.8 ns), 91 over the load limit (sample
       distribution registers, up to 839 fF)
     - the same
   * - clocks
     - fail: 211 ps clock-pin slew at typical on 10 pins of
       ``u_global_regs``
     - the same
   * - antenna
     - fail: 19 nets, ratio up to 345 against 200
     -
   * - mutants
     - open: 25 of 30 (``runs/bench.rst``)
     -
   * - power
     - ERROR (names)
     - pass, 256.8 mW for the top with its four slices
   * - ir
     - ERROR (names)
     - fail: 2.42 % on VDD, 2.40 % on VSS, at slice 3, against 0.8 %
   * - gatesim
     - ERROR (names)
     - fail: the filter's ``odd_index`` assertion at 5 ns
   * - drc
     - pass, kit deck (2,777 s)
     -
   * - levels
     - fail: the slice's whole run ended FAIL
     -

The hold misses run from the slices' BIST flags into the MBIST controller.
The top's own repair left ``test_mode`` unbuffered, as the slice's did before
its post-tree script lifted the case analysis for one ``repair_design``; the
top's post-tree script has no such step. The drop of 2.4 % lies under slice
3, the farthest from the five taps of each rail, and comes on top of the
slice's own 0.25 %. The TopMetal2 straps of 10 um at a 40 um pitch carry the
current of all four slices from five points, so the top grid needs wider
straps or more metal before the drop can meet its share.

In gate simulation the slices run as their RTL. From two of the three random
power-up states the filter's assertion that a CIC output has an odd index
fires at 5 ns, in the first clock cycle, before the top's reset has reached
the slice's reset pin. The assertion is disabled only while the slice's own
reset input is low, and that input starts high from a random state. The RTL
run of the bench starts from zeros and passes.

Not checked
-----------

No run was made on a layout built with the renamed nets in the flow, with
repair margins at the top or with a stronger top grid. The renamed copy
exists only to measure the checks that stopped, and is not a deliverable.
