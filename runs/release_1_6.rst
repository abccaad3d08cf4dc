Release 1.6: run 63
===================

Release 1.6 is release 1.5 with an antenna diode beside every SRAM input of
the slice, added as an ECO on the recovered slice (implementation manual,
SRAM input diodes). The top is release 1.5's, read again with the new
slice.

The fault
---------

The GDS of the released slices broke the kit's antenna rule on nets that
end in the coefficient macro. The SRAM's own wire on an input counts in the
GDS, up to 42% of the limit by the macro's LEF, but neither the flow's
antenna repair nor sign-off's antenna check (``check_antennas`` on the
routed database) counts it, and the kit's ``antenna.drc`` takes a net as
protected once any metal joins it to a driver. The project's new own check
``antenna-gds`` (``scripts/antenna_gds.py``) runs that deck with a layer's
metal counted only where no diode or driver joins the net up to that layer.
On the rebuilt layouts of run 63:

.. code-block:: text

   aclr_slice.antenna_gds: .../aclr_slice/eco/6_final.gds, 2 nets at or over the kit's limit
     gate at (102.95, 1706.15), 2 gates: Ant.b_Metal2 218.6, Ant.b_Metal3 218.6, ...
     gate at (102.95, 1710.60), 2 gates: Ant.b_Metal2 247.0, Ant.b_Metal3 247.0, ...
   aclr_slice_scan_order.antenna_gds: .../aclr_slice/scan_order/6_final.gds, 2 nets at or over the kit's limit
     (the same two nets, 218.6 and 247.0)

Both gates lie inside the coefficient macro, under its address pins. The
check's planted fault, a GDS with one bare 400 um Metal2 wire on an
inverter's gate and one joined to a diode, gives exactly one net at 331.3
(``make fault-antenna-gds`` and ``make check``).

The fix
-------

``flow/scripts/eco_sram_antenna.tcl`` on release 1.5's routed slice
(variant ``scan_order``), written as the variant ``sram_antenna``:

.. code-block:: text

   [INFO FLW-1033] ECO: keep-out round u_coef_ram/u_macro removed.
   ...
   [INFO FLW-1030] ECO: 988 diodes at 4 macros' inputs.
   [INFO FLW-1031] ECO: diodes 3.94 um from their pins at the median, 8.87 um at the farthest (u_trace_ram/u_macro/A_ADDR[4]).
   [INFO FLW-0966] ECO: wires of 787 nets removed.
   [INFO DRT-0199]   Number of violations = 514.
   [INFO DRT-0199]   Number of violations = 100.
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The ECO took about 7 minutes at 8 threads, its report, GDS and three views
another 8. A first form left the macros' keep-outs in place, and in a trial
on the slice's base layout its diodes stood up to 46.7 um from their pins.
There two nets at the address pins of the mirrored dual-port macro still
read 254.8 and 253.8 at Metal3, with no diode or driver joined to them below
Metal4 (about 24 minutes of the deck). With the keep-outs gone the diodes
stand in the rows next to their pins, and the check on the ECO's GDS finds
no net at or over the limit:

.. code-block:: text

   aclr_slice_sram_antenna.antenna_gds: .../aclr_slice/sram_antenna/6_final.gds, 0 nets at or over the kit's limit
   pass aclr_slice_sram_antenna.antenna_gds: no net at or over the antenna limit in .../sram_antenna/6_final.gds

The check takes about 23 minutes on the slice's GDS, on one core in the
main.

Run 63
------

The build folder was gone with its machine. From ``cd71164``'s tree, with
``build/`` a link to an empty folder under ``/var/cache``, the targets that
``make signoff`` runs rebuilt releases 1.3 to 1.5 at 8 threads (``make
slice-synth slice``, then ``slice-scan-order slice-scan-order-views`` beside
``top eco-synth top-functional``, then ``top-abort-read-busy
top-abort-read-busy-views``), and then made release 1.6 (``make
slice-sram-antenna slice-sram-antenna-views top-sram-antenna
top-sram-antenna-views``). The slice took 2 h 18 min, with the trial above
beside it, and the top 4 h 2 min from the start; the re-read top took under
a minute. The sign-off runs of releases 1.3 to 1.5 were not repeated.

Slice sign-off
~~~~~~~~~~~~~~

::

   signoff run signoff/aclr_slice_sram_antenna.toml --record -j 6
   SIGNOFF PASS aclr_slice_sram_antenna: 30 passed; not applicable: rebuilt, levels, faults, record

