r06: routed pass with core_clk balanced
========================================

The netlist of the RTL freeze (commit c4c7cd1, 135,304 cells) through
placement, stitching, the trees of commit 5804088 (clusters of 10 within
20 um, core_clk balanced by ``flow/clock_balance.tcl``, hold margin 15 ps)
and routing, at 8 threads. The ECO stage was then run up to the point
where it would route, to try the new access-point step, and the run was
left there for run r07, which fixes what this one showed.

Clock trees, from ``build/cfec/logs/4_1_cts.log``::

   clock_balance core_clock   before    277 groups, group means 406.7 to 527.3 ps, flops 368.3 to 530.4 ps
   clock_balance core_clock   balanced  277 groups, group means 451.2 to 493.2 ps, flops 440.1 to 495.4 ps
   [INFO RSZ-0094] Found 396 endpoints with setup violations.
        0* | ... | -500.403 | ... | u_lane1.u_chase.g_round\[1\].second\[9\]$_SDFF_PP1_/SI
   [INFO RSZ-0032] Inserted 12933 hold buffers.
   worst slack max -434.94
   worst slack min 8.16

and 3,937 more hold buffers in shift mode (``4_2_cts_shift.log``).

Global route: no overflow; usage 39.2% on M2, 34.2% on M3, 30.7% on M4,
22.4% overall. Detailed route: 0 violations after 32:54 (peak 26.2 GB).
Timing with the extracted parasitics (``flow/extract.tcl``, read at both
corners)::

   worst slack max -355.60
   tns max -5067.82
   worst slack min -10.54
   tns min -26.64

ECO up to routing: setup repair took the total from -5239.2 to -1164.4 ps
and left 5 endpoints, all at the first flop of a lane or ring chain; hold
repair inserted 190 buffers; ``pin_access`` afterwards found no cell with a
signal pin lacking an access point, and 938 nets were to be rerouted.

Diagnosis. The worst endpoint, ``u_lane1.u_chase.g_round[1].second[9]/SI``,
is the first flop of scan chain 3 (lane1). The functional SDC timed every
``scan_in`` port on ``core_clk``, so the ports of the lane and ring chains
crossed domains and fell under the 800 ps bound between clocks, across the
strip. Hold repair at the tree inserted 16,870 buffers in all. Followed
through other hold buffers to their first other load, 4,277 end at an ``SI``
pin, 2,986 at a ``D`` pin, 1,156 at a macro input, 3,857 at a buffer, 3,812
at an inverter and the rest at logic gates (a count made on ``4_cts.odb``
with a scratch script).

Fixes in run r07: each chain's ports on its domain's clock, the lane trees
balanced as well, and a hold margin of 5 ps at the tree (10 ps in the ECO).
