r24 and trials t24: the distribution's slew repaired by parallel drivers
=======================================================================

r24: a clean checkout, stopped after routing
--------------------------------------------

Command, in a fresh clone of main at commit a611f6d with an empty build
folder and ``HOME`` on an empty folder, at 12 threads, from 01:01::

   make signoff THREADS=12 SIGNOFF_FLAGS=--release

The flow is r23's (commit c1dd860; the commits after it change the
floorplan check and records only). The run was stopped by hand once the
routing's extraction was written (02:44), so that the machine and the
routed database could serve the trials below; on this machine the five ECO
stages and sign-off take about nine hours more (r22's and r23's records).
Nothing after routing was run.

Stage times, from the databases' dates:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (with the Liberty copies)
     - 7.5
   * - floorplan
     - 0.2
   * - placement
     - 16.2
   * - scan
     - 1.2
   * - tree stage (functional, then shift)
     - 13.3
   * - routing (global, then detailed)
     - 62
   * - extraction
     - 2

The router ran pin access twice, 8.7 minutes in ``flow/route.tcl``'s own
``pin_access`` and 9.0 minutes in ``detailed_route``; its first pass left
25,965 violations (14.4 minutes), the second 3,420 and the third 2,300,
and it ended with 0. Wire: 1,048,481 um. Global route: setup -37.66 ps
(TNS -1,703.9) and hold -3.35 ps on its estimate. The same figures stand in
r23's record under "routing, extraction"; they are the global route's
estimate, which is the only view that ``flow/route.tcl`` reports.

The trees are r23's: ``make clock-compare`` on the routed database with its
extraction, SS, reads the same latest path as r23's::

   core_clk    11596 registers   269.3 to  358.6 ps  skew  89.3
   lane0_clk    1723 registers   188.6 to  217.2 ps  skew  28.6
   lane1_clk    1723 registers   188.3 to  242.8 ps  skew  54.5
   ring_clk       65 registers   165.1 to  168.4 ps  skew   3.3
   clock nets with a load over 55 / 65 ps: 18 / 2, worst 86.7 ps on core_trunk_root_net

The trunk model against the extraction
--------------------------------------

``make clock-fit`` (``flow/clock_fit.tcl``, new) on r24's routed database and
its extraction, 2 threads. Errors are estimate minus extraction at SS, in
ps, over the 47 trunk nets (loads buffers and muxes only) and the 174 rib
nets (clock gates among the loads): the worst load slew of each net, and
the arrival at its driver's output.

.. list-table::
   :header-rows: 1

   * - trunk model (kohm/um, fF/um)
     - trunk slew mean, RMS, most under
     - trunk arrival mean, RMS
     - rib arrival mean, RMS
   * - 0.016 0.143 (the flow's)
     - -2.7, 8.1, -34.7
     - -11.0, 16.9
     - -18.8, 22.1
   * - 0.012 0.143
     - -4.7, 9.9, -42.1
     - -15.5, 21.8
     - -25.2, 29.0
   * - 0.020 0.143
     - -0.6, 7.1, -26.8
     - -6.6, 12.4
     - -12.4, 15.3
   * - 0.024 0.143
     - +1.7, 7.7, -18.6
     - -2.0, 9.3
     - -5.9, 8.9
   * - 0.030 0.143
     - +5.2, 10.9, -6.0
     - +4.9, 10.2
     - +4.0, 6.3
   * - 0.016 0.18
     - -0.3, 6.9, -25.4
     - -3.1, 9.5
     - -8.2, 11.2
   * - 0.016 0.22
     - +2.5, 7.7, -15.9
     - +5.3, 8.9
     - +3.1, 5.2

The net that the flow's model under-reads most is ``core_trunk_root_net``,
86.7 ps extracted against 52.0 estimated. It is routed as planned, 200.4 um
of M6 and 20.9 um of M5, from the root at x = 264.7 um to the half buffers
at 169.2 and 370.2 um. Its extraction holds 16.3 fF to ground and 27.1 fF of
coupling (43.4 fF) and 3,093 ohm: 0.196 fF/um and 14.0 ohm/um, against the
model's 0.143 fF/um and 16 ohm/um. Three rib candidates (0.033 and 0.040
kohm/um at 0.146 fF/um, 0.025 at 0.19) printed identical rib figures
(slew mean +0.0, RMS 4.5), unlike the flow's rib model (-2.2, 4.7); why was
not traced, so the rib rows are not used.

Trial t24: parallel drivers for the distribution
------------------------------------------------

