Implementation
==============

Both levels are built with OpenROAD-flow-scripts on the ihp-sg13g2 platform.
The slice ``aclr_slice`` is hardened once, to a routed and filled layout, and
that layout is abstracted into a LEF view and one Liberty view per corner. The
top ``aclr_engine`` places four copies of the slice over a strip of its own
logic. The project's hook
scripts lie in ``flow/scripts``, each level's settings in
``flow/LEVEL/config.mk`` and the constraints in ``constraints``.

Running the flow
----------------

Each stage is a make target. A stage removes its own results and restarts
from the database that the stage before it saved, and ORFS rebuilds that
database first when it is missing or older than its sources.

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/LEVEL/results/ihp-sg13g2/LEVEL/base``
   * - ``make slice-synth``
     - ``1_synth.odb``, and the cell counts in ``reports/.../synth_cells.txt``
   * - ``make slice-floorplan``
     - ``2_floorplan.odb``, with macros, pins, scan flops and power grid
   * - ``make slice-place``
     - ``3_place.odb``, with scan chains, and ``reports/.../place_summary.txt``
   * - ``make slice-cts``
     - ``4_cts.odb``, the clock tree and the repair after it
   * - ``make slice-grt``
     - ``5_1_grt.odb``, global routes, repair and antenna diodes
   * - ``make slice-route``
     - ``5_route.odb``, detailed routes, antenna repair and fill
   * - ``make slice-final``
     - ``6_final.odb``, ``.gds``, ``.v``, ``.spef``, and
       ``reports/.../route_summary.txt``
   * - ``make slice-views``
     - ``build/aclr_slice/views``: ``aclr_slice.lef`` and
       ``aclr_slice_slow.lib``, ``_fast.lib`` and ``_typ.lib`` of the routed
       slice, each with the flip-flops' mean clock arrival in a ``.latency``
       file beside it
   * - ``make slice-abstract``
     - the same views of the placed slice, in the results folder
   * - ``make top-synth`` to ``top-final``
     - the same stages of ``aclr_engine``, from synthesis to ``6_final``
   * - ``make place``
     - the slice placed and abstracted, then the top placed against that
       abstract
   * - ``make``
     - the slice from placement to its views, then the top from synthesis to
       ``6_final``

The top reads the slice views from ``SLICE_VIEWS``, which is
``build/aclr_slice/views`` unless given on the command line. ``make place``
points it at the abstracts of the placed slice, so that the top can be placed
before the slice is routed.

The first target also copies the platform to ``build/platform/ihp-sg13g2``
and adds the kit's views of the three SRAM types, two of which the ORFS
platform lacks. Every run uses ``NUM_CORES=8`` and ``OR_SEED=17`` unless they
are given on the command line.

The placement targets also write the placement report and a picture of the
placed layout into ``runs``, and the final targets a picture of the routed
layout and excerpts of the route report (``LEVEL_route_summary.txt``,
``_paths.txt`` and ``_skew.txt``).

Synthesis
---------

Synthesis runs the project's Yosys script ``flow/scripts/synth.tcl`` with the
slang front end, on every file of ``rtl/common`` and then ``rtl/slice`` (or
``rtl/top``). Module hierarchy is kept so that cells can be counted by unit,
and ABC maps with its area script (``ABC_AREA = 1``), which on this kit gives
faster logic than the speed script. The SRAM macros and, at the top, the slice
are black boxes read from their Liberty views.

Clock gates are inferred before flops are mapped: every group of two or more
flops that share a clock and a load enable gets one ``sg13g2_slgcp_1``. The
modules below the top have no ``test_mode`` port, so the test enable (SCE) of
every inferred gate is left open by Yosys and connected to ``test_mode`` in
``connect_clock_gates.tcl`` when the netlist is loaded. The gates in the
``aclr_clock_gate`` wrapper have it connected in the RTL.

Flops keep their register names (``u_nco_mixer/phase[0][31]$_DFFE_PP_``), and
``synth_cells.tcl`` counts cells by unit without buffers and tie cells, as well
as the share of flops behind a clock gate.

Slice outline
-------------

The slice is a portrait rectangle of 1.5 to 1 at 53 % utilisation, counting
standard cells and macros over the core. The outline is sized for the cell
area at the end of the flow, which is the first synthesis grown by scan, the
clock tree and timing repair.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Basis
   * - Cells at first synthesis
     - 543,992
     - 38,273 cells without buffers and ties, 4,625 of them flops
   * - Scan, clock tree, repair, hold buffers and diodes
     - 266,000
     - 49 % of the synthesised area, the growth measured on the first routed
       slice (788,912 um2 of cells) with room for the larger repair margins
       below
   * - Cells at the end
     - 810,000
     -
   * - Macros
     - 313,841
     - one 256x16, two 256x32 two-port, one 256x64
   * - Core
     - 2,120,000
     - (810,000 + 313,841) / 0.53

The first outline allowed 18 % of growth after synthesis, for scan and 18 % of
tree and repair, and its routed slice reached 56.6 %. The core is now 1,189 by
1,783 um, rounded to whole sites and rows: 2,477 sites of 0.48 um by 472 rows
of 3.78 um, which is 1,188.96 by 1,784.16 um (2,121,276 um2, aspect 1.501).
The core starts one row and five sites in from the die, so the die is
1,193.76 by 1,791.72 um. The slice needs
no ring, because the top feeds it through its TopMetal1 straps.

Slice floorplan
---------------

The slice is banded from north to south in the order of its data flow. The
script ``floorplan_slice.tcl`` finds the macros by their kit cell names and
places them relative to the core edges, on the site and row grid.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - North row
     - coefficient macro at the north-west corner, delay line of context 0 at
       the north-east corner, both R0 with their pins facing south
   * - Filter band
     - NCO and mixer, CIC, filter lanes and sample chains, and the macros'
       address and data registers at their pin edges
   * - Middle pair
     - delay line of context 1 mirrored (MX) with its pins facing north into
       the filter band, and the trace macro back to back with it, R0 with its
       pins facing south, both flush with the east edge
   * - South band
     - detector, bin accumulators, scheduler, slice registers, BIST controller
       and the pin registers

The trace macro's lower edge lies 211.68 um (56 rows) above the core's lower
edge. The south band holds the detector, scheduler, BIST controller, trace
wrapper and the slice's top-level registers, which were 6,120 of the 38,273
cells at first synthesis (16 %). That is about 115,000 um2 of the final cell
area, and at 50 % local density it needs 230,000 um2, or 202 um over the full
width.

Metal1 to Metal4 are blocked over every macro, so the strip west of the middle
pair is the only path between the filter band and the south band. At this
outline it is 400.3 um wide after halos, and the script stops if it is ever
narrower than 100 um. The samples, the gate signals, the paced filter outputs
and the configuration bus use it.

Every SRAM pin is on Metal2 along one long edge, at a pitch of 1.9 to 2.2 um.
The halo on that edge is three rows (11.34 um), which gives 27 Metal3 tracks
for the pins to fan out before the first standard cell. The other edges carry
only the macro's supply columns and get 3.84 um (eight sites). The halos are
hard placement blockages. Between the back-to-back pair one row is left empty.

Slice pins
----------

All 223 pins are on Metal4 on the south edge, at a pitch of 4.32 um (nine
tracks), in groups separated by 24 um. From west to east the groups are the
scan and test ports, ``smp_*``, ``gate_*``, ``clk`` and ``rst_n``, ``cfg_*``,
``trc_*`` and ``bist_*``. The scan ports lie below the routing strip, so that
a chain that ends in the filter band comes down the strip to them. The samples
enter beside the strip, and the trace port leaves below the trace macro. The
clock pin is 344.6 um from the west edge, and the pins end 1,104 um from it.

Slice power grid
----------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Purpose
   * - Metal1
     - 0.44 um rails on every row
     - cell supply
   * - Metal5
     - 1.6 um straps, 75.6 um pitch, at mid-row
     - mesh under TopMetal1
   * - Metal5
     - 2.0 um straps, 15.12 um pitch, over each SRAM
     - picks up the SRAM's Metal4 columns VDD!, VDDARRAY! and VSS!
   * - TopMetal1
     - 18 um straps, 75.6 um pitch
     - the slice's supply pins, and the path of the top's current from the
       edge taps to the slice's middle

VDD and VSS alternate, so a strap of either net comes every 37.8 um. The rails
join TopMetal1 through via stacks four cuts wide, so that Metal2 to Metal5
keep their tracks under the wide straps. The core's Metal5 straps are centred
between rails, because a via stack from a rail to TopMetal1 that met a Metal5
strap of the other net would be dropped and leave that rail unfed. VDD!,
VDDARRAY! and VSS! of the SRAMs are joined to VDD and VSS by the global
connections. The strap width is derived with the top's grid (Top power grid).

Top floorplan
-------------

The four slices stand in one row, west to east, over a strip for the top's own
logic along the south edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Basis
   * - Slice
     - 1,193.76 x 1,791.72
     - the slice's die
   * - Channel between slices
     - 29.76
     - 62 sites, the largest width under 30 um on the site grid
   * - Strip
     - 200.34
     - 53 rows, below
   * - Core
     - 4,864.32 x 1,992.06
     - four slices, three channels, the strip
   * - Die
     - 4,884.48 x 2,014.74
     - 10.08 um (21 sites) and 11.34 um (3 rows) of margin

