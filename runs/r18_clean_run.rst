r18: the fourth clock attempt from a clean checkout, with the release bars
=========================================================================

Commands, in a fresh clone of main at commit 60d154f with an empty build
folder and ``HOME`` on an empty folder, at 12 threads:

1. ``make signoff THREADS=12 SIGNOFF_FLAGS="--release --record"``. Every
   stage ran, from synthesis to the GDS; then the tool refused the two
   flags together::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   and the own scripts, which read sign-off's parasitics, failed for want
   of them.
2. ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in the same clone.
   make found every stage up to date and ran the whole sign-off with the
   release bars, then the own scripts.
3. Beside it, in a second clone of the same commit on the same build
   folder: ``signoff run signoff/cfec.toml --out build/signoff/record -j 3
   --record``, which wrote ``runs/signoff.csv``.

The flow is that of run r17 (``runs/r17_calibrated_trees.rst``): the
calibrated clock wire model, clock slew repaired at the tree stage before
the balance, runs and H-tree branches every 80 um, twice the minimum
spacing on the distribution, and no clock edit after the tree stage. r17
reused r16's stages through scan stitching; r18 ran every stage. The
commits after 60d154f change only analysis tools and documents.

``--release`` runs every check with the release bars, and its ``record``
check compares the run's figures with ``runs/signoff.csv`` as r16 wrote
it. The record was written again because the clock trees and the ECO
changed from r16.

Stage times
-----------

From the databases' dates, at 12 threads. Tree-stage trials
(``runs/r18_tree_trials.rst``) ran beside the run at 3 threads, a CI run
at 3 threads during the rules round and the last stage, and the record
run at 3 threads beside the sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (with the Liberty copies)
     - 4.9
   * - floorplan
     - 0.1
   * - placement
     - 6.6
   * - scan
     - 0.6
   * - tree stage (functional, then shift)
     - 12.1
   * - routing (global, then detailed)
     - 35.2
   * - ECO functional round, with the routing's extraction
     - 40.4
   * - ECO shift round, with its extraction
     - 34.9
   * - ECO rules round, with its extraction
     - 36.9
   * - last stage, with its extraction
     - 37.5
   * - finishing (database, netlist, GDS)
     - 0.8
   * - sign-off (second command)
     - 76
   * - own scripts
     - 18

Synthesis, placement, scan and the tree stage
---------------------------------------------

The synthesized netlist is r17's (and r16's) byte for byte, and the
placement, scan and tree-stage logs report the same figures as r17's, so
the trees at the tree stage are r17's. ``make clock-compare`` on
``4_cts.odb`` (placement estimates at 26.1 ohm/um), SS::

   core_clk    11596 registers   308.3 to  392.5 ps  skew  84.2
   lane0_clk    1723 registers   211.3 to  283.4 ps  skew  72.1
   lane1_clk    1723 registers   303.4 to  374.9 ps  skew  71.5
   ring_clk       65 registers   160.3 to  161.7 ps  skew   1.4
   scan_clk    15107 registers   355.4 to  439.6 ps  skew  84.2   (shift SDC)

Registers per 10 ps of arrival, at the tree stage:

.. list-table::
   :header-rows: 1

   * - ps
     - core_clk
     - lane0_clk
     - lane1_clk
     - scan_clk (shift)
   * - 210 to 220
     -
     - 181
     -
     -
   * - 220 to 230
     -
     - 85
     -
     -
   * - 230 to 240
     -
     - 318
     -
     -
   * - 240 to 250
     -
     - 653
     -
     -
   * - 250 to 260
     -
     - 232
     -
     -
   * - 260 to 270
     -
     - 159
     -
     -
   * - 270 to 280
     -
     - 63
     -
     -
   * - 280 to 290
     -
     - 32
     -
     -
   * - 290 to 300
     -
     -
     -
     -
   * - 300 to 310
     - 17
     -
     - 67
     -
   * - 310 to 320
     - 688
     -
     - 246
     -
   * - 320 to 330
     - 779
     -
     - 382
     -
   * - 330 to 340
     - 1,419
     -
     - 137
     -
   * - 340 to 350
     - 2,711
     -
     - 372
     -
   * - 350 to 360
     - 3,800
     -
     - 335
     - 146
   * - 360 to 370
     - 1,787
     -
     - 131
     - 1,081
   * - 370 to 380
     - 256
     -
     - 53
     - 921
   * - 380 to 390
     - 105
     -
     -
     - 2,675
   * - 390 to 400
     - 34
     -
     -
     - 3,983
   * - 400 to 410
     -
     -
     -
     - 3,802
   * - 410 to 420
     -
     -
     -
     - 1,880
   * - 420 to 430
     -
     -
     -
     - 356
   * - 430 to 440
     -
     -
     -
     - 263

