r10: renamed clock nets, clock-slew buffers and the rules round, from a clean checkout
=====================================================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit be5bcce, with an empty ``HOME`` and an empty build folder. Against
run r09 the flow changed in naming and in the ECO:

- 89a9739: the tree stage names its nets apart from its buffers, and the
  finishing stage renames any net that shares an instance's name (it found
  none in this run);
- bd87f66: a third ECO round (``rules``) on the extraction of the shift
  round's routing;
- a29e3fd: clock loads whose extracted slew is over the limit get buffers
  (``flow/clock_slew.tcl``), against 55 ps in the functional round and the
  SDCs' 65 ps in the rules round;
- be5bcce: the sign-off rows of the pending list removed.

One change came in during the run. The functional round ended its own view
at -1.67 ps of hold (below), and no later round repaired functional hold,
so commit 4c91749 adds a functional hold repair to the rules round, after
its design-rule buffers. The clone took that commit (``git pull``) while
the shift round ran, so the rules round ran with it. The change touches
only the rules round's branch of ``flow/eco.tcl``; the functional and shift
rounds of 4c91749 are those that ran. Every stage ran once, in order, from
the one ``make`` command.

The clock trees are those of run r09: up to the routing, the stage logs
repeat r09's figures to the tenth of a ps.

Stage times
-----------

From the databases' dates, at 12 threads. A landing check ran beside the
flow for the first 26 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - notes
   * - synthesis
     - 6.0
     - 135,144 cells, 18,029 um2, as in r09
   * - floorplan
     - 0.1
     - core 484.002 x 120.690 um, die 488.322 x 125.010 um
   * - placement
     - 7.9
     -
   * - scan
     - 0.8
     - 16 chains
   * - clock trees
     - 12.6
     - functional trees 9.6, scan_clk and shift hold 3.0
   * - routing
     - 34.3
     - global route 7.5, detailed route 21:48, peak 25.8 GB
   * - ECO, functional round
     - 40.7
     - with extraction; detailed route 22:49, peak 27.6 GB
   * - ECO, shift round
     - 37.9
     - with extraction; detailed route 24:07, peak 28.1 GB
   * - ECO, rules round
     - 36.4
     - with extraction; detailed route 21:50, peak 27.7 GB
   * - finishing and GDS
     - 1.0
     - 866,400 fill cells, no net renamed

Flow figures
------------

Tree stage (``4_1_cts.log``, SS, placement parasitics), as in r09::

   clock gates: 149 in the netlist, 1250 clones
   clock_balance lane0_clock  balanced  156 groups, group means 211.6 to 268.2 ps, flops 211.5 to 268.9 ps
   clock_balance lane1_clock  balanced  166 groups, group means 271.4 to 330.5 ps, flops 271.3 to 330.8 ps
   clock_balance core_clock   balanced 1293 groups, group means 314.9 to 378.4 ps, flops 314.7 to 378.6 ps
   [INFO RSZ-0032] Inserted 3865 hold buffers.

Shift mode added 3,171 hold buffers. Global route without overflow (24.40%
of the resources, 43.13% of M2), setup -42.11 ps and hold -19.42 ps on its
estimates; detailed route 0 violations.

ECO, functional round (``6_1_eco.log``), on the extracted routing::

   worst slack max -35.91
   worst slack min -20.58
   repair_clock_slew: worst clock load slew 118.0 ps before, 71 buffers against 55.0 ps
   [INFO RSZ-0038] Inserted 130 buffers in 57 nets.
   [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0046] Found 2557 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 544 hold buffers.
   [INFO RSZ-0038] Inserted 35 buffers in 22 nets.
   worst slack max 20.16
   worst slack min -1.67
   eco: 6404 nets rerouted

The hold repair reached its 10 ps margin (+10.000 in its own table); the
design-rule repair after it (35 buffers on 22 nets) took hold to -1.67 ps
in the round's view. That is the cause of commit 4c91749.

Shift round (``6_2_eco_shift.log``): shift hold at -37.37 ps on 1,077
endpoints, 125 hold buffers, +10.00 ps in its view, 3,278 nets rerouted to
0 violations.

Rules round (``6_3_eco_rules.log``), on the shift round's extraction::

   worst slack max 5.03
   worst slack min 2.05
   repair_clock_slew: worst clock load slew 95.9 ps before, 6 buffers against 65.0 ps
   [INFO RSZ-0038] Inserted 20 buffers in 20 nets.
   [INFO RSZ-0046] Found 160 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 96 hold buffers.
   worst slack min 10.00
   eco: 365 nets rerouted

The functional round's -1.67 ps read +2.05 ps once routed and extracted.
Setup came out of the functional round at +20.16 ps in its view and read
+5.03 ps on the extraction of the routed result.

Sign-off
--------

