r16: the run from a clean checkout, with the release bars
=========================================================

Commands, in a fresh clone of main with an empty build folder and an empty
``HOME``, at 12 threads:

1. ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at commit 847a3f4.
   Every stage ran in order from synthesis through the ECO's rules round;
   then the last ECO stage stopped two minutes in, before its first
   threshold swap::

      [INFO RSZ-0094] Found 10 endpoints with setup violations.
      [INFO RSZ-0099] Repairing 10 out of 10 (100.00%) violating endpoints...
      [ERROR EST-0104] inconsistent parasitics state
      Error: eco_timing.tcl, 94 EST-0104

   Cause: the stage's edits (the port-clock move, the locking of every
   cell around legalization) leave the parasitics estimator with nets
   marked invalid, and ``repair_timing`` refuses to start on that state.
   In run r15 one net was over the split's 300 ps, and the split's
   ``insert_buffer`` cleared that state before the swaps; here no net was
   over (worst 290.9 ps), so nothing did. Fix, commit 416ba79: the stage
   estimates the parasitics again and reads the extraction back just
   before ``repair_timing``, which is the state it has at its start.
2. ``git pull`` to 416ba79 and the same ``make signoff THREADS=12
   SIGNOFF_FLAGS=--release`` again in the same clone. The commit changes
   only ``flow/eco_timing.tcl``, so only ``eco_timing.sum`` changed: make
   ran the extraction of ``6_eco.odb``, the last stage, finishing and the
   whole sign-off with the release bars, then the project's own scripts.
   The stages through the rules round were not run again; their inputs at
   416ba79 equal those at 847a3f4.
3. ``make views THREADS=3`` and then ``make picture THREADS=2``, in the
   same clone, beside the sign-off.

``--release`` runs every check and the release bars in one run, and its
``record`` check compares the run's main figures with ``runs/signoff.csv``
as run r15 wrote it (within 2%, and 20 ps for a slack).

Stage times
-----------

From the databases' and logs' dates, at 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - notes
   * - synthesis
     - 3.9
     - 135,144 cells, as in r10
   * - floorplan
     - 0.1
     -
   * - placement
     - 6.4
     -
   * - scan
     - 0.6
     -
   * - clock trees
     - 10.6
     - functional trees 8.3, scan_clk and shift hold 2.3
   * - routing
     - 29.3
     - global route 6.5, detailed route 18:29, peak 25.7 GB
   * - ECO, functional round
     - 36.8
     - with extraction; detailed route 21:14, peak 28.0 GB
   * - ECO, shift round
     - 33.6
     - with extraction; detailed route 20:54, peak 27.9 GB
   * - ECO, rules round
     - 35.1
     - detailed route 23:03, peak 27.9 GB
   * - last stage, at 847a3f4
     - 4
     - extraction, then EST-0104 (above)
   * - last stage, at 416ba79
     - 38.5
     - with extraction; detailed route 23:30, peak 28.3 GB
   * - finishing and GDS
     - 0.9
     -

Flow figures
------------

Tree stage (``4_1_cts.log``, SS, placement parasitics), as in r10::

   clock_balance lane0_clock  balanced  156 groups, group means 211.6 to 268.2 ps, flops 211.5 to 268.9 ps
   clock_balance lane1_clock  balanced  166 groups, group means 271.4 to 330.5 ps, flops 271.3 to 330.8 ps
   clock_balance core_clock   balanced 1293 groups, group means 314.9 to 378.4 ps, flops 314.7 to 378.6 ps
   [INFO RSZ-0032] Inserted 3865 hold buffers.

Shift mode added 3,171 hold buffers. Global route: setup -42.11 ps and
hold -19.42 ps on its estimates, as in r10; detailed route 0 violations.

