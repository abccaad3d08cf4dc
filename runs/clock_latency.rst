Register clock latency of run 41
================================

Both levels of run 41 were measured at the slow corner to find where the
clock skew of 0.909 ns in the slice and 0.732 ns at the top comes from. The
measurement reads the routed databases of the flow variant ``eco``, the
kit's slow Liberty (at the top also the routed slice's slow view), the
constraints of the func mode and sign-off's slow extraction of run 41. It
takes each register's latency as the level figures do, midway between early
and late with clocks propagated, so the spreads below equal the pending
figures. It was run from the project's root, once a level, at 4 threads::

   LEVEL=aclr_slice ODB=build/aclr_slice/results/ihp-sg13g2/aclr_slice/eco/6_final.odb \
     SPEF=build/signoff/aclr_slice/parasitics/slow_1p08V_125C.spef \
     PLATFORM_DIR=build/platform/ihp-sg13g2 LIBERTY="...slow Liberty..." \
     openroad -exit -no_init -no_splash -threads 4 scripts/clock_latency.tcl

``scripts/clock_latency.tcl`` prints every table of this record. A
register's gate is the clock gate found by walking up from its clock pin
through buffers and inverters. The slice's bands are bounded by the macros as
placed (north row from y = 1,648.08 um, middle pair from 215.46 to 473.39 um).

Slice
-----

The 4,883 flip-flops see the clock 1.924 to 2.833 ns after the pin, mean
2.181 ns. The six macro clock pins lie at 2.048 to 2.283 ns.

.. list-table:: Slice register latency by band, slow (ns)
   :header-rows: 1

   * - Band
     - Registers
     - Shortest
     - Mean
     - Longest
   * - North row
     - 6
     - 2.038
     - 2.105
     - 2.235
   * - Lanes
     - 3,546
     - 1.924
     - 2.181
     - 2.833
   * - Middle pair
     - 287
     - 2.069
     - 2.200
     - 2.284
   * - South
     - 1,050
     - 1.956
     - 2.176
     - 2.751

The bands have nearly the same mean, so the spread is not a matter of
distance from the pin. It lies inside the bands, in a few gate groups.

.. list-table:: The 15 latest gate groups of the slice, slow (ns, um)
   :header-rows: 1

   * - Gate
     - Flops
     - Shortest
     - Mean
     - Longest
     - Gate's clock
     - Gate at
     - Flops' centroid
   * - ``u_detector/_9491_``
     - 37
     - 2.817
     - 2.827
     - 2.833
     - 2.293
     - 717, 527
     - 698, 522
   * - ``u_filter/u_context1/_612_``
     - 14
     - 2.781
     - 2.788
     - 2.795
     - 2.293
     - 682, 542
     - 692, 531
   * - ``u_cic/_7995_``
     - 16
     - 2.782
     - 2.783
     - 2.785
     - 2.293
     - 600, 599
     - 588, 587
   * - ``u_detector/_9485_``
     - 7
     - 2.749
     - 2.750
     - 2.751
     - 2.220
     - 570, 47
     - 576, 44
   * - ``u_nco_mixer/_9636_``
     - 18
     - 2.280
     - 2.282
     - 2.284
     - 1.796
     - 254, 312
     - 243, 305
   * - ``u_filter/u_context1/_613_``
     - 40
     - 2.271
     - 2.281
     - 2.288
     - 1.672
     - 834, 527
     - 831, 519
   * - ``u_detector/_9481_``
     - 7
     - 2.279
     - 2.279
     - 2.279
     - 1.819
     - 501, 28
     - 496, 28
   * - ``u_delay_ram1/_280_``
     - 32
     - 2.269
     - 2.276
     - 2.284
     - 1.672
     - 853, 497
     - 861, 498
   * - ``u_detector/_9480_``
     - 7
     - 2.270
     - 2.270
     - 2.271
     - 1.819
     - 523, 40
     - 515, 34
   * - ``u_detector/_9490_``
     - 5
     - 2.269
     - 2.270
     - 2.270
     - 1.819
     - 502, 96
     - 493, 100
   * - ``u_nco_mixer/_9637_``
     - 18
     - 2.268
     - 2.269
     - 2.271
     - 1.796
     - 269, 301
     - 260, 299
   * - ``u_detector/_9488_``
     - 5
     - 2.269
     - 2.269
     - 2.269
     - 1.819
     - 504, 127
     - 494, 132
   * - ``u_cic/_7991_``
     - 22
     - 2.264
     - 2.266
     - 2.269
     - 1.760
     - 347, 599
     - 347, 592
   * - ``u_cic/_7974_``
     - 22
     - 2.263
     - 2.265
     - 2.268
     - 1.767
     - 46, 667
     - 37, 660
   * - ``u_cic/_7984_``
     - 22
     - 2.261
     - 2.264
     - 2.266
     - 1.767
     - 153, 663
     - 149, 654

