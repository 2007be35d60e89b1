r27: the flow of commit 9ef0dba, and trials c27 and e26
=======================================================

Run r27 builds the mended RTL (commit 8a37662) with the tree stage of
commit 9ef0dba: trunk nets split against 45 ps and a repeater on each leg
of a clock mux. Trial c27 chose that tree stage on run r26's scanned
database; trial e26 ran the ECO's functional round on trial t26's routing.
Everything here ran on one machine of 15 cores and 47 GB, at the thread
counts given.

How r27 was built
-----------------

In a fresh clone of main at 9ef0dba, with its build folder:

- synthesis, floorplan, placement and scan are run r26's databases (a clean
  clone of 7648000, 12 threads), linked into the build folder. Between
  7648000 and 9ef0dba no input of those stages changed, and ``make``
  recomputed their checksums (``synth.sum`` to ``scan.sum``) unchanged and
  ran none of them;
- the tree stage is trial c27's last variant, run at 6 threads in a copy of
  the working tree whose tree-stage scripts are byte for byte those of
  9ef0dba; ``cts.sum`` came out unchanged in the clone, so ``make`` kept it;
- ``make route THREADS=12`` ran in the clone from 21:31.

A clean checkout of 9ef0dba at 12 threads runs the same commands on the same
inputs up to the tree stage; the tree stage ran at 6 threads, which can
place a cell differently.

Stage times
-----------

At 12 threads, from the logs' and databases' dates. Trial e26 shared the
machine until 22:21: the route's process was held (SIGSTOP) from 22:00 at
the start of its detailed route until e26 ended, since both detailed
routes together need more than the machine's 47 GB (e26 alone peaked at
26.1 GB).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - routing (pin access, global route, detailed route)
     - 21:31 to 23:04, 21 minutes of it held; the detailed route 41.7
       minutes, peak 26.4 GB
   * - extraction
     - 23:04 to 23:06
   * - ECO functional round
     - 23:06 to 01:05; its detailed route's first pass 21.1 minutes (29,811
       violations), then 2,596, 1,700, 245 and on to 0
   * - extraction, then ECO shift round
     - from 01:05

Tree stage and routing
----------------------

The tree stage read setup +0.69 ps and hold +1.21 ps in its own view
(t26: +0.03, +1.82). The global route had no overflow and read setup
-35.00 ps (TNS -2,908.0) and hold -1.98 ps (t26: -64.41 and -4.38). The
detailed route ended with 0 violations and 1,051,263 um of wire.

The project's ``clock_tree`` script on the routed database with its
extraction (``5_route.spef``), which holds every tree pin (buffer inputs,
clock-gate and register clock pins) to the SDCs' 65 ps::

   SS func   core_clk  273.1 to 327.1 ps  skew 54.0  slew 54.3
             lane0_clk 178.7 to 210.7     skew 32.0  slew 44.5
             lane1_clk 188.2 to 212.6     skew 24.4  slew 44.8
             ring_clk  165.3 to 168.9     skew  3.6  slew 36.7
   SS shift  scan_clk  274.1 to 331.0     skew 57.0  slew 54.3
   FF func   core_clk  186.4 to 230.3     skew 43.9  slew 52.7
             lane0_clk 28.5, lane1_clk 20.5, ring_clk 3.9 of skew; slews 40.1, 40.8, 34.3
   PASS clock_tree at SS (both modes) and FF (functional mode)

``make clock-compare`` on the same extraction found no clock net with a
load over 55 ps (worst 54.3 ps, ``clock_split75_net``). On t26's
extraction the root's legs read 91.0 and 86.3 ps and 20 tree pins were over
65 ps. TT and shift mode at FF were not run on this database. This is the
routing before the ECO; the ECO rounds keep the clock nets' wires (below),
and sign-off reads its own extraction of the finished layout, so these are
not a finished layout's figures.

ECO functional round
--------------------

On the routing's extraction the round read setup -59.76 ps (TNS -5,869.7)
and hold -9.80 ps, and after its repair, before routing, +20.11 ps and
+10.00 ps. 3,864 nets changed, no cell lacked an access point, and 1,875
clock nets kept their wires through the incremental route and pin access
(0 clock nets changed); 141,985 signal nets were routed again.

After the functional round
--------------------------

