First whole sign-off of the slice
=================================

``signoff run signoff/aclr_slice.toml -j 4`` ran on the routed slice of
routing run 2 (commit ``cef882c`` holds its flow) in 67 minutes and ended::

    SIGNOFF FAIL aclr_slice (not signed off): 23 passed; failed: equiv, rtl,
    slack, clocks, electrical, record; not applicable: frozen, rebuilt,
    levels, goals, faults

Its figures::

    synth_cells=40268 core_area_um2=1.9478e+06 cell_area_um2=7.8891e+05
    power_mw=61.131 setup_slack_ns=-0.23389 hold_slack_ns=-0.057583

Passed: lock, design, size, structure, placement, antenna, routing, bench,
grid, crossings, lvs, parasitics, corners, coverage, power, exceptions,
constrained, sdc, macros, ir, gatesim (both netlists, three random starts and
all ones), drc and mutants. The static drop at the workload's power was 0.26%
on VDD and 0.16% on VSS, against the slice's share of 0.8%.

Equivalence and rtl
-------------------

Both failed on every register, because the configuration did not yet list
the scan that the flow inserts::

    fail registers: 4857 of 4883 registers' next states differ from the
    synthesised netlist: pin_bist_start, pin_cfg_addr[0], ...

With ``[[inserted]]`` holding ``scan_en`` and ``test_mode`` at 0, separate runs
of ``--only equiv`` and ``--only rtl`` on the same layout passed (6 of 6
items each).

Open misses
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -0.234 ns at slow, 23 endpoints
     - ``u_detector/power`` to ``closed_sum``: the bin sum's 48-bit add and its
       saturation in one cycle. ORFS's own extraction read +0.072 ns, 0.31 ns
       more optimistic than sign-off's.
   * - slack, hold
     - -0.058 ns at fast, 18 endpoints
     - the BIST pins of the trace macro, which the tree clocks about 0.3 ns
       after the BIST registers that drive them
   * - clocks
     - 327 ps clock-pin slew at typical on 3 of 4,883 pins (limit 150)
     - one inferred clock gate in the trace wrapper drives its flops across
       the macro's pin edge
   * - electrical
     - slew up to 3.37 ns, load up to 369 fF
     - BIST controller nets that fan out to all four collars; ``scan_in[3:0]``
       reach their first flop with no port buffer
   * - utilisation (own target)
     - 56.6% of the core, against 53%
     - the outline was sized for 18% growth of the synthesised area through
       scan, tree and repair; the routed slice has 788,912 um2 of cells
       against 543,992 um2 at synthesis, 45% more, of which 12% came after
       placement (tree, hold buffers, antenna diodes)
   * - record
     - no row
     - ``runs/signoff.csv`` is written only by a whole run with ``--record``

The fixes are a larger outline sized from this run's growth (about 2.08 mm2
of core for 53%), a pipeline stage in the detector's bin sum (an RTL change,
so the slice is run again from synthesis), a setup margin of about 0.35 ns and a
hold margin of about 0.15 ns in the tree's repair, slew and load margins for
``repair_design``, and port buffers on the scan inputs when the chains are
stitched. None was run yet.