.. list-table:: The 15 earliest gate groups of the slice, slow (ns, um)
   :header-rows: 1

   * - Gate
     - Flops
     - Shortest
     - Mean
     - Longest
     - Gate's clock
     - Gate at
     - Flops' centroid
   * - ``u_cic/_7950_``
     - 22
     - 2.113
     - 2.119
     - 2.126
     - 1.542
     - 496, 603
     - 476, 601
   * - ``u_cic/_7951_``
     - 22
     - 2.114
     - 2.116
     - 2.118
     - 1.543
     - 478, 576
     - 471, 592
   * - ``u_filter/_333_``
     - 3
     - 2.115
     - 2.115
     - 2.116
     - 1.654
     - 547, 784
     - 540, 776
   * - ``u_cic/_7997_``
     - 23
     - 2.110
     - 2.113
     - 2.116
     - 1.540
     - 504, 637
     - 502, 629
   * - ``u_detector/_9484_``
     - 61
     - 2.087
     - 2.106
     - 2.119
     - 1.447
     - 772, 108
     - 766, 124
   * - ``u_detector/_9482_``
     - 68
     - 2.077
     - 2.097
     - 2.112
     - 1.429
     - 765, 89
     - 749, 84
   * - ``u_filter/g_lane[0].u_mac_q/_4767_``
     - 32
     - 2.080
     - 2.096
     - 2.104
     - 1.558
     - 971, 845
     - 968, 891
   * - ``u_detector/_9483_``
     - 68
     - 2.082
     - 2.092
     - 2.103
     - 1.429
     - 762, 74
     - 748, 85
   * - ``u_detector/_9489_``
     - 64
     - 2.078
     - 2.084
     - 2.089
     - 1.449
     - 897, 32
     - 891, 19
   * - ``u_trace_ram/_288_``
     - 64
     - 2.060
     - 2.080
     - 2.093
     - 1.427
     - 770, 161
     - 788, 179
   * - ``u_filter/u_context0/_616_``
     - 192
     - 2.061
     - 2.075
     - 2.091
     - 1.242
     - 750, 1219
     - 740, 1279
   * - ``u_filter/u_context1/_616_``
     - 192
     - 2.057
     - 2.072
     - 2.084
     - 1.241
     - 739, 1170
     - 737, 1256
   * - ``u_filter/u_context0/_613_``
     - 40
     - 2.046
     - 2.064
     - 2.091
     - 1.241
     - 834, 1068
     - 830, 863
   * - ``u_coef_ram/_108_``
     - 16
     - 2.036
     - 2.038
     - 2.038
     - 1.564
     - 259, 1627
     - 251, 1632
   * - ``u_filter/g_lane[1].u_mac_i/_4768_``
     - 40
     - 1.972
     - 1.975
     - 1.978
     - 1.364
     - 453, 1280
     - 442, 1248