The latest register of core_clk (and of scan_clk), stage by stage at the
tree stage (arrival at each cell's output, slew, fanout)::

                             port core_clk
        37.5 ps  slew  16.0  fanout   1  core_clock_run_0/Y (BUFx24_ASAP7_75t_SL)
        81.1 ps  slew  39.9  fanout   2  u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       111.9 ps  slew  19.8  fanout   2  clkbuf_0_core_clock/Y (BUFx24_ASAP7_75t_SL)
       140.2 ps  slew  13.6  fanout   1  clkbuf_1_1_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       168.7 ps  slew  15.5  fanout   2  clkbuf_1_1_1_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       196.8 ps  slew  14.1  fanout   2  clkbuf_2_3_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       226.4 ps  slew  15.3  fanout   2  clkbuf_3_6_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       257.9 ps  slew  17.9  fanout   6  clkbuf_4_13_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       295.0 ps  slew  29.8  fanout   9  clkbuf_5_26__f_core_clock/Y (BUFx24_ASAP7_75t_SL)
       334.1 ps  slew  28.9  fanout  10  clock_slew15424/Y (BUFx24_ASAP7_75t_SL)
       361.7 ps  slew  14.4  fanout   4  clkbuf_leaf_182_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       391.3 ps  slew  29.2  fanout   7  u_core.u_chien.g_bank[9].g_row[2].u_place_gate.u_gate/GCLK (ICGx5_ASAP7_75t_SL)
       392.5 ps  slew  29.4  u_core.u_chien.g_bank[9].g_row[2].place_item[13]$_DFF_P_/CLK

The latest register of lane1_clk::

                             port lane1_clk
        37.0 ps  slew  15.8  fanout   1  lane1_clock_run_0/Y (BUFx24_ASAP7_75t_SL)
        74.1 ps  slew  15.8  fanout   1  lane1_clock_run_1/Y (BUFx24_ASAP7_75t_SL)
       107.7 ps  slew  31.1  fanout   1  u_lane1_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       137.4 ps  slew  21.1  fanout   2  lane1_htree/Y (BUFx24_ASAP7_75t_SL)
       171.4 ps  slew  15.6  fanout   1  lane1_htree_1_run_1/Y (BUFx24_ASAP7_75t_SL)
       206.5 ps  slew  20.4  fanout   2  lane1_htree_1/Y (BUFx24_ASAP7_75t_SL)
       241.3 ps  slew  17.7  fanout   2  lane1_htree_1_1/Y (BUFx24_ASAP7_75t_SL)
       285.9 ps  slew  34.6  fanout  12  lane1_htree_1_1_0/Y (BUFx24_ASAP7_75t_SL)
       335.6 ps  slew  32.7  fanout  21  lane1_htree_1_1_0_net_leaf7/Y (BUFx24_ASAP7_75t_SL)
       374.6 ps  slew  21.3  fanout  11  u_lane1.u_chase.u_gate3.u_gate_clone19/GCLK (ICGx5_ASAP7_75t_SL)
       374.9 ps  slew  21.3  u_lane1.u_chase.g_round[1].g_match.best_pattern[1]$_DFF_P_/CLK

Routing
-------

Global route: no overflow; setup -34.38 ps and hold -13.16 ps on its
estimates (r17: -34.36 and -13.16). The global route's via count differs
from r17's by 220 of 1.28 million, so the routing is not r17's bit for
bit. Detailed route ended with 0 violations.

ECO
---

Worst slack in ps before and after each round, in the round's own view on
the extraction of the routing before it (``build/cfec/logs/6_*.log``):

.. list-table::
   :header-rows: 1

   * - round
     - setup before
     - hold before
     - edits
     - setup after
     - hold after
   * - functional
     - -48.68
     - -17.73
     - 517 data-slew buffers (91 nets over 280 ps), 49 rules buffers,
       hold repair
     - +20.21
     - +10.00
   * - shift
     - (shift mode)
     - -3.77
     - hold repair
     -
     - +10.00
   * - rules
     - -11.36
     - +3.59
     - 70 data-slew buffers (15 nets over 280 ps), hold repair
     - +16.30
     - +10.01
   * - last stage
     - +10.96
     - +3.14
     - no net over 300 ps, so no split; 1 threshold swap
     - +17.47
     - +3.14

No round inserted a clock buffer or moved a clock pin. Each detailed
route ended with 0 violations.

Hold buffers by the stage that inserted them, counted as instances in
each stage's database (``make hold-trace``; the RSZ-0032 messages of the
ECO rounds count fewer, 250, 79 and 56, since they count repairs rather
than buffers):

