r17: trees on the calibrated model, routed without clock edits
==============================================================

Run r17 builds trial C of ``runs/r17_tree_trials.rst`` in the flow and
routes it. Commands, in the working tree with ``build/`` on a cache folder
that held run r16's stages through scan stitching (their checksums are
unchanged, so make reused them):

1. ``make signoff THREADS=12`` at commit bb61945. make ran the tree stage,
   routing and the ECO from there on.
2. Commit 178cb33 (the ECO's functional round no longer runs
   ``repair_clock_nets``) landed while the routing ran, before the ECO
   stage computed its checksum, so the ECO ran at 178cb33.

What changed against r16: the tree stage's clock wire model (26.1 ohm/um
and 0.168 fF/um, and 56.3 ohm/um and 0.178 fF/um for the slew of leaf and
gate nets), clock slew repaired to 55 ps at the tree stage before the
balance, runs and H-tree branches every 80 um, the builder's root buffer
beside the core_clk mux, twice the minimum spacing on every distribution
net, and no clock edit in the ECO or the last stage.

Stage times at 12 threads, from the databases' dates: tree stage 12
minutes, routing 37, the ECO rounds 44, 38 and 40, the last stage 41 and
finishing 1. Other jobs (r16's sign-off with --record at 8 threads, the
measurements above, and a CI run at 4 threads) ran beside it for part of
the time.

Tree stage
----------

``build/cfec/logs/4_1_cts.log``: 31 buffers for leaf slew and 20 for the
distribution, then::

   clock_balance lane0_clock  balanced  156 groups, group means 216.2 to 285.3 ps, flops 214.0 to 286.0 ps
   clock_balance lane1_clock  balanced  166 groups, group means 306.8 to 375.3 ps, flops 306.7 to 375.4 ps
   clock_balance core_clock   balanced 1294 groups, group means 311.4 to 394.7 ps, flops 310.9 to 394.9 ps

Hold repair inserted 4,328 buffers in functional mode and 3,328 in shift
mode (r16: 3,865 and 3,171). scan_clk's pads brought the domains' means
to 394.4 to 401.0 ps. Global route: no overflow, setup -34.36 ps and hold
-13.16 ps on its estimates (r16: -42.11 and -19.42); detailed route ended
with 0 violations.

The trees from the tree stage to the routing
--------------------------------------------

