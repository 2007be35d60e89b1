r26 and t26: slew at the clock gates' clock pins
================================================

A clean-checkout run of commit 7648000 (``make signoff THREADS=12
SIGNOFF_FLAGS=--release``) was reported with these items, which the
sign-off command on this machine does not show:

.. list-table::
   :header-rows: 1

   * - item
     - pins over
     - worst pins (SDC limit 65 ps on clock paths)
   * - cfec:electrical:slew/func/SS
     - 10
     - u_core.u_chien.g_bank[2].g_row[0].u_place_gate.u_gate_clone2/CLK
       66.82 ps, u_core.u_chien.g_bank[6].g_row[2].u_place_gate.u_gate_clone2/CLK
       66.73 ps
   * - cfec:electrical:slew/func/TT
     - 3
     - the same two pins, 65.67 and 65.56 ps
   * - cfec:electrical:slew/func/FF
     - 14
     - the same two pins, 68.97 and 68.85 ps
   * - cfec:electrical:slew/shift/SS
     - 10
     - the same two pins, 66.82 and 66.73 ps

and two more electrical items that the report counted without naming.
That run's databases are not here; its figures are the report's.

Run r26 is a clean clone of 7648000 built to the routed database on this
machine, to read those pins where the flow places them. Trial t26 is
r26's scanned database with the tree stage of the commit that adds this
record (``CLOCK_RIB_SLEW_TARGET``), routed the same way. Both at 12
threads. Neither ran the ECO, the last stages or sign-off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r26 (minutes)
     - t26 (minutes)
   * - synthesis (with the Liberty copies)
     - 7.4
     - (r26's)
   * - floorplan, placement, scan
     - 13.6
     - (r26's)
   * - tree stage (functional, then shift)
     - 12.7
     - 12.7
   * - routing (global, then detailed)
     - 63.5, of which the detailed route 41.6
     - 62.2, of which the detailed route 41.8
   * - extraction
     - 1.3
     - 1.3

This machine took about twice r25's time for the route stage (23.8 minutes
of detailed route there). Both routings ended with 0 violations; r26 has
1,048,595 um of wire, t26 1,049,597 um.

Where the pins are
------------------

Both reported pins are loads of ``core_trunk_rib90_net``, a rib of core_clk's
trunk: its ``BUFx24`` stands on the trunk at (451.4, 64.4) um and drives 16
clock gates (``ICGx5``, 2.2 fF of clock pin each), all within 5 by 3.5 um
about 9 um north of it, at the Chien search's east end. Each Chien gate is
cloned by region, and the second clone of every bank and row lands on the
same centroid. On r26's extraction the rib reads 35 fF of pins and 4.7 fF
of wire (``report_net``).

Readings, each a session of its own with ``flow/load.tcl``, the functional
SDC and the extraction read at the slow and the fast corner (the clock
gates' and registers' clock pins read the same in shift mode, whose
scan_clk joins the same trees at the muxes):

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - t26
   * - tree-stage estimate of core_trunk_rib90_net's loads
     - 44.8 ps
     - split (two nets)
   * - register and clock-gate clock pins over 55 / 60 / 65 ps, SS
     - 81 / 22 / 0 of 16,488
     - 0 / 0 / 0
   * - the same at FF
     - 62 / 16 / 0
     - 0 / 0 / 0
   * - worst such pin, SS and FF
     - 62.48 and 62.32 ps (``u_core.u_buffer.u_mask_gate.u_gate_clone2/CLK``, core_trunk_rib39_net)
     - 52.61 and 50.72 ps (``u_core.u_buffer.g_queue[2].u_gate.u_gate_clone10/CLK``, core_trunk_rib45_net)
   * - core_clk at SS (``make clock-compare``)
     - 252.3 to 323.9 ps, skew 71.6
     - 260.9 to 329.7 ps, skew 68.8
   * - lane0_clk, lane1_clk, ring_clk skew
     - 31.1, 26.9, 3.2 ps
     - 35.5, 27.7, 3.4 ps
   * - clock nets with a load over 55 / 65 ps, worst
     - 16 / 2, 73.0 ps on clock_split19_net (west root leg)
     - 7 / 5, 91.0 ps on core_trunk_root_net (east root leg)
   * - tree stage, setup and hold (its own view)
     - +2.21 / +1.82 ps
     - +0.03 / +1.82 ps
   * - global route's estimate, setup (TNS) and hold
     - -51.66 (-3,188.5) / -4.16 ps
     - -64.41 (-6,161.3) / -4.38 ps
   * - extraction, setup (TNS) and hold, functional mode
     - -61.44 (-4,294.7) / -5.33 ps
     - -56.88 (-4,881.4) / -6.99 ps

The register and clock-gate pins are those of flops, clock gates and
macros; OpenSTA's ``report_check_types -max_slew`` holds only these to the
SDC's clock-path limit: on t26's extraction it lists none of them, nor the
root legs' buffer inputs at 91.0 ps, which it holds to Liberty's 320 ps.
The project's ``clock_tree`` script holds every pin of a tree, buffer
inputs included, to the SDC's 65 ps.

On r26 the rib loads read, against the tree stage's estimate (174 ribs),
2.2 ps more on average (standard deviation 4.0) and up to 17.5 ps more
(core_trunk_rib43_net, 42.0 against 59.5 ps); seven ribs of the Chien
search's east end read 10 to 16 ps more. core_trunk_rib90_net's gates read
54.9 ps on r26's routing and 66.82 ps (SS) and 68.97 ps (FF) in the
reported run, whose tree stage is taken to be r26's (r25 and r26, on two
machines at the same thread count, read the same tree-stage slack and
global-route WNS) but whose clock trees were routed again in each ECO round (doc/flow.rst,
Routing of a round). So the gates carried 10 ps of margin at the routing
and none after the ECO's reroutes.

