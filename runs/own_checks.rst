Own checks
==========

The project's own checks cover what sign-off does not measure: scan shift
through every chain, a four-state simulation after reset, flat timing across
both levels, utilisation, skew and insertion delay of each level, the power
ratios of the three workloads and the share of flops behind clock gates. Each
is a target of ``scripts/checks_own.mk`` and judges the routed databases
(``6_final``) by default.

No routed database existed yet, so every figure below comes from the placed
databases, ``aclr_slice`` 3_place of 06:10 and ``aclr_engine`` 3_place of
06:59, copied to ``build/work/checks/snapshot`` because the flow rewrote
them while the checks ran. The targets were run as::

    make -f scripts/checks_own.mk STAGE=3_place \
        SLICE_ODB=build/work/checks/snapshot/aclr_slice_3_place.odb \
        ENGINE_ODB=build/work/checks/snapshot/aclr_engine_3_place.odb TARGET

With ``STAGE=3_place`` the parasitics are estimated from placement
(``estimate_parasitics -placement`` with the platform's layer RC) and the
flat timing keeps its clocks ideal. Every timing and power figure here is
therefore an estimate, and skew and insertion delay mean nothing until the
clock tree is built.

Each script prints one line per figure, ``pass``, ``MISS`` or ``open`` (a
miss whose key stands in ``signoff/pending``), with the figure and its
limit, and exits non-zero on a miss. A check that cannot run fails. The
keys are printed on each line, for example ``aclr_engine.power_idle_ratio``
or ``aclr_engine.scan_chain_5``. A pending row was tried once with the
gated-flop fault, which then printed ``open`` and exited 0.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Judged
     - Limit
   * - ``scan-sim``
     - ``scan_shift.py``, ``tests/scan/scan_shift_tb.sv``
     - every chain of the top's netlist, with the slice's netlist in each
       copy, shifts random bits in Icarus with all clocks at 40 ns, and its
       output repeats its input delayed by the rising-edge flops that the
       netlist puts on it
     - exact match for all 20 chains, and every flop on a complete chain
   * - ``four-state``
     - ``four_state.py``, ``tests/four_state/four_state_tb.sv``
     - the netlists start unknown in Icarus, the three resets are released
       and three register reads are made, and 28 control outputs of the top
       and the slices are sampled at every core clock edge
     - no unknown value after the resets
   * - ``flat-timing``
     - ``flat_timing.tcl``
     - both netlists linked in one sta session per mode, with each level's
       parasitics (``read_spef -path u_sliceN`` for each copy), at the slow,
       fast and typical corners
     - setup slack at slow and typical, hold slack at all three, at least 0;
       with a built tree, mean clock arrival at each slice's flops within
       0.2 ns of the top's
   * - ``level-figures``
     - ``level_figures.tcl``
     - utilisation of each level's database, and per clock the skew and
       insertion delay at its flops, slow corner
     - slice utilisation 51 to 55 %, skew at most 0.2 ns
   * - ``power-ratios``
     - ``power_ratios.py``, ``power_report.tcl``,
       ``tests/power/power_window.sv``
     - standard-cell power of the top and of each slice copy from the
       netlist's own activity in the full-load, idle and partial-load runs
     - idle at most 15 % and partial load at most 40 % of full load, and at
       least 95 % of the pins annotated
   * - ``gated-flops``
     - ``gated_flops.py``
     - flops whose clock pin is reached from a clock gate of their own level
       through buffers alone, over the top and four slice copies
     - at least 92 %

The slice's port budgets allow 0.2 ns between the top's registers and a
slice's mean clock arrival (implementation manual, Slice port budgets), and
the same 0.2 ns is used for the skew within a level. Insertion delay has no
limit of its own; it is printed, and judged across the levels by the clock
offset in the flat timing. The gated-flop count does not credit the top's
slice clock gates to the slice's flops, so it is the share that each level's
own gates give.

Power activity
~~~~~~~~~~~~~~

The testbench is not changed. ``tests/power/power_window.sv`` instantiates
it, opens a window 32 core cycles after the first rising edge of
``trigger``, and writes a SAIF file over 4,000 core cycles (28.56 us), the
same for every run. The window lies inside the gate-open sweep of each case,
since the partial-load case has the shortest sweep (32 bins of 128 cycles).
The run is stopped at the end of the window.

The kit's cell models cannot run in Verilator, because their outputs come
from the delayed signals of their timing checks. ``cell_models.py`` writes
two-state models of the 76 cells from the typical Liberty, with tracing off
inside them. The SAIF therefore holds the netlist's nets, and
``power_ratios.py`` gives every cell pin and port the toggle density and duty
of its net. Verilator counts toggles from ``$dumpvars`` on but its times from
zero, so only the toggle count and the time at 1 are used. The simulation is
compiled without C++ optimisation. An optimised build, with the cells still
traced, had compiled 25 of its 193 files after about 12 minutes on two
cores, while the unoptimised one takes under 9 minutes in all.

Results
-------

.. list-table:: Figures on the placed databases
   :header-rows: 1

   * - Figure
     - Result
     - Verdict
   * - Scan chains 0 to 15 (slices)
     - delays 1,220 or 1,221 cycles, equal to the flops on each chain
     - pass
   * - Scan chains 16, 17, 18, 19 (top)
     - 386, 386, 133 (and the falling-edge ``jtag_tdo`` flop), 89
     - pass
   * - Flops on a complete chain
     - 20,529 of 20,529
     - pass
   * - Control outputs after reset
     - 0 unknown of 549 edges for each of 28 outputs; ``ENGINE_ID`` read
       as ``41434c52``
     - pass
   * - Flat setup, func and bist, slow
     - -0.050 ns
     - MISS
   * - Flat setup, func and bist, typical
     - 2.516 ns
     - pass
   * - Flat setup, shift, slow and typical
     - 13.428 ns and 13.930 ns
     - pass
   * - Flat hold, all modes, slow / fast / typical
     - -0.629 / -0.255 / -0.328 ns
     - MISS
   * - Slice utilisation
     - 52.4 % of 1,947,758 um2
     - pass
   * - Top utilisation, slices counted as macros
     - 89.0 % of 8,946,955 um2
     - no limit
   * - Skew of ``clk``, slice / top
     - 9.360 / 8.360 ns (no tree)
     - MISS
   * - Power, full load
     - 202.19 mW in cells (top 4.67, slices 49.13, 50.43, 49.23, 48.73),
       19.24 mW in SRAMs
     -
   * - Power, idle
     - 18.35 mW (9.1 % of full load), SRAMs 0.008 mW
     - pass
   * - Power, partial load
     - 64.19 mW (31.7 % of full load)
     - pass
   * - Pins annotated from the runs
     - 100 % of 16,676 (top) and of 147,940 (each slice copy)
     - pass
   * - Flops behind clock gates
     - 94.14 % (19,325 of 20,529), slice 94.7 %, top 84.0 %
     - pass

The setup miss of -0.050 ns is the slice's own worst path at placement. The
worst fast-corner hold path ends at the write data of ``u_slice0``'s delay
line macro, with ideal clocks and before hold repair; the slow-corner hold
path was not inspected. Skew is the spread of clock arrival over 4,883 flops
fed by unbuffered gate outputs, so both skew figures only show that no tree
exists yet. The slice's clock offsets were not measured, because the clocks
are ideal at placement.

Slice 0 has the same stimulus in the full-load and partial-load cases (the
same samples and slice setup), so its activity, and its 49.13 mW, are the
same in both. With every slice clock stopped, each slice still takes about
4.08 mW at the typical corner.

The top's clock tree database (4_cts of 07:07, not the snapshot above) was
also measured by ``level_figures.tcl`` as a preview: ``clk`` skew 0.572 ns
(MISS) with an insertion delay of 5.064 ns mean (4.772 to 5.344 ns), and
``reg_clk`` and ``jtag_tck`` skew 0.090 ns and 0.122 ns.

Run times on two cores: scan shift 8 min 8 s (1,733 cycles), four-state
39 s, flat timing 6 min 10 s for the three modes, level figures 28 s for
both levels, power 8 min 40 s to build the simulation, 170 s, 92 s and
105 s for the three runs and about 2 min in OpenROAD, gated flops 11 s.

Planted faults
--------------

Each ``fault-*`` target plants one fault in a copy of its input and succeeds
only when its check misses the figure that the fault breaks.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Line printed
   * - ``fault-scan-sim``
     - scan input of the slice's first mid-chain flop tied low
       (``plant_fault.py cut-chain``)
     - ``MISS aclr_engine.scan_chain_3`` (and 7, 11, 15): ``shift delay not
       found``, and ``MISS aclr_engine.scan_flops_on_chains: 15649 of 20529
       flops on a complete chain``
   * - ``fault-four-state``
     - reset of the flop behind ``m_axis_tlast`` tied inactive
       (``unreset-tlast``)
     - ``MISS aclr_engine.four_state_m_axis_tlast: 549 of 549 core clock
       edges unknown, first at 282.030 ns``
   * - ``fault-flat-timing``
     - every capacitance of the slice's parasitics made 20 times larger
       (``heavy-spef``)
     - ``MISS aclr_engine.flat_setup_func_typ_1p20V_25C: worst setup slack
       -63.046 ns`` (2.516 ns without the fault)
   * - ``fault-level-figures``
     - every fifth standard cell removed from the slice database
       (``sparse_database.tcl``)
     - ``MISS aclr_slice.utilisation: 45.1% of 1947758 um2, limit 51 to
       55%``
   * - ``fault-power-ratios``
     - idle activity of slice 0 taken from the partial-load run, as if its
       clock gate had stayed open (``--plant-running-slice``)
     - ``MISS aclr_engine.power_idle_ratio: 31.4% of full load``
   * - ``fault-gated-flops``
     - every clock gate of the slice replaced by a buffer (``ungated``)
     - ``MISS aclr_engine.gated_flop_share: 4.08% (837 of 20529 flops)``

Routed databases
----------------

The same targets ran on the routed slice of the second pass and the first
routed top (``make ... STAGE=6_final``), with the parasitics that the whole
sign-off runs extracted (``build/signoff/LEVEL/parasitics``).

Two changes came first. The top's netlist gives 33 clock nets the names of
the buffers that drive them, which Icarus and Verilator refuse, so
``write_netlist.tcl`` also writes a simulation netlist with those nets
renamed and without fill cells, and the simulations read it. Timing and power
keep the first netlist, whose names match the parasitics, and power takes the
activity by instance pin, which the renaming does not touch. The first scan
run on the routed netlists then missed on chains 0, 1, 16 and 17 of each
level, by up to 24 cycles::

    MISS aclr_engine.scan_chain_0: shift delay 1202 cycles, netlist 1221
    rising-edge and 0 falling-edge flops to scan_out[0], must match

The kit's flop models change Q in the same time step as their clock, and
behind a tree of zero-delay buffers a flop on a deeper branch took its
neighbour's new value. The scan and four-state simulations now read a copy
of the models, made in the work folder, whose flop and latch outputs have
0.1 ns of delay.

.. list-table:: Figures on the routed databases
   :header-rows: 1

   * - Figure
     - Result
     - Verdict
   * - Scan chains 0 to 19
     - every chain's delay equals its flops (1,220 or 1,221 in the slices;
       387, 387, 133 and 89 at the top)
     - pass
   * - Flops on a complete chain
     - 20,529 of 20,529
     - pass
   * - Control outputs after reset
     - 0 unknown of 549 edges for each of 28 outputs
     - pass
   * - Flops behind clock gates
     - 94.14 % (19,325 of 20,529), slice 94.7 %, top 84.0 %
     - pass
   * - Slice utilisation
     - 53.5 % of 2,121,295 um2 (the script allows 51 to 55 %)
     - pass
   * - Skew of ``clk``, slice / top
     - 0.735 / 0.947 ns (limit 0.2 ns)
     - MISS, listed
   * - Insertion delay of ``clk``, slice / top
     - 2.180 ns mean (1.988 to 2.723) / 4.423 ns mean (3.977 to 4.924)
     -
   * - Skew of ``reg_clk`` and ``jtag_tck``
     - 0.026 and 0.096 ns
     - pass
   * - Flat setup, all modes, slow / typical
     - +0.106 / +2.484 ns
     - pass
   * - Flat hold, all modes, slow / fast / typical
     - -0.845 / -0.420 / -0.554 ns
     - MISS, listed
   * - Clock offset of each slice against the top's registers
     - +0.172, -0.106, -0.291, -0.327 ns (limit 0.2 ns)
     - MISS for slices 2 and 3, listed
   * - Power, full load
     - 281.15 mW in cells (top 10.95, slices 67.30, 68.60, 67.40, 66.90),
       19.24 mW in SRAMs
     -
   * - Power, idle
     - 49.62 mW (17.6 % of full load), of which 10.77 mW in each slice,
       SRAMs 0.008 mW
     - MISS, listed
   * - Power, partial load
     - 107.72 mW (38.3 % of full load)
     - pass
   * - Pins annotated from the runs
     - 100 % of 18,905 (top) and of 156,242 (each slice copy)
     - pass

