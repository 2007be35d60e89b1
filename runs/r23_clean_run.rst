r23: the mended RTL on the capped outline, from a clean checkout (under way)
============================================================================

Command, in a fresh clone of main at commit c1dd860 with an empty build
folder and ``HOME`` on an empty folder, at 12 threads::

   make final THREADS=12 && make picture THREADS=12

The run lays out the RTL of commit 8a37662 with the flow of run r22 and one
change: the die is capped at the specification's 61,050 um2
(``DIE_AREA_MAX``), since r22's die (61,085.6 um2) failed sign-off's goal.
From 17:52 to 20:50 the release sign-off of r22 (12 threads) and its views
shared the machine.

The record is of a run under way: when it was written the run was in the
ECO's shift round, and the run was ended there. Its databases stay in the
clone's build folder.

Floorplan
---------

From ``build/cfec/reports/floorplan.txt``::

   core           484.002 x 120.690 um (58414 um2), die margin 2.16 um
   die            61045.1 um2, limit 61050 um2, core narrowed to it
   synth cells    18048.2 um2, of which flops 4401.1, lanes 3232.0
   utilization    47.8% now, 53.0% routed (estimate)

``make check-floorplan`` on the scanned database passed every row (lane
clock spans 221.3 and 222.3 um, within 260).

Stage times
-----------

From the databases' dates.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - r21
   * - synthesis (with the Liberty copies)
     - 8
     - 7.0
   * - floorplan
     - 0.2
     - 0.2
   * - placement
     - 16
     - 14.9
   * - scan
     - 2
     - 1.2
   * - tree stage (functional, then shift)
     - 17
     - 20.7
   * - routing (global, then detailed), with its extraction
     - 73
     - 65.2
   * - ECO functional round, with its extraction
     - 96
     - 99.1

Figures
-------

Slack in ps at SS in the flow's views (``build/cfec/logs``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - tree stage (after its repair, before the shift tree)
     - +2.65
     - +2.64
   * - routing: the global route's estimate (``flow/route.tcl`` reports
       no other view; corrected, run r24's record)
     - -37.66 (TNS -1,703.9)
     - -3.35
   * - ECO functional round: before, after (522 data-slew buffers on 130
       nets, 1,468 hold buffers, 3,928 nets rerouted, 0 violations)
     - -50.62, +20.14
     - -9.97, +10.00
   * - ECO shift round (before its routing)
     - 
     - +1.14, +10.00

The router ended with 0 violations after routing. r21 after its tree
stage read -55.10 ps of setup.

Clock trees
-----------

``make clock-compare`` on the routed database with its extraction
(``5_route.spef``), SS::

   core_clk    11596 registers   270.9 to  358.4 ps  skew  87.5
   lane0_clk    1723 registers   186.0 to  218.4 ps  skew  32.4
   lane1_clk    1723 registers   188.7 to  240.9 ps  skew  52.3
   ring_clk       65 registers   165.2 to  168.4 ps  skew   3.2
   clock nets with a load over 55 / 65 ps: 16 / 1, worst 87.6 ps on core_trunk_root_net

core_clk misses 350 ps and 80 ps here; r22 on its shift round's extraction
read 247.6 to 326.0 ps. The latest register's clock path::

    108.0 ps  slew  34.9  fanout   2  core_trunk_root/Y
    168.2 ps  slew  38.7  fanout   4  core_trunk_half0/Y
    220.3 ps  slew  33.7  fanout   6  core_trunk_segment3/Y
    268.4 ps  slew  33.4  fanout   8  clock_slew22219/Y
    309.4 ps  slew  35.0  fanout  16  core_trunk_rib45/Y
    354.8 ps  slew  31.5  fanout  15  u_core.u_buffer.g_queue[2].u_gate.u_gate_clone10/GCLK
    358.4 ps  slew  32.8  u_core.u_buffer.g_queue[2].word[81]$_DFF_P_/CLK

The tree stage's slew repair put a buffer (``clock_slew22219``) between
trunk segment 3 and 8 of its 14 ribs, whose estimate read 109.5 ps: those
ribs get one stage more than the rest, about 48 ps. The segment nets of
core_clk's trunk (8 segments, 109 ribs, 58 of them at their loads up to
55 um off the trunk) carry 13 or 14 rib buffers each, and five of the eight
were over the 55 ps target at the tree stage.

Trial: twelve trunk segments
----------------------------

Idea: shorter segment nets with fewer ribs each, so that the slew repair
adds no stage below the trunk. In a copy of r23's build folder (its
scanned database), the tree stage with ``CLOCK_FISHBONE`` core ``{32 12
16}`` in place of ``{32 8 16}``, 4 threads. The repair's worst estimate fell
from 109.5 to 73.0 ps and its buffers from 20 to 13, but two of them went
on the half nets (``core_trunk_half1_net``, 3 of 6 loads; ``half0``, 1 of
6), which puts those segments a stage later. ``make clock-compare`` with
the placement estimate, SS (ps):

.. list-table::
   :header-rows: 1

   * - core_clk
     - arrivals
     - skew
     - worst clock-net slew
   * - r23 (8 segments)
     - 244.4 to 319.1
     - 74.7
     - 55.2
   * - trial (12 segments)
     - 238.1 to 330.3
     - 92.1
     - 54.9

Rejected: skew 17 ps worse. A comparison on global route was started for
both and stopped after 25 minutes in pin access (2 threads each).

The estimate reads r23's tree 26 to 39 ps earlier than the extraction of
its routing (244.4 to 319.1 against 270.9 to 358.4 ps), and the worst
clock net 55.2 ps against 87.6 ps. That net, ``core_trunk_root_net``,
drives the two half buffers 95 and 106 um from the root on the trunk rule;
in r22 the worst was ``core_trunk_segment1_net`` (85.1 ps), which carries 14
rib buffers up to 30 um off the trunk. The trunk wire model
(``CLOCK_TRUNK_RC``) under-reads such long trunk nets, so the tree stage
neither repairs nor balances for them. Not yet tried: fitting the trunk
model on r22's and r23's extraction, and a trunk that keeps every rib on
the trunk line.

Open
----

- The rest of the run: the ECO's shift and rules rounds, the last stage,
  the last hold stage, finishing, then the record and release sign-off,
  the own scripts and the views. Its core_clk misses 350 ps of insertion
  and 80 ps of skew on the routing's extraction, which the ECO does not
  change much, so the own ``clock_tree`` will most likely fail on it.
