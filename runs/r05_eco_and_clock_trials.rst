r05: ECO attempt, own scripts and clock-tree trials on the r04 database
=========================================================================

Three pieces of work on the databases of run r04 (flow of commit f7d36fc,
RTL before the ``out_ready`` skid register), which decided the clock-tree
and ECO changes of the next full pass.

ECO on the routed database
--------------------------

``flow/extract.tcl`` extracted the routed database (156,966 nets), and
``flow/eco.tcl`` read that SPEF at both corners. Its log
(``build/cfec/logs/6_eco.log``)::

   worst slack max -387.98
   tns max -4092.24
   worst slack min -16.13
   tns min -110.98
   [INFO RSZ-0042] Inserted 119 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 256 tie TIEHIx1_ASAP7_75t_L instances.
        0* |  ... | -394.520 | ... | u_lane1.u_chase.g_round\[1\].best\[5\]$_DFF_P_/SI
     final |  ... | -323.213 | ... | u_lane1.u_chase.g_round\[1\].best\[5\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2990 hold buffers.
   [ERROR DRT-1231] Pin u_core.u_chien.g_bank\[5\].g_row\[4\].place_item\[26\]$_DFF_P_/SE does not have access point

Diagnosis. With extracted parasitics the worst setup endpoints are scan
``SI`` pins: in functional mode the timer still checks ``SI`` against the
clock (the ``SDFH`` Liberty has an unconditional setup arc there), and the
stitched hops cross between core_clk's gated branches, whose arrivals differ
by up to 250 ps (below). The same skew made hold repair insert 2990 buffers.
The detailed route then stopped 20% in on a pin without an access point,
although every signal wire had been destroyed, so the cause lies in the
access points of the legalized cells, not in old wires.

Fix for the next pass: ``pin_access`` again after legalization, cells with
a signal pin that still has no access point moved a site at a time, only
the changed nets rerouted; and the skew itself (below).

Own scripts on the routed database
----------------------------------

With the SPEF of this database, before any ECO:

- ``clock_tree`` at SS, functional mode: core_clk 365.6 to 613.0 ps
  (skew 247.4 ps, insertion 613.0 ps), slew 414.3 ps at
  ``clkbuf_leaf_21_core_clock_regs/A`` against the Liberty's 320 ps;
  lane0_clk skew 58.4 ps, lane1_clk insertion 413.4 ps, ring_clk skew
  4.8 ps. Shift mode: scan_clk insertion 719.9 ps, skew 247.4 ps. FF:
  core_clk 240.5 to 444.0 ps.
- ``gray_bus``: FF passes; SS misses three limits: the lane 0 read pointer's
  spread is 257.8 ps (limit 250), the lane 0 write pointer's longest path
  802.0 ps and lane 1's 1004.1 ps (limit 800; the script counts from the
  launching clock edge, its latency included).
- ``cell_mix``: SLVT 1.2% of 155,249 instances (limit 32%), passes.
- ``check_floorplan``, ``four_state`` and ``scan_shift`` (16 chains, 14,959
  flops) pass.

Clock-tree trials
-----------------

The tree stage alone (tree, long-wire repair, macro clock pins), on the r04
``3_scan.odb``, with placement parasitics at SS, through ``make tcl``. Arrival
at the flops' clock pins in ps, with the 1st and 99th percentiles:

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk min / 1% / 99% / max
     - core skew
     - lane0 skew
     - lane1 skew
     - worst slew
   * - as built in r04 (clusters of 20 within 30 um)
     - 401.6 / 409.9 / 600.8 / 606.4
     - 204.8
     - 89.0
     - 152.8
     - 119.7
   * - ``-balance_levels``
     - the same
     - 204.8
     - 89.0
     - 152.8
     - 119.7
   * - macro clustering 20 within 60 um
     - 373.4 / 381.5 / 508.1 / 561.6
     - 188.2
     - 89.0
     - 152.8
     - 227.3
   * - ``BUFx16f`` and ``BUFx24`` only
     - 429.0 / 438.7 / 662.7 / 668.4
     - 239.5
     - 112.9
     - 154.3
     - 111.9
   * - clusters of 10 within 20 um
     - 385.6 / 424.8 / 545.2 / 567.2
     - 181.6
     - 112.2
     - 125.4
     - 66.7
   * - clusters of 10 within 20 um, then ``clock_balance.tcl`` on all three
     - 385.6 / 432.2 / 493.3 / 538.2
     - 152.6
     - 102.3
     - 169.6
     - 66.7

Diagnosis. Grouping core_clk's flops by the clock gate or leaf buffer that
drives them showed each group within a few ps, and the groups' means spread
from 418 to 602 ps: the builder puts the 136 clock gates on a tree of its
own, pads the free tree with seven ``BUFx24`` delay buffers (160 ps) to
match, and balances the gated branches only coarsely. The latest groups were
the key equation's group 6 and 5 gates, a deinterleaver branch gate and the
codeword buffer's front and back gates.

Decision: clusters of 10 within 20 um, clock wires over 60 um buffered, and
the balancing pass on core_clk only, since on the lanes its moves loaded
the nets they joined and made other groups late. The insertion limit of
350 ps is out of reach of these settings (core_clk's median arrival is
about 455 ps).

Trials on the placement of the current netlist
----------------------------------------------

The same tree stage on ``3_scan.odb`` of commit 8de563e (the netlist with
the ``out_ready`` skid register), clusters of 10 within 20 um, placement
parasitics at SS. Flop clock arrivals in ps:

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk min / max (skew)
     - lane0 skew
     - lane1 skew
   * - tree as built
     - 368.3 / 530.4 (162.0)
     - 96.5
     - 128.3
   * - ``clock_balance.tcl`` with the undo step, core_clk (the clock-tree
       stage of the next run, from its log)
     - 440.1 / 495.4 (55.3)
     - 96.5
     - 128.3
   * - the same on lane0 and lane1
     - 368.3 / 530.4 (162.0)
     - 71.4
     - 49.1
   * - the builder's 70 delay buffers removed, then the pass on core_clk to
       its 95th percentile
     - 438.3 / 771.5 (333.1)
     - 118.2
     - 128.3

The last trial padded 846 delay cells: a group padded at the input of a
buffer that also drives other groups delays them too, and the pass then
pads those. The builder's delay buffers stay.