The change
----------

The tree stage's parallel split (``split_distribution_slew``) now holds
ribs, the distribution nets that drive clock gates, to
``CLOCK_RIB_SLEW_TARGET`` = 40 ps on the estimate, and the rest of the
distribution to 55 ps as before: 65 ps less the 24 ps by which the
reported run's gates (68.97 ps at FF) exceeded the estimate (44.8 ps). On
r26's tree it split 43 ribs of core_clk (estimates 40.1 to 56.8 ps) and,
through the load that each copy adds to the net above, trunk nets
20 times: 63 copies against r26's 19. No lane rib read over 40 ps.

What t26 shows and what it costs
--------------------------------

- Every register and clock-gate clock pin reads at most 52.61 ps (SS) and
  50.72 ps (FF) on the routing, 12.4 ps under 65, against r26's 62.48 ps.
- Insertion and skew stay within 350 and 80 ps; core_clk's skew narrows
  from 71.6 to 68.8 ps, lane0_clk's widens from 31.1 to 35.5 ps.
- The trunk's buffer inputs read worse. The split copies load the segment,
  half and root nets, and the root's two legs, which the series repair
  leaves alone (a leg from beside a clock mux), now carry two loads east
  (91.0 ps) and four west (87.9 ps), against one (60.6 ps) and three
  (73.0 ps) on r26. ``clock_tree``'s tree-pin slew, already a miss, gets
  worse by that much.
- Setup on the global route's estimate is 12.8 ps worse (-64.41 ps) and
  on the extraction 4.6 ps better in WNS and 587 ps worse in TNS; hold is
  1.7 ps worse. These are the ECO's to repair; it was not run.

Not run: the ECO, the last stages and sign-off on t26, so the reported
items were not read on a finished layout of this flow. The ECO reroutes
every net in each round; how much of t26's 12.4 ps survives those reroutes
is not known.

Seen by the way: ``make clock-fit`` printed the same figures for every rib
candidate model (0.040/0.146, 0.025/0.200, 0.060/0.146 and others), as it
did on r24. Its estimates are taken after the extraction has been read,
and the rib nets keep their extracted parasitics, so its rib rows do not
test the candidates. This record's estimates were taken before reading
the extraction.