The strip is sized by the wires along it rather than by its cells. At the
first synthesis the top had 3,373 cells, which with scan and repair take
104,000 um2, or 22 um of the strip's full width.
Between slice 0 and slice 1 the strip carries about 150 wires from slice 0 to
the register port and collector at the east end (read data, trace data and
their handshakes) and about 150 sample and gate wires from the west end to the
other slices. Metal3 and Metal5 give 4.8 horizontal tracks per um, and with
half of them left for the cells' own routing, 300 wires need 126 um. 200 um
covers both with margin.

The channels carry only supply. Rows stand only in the strip
(``floorplan_top.tcl`` removes those above it), so no cell can be placed in a
channel. Placement blockages over the channels did the same, but global
placement counted their area inside every fence and then found each fence too
small (GPL-0301). The script finds the slices by their master name and places
them on the row grid.

The gates that stop each slice's clock and the gate of the sample path are
placed by ``clock_root_top.tcl`` beside the clock port at the west end of the
strip, each with the register that drives its enable next to it. An enable
clocked at the end of the top's tree would reach a gate at the root one
insertion delay late.

Each unit of the strip is fenced where its nets go, and each fence is sized
for about 40 % of its area in cells at global placement.

.. list-table:: Strip fences (um; x from the die's west edge, y from its south edge)
   :header-rows: 1

   * - Fence
     - x
     - y
     - Units
   * - West
     - 100 to 450
     - 11 to 128
     - ``u_core_reset``, ``u_clock_control``, ``u_sweep_timer``, the input
       registers of ``u_sample_dist``
   * - ``dist0`` to ``dist3``
     - 80 to 340 from each slice's west edge
     - 132 to 212
     - the slice's own stage of ``u_sample_dist`` (``smp_*``) and of
       ``u_gate_dist``, under its ``smp_*`` and ``gate_*`` pins
   * - Middle
     - 2,090 to 2,450
     - 51 to 208
     - ``u_jtag_tap``, ``u_mbist_ctrl``, beside the JTAG pins and between the
       BIST pins of slices 1 and 2
   * - East
     - 4,201 to 4,834
     - 11 to 208
     - ``u_port_reset``, ``u_reg_port``, ``u_global_regs``, ``u_collector``,
       between slice 3's distribution stage and the east pins

The first routed top fenced the units in three long bands, and its worst
path ran from the register port's write data through the global registers'
decode over 2 mm of strip wire, with 1.7 ns slews. The per-slice stages of
sample and gate distribution stood at the west end and drove 4 mm wires to
slices 2 and 3 (up to 839 fF). The fences are exclusive, because the placer
ignores inclusive ones, and keep clear of the west pins, the east pins and
the south pins mid-die, where the port buffers go. They are removed after
global placement (``release_fences.tcl``, from ``resize_top.tcl``), because
the buffers that repair inserts belong to no fence and could not be legalised
otherwise.

A slice drives its outputs from small cells, about 4.6 kOhm at the slow
corner in its view, and the register port and the collector stand up to 3 mm
east of them. Placement estimates such a wire well below its extracted load,
and in the closure pass repair left slice 2's ``cfg_ack`` with 498 fF and
5.2 ns from the clock pin, the top's worst path. ``resize_top.tcl``
(``PRE_RESIZE_TCL``) therefore puts an ``sg13g2_buf_4`` at the pin of every
slice output that has a load more than 100 um away (374 outputs), before
repair sizes and extends the nets.

Global placement at the top is routability-driven but not timing-driven.
With any fence, exclusive or inclusive, the timing-driven mode stopped in its
first virtual repair (``RSZ-2008``, wire step options empty, on a net inside
the west fence); without fences it ran. Timing is left to the repairs after
placement, which use the same margins as the slice (Clocking).

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
   * - West, beside the strip
     - ``rst_n``, ``clk``, ``s_axis_*``, ``trigger``
   * - East, beside the strip
     - ``m_axis_*``, ``reg_*``
   * - South, under each slice
     - ``scan_in`` and ``scan_out`` 0 to 15, below the slice's own scan pins
   * - South, middle
     - ``jtag_*``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
       16 to 19

The slices block every routing layer up to TopMetal1, so the west and east
pins lie within the height of the strip.

Top power grid
--------------

The supply enters at five taps per rail on TopMetal2, three on the north edge
(at 1/6, 1/2 and 5/6 of the die width) and two on the south edge (at 1/4 and
3/4). ``supply_taps.tcl`` draws each as a 10 um pin on the outermost strap of
its net on that edge; these pins are the only feed points of the grid and
the power sources for sign-off.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Purpose
   * - TopMetal2
     - one 24 um strap per rail along the north and along the south edge
     - the taps, and the spread of each tap's current along its edge
   * - TopMetal2
     - 13 um straps, 40 um pitch, over the whole die
     - current east to west
   * - TopMetal1
     - the slices' 18 um straps, 75.6 um pitch
     - current north and south over the slices
   * - TopMetal1
     - 2.2 um straps, 37.8 um pitch, in the strip and the channels
     - current from the south taps through the strip, and the strip's rails

The static drop allowed at 1.25 times full load is 2 % per rail. Drop scales
with current, so that is 1.6 % at full load, shared as 0.8 % (9.6 mV) in the
slice and 0.8 % in the top. Full load is about 257 mW, or 214 mA per rail,
of which each slice draws about 51 mA. The top's analysis feeds each slice's
current into the slice's TopMetal1 straps along the slice's middle, and
conducts along those straps, so the slices' straps carry the top's current
north and south.

.. list-table:: Resistance budget of the top at full load, per rail
   :header-rows: 1

   * - Path
     - Sheet and share
     - Resistance
     - Drop
   * - North edge to a slice's middle (896 um over 1,189 um of straps)
     - TopMetal1, 0.021 ohm/sq, 18 of 75.6 um: 0.088 ohm/sq
     - 0.066 ohm
     - 1.7 mV at 26 mA, half a slice's current
   * - Along an edge strap from a tap (about 400 um each way)
     - TopMetal2, 0.0145 ohm/sq, 24 um wide: 0.6 mohm/um
     - 0.24 ohm end to end, current drawn off along it
     - under 3 mV at 43 mA a tap, shared with the 13 um straps below it
   * - East to west over the die
     - TopMetal2, 13 of 40 um: 0.045 ohm/sq
     - spreading round each tap
     - a few mV

With the first grid (slice straps of 2.2 um, 2.9 % of the width, and
TopMetal2 of 10 um with no edge straps) the same analysis gave 2.42 % and
2.40 % under slice 3, most of it in the slices' narrow straps. The grid above
was checked before the rebuild with the top's floorplan, the slices' power
drawn at their pins and the sign-off resistances: 0.48 % (VDD) and 0.46 %
(VSS) with the wide slice straps, against 2.0 % with the old ones under the
same TopMetal2 grid. The sign-off figures of the built grid are in the runs
record.

The widths keep the kit's rules: TopMetal1 and TopMetal2 have no maximum
width in the kit's deck, spaces are 19.8 um (slice TopMetal1), 7 um and at
least 5 um (TopMetal2, beside lines over 5 um wide), and the global densities
stay under 70 % (TopMetal1 about 48 % over a slice, TopMetal2 about 64 %).

Routing layers
--------------

Signals use Metal2 to Metal5 in the slice and Metal2 to TopMetal1 at the top,
with Metal1 for pin access. The platform's tracks miss the cells' pin grid, so
``make_tracks.tcl`` lays Metal1 to Metal5 at 0.48 um across and 0.42 um
upright. ``fastroute.tcl`` leaves 65 % of Metal2, 50 % of Metal3 and 15 % of
the layers above free in global routing, because crowding on Metal2 slows
detailed routing most.

The top has few cells, and its strip carries every slice's trace and read
data east to the collector. With the slice's adjustments global routing there
still overflowed under slices 2 and 3 after 60 rounds, so before global
routing ``global_route_top.tcl`` lowers them to 30 % of Metal2, 25 % of Metal3
and 10 % above.

Clocking
--------

Every register bank with a load enable is behind an inferred clock gate. At
the first synthesis 97.0 % of the slice's flops and 84.1 % of the top's were
gated, 96.4 % over the whole design.

The kit's Liberty limits every net to a fanout of 8, clock nets included, so
the tree builder clusters at most 8 sinks (``CTS_CLUSTER_SIZE``) and buffers
the trunk every 100 um (``CTS_BUF_DISTANCE``). Timing repair after the tree is
done by ``post_cts.tcl`` (with ``SKIP_CTS_REPAIR_TIMING``): it sets
``clock_tree_built``, reads the constraints again so that every port budget
refers to the mean clock arrival of the built tree, repairs and legalises.
Both levels repair setup to a margin of 0.3 ns (``SETUP_SLACK_MARGIN``) and
hold to 0.15 ns (``HOLD_SLACK_MARGIN``) at both corners, and slew and load to
20 % inside their limits (``SLEW_MARGIN``, ``CAP_MARGIN``). Sign-off's
extraction at maximum RC read the routed slice 0.31 ns slower than the flow's
own, and its hold 0.05 ns worse at the fast corner. Repair can string
rebuffer cells one after another on a side path and then fail on it, so
``post_cts.tcl`` removes chains of three or more and repairs again.

The flow constraints hold ``test_mode`` at 0, and repair leaves a net under
case analysis alone. ``test_mode`` reaches the test enable of every clock gate
and the bypass of each reset synchroniser, several hundred pins in the slice,
so ``post_cts.tcl`` lifts the case for one ``repair_design`` before the timing
repair. Without it the net had 8 ns of slew.

Slice clock tree
~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 used ORFS's own tree, described here; since release
1.2 the flow builds the tree from its sinks (next section), and release
1.1's commit (``973c27d``) is the way to rebuild the builder's layout. The
builder's tree starts from the clock pin on the south edge. The builder treats each inferred clock gate as the root of a subtree and then
balances the subtrees against each other with delay buffers. In the routed
slice of the second pass it has 1,538 clock buffers and 356 delay and load
cells.

.. list-table:: Register clock latency of the routed slice (ns)
   :header-rows: 1

   * - Corner
     - Shortest
     - Mean
     - Longest
   * - slow
     - 1.95
     - 2.14
     - 2.64
   * - fast
     - 0.89
     - 0.97
     - 1.26

The spread of 0.69 ns at the slow corner is larger than the first routed
slice's 0.45 ns. Part of it comes from tree buffers placed north of the middle
macro pair that reach registers of the south band round the macros.
``report_clock_skew`` measures from a clock gate (which the builder places
early on purpose) to a register, and is not a measure of the registers'
spread.

Slice clock tree from the sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.2 the slice's tree is designed from its registers rather
than balanced after the builder, in the default flow. ``clock_tree_slice.tcl``
(``PRE_CTS_TCL``) places and connects every cell of it on the placed
slice, sizes the cells and marks them ``dont_touch``. The tree has a trunk
from the clock pin to a root in the strip west of the middle pair, one
H-tree for each of three regions and the same stage of five cells below
every tap, so that every register passes 17 cells from the pin.

The middle pair covers x 406.6 to 1,191.0 um and y 215.5 to 473.4 um. The
macros block Metal1 to Metal4, and Metal5 runs east to west and carries
supply straps, so no arm can cross the pair from north to south, and the
band south of it can be reached only through the west strip. The regions
are bounded by the macros and their 11.34 um halo, as placed.

.. list-table:: Slice clock regions
   :header-rows: 1

   * - Region
     - Area (um)
     - Splits from the root down
     - Taps
   * - North of the pair
     - x 2.40 to 1,191.36, y 484.73 to 1,648.08
     - y, x, y, x, y, x
     - 64, tiles of 148.62 by 145.42 um
   * - West strip
     - x 2.40 to 395.22, y 204.12 to 484.73
     - none four times, then x, y
     - 4, tiles of 196.41 by 140.31 um
   * - South band
     - x 2.40 to 1,191.36, y 3.78 to 204.12
     - none three times, then x, x, x
     - 8, tiles of 148.62 by 200.34 um

A region's root is the centre of its area: north (596.88, 1,066.41), west
(198.81, 344.43) and south (596.88, 103.95). Each split puts the two child
nodes at the centres of the halves, and a level without a split puts one
buffer beside its parent, so every tap is the seventh buffer below its
region's root. Taps stand at the centres of their tiles. No node falls on
the pair or its halo, and the script moves any that would to the nearest
point outside. Nodes without a register below them are left out, which left
51 of the 76 taps.

The trunk has buffers at (344.64, 7.78), (344.64, 245.26) and the root at
(344.64, 486.73). An arm with two repeaters runs from the root to each
region's root. Below the region roots a path to a tap has 1,029 um of wire
in the north tree, 520 um in the south and 168 um in the west, so the arms
are made long enough for every path from the root to a tap to carry the
same 1.86 mm. Balanced on one wire figure, paths with different amounts of
wire part once the wire reads otherwise: with direct arms, the routed
slice's south stages came 0.08 ns after the north ones. The north arm (832
um) runs up x = 344.64 with its repeaters at a third and two thirds. The
south arm (1,341 um) and the west arm (1,693 um) run down the west strip to
y = 103.95 with the first repeater there, east along the south band to the
second at x = 949.9 and x = 806.3, and back to their region's root.

