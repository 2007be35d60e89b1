r18 trials: clock slew that holds through the balance
=====================================================

Run r17's trees left 23 tree pins on 8 leaf nets over the SDCs' 65 ps on
sign-off's extraction (worst 78.9 ps), and scan_clk's first run buffer at
82.7 ps, although the tree stage repairs every clock load to 55 ps before
its balance. These trials look for the cause at the tree stage and judge
fixes there and on a global route, as run r17's trials did. None of them
is in the flow: the release-check run r18 (``runs/r18_clean_run.rst``)
builds the trees of commit 60d154f, which are r17's.

Each trial is the tree stage (``make cts THREADS=3``) on run r17's scan
database, in a working tree with the trial's edits to ``flow/cts.tcl``,
``flow/clock_balance.tcl`` and ``flow/cts_shift.tcl``; the edits are
described below and were not committed. Figures are SS. "Leaf model" is
the tree stage's 56.3 ohm/um for leaf and gate nets, "wire model" its
26.1 ohm/um. The global-route reading routes ``4_cts.odb`` with the
distribution's spacing rule and estimates every net from the route
(``estimate_parasitics -global_routing``), as ``make clock-compare
COMPARE_PARASITICS=global_route`` does.

Cause
-----

The tree stage repairs clock slew and then balances. The balance moves
groups of flops (behind a clock gate or a leaf buffer) onto other nets of
the free tree: 750 moves on core_clk in r17, up to four new groups a net,
with no reading of slew. In trial v5 below, the same repair run again right
after r17's balance found loads up to 141.1 ps at the leaf model and
inserted 76 buffers. A global route of r17's ``4_cts.odb`` reads 28 clock
nets with a load over 55 ps and 11 over 65 ps (37 pins, worst 89.7 ps);
the 8 nets that sign-off's extraction of r17 reads over 65 ps are all over
65 ps there except one (65.4 ps routed), so the global route is a fair
judge of this miss.

Two of the nets that remain after the first fix below carry a register
file's clock pin:
the ``fakeregfile_64x64`` clock pins load 25 fF each (a flop's clock pin
under 1 fF), at the macro's edge, on the same leaf net as up to 19 flops
and gates. ``lane0_htree_1_1_net_leaf3_net`` reads 44.4 ps at the leaf
model on placement, 89.7 ps on a global route and 78.7 ps on r17's
extraction.

Trials
------

.. list-table:: Tree stage, flop arrivals after the balance (ps) and the worst clock load slew after it
   :header-rows: 1

   * - trial
     - core_clk
     - lane0_clk
     - lane1_clk
     - worst load, leaf model
   * - r17 (the flow)
     - 310.9 to 394.9 (84.0)
     - 214.0 to 286.0 (72.0)
     - 306.7 to 375.4 (68.7)
     - 141.1
   * - v5: repair again, balance again
     - 325.3 to 418.8 (93.5)
     - 232.0 to 306.8 (74.8)
     - 316.3 to 369.7 (53.4)
     - 139.1
   * - v6: undo a move that breaks slew
     - 311.6 to 394.1 (82.5)
     - 213.5 to 304.7 (91.2)
     - 310.8 to 375.9 (65.1)
     - 62.3
   * - v7: clone the driver for the moved groups
     - 310.8 to 390.5 (79.7)
     - 216.9 to 285.1 (68.2)
     - 308.2 to 368.0 (59.8)
     - 123.0
   * - v8: v7, and a buffer for each macro clock pin
     - 310.9 to 390.3 (79.4)
     - 216.8 to 285.1 (68.3)
     - 308.2 to 367.7 (59.5)
     - 140.2
   * - v9: v8, the clone halfway to its groups
     - 309.2 to 393.0 (83.8)
     - 216.1 to 284.2 (68.1)
     - 309.3 to 366.2 (56.9)
     - 112.2

- v5 runs the two slew passes again after the balance (76 buffers at the
  leaf model, none at the wire model) and balances once more. The second
  balance moves groups again (762 on core_clk) and puts the slew back to
  139.1 ps, and core_clk's spread grows. Rejected.
- v6 reads, after each domain's moves, the worst load of every net that
  gained a group (leaf nets at the leaf model, trunk nets at the wire
  model) and undoes every move onto a net over 55 ps: 10, 18 and 150 moves
  on lane0_clk, lane1_clk and core_clk. Slew holds (62.3 ps at the leaf
  model, 61.2 ps at the wire model on every net), but lane0_clk's late
  groups stay late, 91.2 ps of skew.
