Top closure ECO at the load limit (run 54)
==========================================

The top's worst setup path, ``u_mbist_ctrl/bist_busy`` to
``u_reg_port/core_rdata_q[10]``, read +0.291 ns in run 48 and +0.099 ns in
run 49 and in release 1.2.1 (run 52). Between those runs the closure ECO
began to count data drivers within 5% of their load limit as over
(``ECO_CAP_MARGIN=0.05``), and the top's build did not yet repeat
(``runs/repeatable_build.rst``). Now that it repeats, run 54 separates the
two: only the closure ECO was run again, on run 52's routed top (variant
``base``, a copy of its build) with ``ECO_CAP_MARGIN=0`` as in run 48, at 4
threads, and its result was timed by ``signoff run signoff/aclr_engine.toml
--only parasitics,timing``, which passed its eight checks. The first round's
input extraction equals run 52's at all three corners, apart from its date
line, so both ECOs start from the same data.

.. list-table::
   :header-rows: 1

   * - Endpoint (from ``bist_busy``), slow corner
     - Run 52 (ns)
     - Run 54 (ns)
   * - ``core_rdata_q[10]``, the worst path of both
     - +0.0994
     - +0.1365
   * - ``core_rdata_q[9]``
     - +0.1769
     - +0.2142
   * - ``core_rdata_q[12]``
     - +0.2177
     - +0.2554
   * - ``core_rdata_q[8]``
     - +0.2762
     - +0.3138

No cell of the path differs in master, place or wire length between run 52's
``base``, its ``eco`` and run 54's ``eco``. The whole difference is on the
net ``bist_busy``, which carries 16.7 fF more in run 52. With the margin the
ECO buffered ``u_mbist_ctrl/fail_flags[3]``, a register one row from
``bist_busy`` that has no stronger size, and routed ``bist_fail_flags[3]``
again beside it, where it couples 25.0 fF into ``bist_busy``. That costs
25 ps at ``bist_busy/Q`` and, through the slower edge, 13 ps more in
``fanout1718``.

.. list-table::
   :header-rows: 1

   * - Closure ECO, round 1
     - Run 52
     - Run 54
   * - Drivers taken for load (FLW 936)
     - 14 (2 resized, 12 buffered)
     - 8 (2 resized, 6 buffered)
   * - Nets routed again (FLW 923)
     - 45
     - 33
   * - Antenna diodes
     - 17
     - 9

Round 2 sized one clock buffer up in both, and neither made setup or hold
repairs. At the limit no pin is over it, and the worst is
``fail_flags[3]/Q`` at 595.1 fF against 600 fF. Run 48 missed by 0.2 fF on
``done_flags[12]`` after its reroute, which is why the margin stays.

The margin therefore explains 0.037 ns of the 0.192 ns fall. With the
margin at zero the same path is still the worst, at +0.137 ns, so the other
0.155 ns lies in the routed top before the closure ECO, that is, in the
build's variation between run 48 and run 49. Run 48's database was not read,
so that share rests on elimination and was not traced. Run 54 ran at 4
threads and run 52's ECO at 8; the path's cells, places and wires and those
of ``bist_fail_flags[3]`` equal the ``base`` database in both, so the path's
figures do not depend on it. Routing, antenna, DRC and LVS were not run on
run 54's layout, which serves only this comparison.