The other 111 of the 141 gate groups have their means between 2.119 and
2.264 ns. Each group's own spread is under 0.05 ns, except
``u_scheduler/_420_`` (0.087 ns). The 267 ungated
flip-flops (centroid 654, 326) are one group of their own that spans 1.924
to 2.456 ns, mean 2.219 ns, and hold the earliest flip-flop of the slice.
Every gate but one sits within 90 um (x plus y) of its flops' centroid, and
``u_filter/u_context0/_613_`` 209 um from it.

Top
---

The top's 774 flip-flops of ``clk`` see the clock 4.845 to 5.577 ns after the
port, mean 5.172 ns. The four slice clock pins lie at 3.119 to 3.154 ns.

.. list-table:: Top register latency by unit, slow (ns, um)
   :header-rows: 1

   * - Unit
     - Flops
     - Shortest
     - Mean
     - Longest
     - Along the strip
   * - ``u_mbist_ctrl``
     - 46
     - 5.385
     - 5.421
     - 5.561
     - 2,252 to 2,443
   * - ``u_core_reset``
     - 2
     - 5.323
     - 5.323
     - 5.323
     - 109 to 115
   * - ``u_sweep_timer``
     - 76
     - 5.149
     - 5.296
     - 5.392
     - 148 to 432
   * - ``u_collector``
     - 169
     - 5.184
     - 5.265
     - 5.577
     - 4,436 to 4,771
   * - ``u_clock_control``
     - 25
     - 5.059
     - 5.244
     - 5.321
     - 33 to 166
   * - ``u_reg_port``
     - 86
     - 5.171
     - 5.238
     - 5.575
     - 4,586 to 4,827
   * - ``u_global_regs``
     - 130
     - 5.134
     - 5.212
     - 5.514
     - 4,208 to 4,797
   * - ``u_gate_dist``
     - 52
     - 5.096
     - 5.202
     - 5.383
     - 339 to 3,851
   * - ``u_sample_dist``
     - 188
     - 4.845
     - 4.899
     - 4.954
     - 144 to 3,980