Flop clock arrivals at SS (ps), from ``make clock-compare`` and, for the
extraction, the ``clock_tree`` script on ``5_route.odb`` with
``5_route.spef`` (the ECO's first extraction), whose figures are the same:

.. list-table::
   :header-rows: 1

   * - parasitics
     - core_clk
     - lane0_clk
     - lane1_clk
     - ring_clk
   * - tree stage, placement at 26.1 ohm/um (``4_cts.odb``)
     - 308.3 to 392.5 (84.2)
     - 211.3 to 283.4 (72.1)
     - 303.4 to 374.9 (71.5)
     - 160.3 to 161.7 (1.4)
   * - global route of ``4_cts.odb``, with the spacing rule
     - 315.7 to 402.6 (86.9)
     - 217.9 to 292.2 (74.3)
     - 300.3 to 383.4 (83.1)
     - 164.0 to 166.3 (2.3)
   * - detailed route, extracted
     - 293.4 to 382.9 (89.5)
     - 200.9 to 275.5 (74.6)
     - 278.8 to 350.2 (71.4)
     - 148.4 to 152.3 (3.9)
   * - run r16 at sign-off, for comparison
     - 306.5 to 421.6 (115.1)
     - 197.1 to 284.2 (87.1)
     - 299.5 to 380.2 (80.7)
     - 132.4 to 136.4 (4.0)

The tree stage's skew agrees with the routed extraction within 10 ps for
every clock (5.3, 2.5, 0.1 and 2.5 ps). Its latest and earliest flops read
8 to 15 ps late on core_clk, lane0_clk and ring_clk, and 25 ps late on
lane1_clk. The spacing rule lowered the capacitance of the distribution
from 0.169 to 0.148 fF/um (``flow/clock_rc.py`` on this routing), which
the model of r16's routing does not know, and lane1_clk has the longest
distribution. The global route, which does not see the spacing rule, now
reads 14 to 33 ps late. scan_clk in shift mode read 336.9 to 426.3 ps
(skew 89.5), against r16's 369.8 to 487.8 ps (118.0).

Against the specification at SS on this extraction: core_clk misses
insertion (382.9 ps) and skew (89.5 ps), lane1_clk misses insertion by
0.2 ps, lane0_clk and lane1_clk meet the skew, and scan_clk misses both.
Clock slew: 23 tree pins on 8 leaf nets read over the SDCs' 65 ps, worst
78.7 ps at a clock-gate clone of lane 0, 75.5 ps on core_clk and 67.3 ps
on lane1_clk; the tree stage had judged these nets under 55 ps at
56.3 ohm/um. In shift mode the worst is 84.1 ps at the input of scan_clk's
first run buffer, which the port buffer drives together with the other
three runs.

ECO
---

Worst slack in ps before and after each round, in the round's own view
on the extraction of the routing before it:

.. list-table::
   :header-rows: 1

   * - round
     - setup before
     - hold before
     - edits
     - setup after
     - hold after
   * - functional
     - -45.92
     - -17.83
     - 516 data-slew buffers (90 nets over 280 ps), 47 rules buffers, 408
       hold buffers
     - +20.18
     - +10.00
   * - shift
     - (shift mode)
     - -3.04
     - 192 hold buffers
     -
     - +10.01
   * - rules
     - -4.05
     - +3.12
     - 64 data-slew buffers (17 nets), 3 rules buffers, 61 hold buffers
     - +20.02
     - +10.00
   * - last stage, entry
     - -0.57
     - +2.97
     - no net over 300 ps, so no split; threshold swaps
     -
     -

The last stage split no net (worst data slew 287.7 ps, under its 300 ps),
made 2 threshold swaps, and ended at +15.46 ps of setup and +2.97 ps of
hold in its view; the detailed route of the 6 nets that the swaps left
without wires ended with 0 violations. No round inserted a clock buffer or
moved a clock pin. Each detailed route
ended with 0 violations. Against r16 (521, 322 and 77 hold buffers in the
rounds) the rounds needed fewer hold buffers, and the functional round
started 9.5 ps worse on setup and 2.8 ps better on hold.

Hold buffers by mode and stage, against r16:

.. list-table::
   :header-rows: 1

   * - stage
     - r16
     - r17
   * - tree stage, functional
     - 3,865
     - 4,328
   * - tree stage, shift
     - 3,171
     - 3,328
   * - ECO functional round
     - 521
     - 408
   * - ECO shift round
     - 322
     - 192
   * - ECO rules round
     - 77
     - 61
   * - total
     - 7,956
     - 8,317

Correction, from ``make hold-trace`` on the stage databases of r16 and
r17: the ECO rows above are the rounds' RSZ-0032 messages, which count
repairs, not buffers. Counted as instances, the rounds inserted 3,089,
1,007 and 109 buffers in r16 and 1,944, 229 and 78 in r17, so the totals
are 11,241 (r16) and 9,907 (r17); the tree-stage rows are exact.

The tree stage inserted more than r16's: it repairs hold on arrivals at
26.1 ohm/um, on which core_clk spreads over 84 ps where r16's tree read
61 ps on its own model, so more launch and capture pairs straddle the
spread. The rounds, on the extraction, needed 259 fewer, as expected when
the routed trees stay close to what the tree stage repaired against and no
clock edit moves arrivals after it. r16's buffers were traced to the pins
that they end on (flow notes, section Clock trees: scan inputs, macro
inputs and paths between domains in shift mode); that trace was not
repeated on r17.

Sign-off, in part
-----------------

The full ``make signoff`` was stopped after finishing, for time, and
sign-off ran only its timing checks on the finished layout::

   signoff run signoff/cfec.toml --only slack,clocks,electrical --out build/signoff/r17_timing -j 12

``slack`` passed (36 of 36 items) and ``electrical`` passed (13 of 13).
``clocks`` had finished its SS runs but not its TT and FF runs when the
session had to stop, so it has no verdict on r17. With no gate moved after
the tree stage, the port registers were read once with the flow's derated
arrivals on the routing's extraction (the report procedures of the former
``flow/port_clock.tcl``, a probe, not a run): 2,791 port registers, the
worst 39.3 ps from its clock's mean, against sign-off's 50 ps.
Worst slack from its reports, in ps:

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
     - +15.5
     - +177.3
     - +234.9
     - +22.9
     - +15.5
     - +3.0
   * - shift
     - +7013.4
     - +7243.5
     - +7370.8
     - +20.3
     - +11.9
     - +3.0

The ``clock_tree`` script on the finished layout with that run's
extraction, at SS (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - worst tree-pin slew
   * - core_clk
     - 293.9 to 386.7
     - 92.7
     - 75.3
   * - lane0_clk
     - 201.0 to 275.0
     - 73.9
     - 78.9
   * - lane1_clk
     - 278.1 to 350.9
     - 72.7
     - 67.4
   * - ring_clk
     - 148.4 to 152.3
     - 4.0
     - 24.4
   * - scan_clk (shift)
     - 336.7 to 429.5
     - 92.7
     - 82.7

At FF the same script reads skews of 71.1 ps (core_clk, 196.2 to
267.3 ps), 50.7 (lane0_clk), 55.7 (lane1_clk), 4.2 (ring_clk) and 71.1
(scan_clk, 230.0 to 301.1 ps), all within 80 ps; tree-pin slew there is
73.8, 73.7, 65.6, 17.0 and 82.2 ps.

The ECO moved the trees by at most 3.8 ps at the latest flop against the
routing's extraction. The other checks of sign-off, the TT runs of the
script and the other project scripts were not run on r17.