Idea: r23's latest register sits behind a slew-repair buffer that the tree
stage put between trunk segment 3 and 8 of its 14 ribs, one stage (about
48 ps) behind the other ribs, and the segment nets carry 13 to 15 rib
buffers each. A distribution net over the slew target is instead split
between its driver and a copy beside it on the same input, so that every
load keeps its depth (``split_distribution_slew``, ``flow/clock_slew.tcl``),
from the leaves up, in up to four passes; the series repair then takes the
rest.

In a copy of the working tree on r24's scanned database, tree stage at 3
threads, routing at 12 (02:51 to 04:04), extraction by ``flow/extract.tcl``.
A first attempt, which moved each driver to its group's mean, split the
root a second time: the clock mux then drove three buffers (58.8 ps at its
output), and the series repair gave all of core_clk a stage more. It was
stopped in its timing repair. In the routed trial, the copy stands beside
its driver, a net is split by the side of its driver where a third of its
loads lie on each side and by count otherwise, and a driver on a clock mux
that drives two is not split again.

The tree stage made 18 copies (six ribs, seven on core segment nets, two
on lane 1's segments, two on half 0, one of the root) and no series buffer; it ended at
-1.63 ps of setup and +1.56 ps of hold (r23: +2.65 and +2.64), and at
+2.30 ps of hold after the shift stage. ``make clock-compare``, SS:

.. list-table::
   :header-rows: 1

   * - core_clk
     - placement estimate
     - routing's extraction
   * - r24 (r23's tree)
     - 244.4 to 319.1, skew 74.7 (r23's record)
     - 269.3 to 358.6, skew 89.3
   * - t24
     - 241.8 to 306.0, skew 64.2
     - 263.0 to 329.1, skew 66.0

On t24's extraction lane0_clk reads 187.3 to 217.7 ps (skew 30.5), lane1_clk
182.7 to 219.4 (36.6) and ring_clk 165.5 to 168.9 (3.4). Every insertion is
within 350 ps and every skew within 80. The latest register's path::

     36.5 ps  slew  15.7  fanout   1  core_clock_run_0/Y
     76.3 ps  slew  41.1  fanout   2  u_core_clock_mux.u_mux/Y
    109.8 ps  slew  34.8  fanout   2  clock_split18/Y
    169.4 ps  slew  35.4  fanout   6  core_trunk_half1/Y
    227.5 ps  slew  44.4  fanout  18  core_trunk_segment7/Y
    272.7 ps  slew  36.0  fanout  16  core_trunk_rib106/Y
    324.9 ps  slew  41.8  fanout   8  u_core.u_chien.g_bank[9].g_row[3].u_place_gate.u_gate_clone1/GCLK
    329.1 ps  slew  43.1  u_core.u_chien.g_bank[9].g_row[3].place_item[2]$_DFF_P_/CLK

Clock nets with a load over 55 / 65 ps: 19 / 2, worst 86.4 ps on
``clock_split18_net``. That copy of the root took half 1 on the east and
``clock_split16`` (a copy of half 0) on the west, since the split by count
put two of the root's four loads on it: 138.0 um of M6 and 61.4 um of M4,
41.9 fF and 3,247 ohm. Global route read setup -58.94 ps (TNS -2,323.9) and
hold -14.45 ps on its estimate, against r24's -37.66 and -3.35; the paths
were not traced. The router ended with 0 violations and 1,048,134 um.

Trial t24 B: the trunk model's capacitance from the extraction
--------------------------------------------------------------

t24's flow with ``CLOCK_TRUNK_RC`` at 0.016 0.20 (between the fit's 0.18 and
0.22 rows, and the root net's extracted 0.196 fF/um), tree stage only, 3
threads. The repair made 25 copies and 7 series buffers: three on the root's two
legs, two on a copy of half 0 and two on ring_clk's run. Placement estimate at
that model, SS: core_clk 271.5 to 342.0 ps (skew 70.5), ring_clk 223.1 to
225.3. Rejected: on a model that reads the trunk's arrivals within a few ps
of the extraction, the legs of about 100 um from the root need a stage
more, and core_clk's latest register reads 342.0 ps before the ribs'
under-read (18.8 ps early on average at the flow's model) is added.

Trial t24 C: grouping by reach, mux legs left to the extraction
---------------------------------------------------------------

The flow of this record's commit (comments aside), on r24's scanned
database, tree stage at 4 threads and then 12, routing at 12. A split now
takes the grouping (by side of the driver, or the two halves in order)
whose worse net has the smaller product of loads and reach, and the series
repair leaves a net from a driver beside a clock mux as it is: in a first
run of this trial the series repair put a buffer at the far end of
core_clk's west root leg (59.4 ps, three loads 95 um out), which shields
none of the leg's wire and puts that half of the tree a stage behind the
other. That run stopped on a script error (a clock-gate driver has no pin
A) and was run again.

The tree stage made 19 copies (six ribs, seven on core segment nets, two
on lane 1's segments, two on half 0, one of the root, which took the west
leg with half 0 and its two copies) and no series buffer; the series repair
left ``clock_split19_net`` (the west leg, 59.4 ps) as it is. It ended at
+2.21 ps of setup and +1.82 ps of hold, and +2.64 ps of hold after the
shift stage. ``make clock-compare`` with the placement estimate, SS::

   core_clk    11596 registers   244.9 to  301.5 ps  skew  56.6
   lane0_clk    1723 registers   180.6 to  209.7 ps  skew  29.1
   lane1_clk    1723 registers   184.1 to  215.2 ps  skew  31.1
   ring_clk       65 registers   177.9 to  180.1 ps  skew   2.2
   clock nets with a load over 55 / 65 ps: 2 / 0, worst 58.4 ps on clock_split19_net

Routing at 12 threads, 04:57 to 05:59, with the landing checks at 3 threads
beside it from 05:02: global route read setup -51.66 ps (TNS -3,193.7) and
hold -4.16 ps on its estimate; the router's first pass left 26,923
violations, and it ended with 0 and 1,048,424 um. ``make clock-compare`` on
the routed database with its extraction (``flow/extract.tcl``), SS::

   core_clk    11596 registers   252.4 to  325.2 ps  skew  72.7
   lane0_clk    1723 registers   186.5 to  217.4 ps  skew  30.9
   lane1_clk    1723 registers   182.8 to  209.6 ps  skew  26.8
   ring_clk       65 registers   165.6 to  168.8 ps  skew   3.2
   clock nets with a load over 55 / 65 ps: 19 / 3, worst 72.3 ps on clock_split19_net

Every insertion is within 350 ps and every skew within 80; the worst clock
net is the west root leg that the series repair left as it is (58.4 ps on
the estimate). The latest register's path::

     36.5 ps  slew  15.6  fanout   1  core_clock_run_0/Y
     74.9 ps  slew  40.5  fanout   2  u_core_clock_mux.u_mux/Y
    104.9 ps  slew  17.6  fanout   1  core_trunk_root/Y
    161.6 ps  slew  36.7  fanout   6  core_trunk_half1/Y
    219.5 ps  slew  43.8  fanout  18  core_trunk_segment7/Y
    260.8 ps  slew  34.3  fanout  16  core_trunk_rib106/Y
    321.4 ps  slew  42.3  fanout   8  u_core.u_chien.g_bank[9].g_row[3].u_place_gate.u_gate_clone1/GCLK
    325.2 ps  slew  43.4  u_core.u_chien.g_bank[9].g_row[3].place_item[2]$_DFF_P_/CLK

Against r24 on the same extraction rules: core_clk 33.4 ps earlier at its
latest register and 16.6 ps narrower, the worst clock net 72.3 ps against
86.7, and three nets over 65 ps against two. The own ``clock_tree`` script
was not run on it (it reads a finished database with sign-off's
parasitics); its tree-pin slew rule of 65 ps would fail on the three nets.

First pass of an ECO's detailed route
-------------------------------------

Each ECO round here costs about 65 minutes of detailed routing however
small its change (r22: 33,614 violations after the first pass on 2 rerouted
nets), though OpenROAD's router (``FlexDR::main``, read in its source)
turns its first three passes to incremental rip-up once the design holds
routing. Experiment: r24's routed
database, no edit, ``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route`` for its first pass only, at
10 threads. Track assignment took every net's guides (625,766 vertical and
441,362 horizontal wires), and the first pass read 528 violations from 30%
to 50% of its workers; at 50% (04:39) the router stopped on DRT-1231,
``SE`` pins of two flops without an access point, as sign-off's help warns
for ECOs on routed blocks. The experiment ran without the ECO's own
``pin_access`` and did not finish; no conclusion is drawn from it.

Open
----

- The ECO stages and sign-off on a layout with the parallel drivers.
- Tree-pin slew on the root's legs (t24 C: 72.3 ps on the west leg, three
  nets over 65 ps), which the estimate under-reads.
- Why global route reads t24's setup 21 ps and t24 C's 14 ps worse than
  r24's.
- What makes an ECO's detailed route cost an hour.
