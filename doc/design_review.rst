Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. Each fault below was shown
with a failing case and is designed out. A second review of the plan added the
cases in the second table. The last column names the test or run that covers
each fix. Bench runs are those of ``aclr_engine_tb`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The lanes finished a block together, so a context delivered four
       outputs at once every 64 cycles. With 32-cycle bins the counts went
       4, 0, 4, 0 and the two contexts' bins covered different input
       intervals.
     - serious
     - Paced outputs: lane ``l``'s result leaves 16 ``l`` cycles after lane
       0's, so every output reaches the integrator at one latency ``L``, the
       same for both contexts and all slices (specification, Paced output).
     - bench run ``bins`` (case ``short_bins``): every count equals the bin
       length over 16
   * - The throughput figure fell below its bound for a correct design at
       5 and 6 lanes, because bursts gained or lost up to ``N_LANES``
       samples at the window's edges.
     - serious
     - Pacing makes each context's count exact to one sample.
     - bench run ``workload``, ``FIGURE filtered_samples_per_kcycle``
   * - BIST could start while contexts ran, breaking the rule of no access
       one cycle around a change of ``BIST_EN`` and overwriting live
       coefficients and bins.
     - serious
     - BIST starts only with no context enabled or running and the
       measurement idle, else ``REFUSED`` is set. Context enables and macro
       accesses are refused while it runs. The collars hold ``MEN`` and
       ``BIST_MEN`` low one cycle on each side of a ``BIST_EN`` change, and
       the wrappers assert it.
     - bench run ``jtag_bist``
   * - Bin sums and counts wrapped silently, for example a full-scale tone
       over 100 sweeps of 200-sample bins.
     - serious
     - Saturating sum and count, all ones meaning overflow, and a stated
       guaranteed range (specification, Power detector and integrator).
     - bench run ``extremes`` (case ``saturate``)
   * - A new sweep overwrote results that were still draining behind a
       stalled ``m_axis_tready``.
     - serious
     - Triggers are ignored while a sweep runs, while not armed and while
       results drain, each setting ``TRIG_IGNORED``.
     - bench run ``sweeps`` (case ``triggers``, 10,000-cycle stall)
   * - A context enabled in mid-measurement added to the previous
       measurement's bins, and a context enabled at power-up filtered stale
       delay-line contents.
     - serious
     - Enables take effect at the next measurement start, each context has a
       first-sweep flag, and a started context's gate stays closed for its
       first 16 outputs.
     - bench run ``sweeps`` (mid-measurement enable, case ``first_sweep``)
   * - The mixer output wrapped: ``I = Q = -32,768`` at 45 degrees gives
       about ``-46,341``, which wraps in 16 bits.
     - serious
     - 17-bit mixer output, 22-bit CIC, scaled into the 16-bit delay-line
       word.
     - bench run ``extremes`` (case ``fullscale45``), model unit tests
   * - Eight 16 x 16 multipliers need about 12,000 cells for the filter, so
       the slice could not meet 17,500 cells or its outline.
     - serious
     - Budgets and outline recomputed. ``N_LANES`` is set from the first
       synthesis and the planned size corrected to its count.
     - first synthesis cell counts and first placement, in the run records
   * - Four slices with 10-bit configuration addresses filled the 4,096-word
       register space.
     - minor
     - 512 words per slice, globals in the rest.
     - bench run ``access``
   * - Register reads of the coefficient macro had no slot while contexts
       ran.
     - minor
     - Reads are refused with ``reg_err`` as writes are.
     - bench run ``access``
   * - A synchronised TAP reset ignored the first TCK edges.
     - minor
     - The TAP's reset is released directly and timed against
       ``jtag_tck``.
     - bench run ``resets`` (IDCODE read from the first TCK cycle after
       ``jtag_trst_n`` rises)
   * - The routing strip beside the middle macro pair left 89 um for about
       250 crossing signals.
     - minor
     - Macro addressing in the filter band, outputs cross one sample at a
       time, and the wider outline gives about 215 um.
     - first placement's congestion map, in the run records
   * - The coefficient macro could not face lanes to its west without a
       rotation that would turn its supply pins parallel to the Metal5
       straps.
     - minor
     - It sits at R0 in the north-west corner, pins facing the filter band.
     - floorplan check of macro orientation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A one-bin measurement could be drained before the integrator had
       written its only bin, so the stream carried the previous
       measurement's word.
     - serious
     - Each slice reports ``trc_busy`` from a bin end until its
       read-modify-writes are written, and the drain waits for every slice.
     - bench run ``bins`` (case ``one_bin``, trace preloaded by an earlier
       measurement)
   * - A context that settled during its first sweep added new power to an
       earlier measurement's bins, or lost sweep 1 in its later bins.
     - serious
     - In the first sweep every bin of a running context is written, with a
       zero sum and count where its gate was held closed.
     - bench run ``sweeps`` (case ``first_sweep``)
   * - An asynchronous core reset close to a clock edge could damage words
       of a macro in use, while simulation kept them intact.
     - serious
     - Coefficient and trace contents are undefined after a core reset, and
       the coefficients must be reloaded (interface, Effect of each reset
       alone).
     - bench run ``resets`` (reload after the core reset); the kit's macro
       models keep their words across a reset, so no simulation shows a
       damaged word
   * - Slices whose clocks were stopped at different times lost the common
       frame and decimation phase.
     - serious
     - Every frame and decimation phase in a slice comes from the sample
       index that the top sends with each sample.
     - bench run ``bins`` (case ``alignment``) and ``sweeps``
   * - After a register-port reset, a new access could receive the old
       access's acknowledge.
     - serious
     - After its reset the port holds new requests until the core side shows
       the old transfer has ended, and the crossing registers are not reset.
     - bench run ``resets``
   * - A cleared enable did not stop its context until another measurement
       started, so coefficients could not be reloaded without triggers.
     - serious
     - While idle a cleared enable stops its context at once. MBIST checks
       the running state as well as the enables. An ``ABORT`` command ends a
       measurement that waits for triggers.
     - bench run ``sweeps`` and ``jtag_bist``

Clock trees from the sinks
--------------------------

The plan of the clock trees built from their sinks (implementation manual,
Slice clock tree from the sinks and Top clock tree from the sinks) was
reviewed before its first run against the requirements and the plan alone.
The review found the top's spine sound in arm lengths and delay, and did not
check the enable timing of cloned gates, which the top's trial measured
(+0.40 ns of setup or more at global routing).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With the slice's root at (597, 826) um and the first split in y,
       three H-tree buffers fell inside the middle macro pair, and level-3
       arms crossed it where no layer can carry them. Routed round it, one
       arm grew to about 1,270 um against its cousin's 276 um, 352 ps of
       skew at slow.
     - serious
     - Three region trees (north of the pair, west strip, south band) fed
       from a root in the west strip, no node on the pair or its halo, and
       every path from the root to a tap drawn to the same 1.86 mm of wire.
     - slice tree trials 1 to 4 (record Slice clock tree trials); the south
       band still came 0.06 ns after the north once routed
   * - Below one gate, a leaf of 2 flops took 0.428 ns and 8 full leaves
       0.524 to 0.549 ns, 71 to 121 ps against the 60 ps budget, so the
       total reached 211 to 241 ps.
     - serious
     - Each gate drives a trim cell, a driver, branches and leaves, sized
       from their measured delays with delay cells allowed at every level,
       and each stage's trim cell and driver set against one target.
     - slice tree trials 2 and 4: 0.239 ns routed on sign-off's extraction;
       spread inside far-flung gate groups (0.127 ns) remains, and the
       slice's skew stays pending
   * - No buffer matches the clock gate's delay into its load within 20 ps
       at slow (the nearest is about 40 ps faster), so the stand-ins of
       ungated flops could not meet their budget.
     - minor
     - The stand-ins are sized like the other cells, and the trim cell
       behind each makes up the difference; a gate with its enable tied
       high was not used, since it would count ungated flops as gated.
     - slice tree trial 2 (stage targets met at the tree stage, 0.157 ns)
   * - The slice's clock power was scaled by switched load, but the cells'
       internal energy does not scale with load; a bottom-up estimate gave
       15.3 mW against the plan's 12.5 mW.
     - minor
     - Clock power is taken from the timer's clock group for run 41 and the
       trials alike, at the typical corner and one activity.
     - slice tree trials 2 and 4 (6.6 and 6.7 mW against run 41's 16.0 mW
       at global routing); the workload's activity was not applied

BIST start order
----------------

The rule for a memory BIST start that meets a coefficient access
(interface specification, Where requests meet) and its RTL patch were
reviewed before they were built, with only the specification and the
change, against the order cases: the same core cycle, one cycle earlier and
later, an access already in progress, reads and writes, a stopped slice,
each reset alone while the start waits, back-to-back accesses, a repeated
Update-DR, ``test_mode`` high and settled polls. The review found the patch
consistent with the rule in every case, given three properties of units
outside the change, which were then read in the RTL and hold: the register
port raises ``access_req`` for one core cycle, the clock controller runs
every slice clock while ``BUSY`` is set, and a slice acknowledges a write in
the cycle in which it writes the macro. The findings below are on the text
and on cases that the rule does not cover.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The table Where requests meet did not render: one continuation line
       was indented by five spaces, and docutils dropped the whole table,
       the new rule with it.
     - serious
     - The line is indented to its column.
     - docutils reads the interface specification without an error
   * - The rule was stated in core cycles alone, which the ports cannot
       show, and "in progress" was not defined.
     - minor
     - The row defines the interval (from the core taking the access until
       the slice answers) and gives the guarantee at the ports: every
       coefficient access that meets a start returns its own word with
       ``reg_err`` low or is refused with ``reg_err`` high and reads zero.
     - bench run ``bist_order``: every trial of the sweep is one of the two
       outcomes, and the sweep shows both
   * - A start while ``BUSY`` is set is refused and sets ``REFUSED``, but
       the refusal row did not list it.
     - minor
     - The row lists a busy memory BIST.
     - not tested by a bench run of its own
   * - A start already taken when ``rst_n`` comes is either lost or taken
       again after the reset, without a new Update-DR, and the text said
       neither.
     - minor
     - The ``rst_n`` row says both, and how the host tells them apart.
     - bench run ``bist_order``: the ``rst_n`` trials accept either outcome
       and print which one came
   * - A ``CTX_ENABLE`` or ``CONTROL`` write taken in the same core cycle as
       a start lets both through, so a March can run with a context enabled
       or a measurement armed.
     - serious
     - Not changed in release 1.3. Where requests meet states the outcome
       and forbids the order to the host.
     - open; no bench run drives this order
   * - The ``jtag_trst_n`` row spoke of a running BIST, which left a start
       held for an access unclear.
     - minor
     - The row covers a BIST that the core has taken, held or not.
     - bench run ``bist_order``: the ``jtag_trst_n`` trials
   * - The crossing table described the BIST start as a toggle; the RTL
       sends a request level and closes it with an acknowledge.
     - minor
     - The crossing table gives the handshake.
     - the ``crossings`` check of sign-off (synchronisers named in the
       configuration)

Scan chain recovery
-------------------

The recovery's plan (implementation manual, Scan chain recovery) was
reviewed before its first trial, with the specification, the constraints and
release 1.3's routed slice, over a link between leaves of different latency
at the fast corner, the chain ends at the slice's scan pins, a
synchroniser's first stage, a flop behind a clock gate opened by
``test_mode``, and the hold of ``scan_in`` and ``scan_out`` at the top. The
reviewer ran the plan's order on the database and routed and extracted its
first round. Found without fault: the worst rising link (0.065 ns of clock)
keeps +0.064 ns of hold on extraction, the synchroniser's first stage sits
mid-chain ahead of its second, every clock gate takes its test enable from
``test_mode`` and capture paths do not change, the top's ``scan_out`` hold
keeps 1.33 ns or more, the chains keep 1,221, 1,221, 1,221 and 1,220 flops,
and the slice has no falling-edge flop.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The shift margin was to be derived from the first round's timer
       against extraction, but a rewired ``Q`` net keeps its old extracted
       wire in that session (``trace_wdata[62]`` read 111 fF for 8 fF
       routed). The reading was off by -0.193 to +0.179 ns, and the
       margin so derived (0.18 ns) would have put buffers on about 974
       links.
     - serious
     - The first round is not timed. Hold is repaired only on sign-off's
       extraction of the first round, at the closure ECO's 0.05 ns.
     - second round's message FLW 977 (worst shift hold on the extraction)
       and sign-off's hold of the recovered slice in every mode
   * - Two margins by mode cannot differ: the ``SCD`` hold arc has no
       condition, so the functional pass times every shift link too.
     - minor
     - One hold pass at 0.05 ns, which binds shift and functional paths
       alike.
     - second round's repair log
   * - Each chain began on the latest leaf of its first group: chain 2's
       first flop moved from 1.0545 to 1.0882 ns of clock, which took the
       top's worst ``scan_in`` hold from 0.086 to about 0.052 ns.
     - minor
     - A chain's first group is visited from the earliest clock.
     - sign-off of the top with the recovered slice's views
       (``aclr_engine_scan_order``), shift hold at the fast corner
   * - Chain 3 ends about 1,800 um from its pin, and its new last flop
       (``sg13g2_sdfrbpq_1``) drove the whole route, 0.24 pF and a 1.53 ns
       edge at the slow corner.
     - minor
     - A chain whose last flop lies more than 500 um from its pin gets an
       ``sg13g2_buf_8`` beside that flop (``scan_out_drive_N``).
     - sign-off's electrical check of the recovered slice
   * - The 148.6 um grid left the farthest point 150.1 um from a group
       centre, and one function up to 163.6 um (``sg13g2_tielo``), while
       the script only printed the figure.
     - minor
     - A grid of 10 by 14 groups (at most 130 um apart), and the reach is
       checked for every function on a 10 um raster, plus one step, and
       stops the round above 150 um (message FLW 982).
     - first round's message FLW 981
   * - The claim that the reorder adds little wire was wrong: link length
       rose from 99.4 to 165.6 mm and ``Q`` net wire from 57.7 to
       69.8 pF, because 538 of the 827 leaves spread over more than 30 um.
     - minor
     - A leaf's flops are walked by nearest neighbour from the chain's last
       place, and the text states the gain as measured.
     - power of the recovered slice against release 1.3 (``runs``)
   * - The first round rerouted 5,204 existing nets, 30 of them clock nets;
       single flops moved by -18.6 to +31.2 ps at the slow corner and setup
       fell from +0.375 to +0.34 ns, with no recheck in the plan.
     - minor
     - The router moves neighbours on a routed database and no setting holds
       them. Setup, clock skew and the slice's clock offsets are judged on
       the recovered slice.
     - sign-off's slack and clocks checks, flat timing and level figures
   * - The text put the scan pins on the west edge (they are on the south
       edge, x 35 to 65 um), counted clock gates among the leaves (all 827
       are buffers) and misnamed the spare cells.
     - minor
     - Corrected.
     - none
