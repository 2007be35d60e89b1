r22: r21's databases continued from the ECO's shift round
=========================================================

Run r21 (``r21_clean_run.rst``) was stopped in the ECO's shift round, and
its databases stayed in its build folder: every stage to the functional
round's ``6_1_eco.odb`` and its extraction ``6_1_eco.spef``. Run r22 goes on
from there in the same clone, at 12 threads, with the flow of main.

The clone was brought from commit e8fd2bc to 8ed464d, and at 09:00 to
ed01fb2. Between e8fd2bc and ed01fb2 the stages up to the ECO read the same
content (the Makefile's checksums of synthesis, floorplan, placement, scan,
tree stage and routing are unchanged). ``eco.sum`` changes, since
``flow/eco.tcl`` no longer has the shift round's 25 ps margin
(``ECO_SHIFT_HOLD_MARGIN``, commit 43f2d58). The ECO target's recipe runs
all three rounds, and its functional round would run again; that round runs
the same commands at e8fd2bc and at ed01fb2 (the only change in
``flow/eco.tcl`` is inside the shift branch, and the functional round does
not read ``ECO_SHIFT_HOLD_MARGIN``), so its database was kept. The shift and
rules rounds were run by hand with the recipe's own commands and
variables, through ``make tcl SCRIPT=...`` (as r20's rules round was run
again), after ``make build/cfec/eco.sum`` had written the new checksum; then
``make final`` went on from the last stage, and commit ed01fb2 added the
stage ``flow/eco_hold.tcl`` before it. A clean run of ed01fb2 would run the
same commands on the same inputs. The script that did this is not in the
tree; its steps are these.

Stage times
-----------

From the logs' and databases' dates, at 12 threads, with the machine to
itself but for a 3-thread trial of ``flow/eco_hold.tcl`` until 09:08 and a
2-thread ``make clock-compare`` at 10:10.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - r20
   * - ECO shift round (its detailed route 68.8), with its extraction
     - 99.3
     - 29.3
   * - ECO rules round (its detailed route 64.1), with its extraction
     - 94.7
     - 29.0
   * - last stage (its detailed route 64.4)
     - 90.9
     - 27.2
   * - hold at FF: extraction, shift round (its detailed route about 75),
       extraction, functional round
     - 92.4
     -
   * - finishing (database, netlist, GDS) and picture
     - 1.7
     - 0.5

Every detailed route of a round goes through the whole design: after its
first pass the shift round's route had 33,716 violations on 550 rerouted
nets, the rules round's 34,018 on 452, and the hold stage's shift round
33,614 on 2 nets; each ended with 0. What makes the first pass touch that
much was not traced.

ECO
---

Worst slack in ps, in each round's own view on the extraction of the
routing before it (``build/cfec/logs/6_*.log``); the functional round is
r21's.

.. list-table::
   :header-rows: 1

   * - round
     - before
     - edits
     - after
   * - shift (shift mode, both corners)
     - hold -7.85 (TNS -28.2), on first stages of crossing synchronizers
     - 71 hold buffers for 266 endpoints under 10 ps; 550 nets rerouted
     - hold +10.00
   * - rules (functional, both corners)
     - setup -8.03 (TNS -19.34), hold +5.61
     - data-slew split, 4 setup buffers and 74 resized (71 threshold
       swaps), 27 hold buffers; 452 nets rerouted
     - setup +20.72, hold +10.00
   * - last stage (functional, both corners)
     - setup -16.98 (TNS -71.83), hold +1.21
     - 8 data-slew buffers, no threshold swap; 12 nets rerouted
     - setup +16.96, hold +1.21 (before its routing)
   * - hold at FF, shift mode (fast corner alone)
     - hold +4.90, on ``u_core.u_chien.g_bank[0].g_row[2].place_item[15]``
       (scan input)
     - 1 hold buffer; 2 nets rerouted
     - hold +5.59 (before its routing)
   * - hold at FF, functional mode (fast corner alone)
     - hold +6.90
     - none; database copied
     - 

The new stage's functional round read +6.90 ps at FF alone where the last
stage, with both corners loaded, read +1.21 ps: the one-corner view that
sign-off takes is the more lenient here. In shift mode no lane input path
was among the five worst endpoints at FF; r20's miss (``lane0_rel[373]``)
did not recur in this view.