.. list-table::
   :header-rows: 1

   * - stage
     - r16
     - r17
     - r18
   * - tree stage, functional
     - 3,865
     - 4,328
     - 4,328
   * - tree stage, shift
     - 3,171
     - 3,328
     - 3,328
   * - ECO functional round
     - 3,089
     - 1,944
     - 1,983
   * - ECO shift round
     - 1,007
     - 229
     - 215
   * - ECO rules round
     - 109
     - 78
     - 61
   * - total
     - 11,241
     - 9,907
     - 9,915

The tree stage repairs more than r16's did, because it repairs on the
calibrated, wider spread; the ECO rounds need 1,946 fewer than r16's,
since no clock edit moves arrivals after the tree stage. Where the chains
end in r18's ``final.odb`` (6,743 chains):

.. list-table::
   :header-rows: 1

   * - chain ends on
     - tree stage, functional
     - tree stage, shift
     - ECO rounds
   * - logic gates only
     - 1,747
     - 2,314
     - 876
   * - flop scan inputs (``SI``) only
     - 1,508
     - 6
     - 1,178
   * - ``SI`` and logic
     - 478
     - 0
     - 176
   * - flop ``D`` only
     - 160
     - 1,008
     - 17
   * - ``D`` and logic
     - 37
     - 0
     - 0
   * - macro inputs
     - 398
     - 0
     - 12

Why they remain:

- Scan inputs (3,346 buffers): the flow times ``SI`` with ``scan_en``
  free, so each chain hop (a flop's output to its neighbour's ``SI``, with
  no logic between) is checked for hold against the clock skew between
  the two flops; with 70 to 90 ps of skew inside a domain, a hop from a
  late flop to an early one needs delay. Sign-off holds ``scan_en`` by
  case analysis in each mode, and shift mode uses these paths.
- Shift mode's ``D`` and logic paths (3,322 buffers at the tree stage's
  shift repair): in shift mode every domain runs on scan_clk, so the
  timer checks the functional paths between domains against scan_clk's
  spread; a capture cycle in test mode uses exactly those paths.
- Macro inputs (410): the SRAM and register-file models need 50 ps of hold
  at every corner on their inputs.
- Functional logic and ``D`` paths (the rest, 2,837): short paths
  across a domain's skew, at the fast corner.

The split into these reasons is by the pins that each chain ends on;
no path was traced to its launching flop.


Sign-off
--------

With ``--release`` (4,584 s)::

   PASS  clocks       19 of 19 items passed, 4133 s
   PASS  ir           2 of 2 items passed, 4272 s
   PASS  routing      6 of 6 items passed, 4584 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed as well (size, structure, bench, design, equiv,
coverage, grid, gatesim, placement, rtl, mutants, lvs, power, crossings,
macros, drc, parasitics, electrical, slack, corners, constrained,
exceptions, sdc). ``report.json`` gives ``verdict`` PASS and ``release``
true. ``lock`` did not apply in the clone, which lies outside the
project's working tree. ``record`` compared the run with
``runs/signoff.csv`` as r16 wrote it, and passed: setup 0.017472 ns,
hold 0.002011 ns, cell area 20,672 um2 (r16 20,777), wire length
1,092,670 um, power 127.92 mW (r16 128.18).

