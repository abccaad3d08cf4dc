Top mutant 4
============

Mutant 4 ties ``slice_clock_on[2]`` to 1 in the condition that holds a slice
request in ``SLICE_CLOCK`` of ``aclr_global_regs``. It changes the design only
when a request to slice 2 finds that slice's clock enable low in its first
``SLICE_CLOCK`` cycle. Below, edge 0 is the core edge at which the request
leaves ``SLICE_IDLE``, and cycle n follows edge n. The request raises
``cfg_clock_request[2]`` in cycle 0, so ``slice_clock_on[2]`` is set at edge 1
whatever else happens. The gate's latch opens while ``clk`` is low, so edge 2
is the slice's first edge in both versions. The design sends ``cfg_req[2]`` in
cycle 2 and the mutant sends it in cycle 1, where it still meets edge 2.
Everything after that runs one cycle sooner, and the hold after the handshake
is the same. A register access ends in cycle 3 instead of 4, and a coefficient
read reaches the macro at edge 4 instead of 5 and ends in cycle 6 instead of 7.

A stopped slice has no running context, and it sees no edge between edges 0
and 2. ``CTX_RUN`` changes only through a register
write, which cannot overlap a pending access because the register port
carries one transfer at a time. Any other cause that starts the clock in
cycle 0 gives the same edge 1, and a cause that starts later finds the clock
already on. The table lists the cases worked against the RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Design
     - Mutant
     - Why no specified rule separates them
   * - Slice register read or write, slice 2 stopped
     - ``access_done`` in cycle 4
     - ``access_done`` in cycle 3, same data and ``reg_err``
     - ``reg_ack`` rises at the same or one earlier ``reg_clk`` edge, and no
       latency is specified
   * - Coefficient read or write, slice 2 stopped
     - macro access at edge 5, then 20 slice edges after a read and 17 after
       a write
     - macro access at edge 4, then the same edge counts
     - the access is the third slice edge instead of the fourth, and only the
       hold after it is specified
   * - ``CTX_SETTLED`` read
     - slices with no running context are skipped
     - the same
     - a polled slice has a running context, so its clock enable is already
       set
   * - Core reset in mid-request
     - every register cleared, and the port repeats the transfer after reset
     - the same, with a coefficient write possibly already made
     - every slice clock runs for the hold after reset, so the repeat is
       identical, and coefficient contents are undefined after reset
   * - ``reg_rst_n`` in mid-request
     - the core ends the transfer and the next one waits for it
     - the transfer ends one cycle sooner
     - latency only
   * - MBIST start taken at edge 1 or later
     - the read at edge 5 comes before the collar's quiet cycles, unless
       slices 0, 1 and 3 are all clocked in cycle 1
     - the read at edge 4, also before them
     - same data and flags, because one transfer at a time cannot keep three
       other slice clocks running while no context is enabled
   * - MBIST start taken at edge 0, coefficient read of word j
     - ``port_ren`` in cycle 4 falls in the collar's quiet cycles 4 and 5,
       the macro is not read, and ``reg_rdata`` returns the collar's last
       read word with ``reg_err`` low
     - the macro is read at edge 4, before the BIST enable rises, and
       ``reg_rdata`` returns word j with ``reg_err`` low
     - the outcome of a coefficient access that a BIST start overtakes is
       not specified
   * - MBIST start taken at edge 0, coefficient write
     - the write is dropped in the quiet cycles
     - the word is written at edge 4
     - the March rewrites every word, and contents are undefined after a BIST
       run
   * - BIST start as the hold of slice 2 ends
     - slice 2's clock stops one cycle later
     - ``BIST_OPEN`` can wait one cycle longer for all four enables, so
       ``bist_start`` can come one cycle later
     - the flags are the same, and ``BUSY`` timing is not specified
   * - ``test_mode`` high
     - the gate is open, and the request waits for the enable all the same
     - the request goes out in cycle 1
     - latency only, and register traffic is not part of the shift mode
   * - Result stream, JTAG IDCODE and BYPASS
     - unchanged
     - unchanged
     - slice 2 has no running context while its clock is stopped

One allowed order does show the mutant at a top port. The host starts a
coefficient read of slice 2 (``0x400 + j``) after that slice's clock has
stopped, with no context enabled and the measurement idle, and an
Update-DR of ``MBIST`` with bit 0 reaches the core so that ``new_request`` and
``access_req`` are high in the same cycle. ``bist_start`` is set at edge 2,
the slice's ``bist_enable`` at edge 4, and ``bist_mode`` at edge 5. The design
acknowledges in cycle 7 with the word last read from that macro, while the
mutant acknowledges in cycle 6 with word j. The difference cannot become a
test. The interface specification (Where requests meet) refuses a
coefficient access while the memory BIST runs, and neither version sets
``reg_err`` here. If the access counts as begun before the run, it must
return word j, which the mutant does and the design does not. If the
coefficient contents count as undefined from the start of the run, any word
is allowed. A test that passes the design and fails the mutant would have to
expect the stale word, which nothing specifies. The order needs a decision in
the interface specification, and it is recorded here as unspecified.

The interface specification (Register port) says that an access to a stopped
slice "completes normally, only later". The mutant answers a stopped slice in
cycle 3, exactly as a running slice is answered, so a reading of "later" as a
required extra delay would separate it from the design. The sentence gives no
number, and Where requests meet gives no latency, so it is read as a
permission. Mutant 4 stays listed as a survivor.

These cases were worked from the RTL of ``aclr_global_regs``,
``aclr_clock_control``, ``aclr_mbist_ctrl``, ``aclr_reg_port``, the slice's
pin registers, ``aclr_scheduler``, ``aclr_slice_bist`` and
``aclr_coef_ram``, and from the kit's model of ``sg13g2_slgcp_1``. None of
them was simulated for this record, and the BIST order was not run against
either version.

Release 1.3
-----------

Release 1.3 decides the order: a BIST start taken with a coefficient access,
or while one is in progress, waits until the slice has answered (interface
specification, Where requests meet). The design then returns word j in the
last case of the table above, as the mutant does, and the bench's run
``bist_order`` checks that word. Mutant 4 was judged again with the patched
RTL and bench (``signoff/aclr_engine_eco.toml``, function group of run 55,
and the ECO's sign-off in run 56): the draw is the same, and mutant 4
survives, with 96.7% of the mutants and 100% of the control mutants caught
as before. The one difference that is
left is the cycle in which a stopped slice answers, which no rule fixes.
