Runs
====

Every flow run that decided something, with its record. Slack is at the slow
corner (setup) and at both corners (hold, slow / fast), from the flow's own
report at the stage reached. Placement slack uses ideal clocks and estimated
wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - aclr_slice
     - synthesis
     -
     -
     -
     -
     -
     - 38,273 cells, 543,992 um2 of cells
     - ``synthesis.rst``
   * - 2
     - aclr_slice
     - placement
     - -4.377
     - -10,447.6
     - -0.692 / -0.287
     - 0
     - not run
     - 51.9% of 1.948 mm2
     - ``placement.rst``, run 1
   * - 3
     - aclr_slice
     - placement
     - -1.440
     - -149.7
     - -0.689 / -0.286
     - 0
     - not run
     - 52.2%
     - ``placement.rst``, run 2
   * - 4
     - aclr_slice
     - placement
     - -0.050
     - -0.133
     - 0.009 / 0.007
     - 0
     - not run
     - 52.4%
     - ``placement.rst``, run 3
   * - 5
     - aclr_engine
     - placement
     - -0.621
     - -14.95
     - 0.353 / 0.000
     - 0
     - not run
     - 8.95 mm2 die
     - ``placement.rst``
   * - 6
     - aclr_slice
     - GDS, ORFS extraction
     - +0.072
     - 0
     - -0.007 / -0.054
     - 0
     - 0
     - 788,912 um2 of cells
     - ``routing.rst``, slice run 2
   * - 7
     - aclr_slice
     - whole sign-off
     - -0.234
     - -3.0
     - -0.058 (fast)
     - 0
     - 0 (KLayout deck)
     - 1.948 mm2 core
     - ``signoff_slice.rst``
   * - 8
     - aclr_engine
     - global route
     - +0.108
     - 0
     - 0.013
     - 0
     - not run
     - 138,317 um2 of cells
     - ``routing.rst``, top run 1
   * - 9
     - aclr_engine
     - detailed route, stopped
     -
     -
     -
     -
     - 168 markers
     -
     - ``routing.rst``, top run 1
   * - 10
     - aclr_slice
     - placement, second pass run 4
     - +0.003
     - 0
     - 0.010 / 0.007
     - 53
     - not run
     - 48.1% of 2.121 mm2
     - ``second_pass.rst``
   * - 11
     - aclr_slice
     - placement, second pass run 5
     - -0.069
     - -0.069
     - 0.010 / 0.007
     - 71
     - not run
     - 48.1%
     - ``second_pass.rst``
   * - 12
     - aclr_slice
     - placement, second pass run 6
     - -0.011
     - -0.011
     - 0.002 / 0.004
     - 0
     - not run
     - 48.1%
     - ``second_pass.rst``
   * - 13
     - aclr_engine
     - detailed route on placed slice abstracts, east fence under slice 3,
       stopped
     -
     -
     -
     - 0
     - 245 markers
     -
     - ``second_pass.rst``
   * - 14
     - aclr_engine
     - detailed route on placed slice abstracts, east fence under slices 2
       and 3
     -
     -
     -
     - 0
     - 0 markers in the fifth pass
     -
     - ``second_pass.rst``
   * - 15
     - aclr_slice
     - GDS, ORFS extraction
     - +0.410
     - 0
     - 0.087 / -0.039
     - 0
     - 0
     - 820,894 um2 of cells, 53.5%
     - ``second_pass.rst``
   * - 16
     - aclr_slice
     - whole sign-off
     - +0.106
     - 0
     - -0.042 (fast)
     - 0
     - 0 (KLayout deck)
     - 2.121 mm2 core
     - ``second_pass.rst``, ``aclr_slice_signoff.txt``
   * - 17
     - aclr_engine
     - GDS, ORFS extraction
     - -1.853
     - -42.08
     - -0.223 / -0.152
     - 0
     - 0 markers, 19 antenna nets
     - 134,153 um2 of cells, 9.69 mm2 core
     - ``signoff_top.rst``
   * - 18
     - aclr_engine
     - whole sign-off, and a renamed copy for the checks that stopped
     - -2.563
     - -93.3
     - -0.517 (slow), -0.413 (fast)
     - 0
     - 0 (KLayout deck)
     - 9.69 mm2 core
     - ``signoff_top.rst``
   * - 19
     - aclr_slice
     - placement, rebuilt with 18 um TopMetal1 straps
     - -0.026
     - -0.027
     - +0.013 / +0.009
     - 0
     - not run
     - 48.1%
     - ``closure.rst``
   * - 20
     - aclr_slice
     - GDS (variant ``base``), flow's extraction
     - +0.077
     - 0
     - -0.033 / -0.015
     - 0
     - 0 markers, 0 antenna nets
     - 816,313 um2 of cells
     - ``closure.rst``
   * - 21
     - aclr_slice
     - closure ECO (variant ``eco``), first version; sign-off stopped
     - -0.772
     -
     - met
     - 0
     - 0 markers, 6 antenna nets
     -
     - ``closure.rst``
   * - 22
     - aclr_engine
     - placement, compact fences, against the slice's tree abstract
     - +0.023
     - 0
     - +0.310 / +0.001
     - 11
     - not run
     - 121,701 um2 of cells
     - ``closure.rst``
   * - 23
     - aclr_engine
     - GDS (variant ``base``), flow's extraction
     - -0.799
     - -22.4
     - -0.668 / -0.301
     - 0
     - 0 markers, 2 antenna nets
     - 176,216 um2 of cells
     - ``closure.rst``
   * - 24
     - aclr_slice
     - whole sign-off of the variant ``eco`` (``--record``): OPEN, 26 passed
     - -0.135
     -
     - -0.007 (fast)
     - 0
     - 0 (kit deck)
     - 816,636 um2 of cells, 53.3 %
     - ``closure.rst``, ``signoff.csv``
   * - 25
     - aclr_engine
     - whole sign-off of the variant ``eco``, unfinished (DRC running)
     - -1.128
     -
     - -0.012 (slow)
     - 0
     - not finished
     -
     - ``closure.rst``
   * - 26
     - aclr_engine
     - placement with slice output buffers (trial, 4 threads)
     - +0.056
     - 0
     - +0.317 / -0.003
     - 0
     - not run
     - 118,925 um2 of cells
     - ``closure_eco.rst``
   * - 27
     - aclr_engine
     - GDS (variant ``base``, trial), flow's extraction
     - -0.334
     - -7.51
     - -0.795 / -0.358
     - 0
     - 0 markers, 0 antenna nets
     - 172,493 um2 of cells
     - ``closure_eco.rst``
   * - 28
     - aclr_engine
     - ECO of ``1d2d8a9`` on run 27; sign-off slack, clocks, electrical
     - -0.129
     -
     - -0.091 (fast)
     - 0
     - not run
     -
     - ``closure_eco.rst``
   * - 29
     - aclr_engine
     - ECO with early leaves, clock groups, loads, hold 0.05 ns, on run 27
     - -0.082
     -
     - +0.043
     - 0
     - not run
     -
     - ``closure_eco.rst``
   * - 30
     - aclr_engine
     - ECO of ``7e1141c`` (setup by sizing added), on run 27
     - +0.110
     -
     - +0.042
     - 0
     - not run
     -
     - ``closure_eco.rst``
   * - 31
     - aclr_slice
     - ECO with loads, clock pins above 0.15 ns, hold 0.05 ns, on run 20
     - +0.130
     -
     - +0.028 (fast)
     - 0
     - not run
     -
     - ``closure_eco.rst``
   * - 32
     - aclr_slice
     - ECO of ``7e1141c`` on the release's routed slice (trial, 4 threads)
     - met
     -
     - -0.053 (fast)
     - 0
     - not run
     -
     - ``closure_eco.rst``
   * - 33
     - both
     - ``make signoff`` on a clean clone of ``1d2d8a9`` (release 1.0):
       slice OPEN (25 passed), top FAIL (24 passed)
     - slice +0.248, top -0.154
     -
     - slice -0.019 (fast), top +0.049
     - 0
     - 0 (kit decks, both levels)
     - slice 819,858 um2 (53.4 %), top 173,406 um2 of cells
     - ``release.rst``, ``signoff.csv``
   * - 34
     - both
     - ``7f3b100`` to ``b94f6e1``: two-round ECO, views, both levels' whole
       sign-off, hand-off and own checks, from the release's routed slice:
       slice OPEN (27 passed), top OPEN (27 passed)
     - slice +0.014, top +0.123
     -
     - slice -0.042 (fast), top +0.054
     - 0
     - 0 (kit decks, both levels)
     - slice 822,086 um2, top 177,090 um2 of cells
     - ``eco_rounds.rst``, ``signoff.csv``
   * - 35
     - aclr_slice
     - third ECO round on run 34's slice (trial, 8 threads)
     - -0.057
     -
     - -0.037
     - 0
     - not run
     -
     - ``eco_rounds.rst``
   * - 36
     - aclr_slice
     - two-round ECO of ``a4133a6`` (register and macro clock pins only) on
       the release's routed slice (trial, 4 threads)
     - +0.155
     -
     - +0.050
     - 0
     - not run
     -
     - ``eco_rounds.rst``
   * - 37
     - aclr_slice
     - two-round ECO of ``a4133a6`` on the release's routed slice (trial,
       8 threads, the thread count of ``make signoff``); the second round
       changed nothing
     - +0.155
     -
     - +0.050
     - 0
     - not run
     -
     - ``port_skew.rst``
   * - 38
     - aclr_engine
     - second ECO round of ``c9974cd`` (slow tree nets sized up) on run 34's
       top after its first round (trial, 4 threads): port skew 0.270 ns
     - +0.064
     -
     - +0.089
     - 0
     - not run
     -
     - ``port_skew.rst``
   * - 39
     - both
     - clean ``make signoff`` of ``ef52b21`` (bench of ``6b452eb``): slice
       PASS (28 passed), top FAIL on clock-pin slew (656.7 ps on 3 pins
       behind one early-leaf buffer); records lost with the machine
     - slice +0.155, top +0.056
     -
     - slice +0.050, top +0.063 (fast)
     - 0
     - 0 (kit decks, both levels)
     - slice 820,011 um2 of cells
     - ``clean_signoff.rst``
   * - 40
     - aclr_engine
     - two-round ECO of ``c9e63cd`` (early leaves buffered in groups) on run
       39's routed top (trial, 8 threads); clocks 33 of 33 pass
     - +0.060
     -
     - +0.056 (fast)
     - 0
     - not run
     -
     - ``clean_signoff.rst``
   * - 41
     - both
     - clean ``make signoff`` of ``c9e63cd``: slice PASS (28 passed), top
       PASS (29 passed), hand-off and own checks
     - slice +0.155, top +0.060
     -
     - slice +0.050, top +0.056 (fast)
     - 0
     - 0 (kit decks, both levels)
     - slice 820,011 um2, top 177,067 um2 of cells
     - ``clean_signoff.rst``, ``signoff.csv``
   * - 42
     - both
     - clean ``make signoff`` of ``8b51c47``: slice PASS (28 passed), top
       PASS (30 passed), hand-off, own checks and planted faults,
       acceptance, power per workload; release 1.1
     - slice +0.155, top +0.060
     -
     - slice +0.050, top +0.056 (fast)
     - 0
     - 0 (kit decks, both levels)
     - slice 820,011 um2, top 177,067 um2 of cells
     - ``release_1_1.rst``, ``signoff.csv``
   * - 43
     - aclr_slice
     - slice tree from the sinks (``CLOCK_PLAN=sinks``), trials 1 to 4 from
       run 41's placed slice at 4 threads; trials 2 and 4 routed, sign-off's
       parasitics, slack, clocks (pass) and electrical (2 pins over their
       load, no ECO); skew 0.239 ns on sign-off's extraction
     - +0.149 (trial 4)
     -
     - +0.044 (fast)
     - 0
     - 0 (router)
     - 28,974 um2 of clock cells
     - ``slice_tree_trials.rst``
   * - 44
     - aclr_engine
     - top spine from the sinks, tries ``tree1`` to ``tree12`` at the tree
       stage and global route from run 41's placed top at 3 threads, then
       routed with both ECO rounds (``treeeco``, ``tree2seco``,
       ``tree2s2eco``); sign-off's parasitics, slack, clocks and electrical
       pass on ``tree2s2eco``, skew 0.171 ns, slice offsets -0.034 to
       -0.005 ns
     - +0.384
     -
     - +0.095 (fast)
     - 0
     - 0 (router)
     - 14,887 um2 of clock cells (``tree``)
     - ``top_tree_trials.rst``
   * - 45
     - aclr_engine
     - ``make top-cts`` to ``top-views`` of ``fa7c8d1`` with
       ``CLOCK_PLAN=sinks`` at 8 threads from run 42's placed top, then the
       top's whole sign-off (30 passed, ``record`` failed on the moved
       figures), own checks (pass, ``clk`` skew 0.171 ns) and acceptance
       (14 of 14)
     - +0.384
     -
     - +0.095 (fast)
     - 0
     - 0 (kit decks)
     - 143,241 um2 of cells
     - ``top_tree_trials.rst``
   * - 46
     - aclr_slice
     - trials 5a and 5b (gate copies; 5b also clock layers, spacing rule
       and per-direction wire) from run 41's placed slice at 4 threads,
       routed; closure ECO on trials 4, 5a and 5b (``t4e``, ``t5ae``,
       ``t5be``); sign-off subsets; skew 0.202 ns routed (5b), 0.135 ns
       estimated after the first ECO round; ``t5be``'s end not seen
     - +0.463 (5b)
     -
     - +0.029 (5b, fast)
     - 0
     - 0 (router, 5b)
     -
     - ``slice_tree_trials.rst``
   * - 47
     - aclr_engine
     - top spine against the views of trial ``t4e``, tree stage to views
       from run 42's placed top at 4 threads; sign-off subset (pass but
       ``lvs`` on the unsigned slice); skew 0.169 ns
     - +0.135
     -
     - +0.107 (fast)
     - 0
     - 0 (router)
     -
     - ``top_tree_trials.rst``
   * - 48
     - both
     - clean ``make signoff`` of ``398ea29`` at 8 threads, the trees from
       the sinks as the flow at both levels: slice PASS (28 passed, skew
       0.186 ns), top FAIL (``electrical``: one pin 0.2 fF over 600 fF),
       TAP release fault target failed on its expected message (fault
       caught under another); slice power per workload;
       acceptance and the top's workloads not run
     - slice +0.375, top +0.291
     -
     - slice +0.057, top +0.081
     - 0
     - 0 (kit decks, both levels)
     - slice 776,560 um2, top 150,410 um2 of cells
     - ``release_1_2.rst``, ``signoff.csv``
   * - 49
     - both
     - clean ``make signoff`` of ``a381e2b`` at 8 threads on a new machine,
       the top's ECO with its 5% load margin: slice PASS (28, figures equal
       to run 48's, skew 0.186 ns), top PASS (30, skew 0.128 ns);
       planted sparse-layout fault's script stopped on ``dont_touch``
       (mended in ``04f51b7``, its target then passed); acceptance 14 of
       14, power and drop of every workload; ``signoff run --release``
       of both levels after it
     - slice +0.375, top +0.099
     -
     - slice +0.057, top +0.084
     - 0
     - 0 (kit decks, both levels)
     - slice 776,563 um2, top 150,882 um2 of cells
     - ``release_1_2.rst``, ``signoff.csv``, ``power_recovery.rst``
   * - 50
     - aclr_engine
     - two ``make top`` builds of ``e6d5c59`` at 8 threads from run 49's
       slice, one beside the slice's sign-off; stage digests equal to run
       49's through placement, first difference at the clock tree (spine
       buffers numbered in order of object address), detailed routing's
       first pass 6,482 and 6,535 violations against 6,494; stopped
     - not reached
     -
     -
     - 0
     -
     -
     - ``repeatable_build.rst``
   * - 51
     - aclr_engine
     - ``make top`` of ``91b58c7`` (nets in order of name) at 8 threads
       from run 49's slice, beside another build: every stage's digest,
       both ECO rounds and the views equal to run 49's
     - as run 49
     -
     - as run 49
     - 0
     - 0 (router)
     - as run 49 (150,882 um2 of cells)
     - ``repeatable_build.rst``
   * - 52
     - both
     - release 1.2.1: clean ``make signoff`` of ``91b58c7`` at 8 threads
       with ``build/`` a link, exit 0 in 2 h 25 min: slice PASS (28), top
       PASS (30), every own check, all seven planted faults caught; every
       figure, stage digest and view equal to run 49's; acceptance 14 of
       14, power and drop of every workload; ``signoff run --release`` of
       both levels after it
     - slice +0.375, top +0.099
     -
     - slice +0.057, top +0.084
     - 0
     - 0 (kit decks, both levels)
     - slice 776,563 um2, top 150,882 um2 of cells
     - ``release_1_2_1.rst``, ``signoff.csv``
   * - 53
     - aclr_engine
     - second ``make top`` of ``91b58c7`` at 8 threads from run 52's slice,
       beside run 52's top: same database as run 52 at every stage
       compared; ``signoff run --only record,slack`` passed
     - +0.099 (sign-off)
     -
     - +0.084 (sign-off)
     - 0
     - 0 (router)
     - as run 52
     - ``release_1_2_1.rst``
   * - 54
     - aclr_engine
     - closure ECO only, again on run 52's routed top with
       ``ECO_CAP_MARGIN=0`` (run 48's), 4 threads; parasitics and timing
       passed
     - +0.137 (sign-off)
     -
     - +0.083 (sign-off)
     -
     - not run
     - as run 52, 6 fewer load buffers
     - ``load_margin.rst``
   * - 55
     - aclr_engine
     - functional ECO ``bist_start_order`` on release 1.2.1's top (commits
       ``ac908bf`` and ``1c003bd``), 4 threads; every ECO sign-off check
       that ran passed
     - +0.102 (sign-off)
     -
     - +0.086 (sign-off)
     - 0
     - 0
     - 7,936 cells, 150,922 um2 (3 added)
     - ``bist_start_order_eco.rst``
   * - 56
     - both
     - release 1.3: ``make signoff`` of ``1c003bd`` at 8 threads, 2 h 41
       min, exit 0; SIGNOFF PASS slice, frozen top and ECO's top; frozen
       layouts equal run 52's; ``--release`` passed slice and ECO's top
     - slice +0.375, top +0.102 (sign-off)
     -
     - slice +0.057, top +0.086 (sign-off)
     - 0
     - 0
     - as run 52, top 3 cells more
     - ``release_1_3.rst``
   * - 57
     - aclr_slice
     - scan chain recovery trial on run 56's slice, 8 threads; the second
       round's ``repair_design`` broke setup and loads, sign-off failed
     - -1.322 (sign-off)
     -
     - +0.049 before repair (shift, fast)
     - 0
     - 0
     - 52,733 cells, 1,088,757 um2 (51.33%)
     - ``scan_chain_recovery.rst``
   * - 58
     - both
     - scan chain recovery, second round again with the closure ECO's load
       step, 8 threads; slice and top with it pass every check but
       ``record`` (and ``levels`` at the top), after the ``nets_rerouted``
       bound counted the removed buffers' nets; own checks passed
     - slice +0.297, top +0.102 (sign-off)
     -
     - slice +0.054, top +0.085 (sign-off)
     - 0
     - 0
     - slice 52,674 cells, 774,540 um2 (51.31%)
     - ``scan_chain_recovery.rst``
   * - 59
     - both
     - release 1.4: ``make signoff`` of ``351997a`` at 8 threads, 3 h 16
       min, exit 0; SIGNOFF PASS for all five configurations, every own
       check and planted fault; ``--release`` passed the ``scan_order``
       slice and its top
     - slice +0.297, top +0.102 (sign-off)
     -
     - slice +0.054, top +0.085 (sign-off)
     - 0
     - 0
     - slice 52,674 cells, 774,540 um2 (51.31%), 3 shift-path hold buffers
     - ``release_1_4.rst``
   * - 60
     - both
     - release 1.4's layouts again from ``fcfd11c`` (the targets of ``make
       signoff`` without its sign-off runs), 8 threads, 1 h 35 min; the
       recovered slice's sign-off passed, ``record`` among its 31 checks
     - slice +0.297 (sign-off)
     -
     - slice +0.054 (sign-off)
     - 0
     - 0
     - slice 52,674 cells, 774,540 um2 (51.31%)
     - ``release_1_5.rst``
   * - 61
     - aclr_engine
     - release 1.5's ECO on release 1.4's top read from DEF: the detailed
       router kept 48 to 97 violations round the top's clock cells (64
       iterations), then the antenna diodes found no site (``DPL-0036``)
     -
     -
     -
     - 0
     - 48 to 97
     -
     - ``release_1_5.rst``
   * - 62
     - aclr_engine
     - release 1.5: the ECO on release 1.3's database, read again with the
       recovered slice's abstract; SIGNOFF PASS (31 checks), own checks,
       planted faults, acceptance, power and drop
     - top +0.122 (sign-off)
     -
     - top +0.080 (sign-off)
     - 0
     - 0
     - top 151,190 um2 of cells
     - ``release_1_5.rst``