.. list-table:: Slice clock stage below each tap
   :header-rows: 1

   * - Cell
     - Layout
   * - Gate, or a stand-in buffer for ungated sinks
     - each gate at the centroid of its flops, a tap taking at most 8
   * - Trim cell, a buffer or delay cell
     - beside the gate, drives only the driver
   * - Driver
     - beside the gate, up to 8 branches
   * - Branches
     - at the centroid of their leaves, up to 8 leaves
   * - Leaves
     - at the centroid of their sinks, up to 8 sinks within 150 um (x plus y)

The kit's fanout limit of 8 then allows 512 sinks below a gate, more than
the largest group (192 flops). Some gates still drive flops across regions
or far apart within one (``u_filter/u_context0/_613_``: 40 flops over about
600 by 1,070 um), and the spread of such a group's branches cannot be
balanced branch by branch, since sizing one branch moves its siblings. So
the script splits a gate's flops by region, and splits a region's part in
halves along its longer side until each part lies within
``CLOCK_GATE_SPAN`` (300 um, x plus y) or holds one flop. Each part after
the first gets its own copy of the gate, ``<gate>_part<N>``, a
``sg13g2_slgcp_1`` with the same enable and test-enable inputs, driving a
new net ``<copy>_gclk`` (message FLW 947). The copies are equal gates on
equal inputs, which sign-off's ``equiv`` proves on the routed netlist. The
RTL is unchanged. On run 41's placement this made 159 copies and 326
stages in the trials. A gate or copy goes to the nearest tap of its own
region that has room. The 261 ungated flops and the 12 macro clock
pins go to their nearest tap, each tap's share behind one stand-in. The
run 41 placement gives 167 stages (141 gates and 26 stand-ins), 190
branches and 771 leaves.

``sg13g2_slgcp_1`` drives only its trim cell, so its edge stays short. A
stand-in cannot match the gate's delay into that load within 20 ps (the
closest buffer is about 40 ps faster at slow), so the stand-ins are sized
like the rest and the trim cells make up the difference.

The cells are sized on the slow corner. With ``CLOCK_LAYERS`` set, as in the
flow, the clock wire is given per direction, ``CLOCK_WIRE_H`` (Metal5,
0.44 ohm and 0.153 fF per um) and ``CLOCK_WIRE_V`` (Metal4, 0.44 ohm and
0.149 fF per um), fitted to sign-off's slow extraction of the clock nets of
routed trial 4 (record Slice clock tree trials, Wire figures). Without it
the script falls back to run 41's mean figure (0.822 ohm and 0.163 fF per
um), whose resistance counted the vias of short nets as wire. First, from
the leaves up, each cell of a level takes the buffer (``sg13g2_buf_1`` to
``sg13g2_buf_16``) or delay cell (``sg13g2_dlygate4sd1_1`` to
``sg13g2_dlygate4sd3_1``) whose delay comes closest to that of the slowest
cell of the level at its best, with the slew at its loads within 0.11 ns.
Second, each stage's trim cell and driver are chosen together so that the
middle of its sinks' arrivals meets one target for the whole slice. The
target leaves the largest miss smallest. A stage's choice moves no other
stage, since its trim cell drives only its own driver.

Clock nets are routed on ``CLOCK_LAYERS`` (Metal4 and Metal5,
``set_routing_layers -clock``). The nets above the stages (trunk, root, arms
and nodes, 151 nets), which carry the long runs, get the non-default rule
``clock_trunk``: the layers' default width at twice their spacing (0.42 um
on Metal4 and Metal5), so that their capacitance depends little on the
signal wires beside them (message FLW 948). Double width was not taken: at
0.44 ohm per um the arms' resistance is not what binds, and the wider wire
adds capacitance. The routed check of the figures (record Slice clock tree
trials, Wire figures) read the ruled nets, 35.3 of their 36.3 mm on Metal4
and Metal5, at 0.429 ohm per um on Metal4 and 0.433 on Metal5, as fitted,
and at about 0.123 fF per um, 20% under the fitted capacitance; the stage
nets below the drivers still ran mostly on Metal2 and Metal3, which the
layer setting did not hold. The closure ECO's stage trims (Closure ECO)
take up what the model leaves.

The builder is given only the clock port's net (``-clk_nets clk``), which
has one sink, so it adds nothing. ``CTS_ARGS`` repeats the fanout flags all
the same. The nets are not marked ``dont_touch``, because antenna repair in
global routing stops at such a net (ODB-0373).

The register latency is measured with ``scripts/clock_latency.tcl``, on a
stage's database with the flow's own estimate or on a routed one with
sign-off's extraction. The results of the trials are in the record Slice
clock tree trials.