Wire length after the hold stage's routing: 1,061,044 um (r20 at
sign-off: 1,049,258). ``final.odb`` holds 873,405 fill cells.

Clock trees
-----------

``make clock-compare`` on the shift round's database with its extraction
(``6_2_eco.spef``), SS::

   core_clk    11596 registers   247.6 to  326.0 ps  skew  78.4
   lane0_clk    1723 registers   182.4 to  229.6 ps  skew  47.3
   lane1_clk    1723 registers   185.9 to  231.1 ps  skew  45.1
   ring_clk       65 registers   174.0 to  182.1 ps  skew   8.1

16 clock nets with a load over 55 ps and 4 over 65, the worst 85.1 ps on
``core_trunk_segment1_net`` (r20 on its routing before the ECO: 14 and 1,
70.9 ps on ``core_trunk_root_net``). The own ``clock_tree`` script, which
holds tree pins to the SDCs' 65 ps, would fail on these; it was not run on
this layout. Why that segment's net is slower than in r20 was not traced.

Sign-off
--------

In the clone, at 12 threads, after r22's finishing: a ``--record``
run of the checks whose figures move (bench, size, placement, routing,
power) from 16:41, then ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``
from 17:18 to 20:50; from 17:52 a second flow run (r23) shared the machine.
The record run wrote ``runs/signoff.csv`` with r22's area, wire length,
power and cell count; its slack figures stay those of r18, since ``slack``
was not in that run. Sign-off's verdict, as the tool printed it::

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 61086 (at most 61050)
   SIGNOFF FAIL cfec (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, ``slack`` (36 items) and ``record`` (16) among
them: setup +13.5 ps, hold +5.6 ps, 66,062 timed endpoints, 125.09 mW,
1.061e6 um of wire. The shift-mode hold miss of r20 did not recur.

``goals`` fails on the die. The floorplan sizes the core from the
synthesized area, and the mended RTL's 18,048 um2 (against 18,029) gave a
core of 484.326 x 120.690 um and a die of 61,085.6 um2, over the
specification's 61,050. Commit c1dd860 caps the die at ``DIE_AREA_MAX``,
which for this RTL gives back the outline of r16 to r20 (484.002 x
120.690 um, 61,045.1 um2); run r23 builds it.

The own scripts on r22's database, with sign-off's parasitics
(``build/cfec/logs/9_*.log``)::

   core_clk  SS 246.8 to 325.4 ps, skew 78.6, slew 87.5 at core_trunk_rib14/A
             TT 194.5 to 261.2, skew 66.7, slew 86.2; FF 167.5 to 228.4, skew 60.8, slew 89.4
   lane0_clk SS 182.5 to 229.9, skew 47.4, slew 49.4
   lane1_clk SS 186.2 to 231.3, skew 45.1, slew 56.3
   ring_clk  SS 174.2 to 182.7, skew 8.6, slew 38.2
   scan_clk  SS 259.0 to 337.6, skew 78.6; TT 205.1 to 272.9, 67.8; FF 173.7 to 239.6, 65.8
   FAIL clock_tree at SS, TT and FF in both modes: core_trunk_rib14/A, 86.2 to 89.4 ps against 65
   PASS gray_bus at SS (spread at most 143.6 ps, longest path 455.8) and FF (79.1, 283.3)
   PASS cell_mix: SLVT 1.4% of 145,597 instances
   PASS check_floorplan (before its die rule, commit a2897d6), four_state, scan_shift

Every insertion is within 350 ps and every skew within 80 ps at every
corner; the one miss is the slew into one rib buffer of core_clk's trunk,
which scan_clk shares.

Views
-----

``make views THREADS=12`` in the clone after the sign-off run wrote the
views of r22 (integration notes, section Release).

Open
----

- The die area, which the flow now caps (commit c1dd860); run r23 builds
  the mended RTL on the capped outline.
- The tree-pin slew at ``core_trunk_rib14/A`` (87.5 ps at SS against 65).
  The tree stage's estimate put the trunk segment that drives it under its
  55 ps target (it is not among the nets that ``repair_clock_slew`` listed),
  so the repair left it; why the estimate is short there was not traced.