Against release 1.5's slice, whose figures ``runs/signoff.csv`` holds from
run 60:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 60)
     - Release 1.6 (run 63)
   * - Setup slack, slow
     - +0.297 ns
     - +0.298 ns
   * - Hold slack
     - +0.054 ns
     - +0.048 ns (``pin_cfg_wdata[2]`` to ``u_coef_ram/u_macro/A_DIN[2]``)
   * - Power, full load
     - 50.21 mW
     - 50.21 mW
   * - Cell area
     - 774,540 um2
     - 779,918 um2 (988 diodes of 5.44 um2)
   * - Wire length
     - 1,959,670 um
     - 1,959,843 um
   * - Frozen check
     - (its own start, release 1.3's slice)
     - 0 changes in ports, logic, pins, pin order, outline, clock tree and
       placement; 0 cells added, removed, resized or moved, 801 nets
       rerouted

The frozen check does not count antenna diodes, so ``cells_added`` reads 0
against a first bound of 1,020 that was set before the run; the bound is
now 0, and ``signoff run --only size,placement,frozen,goals`` passed with
it (6 of 6 goals). Hold lost 6.7 ps on
a net into an SRAM data input that was routed again. The slice's abstract
LEF equals release 1.5's, and no value of its timing views moved by more
than 3.1 ps.

Top sign-off
~~~~~~~~~~~~

The re-read top (variant ``sram_antenna``) equals release 1.5's
``abort_read_busy`` database byte for byte, since the two slice abstracts
are equal; its GDS differs by the slice's. Its ``[frozen]`` table first
started from that database, and sign-off refused it (``frozen.start is the
final layout itself``); it now starts from release 1.5's database as its
ECO wrote it (``abort_read_busy1``).

::

   signoff run signoff/aclr_engine_sram_antenna.toml --record -j 12
   SIGNOFF PASS aclr_engine_sram_antenna: 31 passed; not applicable: rebuilt, faults, record

Setup +0.122 ns, hold +0.080 ns, 208.20 mW with the four slices (release
1.5: 208.18 mW), drop 0.387% (VDD) and 0.376% (VSS), mutants 29 of 30 and
20 of 20, coverage 98.7% and 97.5%, frozen check with no change, and DRC
and LVS clean with the new slice's sign-off report. The own check
``antenna-gds`` on the top's GDS, with the four slices and the top's own
nets, found no net at or over the limit in 29 minutes.

Own checks
~~~~~~~~~~

``make -k own-checks`` with release 1.6's variables (slice variant and top
variant ``sram_antenna``, each with its sign-off run's extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 63
   * - Scan simulation, every chain in the order of the hand-off's files
     - 20,529 of 20,529 flops on complete chains, every flop's bit at its
       position
   * - Hold buffers on the slice's shift paths
     - 3, 49 um2 (limit fewer than 150)
   * - Four-state after reset
     - no control output unknown
   * - Flat timing with the four slices
     - setup +0.122 ns (slow), hold +0.054 ns (fast); slice clock offsets
       +0.059, +0.079, +0.089, +0.077 ns
   * - Register skew
     - slice 0.190 ns; top ``clk`` 0.171, ``reg_clk`` 0.048, ``jtag_tck``
       0.118 ns (limit 0.2)
   * - Slice utilisation
     - 51.6% (limit 51 to 55%)
   * - Floorplan and scan targets
     - slice 22 of 23, the miss listed in ``signoff/pending``; top 27 of 27,
       channels 29.76 um
   * - Gated flops
     - 94.14% (19,325 of 20,529)
   * - Power ratios
     - idle 2.2%, partial load 26.7% of full load

The floorplan check's keep-out rule (no cell within 3.84 um of a macro)
misses on the new slice: ``MISS  aclr_slice keep_outs: 1953 cells within
3.84 um of a macro``, 945 diodes and 1,008 fill cells, no logic cell. The
ECO removed the pin-side keep-outs on purpose, so the miss stands in
``signoff/pending`` with that reason; the pins' fan-out routed with no
violation, and DRC and LVS passed.

``make -k own-faults`` with the same variables caught every planted fault,
``fault-antenna-gds`` among them (``MISS antenna_fault.antenna_gds: 1 net
at or over the antenna limit``). ``antenna-gds`` inside ``make own-checks`` passed on both levels' GDS as
it had by hand. ``make own-checks`` ran before the keep-out row was listed
and so ended with the floorplan miss; ``make floorplan`` with the row in
place exits 0 (``floorplan aclr_slice: 22 passed, 1 missed, 1 of them
pending``).

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``6dc46d8`` with an empty ``HOME`` passed 19
of 19 checks in 20.5 minutes, among them the GDS antenna check on its
planted fault (``antenna_fault_write``, ``antenna_fault``).

Not run
-------

Release 1.6 was not built and judged by one whole ``make signoff``: its
steps ran one by one on run 63's build, in the order that ``make signoff``
now runs them, and the sign-off runs of releases 1.3 to 1.5 were not
repeated on the rebuild. ``signoff run --release``, ``make acceptance``,
``make power-workloads``, ``make drop-maps``, ``make handoff`` and the power
table were not run for release 1.6. The highest antenna ratio under the
limit on release 1.6's GDS is not known, since the deck reports only ratios
at or over it. The diodes were placed and checked only at the SRAMs; the
top's nets rely on the flow's diodes at the slice edges, which the check on
the top's GDS found sufficient.
