r14: the last stage splits slew and moves a port register's clock; whole sign-off
================================================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clone of commit
015f060, whose build folder was a hard-linked copy of run r13's, so r11's
stages through the rules round were reused (their checksums were
unchanged; only ``eco_timing.sum`` changed). It ran the extraction of
``6_eco.odb``, the last stage of 015f060, finishing, the whole sign-off
and the project's own scripts. ``make views THREADS=3`` ran beside the
sign-off. The pending list of that run held only the ``clock_tree`` row;
the electrical and port-skew rows were taken off before it, since the
stage was meant to clear both. This is not a run from a clean checkout.

Stage
-----

Extraction 1 minute, stage 34 minutes (detailed route 21:42, peak
28.0 GB), finishing 1 minute. From ``6_4_eco_timing.log``::

   worst slack max -6.15
   worst slack min 4.42
   data_slew net15040   344.6 ps,  2 of 76 loads to a buffer at (170.0, 63.6)
   ...                                (four more groups of 1 to 3 loads)
   data_slew net15040   344.6 ps, 66 of 76 loads to a buffer at (253.8, 26.2)
   repair_data_slew: 314465 input pins, worst slew 344.6 ps before, 1 nets over 300.0 ps, 6 buffers
   port_clock: core_clk u_core.u_chien.g_bank[9].g_row[0].place_item[24]$_DFF_P_ 415.3 ps, +59.4 ps from the mean of 355.9
   port_clock: core_clk u_core.u_deinterleaver.g_branch[1].held[6]$_DFF_P_ 309.9 ps, -46.1 ps from the mean of 355.9
   port_clock: u_core.u_chien.g_bank\[9\].g_row\[0\].u_place_gate.u_gate_clone1/CLK from clknet_leaf_234_core_clock to net22571, ahead of clkbuf_leaf_234_core_clock
   eco_timing: 5 threshold swaps, 6 buffers
   worst slack max 16.40
   worst slack min 4.42
   eco_timing: 9 nets with changed pins, 9 nets without wires

The same 5 swaps as in r12 and r13. The detailed router ended with 0
violations. Unlike r13, the 16 nets of the swapped cells kept their wires
(9 nets without wires, all of them nets whose pins changed); the cause of
the difference was not found. Sign-off's LVS and DRC pass on the result.

Sign-off
--------

``SIGNOFF FAIL cfec (not signed off): 27 passed; failed: electrical``, in
4,540 s. Among the passes: slack (36 of 36), clocks (19 of 19), routing
(6 of 6), lvs, drc, parasitics, ir, power, equiv, gatesim, crossings, sdc,
goals. ``record`` wrote 14 figures to ``runs/signoff.csv`` and compared
none.

::

   FAIL  electrical   11 of 13 items passed, 1712 s
           fail slew/func/SS: 67 pins over; worst wire15176/A 0.3395 ns (at most 0.32), u_core.u_deinterleaver.g_branch[9].held[36]$_DFF_P_/SE 0.3394 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1714 s
   PASS  clocks       19 of 19 items passed, 4040 s
   PASS  routing      6 of 6 items passed, 4540 s

Worst slack (ps): func setup SS +7.9, TT +185.6, FF +251.5; hold SS
+29.3, TT +17.0, FF +4.1. Shift setup +6949.3, +7192.0, +7318.4; hold
+27.5, +17.0, +4.1. The worst setup path (+7.9 ps) runs from
``u_core.u_chien.g_lane_place[0].place[0]`` to the enable of
``g_bank[9].g_row[4].u_place_gate.u_gate_clone5``, behind a data-slew
buffer of the functional round; neither its launch nor its capture clock
passes the moved gate's net. The stage's view had read +16.40 ps before
its detailed route; what in the route took the 8.5 ps was not read.

Port registers (sign-off's ``clocks``): core_clk 42.7 ps at SS (the early
``held[6]``), 37.0 at TT, 35.5 at FF (``place_item[24]``, now at 258.3 ps
against the mean of 222.8), against 50; r13 had 54.6 ps at SS. Clock-pin
slew at TT 46.6 ps against 60.

Electrical: the split's big group put 66 scan-enable loads within 20 um
(``SE`` pins of the deinterleaver's held-data registers and a design-rule
buffer ``wire15176``) behind one BUFx4f, the rounds' buffer, and those
loads read up to 339.5 ps. On r14's sign-off extraction, the same buffer
read 240 ps as a BUFx6f, 147 ps as a BUFx12f and 126 ps as a BUFx16f
(``replace_cell`` in a probe). Commit 4231ed7 gives the last stage's
groups a BUFx12f (``ECO_FINAL_BUFFER``); run r15 follows.

Own scripts
-----------

PASS gray_bus at SS and FF, cell_mix, check_floorplan, four_state,
scan_shift. FAIL clock_tree in all six modes and corners (pending row);
at SS core_clk 306.6 to 425.5 ps (skew 118.9), lane0_clk 197.7 to 282.8
(85.2), lane1_clk 299.1 to 380.9 (81.7), scan_clk 370.8 to 491.7 (120.9);
worst tree-pin slew 85.5 ps at SS at ``clkbuf_leaf_185_core_clock/A``
(r10: 72.2 ps). That pin is a load of ``net22571``, the net to which the
stage moved the clock gate. The net's wires were destroyed and routed
again with the new load: the same layers as before (M4 37.6 um, M5 22.8
um, against 38.3 and 23.4 in r13), 15.1 fF of wire and about the same
total resistance in the SPEF, but its loads read 81 to 88 ps at SS where
r13's extraction gave 65 to 68 ps with the same driver slew (43 ps). The
new route has another topology: in the SPEF, the resistance along the
wire from the driver to the farthest loads rose from 842 to 848 ohm in r13
to 1,024 to 1,030 ohm in r14. Sign-off's clock-pin slew check
(register pins at TT) passes at 46.6 ps.

Views
-----

``make views THREADS=3`` built the abstract, the SPEF, both SDCs and the
four timing models, and compared each model with flat timing
(``reports/views_compare_*.txt``). These views belong to r14's database,
which did not sign off.