``signoff run signoff/cfec.toml --out build/signoff/cfec -j 12 --record``
(from ``make signoff``, 88 minutes), last lines::

   figures: bench_out_gbps=100.35 synth_cells=1.3513e+05 die_area_um2=61045 core_area_um2=58414 cell_area_um2=20796 wire_length_um=1.088e+06 power_mw=128.23 period_ns=1 setup_slack_ns=-0.002134 hold_slack_ns=-0.006211 timed_endpoints=66116 exceptions=8 excepted_endpoints=168 max_delays_ns=0.8
   SIGNOFF FAIL cfec (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, structure, bench, design, placement, equiv, coverage,
crossings, gatesim (24 of 24, the final netlist too), mutants, lvs, rtl,
drc, parasitics, corners, exceptions, constrained, sdc, grid, power
(128.2 mW at TT on the bench workload), ir (2.42%, 16.9 mV), macros,
routing and goals (die 61,045 um2 against at most 61,050). The renamed
nets of 89a9739 cured every failure of r09 that came from net names.

Worst slack per mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -2.1
     - +186.5
     - +251.0
     - +28.4
     - +16.9
     - +2.8
   * - shift
     - +6974.5
     - +7209.7
     - +7335.6
     - +21.9
     - +8.7
     - -6.2

Hold buffers: 3,865 functional and 3,171 shift at the tree stage, then 544
(functional round), 125 (shift round) and 96 (rules round) in the ECO.

Failures, with their causes as traced on this run's database with
sign-off's parasitics:

- ``slack setup/func/SS``: -2.1 ps from
  ``u_core.u_chien.g_lane_place[0].place[2]`` to the ``ENA`` of the
  clock gate ``u_core.u_chien.g_bank[8].g_row[3].u_place_gate.u_gate``.
  The launching flop's clock arrives at 318.8 ps and the gate's at
  254.1 ps, since gates sit a level above the leaves; neither clock path
  passes a clock-slew buffer. The rules round started at +5.03 ps on the
  shift round's extraction, then added 20 design-rule and 96 hold buffers
  and repairs no setup.
- ``slack hold/shift/FF``: -6.2 ps on two lane 1 inputs (worst
  ``lane1_rel[5]``). The capture clock passes ``lane1_htree``, then
  ``clock_slew27742`` (rules round) and ``clock_slew22667`` (functional
  round) before ``lane1_htree_1``; the other half of the H-tree goes
  straight to ``lane1_htree_0``. The clock-slew repair buffered the far
  branch of lane 1's top H-tree net, a net of two loads, in both rounds,
  and so delayed half of the tree by about 40 ps at FF after the shift
  round had repaired shift hold.
- ``clocks port_skew/func/SS/core_clk``: one port register
  (``u_core.u_chien.g_bank[9].g_row[0].place_item[24]``) at 398.9 ps
  against the clock's mean of 330.7 ps, 68.2 ps apart (54.2 ps at TT),
  against at most 50 ps.
- ``electrical``: 47 pins over Liberty's slew at SS (45 at TT, 46 at FF),
  all ``SE`` pins of cloned clock gates, worst
  ``u_lane0.u_chase.u_gate1.u_gate/SE`` at 0.437 ns against 0.32 ns. Its
  net has 53 clone ``SE`` pins over 60 um and 43 fF of wire behind one
  ``BUFx16f``. On the rules round's input (``6_2_eco.odb`` with its
  extraction) 109 pins were over, worst 0.506 ns; the round's
  ``repair_design`` buffered 20 nets once each and judged them met on its
  estimate of the changed nets, and the extraction of the routed result
  reads them over. The r09 probe that had "cleared" these pins judged them
  the same way, in the same session, and so proved nothing about the
  routed result.

Hand-off views
--------------

``make views THREADS=3`` on this run's ``final.odb`` (in a copy of the
build folder, beside sign-off, 22 minutes) wrote the GDS, the abstract LEF
(1,227 pins, M1 to M7 obstructed over the outline), the netlist, SPEF,
both modes' SDCs, the four timing models and the comparison of each
model's port timing with the flat timing; the integration notes give the
comparison.

Own scripts
-----------

The clock-tree script, with sign-off's parasitics, failed at every corner
in both modes. Figures in ps (``9_clock_tree_cfec_*.log``):

.. list-table::
   :header-rows: 1

   * - clock
     - SS insertion, skew
     - FF insertion, skew
     - worst tree-pin slew (SS, TT, FF)
   * - core_clk
     - 307.1 to 432.7, 125.6
     - 199.8 to 293.0, 93.2
     - 72.2, 68.9, 68.8
   * - lane0_clk
     - 197.6 to 283.2, 85.6
     - 133.9 to 197.9, 63.9
     - 54.5, 52.3, 54.1
   * - lane1_clk
     - 257.2 to 387.9, 130.7
     - 180.5 to 273.3, 92.8
     - 65.0, 62.1, 61.4
   * - ring_clk
     - 132.5 to 136.5, 3.9
     - 89.1 to 93.2, 4.1
     - 49.0, 46.8, 46.3
   * - scan_clk (shift)
     - 385.7 to 517.4, 131.7
     - 260.0 to 355.8, 95.8
     - 72.2, 68.9, 68.8

These are the first figures of the new trees with every clock net's wire;
r09's lacked the wire of 108 clock nets and read 30 to 160 ps lower. The
worst tree-pin slew is at the input of ``clock_slew27743``, a buffer that
the rules round added (the SDC's limit is 65 ps): the clock-slew repair
judges only the loads of the nets it splits, not the new buffer's input
net once routed. Against r09's 112 ps, the clock-slew buffers brought the
worst clock pin to 72.2 ps at SS; sign-off's own clock slew at the
register clock pins was 44.6 ps at TT. Lane 1's skew of 130.7 ps comes
from the buffers on one branch of its H-tree (above). core_clk's latest
register, ``u_core.u_chien.g_bank[8].g_row[0].place_item[13]``, sits at
the far end of the builder's tree.

The Gray bus script passed at SS (4 buses, spread at most 193.4 ps,
longest path 576.4 ps) and at FF (spread at most 103.4 ps, longest path
354.2 ps). The cell mix passed (SLVT 1.5% of 148,870 instances), and so
did the floorplan check, the four-state run (no control output unknown
after reset, 2,128 ns simulated) and the scan-shift script on the final
netlist (16 chains, 15,093 flops, each pattern at ``scan_out``), which r09
could not build. ``make signoff`` took 4 h 48 min in all and exited with
an error, as it does when sign-off or a script fails.