The ``clock_tree`` script on the round's database with its extraction
(``6_1_eco.spef``), SS, functional mode::

   core_clk  264.3 to 337.1 ps  skew 72.8  slew 73.3
   lane0_clk 175.8 to 208.6     skew 32.8  slew 44.0
   lane1_clk 182.6 to 222.8     skew 40.2  slew 62.2
   ring_clk  165.7 to 169.4     skew  3.7  slew 37.3
   FAIL clock_tree: core_clk slew 73.3 ps over 65.0 at
        u_core.u_chien.g_bank[3].g_row[2].u_place_gate.u_gate_clone2/CLK

The round kept the wires of every clock net into its detailed route, and
the clock pins still moved: from 54.3 to 73.3 ps of worst slew and from
54.0 to 72.8 ps of core_clk's skew. Whether the router rerouted the clock
nets in its passes, or the round's new cells and rerouted signal nets
loaded them through coupling, was not traced; the reported miss is of the
same kind and on the same Chien clock gates. Keeping the clock wires into
the detailed route does not hold the trees.

Where the run stood
-------------------

The functional round finished at 01:05 with 0 violations
(``6_1_eco.odb``) and was extracted (``6_1_eco.spef``); the shift round
was running when the run was ended for the landing. The shift round, the rules round, the last repair, the hold
stage at FF, the finished database, GDS and sign-off had not run; they take
about five hours more on this machine (each round's detailed route about
45 minutes at 12 threads, plus its repair, pin access and extraction). The
build folder keeps every database, and ``make final`` goes on from the last
finished round (each round is a target of its own).

Trial c27: the tree stage
-------------------------

On r26's scanned database at 6 threads, in a copy of the working tree,
read with ``make clock-compare`` on the placement estimate (SS):

.. list-table::
   :header-rows: 1

   * - variant
     - core_clk
     - legs
   * - t26 (46105db)
     - 242.2 to 302.6 ps, skew 60.3
     - 55.9 and 65.5 ps on the estimate (91.0 and 86.3 routed)
   * - trunk target 45 ps, a repeater halfway on each leg; the series
       repair then put a buffer among each leg's loads
     - 279.2 to 326.8, skew 47.6; scan_clk up to 337.1
     - under 25 ps, two stages more on each half
   * - trunk target 45 ps, one repeater 0.7 of the way on each leg
       (commit 9ef0dba)
     - 263.3 to 312.0, skew 48.7
     - 26.7 and 30.7 ps at the repeaters, 32.3 and 25.5 at the half
       buffers

Each leg carries the half buffer and its split copies, 4 and 7 buffer
inputs, about 100 um from the mux. The second variant's two stages cost
about 32 ps of insertion on the estimate; with scan_clk's run on top that
left no margin to 350 ps, so one repeater placed where the trunk model gives
both wires about equal delay was taken. In the stage's own session the
repeaters' new nets read 78.2 and 97.4 ps right after insertion, where a
fresh session reads them at about 25 to 32 ps; why the first estimate of a
new net is high was not traced. ``repair_clock_slew`` leaves the legs and
their repeaters' nets alone, so that estimate cannot put one half a stage
behind the other.

Trial e26: the ECO's functional round on t26's routing
------------------------------------------------------

At 8 threads, from 20:24. The functional round of main's ECO (commit
245f610) stopped in ``repair_timing -setup`` on GRT-0703 ("No segment was
found in the routing that connects to the pin position"), right after the
repair's first move; the first move of the sequence is a buffer removal.
With ``-skip_buffer_removal`` the round repaired to +20.28 ps of setup and
+10.00 ps of hold, 3,838 nets changed, 1,855 clock nets kept their wires
and 141,490 signal nets were routed again. Its detailed route's first pass
ran through without a stop (29,032 violations in 36 minutes, peak 26.1 GB);
the trial was then ended so that r27 could route. With a full global route
before the incremental one, the round also stopped on GRT-0703.

Open
----

- Every stage after the ECO's functional round, and sign-off, on r27.
- Why the clock pins move in an ECO round although the clock nets keep
  their wires into its detailed route (73.3 ps after r27's functional
  round, 54.3 before it).
- ``flow/eco_timing.tcl`` and ``flow/eco_hold.tcl`` have not run with the
  new routing of a round.
- The tree stage ran at 6 threads; a clean checkout at 12 threads may
  place a cell differently.