- v7 keeps the moves, and for each net that the moves put over 55 ps
  places a clone of its driver (same cell, same input net) beside it and
  moves the new groups to the clone: 2, 6 and 39 clones. Every clock
  improves on r17. The clone nets can still be long, so the leaf model
  reads up to 123.0 ps on placement.

- v8 adds to v7 a ``BUFx24`` of its own for each macro clock pin, 3 um
  outside the macro's edge, on the net that the flow would have hung the
  pin on; the pin's target is 25 ps earlier to allow for the buffer. The
  tree stage then needs 42 slew buffers before the balance where r17
  needed 51, and the global route no longer reads any net with a macro pin
  over 65 ps. A clone net is now the worst load (``clock_tap_41_net``,
  73.5 ps on the global route).

- v9 places each clone halfway from its driver to the centroid of the
  moved groups' pins, so that the trunk net above, routed under the
  spacing rule on the upper layers, carries half of the new wire. The
  leaf model's worst load falls to 112.2 ps and the wire model's to
  59.6 ps; core_clk's spread grows by 4 ps against v8.

v7, v8 and v9 also give scan_clk's four runs a buffer each beside the port buffer,
which in r17 drove all four runs on one net (82.7 ps at the first run
buffer on r17's extraction).

.. list-table:: v7 to v9 against r17, tree stage (placement) and global route (ps)
   :header-rows: 1

   * - reading
     - core_clk
     - lane0_clk
     - lane1_clk
     - scan_clk (shift)
     - clock nets over 55 / 65 ps
   * - r17, placement
     - 308.3 to 392.5 (84.2)
     - 211.3 to 283.4 (72.1)
     - 303.4 to 374.9 (71.5)
     - 355.4 to 439.6 (84.2)
     -
   * - v7, placement
     - 308.3 to 389.7 (81.5)
     - 214.8 to 281.7 (66.9)
     - 305.0 to 367.4 (62.4)
     - 355.1 to 436.5 (81.5)
     -
   * - v8, placement
     - 308.8 to 387.5 (78.7)
     - 214.8 to 281.7 (66.9)
     - 305.0 to 367.4 (62.4)
     - 355.6 to 434.3 (78.7)
     -
   * - v9, placement
     - 308.2 to 389.9 (81.7)
     - 213.6 to 281.3 (67.7)
     - 305.9 to 365.6 (59.7)
     - 355.0 to 436.7 (81.7)
     -
   * - r17, global route
     - 315.7 to 402.6 (86.9)
     - 217.9 to 292.2 (74.3)
     - 300.3 to 383.4 (83.1)
     -
     - 28 / 11, worst 89.7
   * - v7, global route
     - 314.7 to 405.2 (90.4)
     - 221.3 to 291.1 (69.7)
     - 301.7 to 376.2 (74.4)
     -
     - 12 / 3, worst 89.9
   * - v8, global route
     - 314.5 to 404.0 (89.5)
     - 222.2 to 294.2 (72.1)
     - 302.1 to 376.2 (74.1)
     -
     - 9 / 3, worst 73.5
   * - v9, global route
     - 316.2 to 403.1 (86.9)
     - 220.5 to 292.4 (71.8)
     - 303.0 to 374.0 (71.0)
     -
     - 8 / 1, worst 68.7

On the global route v7 leaves 3 lane leaf nets over 65 ps, two of them
with a register file's clock pin (``lane0_htree_1_1_net_leaf3_net`` at
89.9 ps, ``lane1_htree_0_1_1_net_leaf3_net`` at 68.0). v8's macro buffers
clear those two; its worst is a clone net
(``clock_tap_41_net``, 73.5 ps). v9 leaves one net over 65 ps,
``lane0_htree_0_0_net_leaf5_net`` at 68.7 ps (2 pins), where r17 had 11
(37 pins). No net of scan_clk's runs reads over 65 ps in v7 to v9; r17's
runs were not read on a global route. On the global route v9's skew
equals r17's on core_clk (86.9 ps) and is narrower on lane0_clk (71.8
against 74.3) and lane1_clk (71.0 against 83.1); insertion does not move,
since none of these trials touches the levels of the tree.

Conclusion
----------

v9 is the candidate for the next routed run: it clears 10 of r17's 11 nets
over 65 ps on the global route without widening any skew there. It does
not address insertion (core_clk's latest flop still reads about 390 ps at
the tree stage) or core_clk's skew. The edits stand as trial code and are
not in the flow, so that the flow on main is the one that run r18 signed
off; the global route reads 14 to 33 ps late against the routed
extraction (``runs/r17_calibrated_trees.rst``), so the routed figures of
v9 are not known.