Top clock tree
~~~~~~~~~~~~~~

Releases 1.0 and 1.1 used the builder's tree at the top, described here;
since release 1.2 the top's own registers are clocked by the spine of the
next section, and the slice trunks and gates below are built as here.

The top's clock has two kinds of load: the top's own registers, which the tree
builder reaches through the gates of its units, and the four slice clocks. Each
slice clock passes one gate of ``u_clock_control`` beside the clock port
(``clock_root_top.tcl`` fixes the gates there, with the register that drives
each enable beside it) and then runs up to 3.8 mm along the strip to the
slice's clock pin. The builder skips a net with one sink, so the slice clocks
are built by the project's scripts.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Action
   * - Trunks
     - ``slice_trunks.tcl`` (``PRE_CTS_TCL``)
     - one ``sg13g2_buf_16`` every 400 um from each gate east along its row and
       then north to the clock pin, kept from repair (``set_dont_touch``)
   * - Gates off the tree
     - ``slice_trunks.tcl``
     - the slice gates' clock pins leave the clock net while the builder runs,
       so that they are not put at its leaves
   * - Tree
     - ORFS, a buffer every 500 um (``CTS_BUF_DISTANCE``)
     - the top's own registers, from the clock port
   * - Leaf balance
     - ``balance_sinks.tcl``, from ``clock_balance_top.tcl``
     - the flops of each leaf more than 0.15 ns
       (``CLOCK_BALANCE_WINDOW``) before the latest leaf get a
       ``sg13g2_buf_4`` of their own, round by round
   * - Balance
     - ``clock_balance_top.tcl`` (``POST_CTS_TCL``)
     - the gates join the port again, and delay cells are added beside the
       port ahead of each slice gate and ahead of the top's tree until every
       group is within 40 ps of the latest, at the slow corner
   * - Repair
     - ``post_cts.tcl``
     - as in the slice

A slice's flip-flops see the clock at its pin plus the slice's own tree. The
balance takes the mean arrival at the slice's flip-flops that the view stage
writes (``aclr_slice_slow.latency``) as the slice's latency, and the mean
arrival at the top's own flip-flops as the top's, which is how flat timing
measures the slice clock offsets.

The top's registers span the 4.8 mm strip, and the tree builder roots their
tree at the middle of the strip and balances the gated branches against the
free ones. With a buffer every 100 um every register of the top saw the clock
6.1 to 7.4 ns after the port; with one every 500 um, 4.8 to 6.0 ns, and after
the leaf balance 5.7 to 6.0 ns (placed top, estimated wires, runs record,
Closure pass). Slice 3's trunk and tree come to about 4.8 ns, so the slices
are delayed to the top's mean. The enable registers of the slice gates stay
on the top's tree, so an enable leaves its register one top insertion delay
after the gate's own clock edge and has the rest of the cycle to reach the
gate beside it.

The trunk buffers are marked dont_touch, which ``global_connect`` also
honours, so ``trunk_supplies.tcl`` (``PRE_DETAIL_ROUTE_TCL``) releases them
while it connects their supply pins.

Top clock tree from the sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.2 the top's own registers of ``clk`` get a tree
designed from where they stand (``clock_spine_top.tcl``, ``PRE_CTS_TCL``),
and the builder is left only the nets of ``reg_clk`` and ``jtag_tck``. The
slice gates and trunks are built as in the default flow, except that each
slice gate drives its trunk through a ``sg13g2_buf_16`` beside it.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells and layout
   * - Trunk
     - from the port east to the middle of the strip (x = 2,442 um), a
       ``sg13g2_buf_16`` every 343 um
   * - Spine
     - five binary levels with arms of 1,216, 608, 304, 152 and 76 um and
       32 taps, ``sg13g2_buf_16`` throughout, a repeater every 304 um on arms
       over 400 um at the same distances on both arms of a node
   * - Tap buffers
     - ``sg13g2_buf_16``, at most two gate stages each
   * - Gate stages
     - each gate at its registers, cloned for each tap that its registers
       lie at; a ``sg13g2_buf_1`` stands in for the gate of ungated
       registers
   * - Sample gate
     - one copy beside every stage below it, fed by two ``sg13g2_buf_16``
       beside the level 3 node, because a copy is 0.07 ns slower than a tap
       buffer
   * - Drivers and leaves
     - a driver for at most two leaves, leaves of at most eight registers
       (``sg13g2_buf_8`` for five or more, ``sg13g2_buf_4`` below)

An arm with no register below it keeps only its first buffer, with its
output open, so that its node still sees its sibling's load. A node whose
net would drive more than eight cells gets further ``sg13g2_buf_16`` beside
it, eight loads each. These nodes are taken in order of their nets' names,
as are the nets that the closure ECO reroutes, because an order of objects
changes with their addresses from run to run, and with it the names of the
new buffers and every later step (record Repeatable top build). The tree is
balanced on the clock wire of run 41's extraction of the top's long Metal3
clock nets (0.606 ohm and 0.182 fF per um, ``CLOCK_WIRE_RESISTANCE`` and
``CLOCK_WIRE_CAPACITANCE``), since the platform's clock figure put run 41's
tree about 1 ns slower than sign-off did. The leaf balance keeps a window of
0.08 ns (``CLOCK_BALANCE_WINDOW``), because the tree as built spreads over
about 0.12 ns and one ``sg13g2_buf_4`` adds about as much.

The slices set the top's insertion delay, and ``clock_balance_top.tcl``
still brings the spine and the slice gates to the latest group with delay
cells beside the port. It first puts the cells named in
``SLICE_DELAY_RESERVE`` (two ``sg13g2_dlygate4sd1_1``) ahead of every slice
gate, so that the latest slice has delay cells too and the closure ECO can
step any slice either way once sign-off has extracted the trunks. A slice
gate that drove its 410 um trunk alone read 41 to 68 fF in extraction
against 76 to 78 fF estimated, 0.15 ns of error at 4.3 ns per pF; behind
its own buffer the same error costs about 0.01 ns.

The trials of this variant and their figures are in the record Top clock
tree from the sinks, trials on run 41.

Routing
-------

Global routing repairs slew, capacitance and timing on the routes' parasitics
and then adds antenna diodes where the routes break the kit's ratios. The
detailed router runs with ``OR_SEED=17``, repairs antennas again and
reroutes, and the remaining rows are filled with ``sg13g2_fill_1`` to
``sg13g2_fill_8`` only (``FILL_CELLS``). Decap cells next to routed wires break
the kit's Metal1 spacing rule (M1.b).

The slice's abstract has no antenna values, so at the top the router cannot
see that a net ends on a gate inside a slice, or that a slice output charges
the gates it drives. Before global routing ``global_route_top.tcl``
(``PRE_GLOBAL_ROUTE_TCL``) puts an ``sg13g2_antennanp`` two rows below each
slice input pin and beside each gate that a slice output drives, connects the
supplies and legalises. The same script then lifts the case analysis of
``test_mode`` for one ``repair_design``, because the diodes load that net at
every slice and repair skips a net under case analysis. Like the slice, the
top repairs antennas after detailed routing and routes again. The top's GDS
merges the routed slice's GDS of the variant ``eco`` (``ADDITIONAL_GDS``).

Closure ECO
-----------