The record run (command 3, 86 minutes at 3 threads beside this one) gave
``SIGNOFF PASS cfec: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` with the same figures, and wrote them to
``runs/signoff.csv``: against r16's file, cell area, hold and setup slack,
power and wire length changed, the other figures are equal.

Worst slack per mode and corner (ps), the lowest of each report's paths:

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
     - +17.5
     - +177.9
     - +235.6
     - +25.0
     - +16.8
     - +3.1
   * - shift
     - +7012.4
     - +7242.3
     - +7370.5
     - +20.4
     - +12.0
     - +2.0

IR drop 2.42%; power 127.9 mW at TT on the bench workload, 14.1 mW of it
in the clock network; 147,199 placed instances.

Own scripts
-----------

On the same database, with sign-off's parasitics (``make signoff`` runs
them after the sign-off): PASS gray_bus at SS and FF (the four Gray
pointer buses within 162.9 ps of spread at SS and 89.9 at FF, longest bit
path 523.4 ps at SS and 324.3 at FF, against 250 and 800), cell_mix (SLVT
1.5% of 147,199 instances), check_floorplan, four_state and scan_shift.
FAIL clock_tree in all six modes and corners, on the pending list, so
``make signoff`` ended with an error (its own scripts' result; the tool's
verdict above is a pass). The same figures came from running the script
by hand on the same inputs before make reached it:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - skew at SS
     - insertion at FF (ps)
     - skew at FF
     - worst tree-pin slew, SS (ps)
     - worst tree-pin slew, TT (ps)
   * - ``core_clk``
     - 293.5 to 385.9
     - 92.4
     - 196.7 to 266.2
     - 69.5
     - 75.3
     - 72.1
   * - ``lane0_clk``
     - 200.9 to 276.3
     - 75.4
     - 136.8 to 187.7
     - 50.9
     - 85.7
     - 80.5
   * - ``lane1_clk``
     - 278.2 to 350.8
     - 72.7
     - 191.7 to 246.9
     - 55.2
     - 67.7
     - 64.6
   * - ``ring_clk``
     - 148.5 to 152.4
     - 3.9
     - 98.6 to 102.7
     - 4.1
     - 24.4
     - 17.6
   * - ``scan_clk`` (shift)
     - 336.4 to 428.7
     - 92.4
     - 230.5 to 300.0
     - 69.5
     - 85.7
     - 81.1

The worst tree-pin slew, in both modes, is at
``u_lane0.u_chase.u_gate4.u_gate_clone6/CLK``, a clock gate on a lane 0
leaf net; core_clk's at ``u_core.u_syndrome.g_group[3].u_slice_gate.u_gate_clone2/CLK``
and lane1_clk's at ``u_lane1.u_chase.u_gate1.u_gate_clone33/CLK``.

After extraction
----------------

``make clock-compare`` on ``final.odb`` with sign-off's SS extraction
(``parasitics/SS.spef``), SS::

   core_clk    11596 registers   293.5 to  385.9 ps  skew  92.4
   lane0_clk    1723 registers   200.9 to  276.3 ps  skew  75.4
   lane1_clk    1723 registers   278.2 to  350.8 ps  skew  72.7
   ring_clk       65 registers   148.5 to  152.4 ps  skew   3.9
   scan_clk    15107 registers   336.4 to  428.7 ps  skew  92.4   (shift SDC)

Against the tree stage, skew agrees within 10 ps for every clock (core_clk
8.2, lane0_clk 3.3, lane1_clk 1.2, scan_clk 8.2), and the earliest and
latest flops read 6.6 to 25.2 ps late at the tree stage, as in r17: the
model does not yet take in the spacing rule's lower capacitance.

Registers per 10 ps of arrival, after extraction:

.. list-table::
   :header-rows: 1

   * - ps
     - core_clk
     - lane0_clk
     - lane1_clk
     - scan_clk (shift)
   * - 200 to 210
     -
     - 137
     -
     -
   * - 210 to 220
     -
     - 165
     -
     -
   * - 220 to 230
     -
     - 238
     -
     -
   * - 230 to 240
     -
     - 519
     -
     -
   * - 240 to 250
     -
     - 372
     -
     -
   * - 250 to 260
     -
     - 140
     -
     -
   * - 260 to 270
     -
     - 120
     -
     -
   * - 270 to 280
     -
     - 32
     - 16
     -
   * - 280 to 290
     -
     -
     - 95
     -
   * - 290 to 300
     - 97
     -
     - 328
     -
   * - 300 to 310
     - 1,039
     -
     - 304
     -
   * - 310 to 320
     - 925
     -
     - 167
     -
   * - 320 to 330
     - 1,789
     -
     - 343
     -
   * - 330 to 340
     - 4,016
     -
     - 319
     - 20
   * - 340 to 350
     - 2,545
     -
     - 138
     - 995
   * - 350 to 360
     - 914
     -
     - 13
     - 1,387
   * - 360 to 370
     - 193
     -
     -
     - 2,068
   * - 370 to 380
     - 43
     -
     -
     - 3,979
   * - 380 to 390
     - 35
     -
     -
     - 4,167
   * - 390 to 400
     -
     -
     -
     - 1,799
   * - 400 to 410
     -
     -
     -
     - 437
   * - 410 to 420
     -
     -
     -
     - 196
   * - 420 to 430
     -
     -
     -
     - 59

The latest register of core_clk (and of scan_clk) is the tree stage's,
stage by stage on the extraction::

                             port core_clk
        36.0 ps  slew  14.9  fanout   1  core_clock_run_0/Y (BUFx24_ASAP7_75t_SL)
        77.9 ps  slew  34.0  fanout   2  u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       106.9 ps  slew  18.1  fanout   2  clkbuf_0_core_clock/Y (BUFx24_ASAP7_75t_SL)
       132.9 ps  slew  12.5  fanout   1  clkbuf_1_1_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       159.3 ps  slew  14.1  fanout   2  clkbuf_1_1_1_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       184.6 ps  slew  13.7  fanout   2  clkbuf_2_3_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       211.7 ps  slew  15.3  fanout   2  clkbuf_3_6_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       240.2 ps  slew  17.3  fanout   6  clkbuf_4_13_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       278.6 ps  slew  33.0  fanout   9  clkbuf_5_26__f_core_clock/Y (BUFx24_ASAP7_75t_SL)
       319.9 ps  slew  30.6  fanout  10  clock_slew15424/Y (BUFx24_ASAP7_75t_SL)
       351.5 ps  slew  15.1  fanout   4  clkbuf_leaf_182_core_clock/Y (BUFx16f_ASAP7_75t_SL)
       383.4 ps  slew  33.9  fanout   7  u_core.u_chien.g_bank[9].g_row[2].u_place_gate.u_gate/GCLK (ICGx5_ASAP7_75t_SL)
       385.9 ps  slew  34.4  u_core.u_chien.g_bank[9].g_row[2].place_item[13]$_DFF_P_/CLK

The latest register of lane1_clk::

                             port lane1_clk
        36.1 ps  slew  14.8  fanout   1  lane1_clock_run_0/Y (BUFx24_ASAP7_75t_SL)
        69.8 ps  slew  14.3  fanout   1  lane1_clock_run_1/Y (BUFx24_ASAP7_75t_SL)
       100.1 ps  slew  22.8  fanout   1  u_lane1_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       127.4 ps  slew  18.9  fanout   2  lane1_htree/Y (BUFx24_ASAP7_75t_SL)
       158.3 ps  slew  14.3  fanout   1  lane1_htree_0_run_1/Y (BUFx24_ASAP7_75t_SL)
       186.7 ps  slew  18.7  fanout   2  lane1_htree_0/Y (BUFx24_ASAP7_75t_SL)
       218.2 ps  slew  14.3  fanout   1  lane1_htree_0_1/Y (BUFx24_ASAP7_75t_SL)
       251.1 ps  slew  23.7  fanout   8  lane1_htree_0_1_1/Y (BUFx24_ASAP7_75t_SL)
       298.3 ps  slew  44.4  fanout  21  lane1_htree_0_1_1_net_leaf4/Y (BUFx24_ASAP7_75t_SL)
       348.7 ps  slew  32.0  fanout  16  u_lane1.u_chase.u_gate4.u_gate_clone7/GCLK (ICGx5_ASAP7_75t_SL)
       350.8 ps  slew  32.5  u_lane1.u_chase.out_info[22]$_DFF_P_/CLK
