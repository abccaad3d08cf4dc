First synthesis of the slice
============================

The full slice RTL, with four lanes, was synthesised by ``make slice-synth``
with hierarchy kept, so that cells can be counted by unit. The counts are
without buffers and ties (``aclr_slice_synthesis_cells.txt``)::

    u_cic                                       5044
    u_detector                                  5313
    u_filter/g_lane\[0\].u_lane                 4723
    u_nco_mixer                                 5317
    u_nco_mixer/u_table                          680
    total                                      38273
    flops 4625, behind clock gates 4488 (97.0%)

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Measured
   * - Channel filter
     - 12,000
     - 20,592
   * - NCO and mixer
     - 3,800
     - 5,997
   * - CIC
     - 2,500
     - 5,044
   * - Detector and integrator
     - 1,800
     - 5,313
   * - Scheduler, BIST and the rest
     - 1,700
     - 1,327
   * - Slice
     - 21,800
     - 38,273

Four lanes is the smallest count allowed, and it is already more than twice
the requirements' estimate of 17,500 cells per slice. ``N_LANES`` therefore
stays at 4, and the specification's planned size was corrected to 38,300
cells (specification, Size). The design was neither padded nor cut.

The cause is the kit. With no full-adder cell every adder becomes a chain of
two-input gates, so a 16 x 16 multiplier with its accumulator takes about
2,400 cells, and the per-context state (four 22-bit CIC chains and two
48-bit bin sums per context) is flops of 50 to 64 um2 each. The outline was
sized from this count (implementation manual, Slice outline).

The sign-off limit on size is the locked planned size of 35,000 cells for the
slice and 18,000 for the top, with up to 1.5 times that allowed in the
synthesised netlist. Both levels are inside it.