The last violations of each level are repaired on its routed layout by
``eco.tcl`` (``make slice-eco``, ``make top-eco``) in two rounds. The first
round repairs the variant ``base`` and writes the variant ``eco1``. The second
runs the same steps on ``eco1`` and writes the variant ``eco``, which the
views, sign-off and the hand-off read. The nets that a round adds or reroutes
have no extracted parasitics while it repairs, so its hold repair sees the
new clock buffers as unloaded. On the 1.0 release's slice one round left hold
at -0.053 ns on 17 detector registers behind those buffers, and one rerouted
net at 324.8 fF against 300 fF. The second round reads sign-off's extraction
of the first.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - Parasitics
     - sign-off extracts the round's input layout (``signoff run --only
       parasitics``), and the ECO reads that extraction at the slow and fast
       corners, because the flow's own reads the layout faster than sign-off
   * - Early leaves
     - top only: every leaf net whose registers' mean clock arrival lies more
       than 0.3 ns (``ECO_LEAF_WINDOW``) before the mean of all the top's
       registers gets an ``sg13g2_buf_4`` ahead of each group of its registers
       within 150 um, for up to six rounds. The tree stage balanced the leaves
       on estimated wires, and after extraction the sample input registers saw
       the clock 0.89 ns early. One buffer for a whole leaf drove five sample
       distribution registers spread along the strip in run 39: 0.49 pF and a
       657 ps edge at the typical corner, which no later step saw, because the
       new net had no extracted parasitics
   * - Stage trims
     - slice only (``ECO_STAGE_TRIMS``): each clock stage's trim cell,
       which drives only its stage's driver, takes the size among
       ``sg13g2_buf_1`` to ``sg13g2_buf_16`` and ``sg13g2_dlygate4sd1_1`` to
       ``sd3_1`` that brings the middle of its registers' arrivals closest
       to one aim, and the aim, in 2 ps steps, is the one that leaves the
       stages' spread smallest (message FLW 934). All trims take each size
       at once to read the arrivals, since a trim moves little outside its
       stage. The tree was balanced on a fitted wire; on sign-off's
       extraction its stages still differ by about 0.1 ns, mostly by region,
       while one stage's registers lie within a few tens of picoseconds
   * - Slice clock offsets
     - top only: the delay cells ahead of each slice gate are changed one step
       at a time between ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` to
       ``sd3_1`` until the slice's flip-flops' mean (its pin's arrival plus
       the mean that its view stage measured) lies within 50 ps of the top's
       flip-flops' mean. Estimated wires
       had read the top's own tree about 1 ns slower than extraction and the
       trunks less so, which left the slices 0.4 to 0.6 ns late
   * - Slow tree nets
     - top only (``ECO_CLOCK_SIZING``): the driver of every clock net with a
       sink slew above 0.15 ns at the slow corner is sized up one step at a
       time, to ``sg13g2_buf_16`` at most. In run 34 the reset synchroniser's
       leaf crossed 2.1 mm of the strip from one ``sg13g2_buf_4`` with a
       0.75 ns edge, which left it 0.512 ns behind the port registers' mean.
       Sizing keeps the routed wire, so its extracted parasitics still hold
   * - Clock pins
     - the clock pins of registers and macros whose slew exceeds 0.15 ns at
       the slow corner (``ECO_CLOCK_SLEW``, sign-off's limit at every corner)
       get an ``sg13g2_buf_8`` for each group within 150 um, and a clock net
       with more than 8 sinks is split into groups of at most 8. A slow clock
       buffer input is left alone, because it shows as delay at the buffer's
       output, and buffering it again in a later round only added stages.
       The clock port's net and the slice trunks are left alone
   * - Loads
     - every driver over its load limit gets the next drive strength of its
       function, or an ``sg13g2_buf_4`` beside it where the function has no
       stronger size. An SRAM output has no other size: it gets an
       ``sg13g2_buf_4`` at its pin (message FLW 933). At the top a data
       driver within 5% of its limit counts as over (``ECO_CAP_MARGIN``,
       message FLW 936), since the reroute after the round moves a net's
       load: in run 48 ``u_mbist_ctrl/done_flags[12]`` read 600.2 fF against
       600 fF at sign-off after the ECO had passed it. In run 49 the margin
       took 14 drivers (12 buffers, 2 resized flip-flops). A clock driver
       counts only once over, since its size is part of the tree's balance.
       The slice keeps the check at the limit, where run 48 and run 49
       signed it off with no driver over
   * - Hold
     - hold repair to 0.05 ns (``ECO_HOLD_MARGIN``) at both corners. New nets
       have no extracted parasitics, and a setup repair judged them by wire
       load models, so setup is left as routed
   * - Legalisation
     - every cell that was not added or resized is locked, so that only new
       and resized cells move
   * - Routing
     - the wires of every net on a new or resized cell are removed, and
       incremental global routing and detailed routing route them again
   * - Antennas
     - diode repair and another detailed route, up to three times
   * - Finish
     - fill, supply connections, ``6_1_fill.odb``; ORFS then writes
       ``6_final`` and the GDS of the variant (``do-6_report do-gds``)

Functional ECO
--------------

Two functional changes are made as ECOs on released tops, each with its RTL
and bench as patches in ``eco/NAME`` that ``make eco-sources-NAME`` applies,
after those of the ECOs before it, to the copy ``build/eco/NAME``, whose
synthesis (``make eco-synth-NAME``) is the reference for equivalence. No tool
computes a patch, so each netlist edit is written out by hand and proved by
sign-off's ``equiv`` against that synthesis and by ``rtl`` against the
patched RTL.

BIST start order
~~~~~~~~~~~~~~~~

Release 1.3 holds a memory BIST start while a coefficient access is in
progress (interface specification, Where requests meet). The frozen design
is release 1.2.1: its RTL, bench and build scripts are unchanged, and ``make
top`` rebuilds its databases exactly. The change is applied to the frozen
top's routed database after its closure ECO (flow variant ``eco``) by
``flow/scripts/eco_bist_start_order.tcl``, which writes the flow variant
``bist_start_order``. The slice is not touched.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-sources``
     - ``build/eco/bist_start_order``: a copy of ``rtl`` and ``tb`` with the
       patches of ``eco/bist_start_order`` applied, and its
       ``design.json``, which adds the bench run ``test=bist_order``
   * - ``make eco-synth``
     - the patched RTL's own synthesis, the reference for equivalence
   * - ``make top-functional``
     - ``6_final.odb``, ``.gds``, ``.v`` and ``.spef`` of the variant
       ``bist_start_order``, and its pictures in ``runs``
   * - ``make top-functional-views``
     - ``build/aclr_engine/views_bist_start_order``, the views of the ECO's
       top

No tool computes the patch, so the netlist edit is written out by hand and
proved by sign-off's ``equiv`` against the patched RTL's synthesis and by
``rtl`` against the patched RTL. The frozen netlist decodes "every slice
clock on" in ``u_mbist_ctrl/_244_`` (``sg13g2_and4_1``), whose output feeds
only the two gates of the exit from ``BIST_OPEN``, and already decodes
``SLICE_CLOCK`` or ``SLICE_WAIT`` (one-hot bits 1 and 2 of ``slice_state``)
in ``u_global_regs/_0926_`` (``sg13g2_nor2_1``) for the slice clock requests.
The RTL writes ``coef_access_busy`` with those two states. Written as "not
``SLICE_IDLE``", its synthesis kept ``slice_state`` in two binary flops
instead of the frozen netlist's four one-hot ones, and ``equiv`` then found
125 registers that differ. The two forms differ only in ``SLICE_REPLY``,
which only a settled poll reaches, with bit 8 set in its bus address.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Placed
   * - ``eco_coef_access_busy`` (``sg13g2_nor2_1``)
     - ``coef_access_busy``: NOR of ``_0926_``'s output and ``cfg_addr[8]``
     - beside ``_0926_`` and the ``cfg_addr[8]`` flop, at the east end of the
       strip
   * - ``eco_coef_access_busy_drive`` (``sg13g2_buf_8``)
     - drives the 2.1 mm to the BIST controller
     - beside it
   * - ``eco_bist_start_ready`` (``sg13g2_nor2b_1``)
     - every clock on and no coefficient access; replaces the and4's output
       at the two ``BIST_OPEN`` gates
     - beside the and4

The script first checks each frozen cell's master and connections, so a
database that differs stops it. Each new cell takes the nearest run of fill
cells that is wide enough, and only the fill cells under it are removed.
Every other cell is locked while the detailed placer checks the new ones,
the wires of the six nets on the new pins are removed, incremental global
routing and detailed routing route them, and fill closes the gaps. Antenna
repair runs as in the closure ECO. Signal names and the order of the nets
are fixed, so that runs repeat.

The ECO's sign-off configuration, ``signoff/aclr_engine_eco.toml``, shares
everything but its files and design with ``signoff/aclr_engine.toml``
(``signoff/aclr_engine.common.toml``), includes the same limits, and starts
``[frozen]`` from the frozen top's routed database. Its goals were set from
the edit above before its first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 21
     - three logic cells, and fill cells in the holes beside them: each hole
       end is shorter than a ``sg13g2_fill_8`` and takes at most three fill
       cells (4, 2 and 1 sites), two ends for each new cell
   * - ``cells_removed``
     - 7
     - no logic cell; the fill cells under the new cells of 4, 13 and 5
       sites, counted as at most two, three and two ``sg13g2_fill_8``
   * - ``cells_moved``
     - 0
     - every frozen cell is locked
   * - ``nets_rerouted``
     - 100
     - six nets lose their wires (three new, three that gain or lose a pin),
       and the detailed router may move neighbours while it clears its
       violations; the bound allows about fifteen for each

ABORT, register answer and BIST status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends three faults of the top's own logic (interface
specification, Where requests meet and Effect of each reset alone;
specification, Crossings): the collector issues no trace read in the cycle
of an ``ABORT``, the register port's answer registers keep no reset, and the
memory BIST controller clears ``BUSY`` in ``BIST_IDLE``, a cycle after the
last flags are written, and the flags in ``BIST_OPEN``, a cycle after
``BUSY`` is set. The patches are ``eco/abort_read_busy``, applied after
``eco/bist_start_order``. The slice is release 1.4's.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-sources-abort_read_busy``
     - ``build/eco/abort_read_busy``, with the bench runs ``bist_order``,
       ``drain_abort`` and ``read_reset`` added to ``design.json``
   * - ``make eco-synth-abort_read_busy``
     - the patched RTL's own synthesis
   * - ``make top-abort-read-busy``
     - the variant ``abort_read_busy1`` (the edit) and the variant
       ``abort_read_busy`` (release 1.5's top), and its pictures in ``runs``
   * - ``make top-abort-read-busy-views``
     - ``build/aclr_engine/views_abort_read_busy``

Release 1.4's top is release 1.3's database read again from its DEF with the
recovered slice's abstract (Scan chain recovery). On that database the
detailed router kept 48 to 97 spacing violations round the top's clock cells
through 64 iterations, so ``flow/scripts/eco_abort_read_busy.tcl`` edits
release 1.3's database (variant ``bist_start_order``), whose routing is the
same, and writes the variant ``abort_read_busy1``. ``slice_abstract.tcl``
then reads that from its DEF with the recovered slice's abstract, as for
release 1.4, into the variant ``abort_read_busy``, which is streamed with the
recovered slice's GDS. The functions below are those of the resynthesis, in
which the BIST state stays one-hot with the same bits (0 ``BIST_IDLE``,
stored inverted, 1 ``BIST_GUARD``, 2 ``BIST_OPEN``, 3 ``BIST_COLLECT``).

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - no trace read in the cycle of an ``ABORT``
     - ``eco_abort_read_block`` (``sg13g2_or2_1``) between the read decode
       ``u_collector/_1378_`` and the buffer in front of ``issue``, with the
       abort command as its second input
   * - answer registers without reset
     - ``eco_answer_tie_0`` to ``_31`` and ``eco_answer_tie_err``
       (``sg13g2_tiehi``), one beside each flop, on its ``RESET_B``; a
       buffer of the reset tree that fed only answer flops
       (``u_reg_port/fanout1366``) is left unread and removed
   * - ``BUSY`` taken and cleared in ``BIST_IDLE``
     - the nand2 on ``BUSY`` (``u_mbist_ctrl/_265_``) reads "not idle" and the
       start's nand3 (``_267_``) reads idle in place of "neither ``BIST_OPEN``
       nor ``BIST_GUARD``", which gives ``busy = idle ? start : busy``; the
       clear decode ``_264_`` and that state decode ``_247_`` are left unread
       and removed
   * - flags cleared in ``BIST_OPEN``
     - the flags' clock gate enable ``_248_`` reads ``BIST_GUARD`` and "not
       idle" (open outside ``BIST_IDLE`` and ``BIST_GUARD``); the flags' data
       gates read ``eco_bist_not_open`` (``sg13g2_inv_1``) in place of "not
       idle", through the two buffers that fed only them and
       ``eco_bist_not_open_0`` and ``_1`` (``sg13g2_buf_2``) for the rest

The script checks each frozen cell's function and connections first, so a
database that differs stops it. The cells are placed and routed as in the
BIST start order ECO. The antenna check found one net over its ratio after
the first route, and the loop removes the fill before ``repair_antennas``
places its four diodes. ``signoff/aclr_engine_abort_read_busy.toml`` has the
top's limits and common settings, its slice is release 1.4's, and
``[frozen]`` starts from release 1.4's top with the three removed cells
under ``except``. The goals were set from the edit after a trial run of the
``frozen`` check, before the first whole sign-off, and ``cells_removed``
was raised from 2 to 3 when the own flat timing found the reset buffer
driving a net with no load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 39
     - the or2, 33 tie cells, the inverter and at most four buffers for the
       32 flag gates at eight each; the check counted neither the antenna
       diodes nor the fill in the trial
   * - ``cells_removed``
     - 3
     - the two decodes and the reset buffer left unread
   * - ``cells_resized``, ``cells_moved``
     - 0
     - every frozen cell is locked
   * - ``nets_rerouted``
     - 200
     - 62 nets lose their wires (message FLW 966); the detailed router's
       first pass leaves 107 violations, each of which may move a neighbour,
       and the antenna round reroutes about thirty more

Slice views
-----------

``make slice-views`` writes the views of the routed slice from
``6_final.odb`` and its extracted parasitics (``write_views.tcl``), one session
per corner with only that corner's Liberty loaded. With several corners loaded
the fast view gets the slow clock-to-output, which hides hold misses at the
top. The views are written from ``aclr_slice_views.sdc``, which has the clock,
its propagation, the derates and ``test_mode`` held at 0, and no driving cell
or load. ``write_timing_model`` counts the clock port's driving cell into
every arc, and at the top the real drivers are timed. Beside each view the
stage writes the mean clock arrival at the slice's flip-flops
(``aclr_slice_CORNER.latency``, in ns), which the top's clock balance and its
ECO add to the arrival at each slice's clock pin. The midpoint of the view's
shortest and longest clock tree path (1.761 and 2.617 ns at slow in the 1.0
release) lay 0.158 ns above the flip-flops' mean (2.031 ns), and the top
balanced to it clocked the slices 0.10 to 0.21 ns before its own flip-flops
in flat timing. The LEF is written with every occupied layer blocked over the
whole slice (``-bloat_occupied_layers``), Metal1 to TopMetal1, so no signal of
the top crosses a slice.

``write_abstract_lef`` gives the pins no antenna values, and without them the
top's antenna check passes over every net that ends on a slice input. So
``pin_antenna.tcl`` adds them to the LEF: each signal pin gets the gate area
(``ANTENNAGATEAREA``) of the cell inputs on its net inside the slice and the
diffusion area (``ANTENNADIFFAREA``) of its drivers and diodes, summed from the
kit's cell LEF. An input pin carries 0.11 to 2.90 um2 of gate, an output pin
0.71 to 8.06 um2 of diffusion (run 41's slice). The metal of those nets inside
the slice is not given (no ``ANTENNAPARTIALMETALAREA``), since the slice's own
antenna check covers it. The top's views get their values the same way.

Constraints
-----------

The constraints are written per level and mode. ``func`` is normal operation,
``shift`` runs every clock at 40 ns with ``scan_en`` and ``test_mode`` high,
and ``bist`` runs the core clock at 7.14 ns with the memory test active. The
flow reads a fourth file per level, ``LEVEL_flow.sdc``, which is ``func`` with
``scan_en`` left free, so that repair sees the shift paths too.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - func, bist (ns)
     - shift (ns)
   * - ``clk``
     - ``clk``
     - 7.14
     - 40
   * - ``reg_clk``
     - ``reg_clk``
     - 20
     - 40
   * - ``jtag_tck``
     - ``jtag_tck``
     - 50
     - 40

Every clock has 0.215 ns of setup and 0.05 ns of hold uncertainty, and every
cell and net delay has a derate of 0.95 early and 1.05 late. Port budgets are
given against the mean clock arrival at the registers
(``at_mean_arrival``), which is the clock itself before the tree.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every data input is driven by ``sg13g2_buf_4`` and every clock input by
``sg13g2_buf_8``, the strongest drive that the sign-off rules allow. Both
levels see only on-chip neighbours, so every output drives 10 fF: the input
of a ``sg13g2_buf_4`` (3.5 fF) and 38 um of Metal3 (0.18 fF per um).

Top port budgets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``s_axis_*``, ``m_axis_tready``
     - clk
     - 3.2
     -
   * - ``trigger``
     - clk
     - 3.9
     -
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tid``
     - clk
     -
     - 2.9
   * - ``rst_n``
     - clk
     - 3.2
     -
   * - ``reg_rst_n``
     - reg_clk
     - 10
     -
   * - ``scan_in``, ``scan_en``, ``test_mode`` / ``scan_out``
     - clk
     - 2.0
     - 2.0
   * - ``reg_*``
     - reg_clk
     - 10
     - 10
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - jtag_tck
     - 25
     -
   * - ``jtag_tdo``
     - jtag_tck, falling edge
     -
     - 25

Every minimum delay is 0. The scan ports' budgets are the project's own: a
slice's chain ports pass the top as wires, and 2.0 ns outside the top keeps
them inside the slice's own budget of 4.5 ns below.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input is registered at its pin and every output comes from a
register, so a path across the slice boundary is one top register, a route
along the strip and one slice register. The longest such route runs about
4.2 mm, from the register port and collector at the east end of the strip to
slice 0, or from the sample input at the west end to slice 3.

.. list-table::
   :header-rows: 1

   * - Part of the path, slow corner
     - Delay (ns)
   * - Clock to output of ``sg13g2_dfrbpq_1``
     - 0.35 to 0.45
   * - 4.2 mm of Metal3 or Metal5, ``sg13g2_buf_8`` every 500 um, 0.22 ns a stage
     - 1.9
   * - Skew between the top's registers and the slice's mean arrival
     - 0.2
   * - Top's share, rounded up for margin
     - 4.5
   * - Uncertainty
     - 0.215
   * - Left to the slice
     - 2.4

The slice's own part is a route of at most 100 um from the pin to its register
and the register's setup time, about 0.5 ns, or a register's clock to output
and a short route to the pin. Every data input therefore has 4.5 ns of input
delay and every output 4.5 ns of output delay, with minimums of 0.1 ns (the
fastest clock to output at the fast corner) and 0 ns.

``rst_n`` is the core reset from the top's synchroniser at the west end of the
strip. The top's route to slice 3 needs 2.4 ns, so the input delay of
``rst_n`` is 2.5 ns, which leaves 4.4 ns inside the slice. There it reaches
the two flops of the slice's own reset synchroniser, and in scan, through the
synchroniser's bypass, every flop of the slice.

Exceptions
~~~~~~~~~~

Every exception has its reason in the SDC beside it.

.. list-table::
   :header-rows: 1

   * - Level, modes
     - Exception
     - Reason
   * - both, func and bist
     - ``scan_en`` and ``test_mode`` held at 0
     - normal operation, scan multiplexers closed, clock gates under their
       enables
   * - both, shift
     - ``scan_en`` and ``test_mode`` held at 1
     - every flop takes its scan input, every gate is open and the resets
       bypass their synchronisers
   * - both, flow only
     - ``scan_en`` bounded to 35.7 ns (five core cycles), and ``test_mode``
       held at 0
     - ``scan_en`` changes only at the 40 ns scan rate, and the flow has no
       shift mode. A path delay also overrides the crossing bounds, which a
       multicycle would not. The reset bypass and open gates of scan stay out
       of repair.
   * - top, func and bist
     - ``rst_n`` bounded to one ``clk`` cycle and ``reg_rst_n`` to one
       ``reg_clk`` cycle (``set_max_delay -ignore_clock_latency``), hold left
       out. In shift, both to one scan cycle.
     - asynchronous assertion, release resampled by a synchroniser in its own
       domain
   * - top, all
     - multicycle of 2 (setup) and 1 (hold) from ``jtag_trst_n`` to the
       falling-edge flops of ``jtag_tck``
     - ``jtag_tdo`` holds 0 in Test-Logic-Reset, which the TAP leaves only at
       a rising edge after the release, so the release has a full period to
       reach it
   * - top, all
     - ``reg_clk`` to ``clk`` and back bounded to one core cycle (one scan
       cycle in shift), hold left out
     - four-phase handshake through two-flop synchronisers, data held stable
       by the handshake
   * - top, all
     - ``jtag_tck`` to ``clk`` and back bounded to one core cycle (one scan
       cycle in shift), hold left out
     - MBIST start toggle and status through synchronisers

No clock groups or full false paths are used, because either would remove the
bound from a crossing. At the slice, ``func`` and ``bist`` time the same
paths: the macros' views have no arcs conditioned on the BIST enable, so the
BIST ports are timed at the core clock in both modes.

Scan
----

Flops are swapped for their scan twins in ``floorplan_slice.tcl`` and
``floorplan_top.tcl``, ahead of the power grid, because ``scan_replace``
crashes on this platform once the grid is built. ``scan_stitch.tcl`` stitches
the chains after global placement, by location. Each clock domain gets at
least one chain, and the rest go to the domain with the longest chains. A
domain's flops are cut into one part per chain with equal counts, across the
level's longer side: rows in the slice, columns at the top. In each part the
chain snakes upward in an even number of bands of about 30 um, so that it
starts and ends at the part's west side. In the slice that keeps every link
off the middle macro pair, because the chains of the filter band reach the
scan pins through the routing strip. A chain never ends on the first stage of
a synchroniser. The RTL ties each scan output low, and the script removes that
tie and moves the port to the last flop of its chain. The scan ports carry no
logic when the floorplan buffers the ports, so the script gives each a
``sg13g2_buf_2`` at its pin.

Each slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, all in
the ``clk`` domain, of about 1,220 flops each. At the top the 16 slice chains
go straight to ports 0 to 15, and the top's own chains use ports 16 to 19.

.. list-table:: Top chains
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 16, 17
     - ``clk``
     - 387 each
   * - 18
     - ``jtag_tck``
     - 134
   * - 19
     - ``reg_clk``
     - 89

Chain 18 holds the falling-edge ``jtag_tdo`` flop, whose shift into the next
rising-edge flop has half of the 40 ns scan cycle.

Release 1.4 re-stitches the slice's chains along its clock tree on the routed
layout (Scan chain recovery). Its chains then follow the tree's leaves, and
the top's chains are unchanged.

Scan chain recovery
-------------------

The slice's chains were stitched by location after global placement, before
the clock tree existed, and the flow repaired hold on them at the fast corner
with its margin of 0.15 ns (``HOLD_SLACK_MARGIN``) on estimated parasitics.
Neighbours in a chain sit on different clock leaves, and most shift links
have less than 0.15 ns of hold slack with no delay between them, so the
released slice carries about 1,100 hold buffers (``sg13g2_dlygate4sd3_1``)
whose outputs reach only ``SCD`` pins. They sit on ``Q`` nets and switch with
their flops' data in every mode. Release 1.4 removes them, re-stitches the
chains in the order of the released clock tree, repairs what hold then
needs on sign-off's extraction, and gives the freed sites to spare cells. It
is an ECO on the released slice's routed database after its closure ECO
(variant ``eco``), so the clock tree, every other cell and the slice's
clock offsets, on which the top was balanced, stay as released.

Chain order
~~~~~~~~~~~

A leaf is the last clock buffer that drives a flop's clock pin (in the
released slice, 827 leaves of 1 to 8 flops, all buffers, since every clock
gate drives a stage of buffers). A leaf's clock arrival is the mean over its
flops at the fast corner on sign-off's extraction of the released slice, and
its place is the centre of its flops.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - Leaves are sorted by the height of their centre and cut into four
       parts of 1,221, 1,221, 1,221 and 1,220 flops, as now. A leaf that
       straddles a cut is split by height
     - each chain keeps its ``scan_in`` and ``scan_out`` pins (on the south
       edge, x 35 to 65 um) and its region, and the longest chain is no
       longer than now
   * - In each part the chain snakes through an even number of bands of
       about 30 um by leaf centre, east in the first band, west in the next,
       so that it starts and ends at the west side
     - the released stitch's bands, which keep every link off the middle
       macro pair
   * - In a band, leaves follow their centres along the band's direction;
       leaves whose centres lie within 30 um of the first of a group are
       one group, visited in falling order of clock arrival
     - a link from a later clock to an earlier one gains hold slack; the one
       link from a group's last (earliest) leaf to the next group's first
       (latest) is the only one that can rise
   * - The first group of each chain is visited in rising order instead
     - ``scan_in`` then meets the earliest clock of the region, and the
       top's ``scan_in`` hold stays as released
   * - A leaf's flops are walked by nearest neighbour from the chain's last
       place
     - flops of one leaf see the clock within a few picoseconds, so only the
       wire matters inside a leaf, and most leaves spread over more than a
       band
   * - A chain never ends on the first stage of a synchroniser: the last
       other flop is moved to the end, as the released stitch does
     - the synchroniser's output would otherwise reach ``scan_out`` in
       capture, which ``crossings`` fails
   * - A chain whose last flop lies more than 500 um from its pin gets an
       ``sg13g2_buf_8`` beside that flop (``scan_out_drive_N``)
     - chain 3 ends about 1,800 um from its pin, and a ``_1`` scan flop
       drove 0.24 pF there in the first trial

The reorder lengthens the chains' wire: in the plan's first trial, before
the nearest-neighbour walk, links grew from 99.4 to 165.6 mm and the ``Q``
nets' wire from 57.7 to 69.8 pF, about 8.7 pJ a transition against the
27 pJ of the removed buffers.

Hold margin
~~~~~~~~~~~

The first round re-stitches and routes with no new delay cell. Its own
timer cannot judge the new links: a rewired ``Q`` net keeps its old
extracted wire in that session, and the plan's first trial read the links
-0.193 to +0.179 ns away from sign-off's extraction of the routed result.
Sign-off extracts the first round's layout, and the second round repairs
hold on that extraction, which is sign-off's own, so the only difference
left between its timer and sign-off lies on the nets of the buffers that it
adds. That is the case that the closure ECO's margin of 0.05 ns was set for,
and it is kept. The ``SCD`` hold arc has no condition, so shift links are
timed in every mode, and one pass at 0.05 ns serves shift and functional
paths alike. The second round writes every shift link's slack as its timer
reads it after repair (``shift_hold_repaired.txt``), and the record of the
recovery holds it against the extraction of the result.

Spare cells
~~~~~~~~~~~

Spare groups stand on a grid of 10 by 14 points over the core (at most
130 um apart, ``ECO_SPARE_PITCH``), each in the free sites nearest its grid
point. The first round then checks, for every function of the group, the
distance from every point where a cell can stand (a 10 um raster outside the
macros, plus one raster step) to the nearest copy of that function, and stops
above 150 um (``ECO_SPARE_REACH``, message FLW 982). A metal-only change then
adds at most about 300 um of wire to the net it joins, about 50 fF and a few
tens of picoseconds at the slow corner through a ``_1`` cell, which the
slice's setup slack covers on all but its worst paths. The same 150 um
groups the closure ECO's clock sinks. The count follows from the grid, not
from the sites that the buffers free. A spare cell has one free site either
side, so that none of its pins abuts another cell's.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a group
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - ``sg13g2_buf_2``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_mux2_1``
     - 1 each
   * - ``sg13g2_tielo``
     - 2
   * - ``sg13g2_tiehi``
     - 1

A cell's inputs are tied in turn to the first ``sg13g2_tielo``, the
``sg13g2_tiehi`` and the second ``sg13g2_tielo``, so that no cell has two
inputs on one net. In two trials with every input on one tie net, three
groups had a two-input cell whose inputs the router joined to each other and
not, as sign-off's extraction read it, to the rest of the net.

Cells are named ``spare_ROW_COLUMN_CELL_INDEX``, the tie cells included
(``spare_03_05_tielo_0``, ``_tiehi_1``, ``_tielo_2``), so that
``spare_03_05_nand2_1_1`` is the second ``sg13g2_nand2_1`` of the group in
grid row 3, column 5. Their outputs are left open and they are ``dont_touch``. No spare flop is placed: a flop would
need a scan position, a clock leaf and an account in the gated-flop count and
equivalence, and a later change that needs state can take a scan flop of the
chain instead.

Rounds
~~~~~~

.. list-table::
   :header-rows: 1

   * - Round
     - Action
   * - ``scan_order1``
     - from the variant ``eco``: remove every hold buffer whose output
       reaches only ``SCD`` pins (through other such buffers), re-stitch the
       chains as above, place the spare groups and chain-end buffers in free
       sites with every other cell locked, remove the wires of every net
       that gained or lost a pin, route incrementally, repair antennas, fill
   * - extraction
     - sign-off's parasitics of ``scan_order1``
   * - ``scan_order``
     - on that extraction, every driver within 5% of its load limit takes
       the next drive strength of its function, or one ``sg13g2_buf_4``
       beside it where there is none, as in the closure ECO, since the
       reroute of neighbours moved loads (``u_bist/_126_/Y`` read 315.3 fF
       against 300 fF in a trial); then hold
       repair to 0.05 ns, the new cells legalised
       with every other cell locked, their nets routed again, antennas,
       fill, then ``6_final``, GDS and the views (``views_scan_order``)

``make slice-scan-order`` runs the rounds and ``make
slice-scan-order-views`` writes the views.

Sign-off
~~~~~~~~

The recovered slice has its own configuration,
``signoff/aclr_slice_scan_order.toml``, with the slice's locked limits and
the rest of ``signoff/aclr_slice.toml`` (``signoff/aclr_slice.common.toml``).
Its ``[frozen]`` table starts from release 1.3's slice (variant ``eco``) and
keeps ports, pins, pin order, outline, clock tree and placement, with the
removed hold buffers under ``except``. It does not keep ``logic``, which
takes every re-stitched ``SCD`` input as a change (4,303 in the trial). The names are written into the
configuration by ``make scan-order-except`` from the first round's list.
``equiv`` and ``rtl`` compare the functional mode against the same synthesis
and RTL as release 1.3. Its goals were set from the edit before the first
run that judged them, and raised twice before that run: when the review's
findings added 44 spare groups and the chain-end buffers, and when a trial's
extraction read a tie net as open and each group got three tie cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 2,080
     - 1,820 spare cells (140 groups of 13), at most four chain-end
       buffers, fewer than 150 hold buffers of the second round (the aim),
       and about 100 for antenna diodes and load buffers: the first round's
       reroute took 70 to 111 diodes in the trials
   * - ``cells_removed``
     - 1,085
     - the hold buffers of the released slice whose outputs reach only
       ``SCD`` pins (message FLW 970)
   * - ``cells_moved``
     - 0
     - every released cell is locked in both rounds
   * - ``nets_rerouted``
     - 7,500
     - 4,873 nets lose their wires in the first round (every ``Q`` net whose
       ``SCD`` load changed, the scan port nets, the chain-end buffers' and
       the spare groups' tie nets, message FLW 980) and up to about 450 in
       the second (a hold buffer's two nets and its driver's); the detailed
       router also moves neighbours while it clears its violations (the
       plan's review routed 5,204 nets for 4,419 touched, 18% more), for
       which about a fifth more is allowed; and the check counts each of
       the 1,085 nets that go with the removed hold buffers

The first bound on ``nets_rerouted`` was 6,500 and left out the nets of the
removed buffers. Run 58 read 6,968. A comparison of the released and the
recovered database, net by net, found 5,784 nets that are new or whose pins
or wire length changed, and the 1,085 nets that are gone, which together
account for 6,869 of them. The bound was raised to 7,500 for that cause.

The top's layout is release 1.3's (the functional ECO's variant
``bist_start_order``). The recovered slice's abstract blocks 0.145 um more at
its west edge (from x = 2.255 um, where a rerouted wire runs outside the
core), and sign-off compares a macro's LEF with the one in the layout and
its GDS with the one in the top's stream. So ``make top-scan-order`` copies
release 1.3's top into the top's variant ``scan_order``, reads it again
from its DEF with the recovered slice's LEF, taking the core area from the
released database (``slice_abstract.tcl``), and streams it again with the
recovered slice's GDS. The database is not edited in place, because
``dbBox_destroy`` leaves a master's obstructions and the master then held
both sets. Note that the database read from DEF has no Liberty behind its
masters, so a script that asks a master whether it is sequential must read
Liberty first.
``signoff/aclr_engine_scan_order.toml`` signs that off with the recovered
slice's views (``build/aclr_slice/views_scan_order``,
``make slice-scan-order-views``), GDS and sign-off report, with a
``[frozen]`` table that starts from the same database and keeps its ports,
netlist, pins, pin order, outline, clock tree and placement, and goals of no
added, removed, resized or moved cell and no rerouted net. Each top
configuration names the slice views, GDS and variant that it was built
with, so ``signoff/aclr_engine_eco.toml`` still signs off release 1.3's top
against release 1.3's slice.

The hold buffers are counted from each database by
``scripts/hold_buffers.tcl``, on shift paths and elsewhere, with fewer than
150 on shift paths as the slice's aim. The chain order of each level is
written from its routed database by ``scripts/scan_order.tcl`` (chain,
position, flop, clock edge) into the hand-off, and the own scan simulation
checks every flop's position in that order at both levels.

SRAM input diodes
-----------------

The SRAM's LEF gives each input the gate area behind it and the metal of its
own wire inside the macro (``ANTENNAPARTIALMETALAREA``), up to 17.03 um2 of
Metal2 on 0.201 um2 of gate (``A_ADDR[3]`` of the dual-port macro), a ratio
of 84.8, or 42% of the kit's cumulative limit of 200. The flow's antenna
check and repair do not count that metal, so a route into an SRAM input can
break the rule in the GDS while ``check_antennas`` and sign-off's antenna
check find nothing. Release 1.6 therefore puts an ``sg13g2_antennanp``
beside every SRAM input of the recovered slice. It is an ECO on release
1.5's routed slice (variant ``scan_order``) by
``flow/scripts/eco_sram_antenna.tcl``, which writes the flow variant
``sram_antenna``:

#. remove the fill and the keep-outs on the macros' pin sides, and start
   incremental global routing
#. create one diode for each SRAM input pin with a signal net, in order of
   macro and pin name, in the row next to the macro's edge under the pin,
   and connect it to the pin's net
#. legalise with every released cell locked, which spreads the diodes over
   the three rows of the former keep-out
#. remove the wires of every net that gained a diode, route incrementally,
   repair antennas, fill and connect the supplies

The GDS check counts a layer's metal only where no diode or driver joins the
net up to that layer. A diode a few rows from its pin is joined to it on
Metal2, so the net is protected on every layer above Metal1 whatever route
the rest of it takes. In a trial on the slice's base layout the diodes stood
up to 46.7 um from their pins, outside the keep-outs, and two nets at the
address pins of a dual-port macro still read 254 at Metal3, with no diode
or driver joined to them below Metal4. The keep-outs only served placement,
and their rows hold no other cell. Without them the own floorplan check's
keep-out rule misses on this slice, with 945 diodes and 1,008 fill cells
within 3.84 um of a macro and no logic cell, and ``signoff/pending`` lists
it. The script stops
if a diode ends farther than ``ECO_DIODE_REACH`` from its pin (12 um, the
depth of a keep-out, message FLW 1032).

The diodes move no value of the slice's timing views by more than 3.1 ps, and
the slice's abstract LEF is unchanged, so the top of release 1.6 is release
1.5's database read again from its DEF with the new slice's LEF and
streamed with its GDS (``make top-sram-antenna``), as release 1.4's was.
``signoff/aclr_slice_sram_antenna.toml`` and
``signoff/aclr_engine_sram_antenna.toml`` sign off the two levels. The
slice's ``[frozen]`` table starts from release 1.5's slice and keeps ports,
logic, pins, pin order, outline, clock tree and placement. The top's starts
from release 1.5's database as its ECO wrote it (variant
``abort_read_busy1``), because the variant ``abort_read_busy`` equals the
final layout byte for byte and sign-off takes no start that is the final
layout itself; it keeps ports, netlist, pins, pin order, outline, clock tree
and placement, with goals of no added, removed, resized or moved cell and no
rerouted net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 0
     - the ECO adds only antenna diodes, which the frozen check does not
       count; the first bound, 1,020 (988 diodes and up to 32 from the
       repair rounds), was set before the run, which read 0
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - every released cell is locked
   * - ``nets_rerouted``
     - 1,400
     - at most 988 nets end on SRAM inputs (787 after the flow's tie
       repair, message FLW 966), and the detailed router moves neighbours
       while it clears its violations (18% more in the recovery's plan),
       with room for the repair rounds