In idle each slice still takes 10.77 mW, and the whole design 49.62 mW,
where the placed databases, without a clock tree, gave 18.35 mW. A separate
session on slice 0's idle activity put 9.18 mW of its 10.8 mW in the clock
group. The
simulation annotates the slice's clock tree at 1 % of full rate in idle
(``clkbuf_0_clk/X`` at 2.66e6 transitions per second, against 2.80e8 at full
load), but the power session defines the slice's ``clk`` from its own
constraints, and the clock network takes that clock's activity instead of
the simulated one. The idle figure is therefore too high by most of the
slices' clock power. Removing the clocks from the session to let the
simulated activity stand crashed OpenROAD (``delete_clock``), so the miss
stands until the power session can take the gated clock's activity.

The flat setup figure is the slice's own worst path (+0.106 ns, as in its
sign-off). The top's own sign-off reads -2.563 ns on a path inside the top
(``runs/signoff_top.rst``), which the flat session does not report; its mean
``clk`` arrival at the top's registers is 3.600 ns, where
``level_figures.tcl`` on the top's database gives 4.423 ns. The flat session
reads 33 of the top's clock nets without parasitics, because of the shared
names above, but that does not explain a data path of 2.6 ns. The cause was
not found, and the flat setup figure is not trusted until it is.

The planted faults of the scan and four-state simulations were run again with
the new models and netlists. ``fault-four-state`` printed
``MISS aclr_engine.four_state_m_axis_tlast: 549 of 549 core clock edges
unknown, first at 282.030 ns`` as before, and ``fault-scan-sim``, with the
first mid-chain scan input of the slice tied low, printed
``MISS aclr_engine.scan_chain_0: shift delay not found`` (and 4, 8, 12) and
``MISS aclr_engine.scan_flops_on_chains: 15645 of 20529 flops on a complete
chain``. The other planted faults were not run again.

Not checked
-----------

Timing, skew, insertion delay and the clock offsets need the routed
databases and the parasitics that sign-off extracts, which the targets read
from ``build/signoff/LEVEL/parasitics/CORNER.spef`` unless ``SLICE_SPEF`` and
``ENGINE_SPEF`` name other files. Power needs them for the wire loads.

The four-state run exercises the resets, three register reads and idle
operation, not a measurement or a BIST run.
