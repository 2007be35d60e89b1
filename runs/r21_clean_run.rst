r21: the mended resets from a clean checkout, stopped in the ECO
=================================================================

Command, in a fresh clone of main at commit ea6c15a with an empty build
folder and ``HOME`` on an empty folder, at 12 threads::

   make signoff THREADS=12 SIGNOFF_FLAGS=--release

The run lays out the RTL of commit 8a37662, in which every lane reset
clears both pointers of its elastic buffer and the core flushes both
buffers after its own reset (specification, Crossings and Deskew). The
flow is run r20's with one change, the shift round's hold margin of 25 ps
(``ECO_SHIFT_HOLD_MARGIN``), for the shift-mode hold miss of r20 at FF.
At 03:41 the clone was brought to commit e8fd2bc, which changes only the
testbench, the bench runs in design.json and documents, so that the
sign-off step would judge the bench of main. No stage's inputs changed.

The run did not reach sign-off. Every stage took two to four times as long
as in run r20, so the run and its sign-off would have taken well over six
hours. It was stopped in the ECO's shift round at 06:22. Its databases
stayed in the clone's build folder, and run r22 (``r22_continued_run.rst``)
goes on from its functional round.

Stage times
-----------

From the databases' and logs' dates. Until 04:55 other jobs ran beside it:
bench and unit-bench runs at up to 4 threads, a gate-simulation trial at 3
threads (03:31 to 03:41) and the landing checks of commit 816492a at 3
threads (03:58 to 04:55).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - r20
   * - synthesis (with the Liberty copies)
     - 7.0
     - 2.7
   * - floorplan
     - 0.2
     - 0.1
   * - placement
     - 14.9
     - 6.6
   * - scan
     - 1.2
     - 0.4
   * - tree stage (functional, then shift)
     - 20.7
     - 5.4
   * - routing (global, then detailed)
     - 65.2
     - 23.0
   * - ECO functional round, with the routing's extraction
     - 99.1
     - 30.2
   * - ECO shift round, with its extraction (stopped in its hold repair)
     - 36.0 when stopped
     - 29.3

In the functional round the router's pin access took 9.5 minutes twice,
and its detailed route 21.0 minutes for the first pass (22,444 violations
left) and 29.1 for the second (3,095 left), on 4,246 rerouted nets; r10's
functional round rerouted 6,404. The slower stages are not explained by
the jobs beside the run alone: the detailed routes after 04:55 ran with
the machine to themselves.

Synthesis and placement
-----------------------

Synthesis gave 135,327 cells (r18 and r20: 135,144), 18,068 um2. On the
placed design with ideal clocks, core_clk's worst path missed by 56.9 ps,
from ``u_key_equation.out_erasure_count[5]`` to ``out_fail``, one
endpoint. The lane placement step moved lane 1's configuration and counter
registers next to lane 1, and left its crossings with ring_clk 214.3 ps of
slack (446.7 before the move).

Tree stage and routing
----------------------

The functional tree stage ended at -55.10 ps of setup (TNS -191.75 ps) and
+1.32 ps of hold, with 1,913 hold buffers; the shift stage added 2,972 and
ended at +2.72 ps of hold. r20's tree stage ended at -4.09 ps (TNS -12.8).
The worst path runs from ``u_key_equation.k[1]`` to ``out_fail`` through
26 cells, two of which drive long wires (142.8 ps on a NAND2x2 that drives
5.6 fF behind a load-slew buffer, and 84.0 ps behind a wire buffer), at
-54.4 ps on the placement estimates. It was not traced further.

Global route: no overflow, 1,290,225 um, setup -63.12 ps (TNS -5,716.6)
and hold -16.06 ps on its estimates (r20: -46.32 and -2.92). Detailed
route: 0 violations, 1,050,115 um.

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
     - -71.11 (TNS -4,786.2)
     - -12.86 (TNS -153.0)
     - 550 data-slew buffers (124 nets over 280 ps), 33 rules buffers,
       setup repair (10 buffers, 153 resized), 1,466 hold buffers, 16 rules
       buffers after them
     - +20.14
     - +10.01
   * - shift
     - +7164.21 (shift mode)
     - -7.85 (TNS -28.2)
     - hold repair to 25 ps: 14,565 endpoints under the margin, stopped
       after 18 minutes of repair
     -
     -

r20's functional round went from -71.53 and -6.88 to +20.73 and +10.00,
and its shift round started at -4.30 ps of hold and made 108 repairs at
10 ps. The 25 ps margin reaches nearly every register in shift mode (the
design has 15,107), which is far more than the one port path that it was
meant for; the endpoints were not sorted by kind. The flow on main went
back to 10 ps (commit 43f2d58).

Open
----

- The layout of the mended RTL and its sign-off. At this run's speed a
  clean run with its sign-off takes well over six hours.
- r20's shift-mode hold miss at FF on a lane input path, which needs a
  repair aimed at the port paths rather than a margin on the whole round.