Of the top's 50 gate groups the latest is the 56 ungated registers
(5.159 to 5.577 ns, mean 5.446 ns, mostly ``u_global_regs`` and the
collector's port registers at the east end), followed by the two gates of
``u_mbist_ctrl`` (5.39 ns). The earliest are the eight groups of
``u_sample_dist``, 4.871 to 4.914 ns, whose gates see the clock at 2.78 to
3.22 ns and lie along the whole strip, with the sample gate of
``u_clock_control`` beside the port driving six of its registers up to
1.4 mm away. The other 40 groups lie between 5.07 and 5.39 ns.

Clock network
-------------

The cells below are every cell reached from the clock port through
buffers, inverters and gates. A cell whose output drives nothing is counted
as a load cell (the tree builder's ``clkload`` cells).

.. list-table:: Clock network cells of run 41
   :header-rows: 1

   * - Level
     - Buffers
     - Delay cells
     - Load cells
     - Clock gates
     - Area (um2)
     - Routed wire
     - Wire and pin load, slow
   * - Slice
     - 1,635 (1,630 ``sg13g2_buf_16``)
     - 0
     - 339 (295 ``sg13g2_inv_1``)
     - 141
     - 80,748
     - 200.8 mm on 1,777 nets
     - 31.85 pF and 42.10 pF
   * - Top
     - 1,682 (1,228 ``sg13g2_buf_4``, 436 ``sg13g2_buf_16``)
     - 15
     - 90
     - 49 of 55
     - 40,178
     - 91.9 mm on 1,747 nets
     - 16.99 pF and 14.89 pF

The tree builder's 116 delay buffers in the slice (``delaybuf_*``) are
``sg13g2_buf_16`` and are counted as buffers. The slice's area is almost all
``sg13g2_buf_16`` (45.36 um2 each), which the builder used at every level.
No ``sg13g2_inv`` drives a clock net other than as a load cell.

The clock network's share of the standard-cell power, from run 41's
reports at the typical corner:

.. list-table:: Clock network power of run 41 (mW)
   :header-rows: 1

   * - Source
     - Clock network
     - Standard cells
   * - Sign-off power check, slice (``clock_power_mw``)
     - 23.38
     - 58.57 of 61.80 with the SRAMs
   * - Sign-off power check, top alone (``clock_power_mw``)
     - 9.69
     - 11.46 of 258.66 with the slices as macros
   * - Own power ratios, whole design, full load
     - 118.4
     - 283.9
   * - Own power ratios, whole design, idle
     - 6.74
     - 7.54

The last two rows add the top's report to the four slice copies' reports of
the own power-ratios check of run 41 (full load: 10.4 mW of the top and
27.0 mW a slice, idle: 6.35 mW of the top and 0.39 mW of the slices). The
idle total of 7.544 mW and the full load of 283.895 mW are the ones that the
check printed in run 41. At full load the clock network takes 42 % of the
standard-cell power, and in idle 89 %, nearly all of it the top's own tree.

Wire parasitics
---------------

On the 12 longest clock nets of each level, sign-off's slow extraction was
compared with the platform's per-layer figures over each net's routed
length by layer, and with its clock wire figure (``set_wire_rc -clock``,
2.486 ohm and 0.1448 fF per um).

.. list-table:: Extraction against the platform's wire figures, slow
   :header-rows: 1

   * - Level
     - Routed length
     - Extracted per um
     - Against layer figures (C, R)
     - Against clock wire figure (C, R)
   * - Slice (Metal3 to Metal5)
     - 19.0 mm
     - 0.163 fF, 0.822 ohm
     - 1.13, 0.84
     - 1.12, 0.33
   * - Top (mostly Metal3)
     - 18.4 mm
     - 0.182 fF, 0.606 ohm
     - 1.09, 0.42
     - 1.26, 0.24

The clock wire figure reads the resistance of the routed clock three to four
times too high and its capacitance 12 to 26 % too low. Single nets scatter
more: capacitance 0.64 to 1.67 times the layer figure, resistance 0.36 to
1.12 times.

Where the spreads come from
---------------------------

In the slice, 74 registers behind four gates (``u_detector/_9491_``,
``u_filter/u_context1/_612_``, ``u_cic/_7995_`` and ``u_detector/_9485_``)
are 0.47 to 0.55 ns later than every other group. Their gates see the clock
at 2.22 to 2.29 ns, against 1.24 to 1.82 ns for the other gates. All four
hang below one branch that starts on the north edge of the middle pair at
y = 488 um, runs through a chain of five delay buffers, one of which
(``delaybuf_88_clk``) stands in the south band at y = 200 um, and comes
back to y = 488 um. The tree builder's delay buffers on that branch overshot
it. Without these four groups the slice would span 1.924 to 2.288 ns, and
the rest of that 0.364 ns is the ungated flip-flops' own spread of 0.53 ns
and the gated groups' means, which scatter over 0.31 ns. The tree's root
buffer stands at (515, 843), about 1 mm of single wire from the pin.

At the top, the early end is ``u_sample_dist``: its 188 registers lie along
the whole strip behind gates that see the clock at 2.8 to 3.2 ns, and come
0.27 ns before the mean. The late end is the east end's ungated registers
and ``u_mbist_ctrl``, 0.25 to 0.4 ns after the mean. The leaf balance and the
ECO's early-leaf buffers moved whole leaves on estimated wires, which read
the routed clock far slower than extraction does, so the groups stay apart
by 0.73 ns.

Not measured
------------

The fast and typical corners were not measured. The power check was not
run again; its figures are run 41's. The path through the late branch was
traced cell by cell by a one-off query, for three of the four late gates
and one south gate beside them, and is not printed by the script.