ECO rounds, on the extraction of each routing (worst slack in ps before
and after, in each round's own view):

.. list-table::
   :header-rows: 1

   * - round
     - setup before
     - hold before
     - edits
     - setup after
     - hold after
     - nets rerouted
   * - functional
     - -36.41
     - -20.58
     - 75 clock-slew buffers, 535 data-slew buffers (95 nets over 280 ps), 47 rules buffers, 27 threshold swaps, 521 hold buffers
     - +20.11
     - +10.00
     - 6,700
   * - shift
     - +6960.65
     - -12.30
     - 322 hold buffers
     - +6960.65
     - +10.01
     - 1,985
   * - rules
     - -18.75
     - +1.20
     - 65 data-slew buffers (17 nets over 280 ps), 41 resized (36 threshold swaps), 77 hold buffers
     - +18.83
     - +10.00
     - 413

The rounds' figures differ a little from those of r11, which r15 reused
(rules round entry -14.06 and +1.25 ps, 73 hold buffers there), since their
detailed routes at 12 threads came out differently.

Last stage (``6_4_eco_timing.log``, at 416ba79)::

   worst slack max -8.57
   worst slack min 3.40
   repair_data_slew: 314358 input pins, worst slew 290.9 ps before, 0 nets over 300.0 ps, 0 buffers
   port_clock: 1239 port registers, 2 more than 40.0 ps from their clock's mean, worst 61.1 ps
   port_clock: u_core.u_chien.g_bank\[9\].g_row\[0\].u_place_gate.u_gate_clone1/CLK from clknet_leaf_234_core_clock to net22571, ahead of clkbuf_leaf_234_core_clock
   port_clock: 1239 port registers, 1 more than 40.0 ps from their clock's mean, worst 46.5 ps
   eco_timing: 4 threshold swaps, 0 buffers
   worst slack max 15.33
   worst slack min 3.40
   eco_timing: 2 nets with changed pins, 18 nets without wires

The move is the one of r14 and r15. After the swaps and the move 18 nets
had no wires (in r14 and r15 the swapped cells' nets kept theirs); the
stage routed them again, and its detailed route ended with 0 violations.

Sign-off
--------

At 416ba79, with ``--release`` (4,523 s)::

   PASS  electrical   13 of 13 items passed, 1673 s
   PASS  slack        36 of 36 items passed, 1676 s
   PASS  clocks       19 of 19 items passed, 3586 s
   PASS  ir           2 of 2 items passed, 4371 s
   PASS  routing      6 of 6 items passed, 4523 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cfec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``verdict`` PASS and ``release`` true. ``lock`` did
not apply in the clone, which lies outside the project's working tree; the
same configuration and limits at 0e38895 (``signoff/`` unchanged since
416ba79) pass it in the working tree (``signoff run signoff/cfec.toml
--only lock``: 2 of 2 items). ``record`` compared the run with
``runs/signoff.csv`` as run r15 wrote it: setup 0.008039 ns against
0.012771, hold 0.002967 against 0.004949 (within 0.02 ns), cell area 20,777
against 20,786 um2, power 128.18 against 128.2 mW, the other figures equal.
The file stays r15's.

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
     - +8.0
     - +183.8
     - +253.2
     - +30.4
     - +16.9
     - +3.0
   * - shift
     - +6950.3
     - +7191.2
     - +7318.1
     - +26.2
     - +16.9
     - +3.0

Electrical: worst data slew 294.8 ps at SS, at
``u_core.u_forney.step_tag[1][10]$_DFFE_PP_/SE``, against 320; worst
capacitance 19.5 fF at FF against 23.0. Clocks: port registers of core_clk
within 43.2 ps of the mean at SS, 37.4 at TT and 35.1 at FF (all on the
early ``held[6]``) against 50; clock-pin slew at TT 46.6 ps against 60. IR
drop 2.42% (16.9 mV); power 128.2 mW at TT on the bench workload.

Hold buffers in this database: 3,865 at the tree stage and 3,171 in its
shift-mode repair, then 521, 322 and 77 in the ECO's functional, shift and
rules rounds (7,956 in all).

Own scripts
-----------

On the same database, with sign-off's parasitics: PASS gray_bus at SS and
FF (the four Gray pointer buses within 191.8 ps of spread at SS and 102.6
at FF, longest bit path 574.3 ps at SS and 352.9 at FF, against 250 and
800), cell_mix (SLVT 1.5% of 148,558 instances), check_floorplan,
four_state and scan_shift. FAIL clock_tree in all six modes and corners,
on the pending list, so ``make signoff`` ended with an error (its own
scripts' result; the tool's verdict above is a pass):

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
     - 306.5 to 421.6
     - 115.1
     - 199.4 to 291.1
     - 91.7
     - 66.7
     - 63.0
   * - ``lane0_clk``
     - 197.1 to 284.2
     - 87.1
     - 133.3 to 198.7
     - 65.4
     - 53.6
     - 51.8
   * - ``lane1_clk``
     - 299.5 to 380.2
     - 80.7
     - 207.4 to 264.0
     - 56.6
     - 57.1
     - 53.5
   * - ``ring_clk``
     - 132.4 to 136.4
     - 4.0
     - 89.0 to 93.2
     - 4.2
     - 49.1
     - 46.9
   * - ``scan_clk`` (shift)
     - 369.8 to 487.8
     - 118.0
     - 249.3 to 341.0
     - 91.7
     - 85.0
     - 83.4

The latest register of core_clk and of scan_clk is
``u_core.u_chien.g_bank[2].g_row[1].place_item[23]$_DFF_P_`` (421.6 ps at
SS), as in r15. The worst tree-pin slew in functional mode, 66.7 ps at SS,
is at ``clkbuf_leaf_234_core_clock/A``, a load of ``net22571``, to which the
last stage moves a clock gate (74.0 ps in r15 and 85.5 ps in r14 on other
detailed routes of that net); in shift mode it is 85.0 ps at
``clock_slew22665/A``, an ECO clock-slew buffer, as in r15. The SDCs hold
every tree pin to 65 ps; sign-off's own check holds register clock pins to
60 ps at TT and passes at 46.6 ps.

Views
-----

``make views THREADS=3`` built the GDS, the abstract (1,227 pins, the same
LEF as r15's), the SPEF, both hand-off SDCs and the
four timing models from this database, and compared each model with flat
timing (``reports/views_compare_*.txt``; the tables in the integration
notes). ``make picture`` drew the layout and clock-tree pictures in
``doc/images/``.

What the run stands for
-----------------------

Sign-off passes from a clean checkout, with the release bars, in both
modes. The block is still not released: the project's ``clock_tree``
script fails on the insertion, skew and tree-pin slew above, which three
tree structures have missed (``runs/r09_tree_trials.rst``).
