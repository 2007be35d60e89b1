r20: the fifth clock attempt from a clean checkout, with the release bars
=========================================================================

Command, in a fresh clone of main at commit a40dadc with an empty build
folder and ``HOME`` on an empty folder, at 12 threads::

   make signoff THREADS=12 SIGNOFF_FLAGS=--release

The flow is that of the routed trial H (``runs/r19_fishbone_trials.rst``):
a trunk with ribs on M6 and M7 for core_clk and the lanes, minimum-width
wires at twice the spacing on the distribution, the tree stage's wire model
fitted on r19's routed taps, a buffer of its own for each macro clock pin,
``scan_clk``'s port buffer driving the core's run directly, and the
placement step that brings lane 1's stray registers back to lane 1. The
commits after a7f379f change only records and ``make clock-compare``.

Stage times
-----------

From the databases' and logs' dates, at 12 threads. The tree-stage trials
(below) ran beside the run at 3 threads until 16:22.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (with the Liberty copies)
     - 2.7
   * - floorplan
     - 0.1
   * - placement
     - 6.6
   * - scan
     - 0.4
   * - tree stage (functional, then shift)
     - 5.4
   * - routing (global, then detailed)
     - 23.0
   * - ECO functional round, with the routing's extraction
     - 30.2
   * - ECO shift round, with its extraction
     - 29.3
   * - ECO rules round (stopped at 31 minutes, then run again)
     - 29.0
   * - last stage, with its extraction
     - 27.2
   * - finishing (database, netlist, GDS)
     - 0.5
   * - sign-off (``--release``)
     - 44.3
   * - own scripts
     - about 10

Interruption
------------

At 16:22 the kernel's out-of-memory killer stopped the ECO rules round's
OpenROAD (27.2 GB resident) in its detailed route, while trial T's
detailed route (23 GB at 3 threads, below) ran beside it, and ``make``
stopped with an error. Trial T was stopped. The functional and shift
rounds had finished and saved ``6_1_eco.odb`` and ``6_2_eco.odb`` with
their extractions. The ECO target's recipe runs all three rounds, so the
rules round's own command was run again by hand in the same clone, at 12
threads, on the shift round's database and extraction (``make tcl
SCRIPT=flow/eco.tcl`` with the recipe's ``ECO_MODE=rules``, ``ECO_INPUT``,
``ECO_SPEF`` and ``STAGE_OUTPUT``, then the recipe's ``mv``), and the same
``make signoff`` command then went on from the last stage. The round reads
the same files that the recipe would have given it.

Tree stage
----------

The tree stage reads exactly the arrivals of trial H's tree stage (built by
the same flow on r19's scan database), so the trees are trial H's. ``make clock-compare
COMPARE_PARASITICS=placement`` on ``4_cts.odb`` (the flow's fitted model),
SS::

   core_clk    11596 registers   247.4 to  315.1 ps  skew  67.7
   lane0_clk    1723 registers   182.5 to  209.2 ps  skew  26.7
   lane1_clk    1723 registers   188.5 to  225.6 ps  skew  37.1
   ring_clk       65 registers   185.3 to  196.0 ps  skew  10.7
   scan_clk    15107 registers   258.3 to  326.0 ps  skew  67.7   (shift)

One clock net over 55 ps (55.5 ps, ``lane0_trunk_segment0_net``), none
over 65. In shift mode the mux outputs read 81.7 ps (core), 145.0
(lane 1), 158.7 (lane 0) and 236.1 (ring). The latest register of
core_clk, stage by stage::

   37.2  core_clock_run_0/Y        BUFx24
   70.8  u_core_clock_mux.u_mux/Y  AO22x2
  103.5  core_trunk_root/Y         BUFx24
  150.0  core_trunk_half0/Y        BUFx24
  199.9  core_trunk_segment0/Y     BUFx24
  237.3  clock_slew22217/Y         BUFx24 (slew buffer)
  271.8  core_trunk_rib5/Y         BUFx24
  314.1  ..u_group_gate.u_gate_clone7/GCLK  ICGx5
  315.1  u_core.u_key_equation.g_group[7].g_cell[59].cell_theta[7]/CLK

Five buffers and the clock gate after the mux (r18: nine buffers). The
tree stage ends at -4.09 ps of setup (TNS -12.8 ps) and -0.21 ps of hold;
its hold repair reported 1,512 buffers (functional) and 3,088 (shift).

Routing
-------

Global route: no overflow; setup -46.32 ps and hold -2.92 ps on its
estimates (r18: -34.38 and -13.16), 1,277,748 um of global routes. The
clock rule went on
233 nets. Detailed route: 0 violations. ``make clock-compare`` on
``5_route.odb`` with the flow's extraction (``5_route.spef``), SS, before
any ECO::

   core_clk    11596 registers   255.5 to  331.6 ps  skew  76.1
   lane0_clk    1723 registers   185.1 to  219.7 ps  skew  34.6
   lane1_clk    1723 registers   189.2 to  230.1 ps  skew  40.9
   ring_clk       65 registers   172.4 to  182.4 ps  skew  10.0

14 clock nets over 55 ps and one over 65: 70.9 ps on
``core_trunk_root_net``, whose global route left the M6 and M7 range as in
trial H.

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
     - -71.53
     - -6.88
     - 507 data-slew buffers (116 nets over 280 ps), 42 rules buffers,
       hold repair (149 repairs)
     - +20.73
     - +10.00
   * - shift
     - (shift mode)
     - -4.30
     - hold repair (108 repairs)
     -
     - +10.00
   * - rules
     - -7.02
     - +6.40
     - 93 data-slew buffers (28 nets over 280 ps), 2 rules buffers, hold
       repair (69 repairs)
     - +23.77
     - +10.00
   * - last stage
     - +1.83
     - +7.21
     - 5 data-slew buffers (2 nets over 300 ps), 6 threshold swaps
     - +15.48
     - +7.21

Each detailed route ended with 0 violations. The functional round starts
23 ps further behind than r18's (-48.68); the paths behind the difference
were not read.

Hold buffers by the stage that inserted them, counted as instances in
each stage's database (``make hold-trace`` on this run's build folder):

.. list-table::
   :header-rows: 1

   * - stage
     - r18
     - r20
   * - tree stage, functional
     - 4,328
     - 1,512
   * - tree stage, shift
     - 3,328
     - 3,088
   * - ECO functional round
     - 1,983
     - 1,618
   * - ECO shift round
     - 215
     - 344
   * - ECO rules round
     - 61
     - 72
   * - total
     - 9,915
     - 6,634

In ``final.odb`` the 6,634 buffers form 4,670 chains. Chains that end on
flop scan inputs only hold 1,622 buffers and those that end on scan inputs
and logic 107, 1,729 in all, against r18's 3,346. That fits the narrower
skew inside each domain (fewer chain hops from a late flop to an early
one), but the hops were not traced one by one. The chain order is still
that of placement, without regard to the tree.

Sign-off
--------

With ``--release`` (2,656 s), as the tool printed its verdict::

   FAIL  slack        35 of 36 items passed, 1014 s
           fail hold/shift/FF: -0.004371 ns (at least 0), lane0_rel[373] to u_lane0.u_frontend.rel[373]$_DFF_P_/D; 1 of 32859 endpoints miss, by 0.004371 ns in all
   FAIL  record       14 of 16 items passed, 0 s
           fail power_mw: 124.65, recorded as 127.92 (within 2.56)
           fail wire_length_um: 1.0493e+06, recorded as 1.0927e+06 (within 2.19e+04)
   SIGNOFF FAIL cfec (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed (size, structure, bench, design, placement,
equiv, crossings, coverage, lvs, gatesim, mutants, grid, rtl, drc,
electrical, parasitics, corners, clocks, constrained, exceptions, sdc,
macros, power, ir, routing, goals). ``lock`` did not apply in the clone.

- ``slack``: one endpoint, a lane 0 data input in shift mode at FF. Its
  input delay is 0 ps against the earliest scan_clk register
  (``u_core.u_chien.found_evaluator[7][1]``, 170.8 ps at FF), and the
  capturing lane 0 flop is clocked at 208.7 ps, 37.9 ps later, so the
  path from the port through two buffers (47.0 ps) falls 4.4 ps short of
  the hold time and uncertainty. The flow's shift round reported +10.00
  ps of hold after its repair; that figure is taken before the round's
  legalization and rerouting. Read afterwards in a session like the
  flow's (``flow/load.tcl``, the shift SDC, both corners, the round's
  ``6_2_eco.odb`` with its extraction ``6_2_eco.spef`` for both), the same
  path reads -0.7 ps at FF; what moved it by 10.7 ps was not traced. In
  that session the SDC's port budget takes
  ``u_core.u_buffer.out_data[103]`` (174.7 ps at FF) as the register at
  scan_clk's mean, where sign-off, with the FF corner alone, takes
  ``found_evaluator[7][1]`` (170.8 ps), 3.9 ps earlier; on ``final.odb``
  with sign-off's FF extraction the flow's session reads -0.2 ps. The
  later rounds repair in functional mode only, so nothing repaired the
  path after the shift round.
- ``record``: power and wire length moved by more than the record allows
  from r18's figures in ``runs/signoff.csv``, both downwards; the record
  would have to be written again from this run.

No ``--record`` run was made of this run, since it is not released
(section Verdict): ``runs/signoff.csv`` keeps r18's figures.

Worst slack per mode and corner (ps), from the tool's figures:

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
     - +6.8
     - +188.3
     - +264.7
     - +29.8
     - +16.7
     - +7.4
   * - shift
     - +7115.1
     - +7290.2
     - +7387.8
     - +22.4
     - +6.2
     - **-4.4**

IR drop 2.41% (16.9 mV); power 124.6 mW at TT on the bench workload, 10.7
mW of it in the clock network (r18: 127.9 and 14.1); 144,770 placed
instances (r18: 147,199); wire length 1,049,258 um (r18: 1,092,670); cell
area 20,540 um2 (r18: 20,672); the tool's figures ``clock_slew_ps`` 34.5
and ``port_skew_ns`` 0.0254, inside its ``clocks`` check's limits.

Own scripts
-----------

On the same database, with sign-off's parasitics (``make signoff`` runs
them after the sign-off): PASS gray_bus at SS and FF (spread at most 95.5
ps at SS and 47.3 at FF, longest bit path 440.9 ps at SS and 266.9 at FF,
against 250 and 800), cell_mix (SLVT 1.3% of 144,770 instances),
check_floorplan (lane0_clk's flops span 232.4 um and lane1_clk's 231.9,
against 260), four_state and scan_shift. ``clock_tree`` passes at TT and
FF in both modes and fails at SS in both, on one tree pin:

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
     - 246.4 to 321.3
     - 74.9
     - 166.8 to 223.7
     - 56.9
     - 63.4
     - 59.0
   * - ``lane0_clk``
     - 182.4 to 215.4
     - 33.0
     - 118.9 to 148.3
     - 29.5
     - 55.1
     - 50.8
   * - ``lane1_clk``
     - 185.2 to 221.9
     - 36.7
     - 120.3 to 151.7
     - 31.4
     - **66.2**
     - 62.9
   * - ``ring_clk``
     - 168.9 to 179.9
     - 11.0
     - 114.7 to 125.3
     - 10.7
     - 40.4
     - 37.6
   * - ``scan_clk`` (shift)
     - 250.6 to 325.4
     - 74.9
     - 170.5 to 227.5
     - 56.9
     - **66.2**
     - 62.9

Every insertion is within 350 ps and every skew within 80 ps at SS, TT
and FF. The one miss is 66.2 ps against the SDCs' 65 at SS, at
``lane1_trunk_rib16/A`` on ``lane1_trunk_segment0_net`` (16 rib buffers on
one segment), in both modes. ``core_trunk_root_net``, 70.9 ps on the
flow's extraction, reads 63.4 with sign-off's.

``make clock-compare`` on ``final.odb`` with sign-off's SS extraction gives
the same arrivals. The latest register of core_clk::

   36.4  core_clock_run_0/Y        BUFx24
   68.6  u_core_clock_mux.u_mux/Y  AO22x2
   97.8  core_trunk_root/Y         BUFx24
  151.6  core_trunk_half1/Y        BUFx24
  202.4  core_trunk_segment7/Y     BUFx24
  239.4  core_trunk_rib103/Y       BUFx24
  281.7  clock_slew22223/Y         BUFx24 (slew buffer)
  318.9  ..u_place_gate.u_gate_clone1/GCLK  ICGx5
  321.3  u_core.u_chien.g_bank[9].g_row[1].place_item[29]/CLK

Five buffers and the clock gate after the mux, against r18's nine buffers.
core_clk's tree on the finished layout (``make picture``): tree nets in
yellow, buffers, muxes and clock gates in red, flops and macros in green;
the trunk runs along the strip's middle, with its ribs across it.

.. image:: ../doc/images/r20_clock_core_clk.png
   :alt: core_clk tree of run r20

Verdict
-------

Release 1.1 goes to the better of this run and r18, and to this run only
where none of its clock figures is worse than r18's. Against r18 (sign-off's
parasitics, ps):

.. list-table::
   :header-rows: 1

   * - clock
     - r20 SS insertion, skew
     - r18 SS insertion, skew
     - r20 / r18 FF skew
     - r20 / r18 tree-pin slew SS, TT
   * - core_clk
     - 246.4 to 321.3, 74.9
     - 293.5 to 385.9, 92.4
     - 56.9 / 69.5
     - 63.4, 59.0 / 75.3, 72.1
   * - lane0_clk
     - 182.4 to 215.4, 33.0
     - 200.9 to 276.3, 75.4
     - 29.5 / 50.9
     - 55.1, 50.8 / 85.7, 80.5
   * - lane1_clk
     - 185.2 to 221.9, 36.7
     - 278.2 to 350.8, 72.7
     - 31.4 / 55.2
     - 66.2, 62.9 / 67.7, 64.6
   * - ring_clk
     - 168.9 to 179.9, 11.0
     - 148.5 to 152.4, 3.9
     - 10.7 / 4.1
     - 40.4, 37.6 / 24.4, 17.6
   * - scan_clk (shift)
     - 250.6 to 325.4, 74.9
     - 336.4 to 428.7, 92.4
     - 56.9 / 69.5
     - 66.2, 62.9 / 85.7, 81.1

This run is better on every figure of every clock but ring_clk, whose
insertion, skew at SS and FF and tree-pin slew are all worse than r18's
(though far inside their limits), and sign-off fails it on one hold
endpoint and on the record. Release 1.1 is therefore run r18. The cause of
ring_clk's loss is the placement (section Trials beside the run): the
placement step that brings lane 1's registers home lets the ring's
registers follow their configuration bus 200 um east of ring_clk's pin.

The flow on main stays that of this run. A return to r18's flow cannot
land as a whole, since the floorplan check's lane-clock span, which r18's
placement fails (375.0 um against 260), runs in CI; and r18's tree stages
on this run's placement (trial S) read later than this run's trees on
every clock and later than r18 on core_clk and ring_clk.

Trials beside the run
---------------------

Three tree-stage trials ran at 3 threads beside the run, on r19's scan
database (the same placement as this run's: r19's placement and scan
stages have the same input sums as this run's) or, for T, from r19's
floorplan.
None of them is in the flow.

Where ring_clk's time goes. In this run's placement the ring's 63 registers
stand at x = 196.5 to 204.1 um and its reset synchronizer's two flops at
x = 116.8 to 117.8 um, while ring_clk's pin is on the west edge at
(0, 33.4) um. The run from the pin to the mux, placed at the centre of the
ring's flops (x = 160.5 um), takes two buffers (74.3 ps routed, before the
mux), and the mux's tap drives seven leaf buffers over 86 um of wire.
Runs r16 to r18 had the ring at the west end, beside its pins (the
layout picture of run r16 in the README). In this flow the first global
placement still puts the ring's units near x = 90 um (trial T's log gives
their centres after it: (91.0, 56.2) um for the ring node, (89.6, 67.1)
for its registers); the second, with lane 1's counter bank and
configuration capture held next to lane 1, lets them follow their
configuration bus east.

Trial R: ring_clk's mux at the median of its flops (201.5, 96.5) um instead
of the centre of their box. The run takes a third buffer, and the
synchronizer's leaf becomes the far one: ring_clk 210.1 to 223.5 ps at the
tree stage (13.3), against 185.3 to 196.0 (10.7) for the flow. Rejected.

Trial S: commit 60d154f's tree stages (those of run r18) on this run's scan
database, read with ``make clock-compare COMPARE_PARASITICS=placement`` on
r18's own wire model (that commit's script) and on the flow's fitted model
(this commit's script), SS:

.. list-table:: Tree stage, SS (ps)
   :header-rows: 1

   * - clock
     - trial S, r18's model
     - r18 at its tree stage, r18's model
     - trial S, fitted model
     - this run's tree stage, fitted model
   * - core_clk
     - 343.1 to 424.0 (80.9)
     - 308.3 to 392.5 (84.2)
     - 313.8 to 395.9 (82.2)
     - 247.4 to 315.1 (67.7)
   * - lane0_clk
     - 204.0 to 265.0 (60.9)
     - 211.3 to 283.4 (72.1)
     - 191.2 to 252.2 (61.1)
     - 182.5 to 209.2 (26.7)
   * - lane1_clk
     - 225.2 to 275.3 (50.1)
     - 303.4 to 374.9 (71.5)
     - 213.9 to 262.5 (48.6)
     - 188.5 to 225.6 (37.1)
   * - ring_clk
     - 256.2 to 295.3 (39.1)
     - 160.3 to 161.7 (1.4)
     - 229.6 to 261.6 (32.0)
     - 185.3 to 196.0 (10.7)

ring_clk takes three run buffers at the 80 um step, a slew buffer after the
mux and one towards the synchronizer. On r18's model, r18's tree stages on
this placement read later than r18 itself on core_clk (by 31.5 ps at the
latest flop) and ring_clk (by 133.6), earlier on the lanes; on the fitted
model they read later than this run's trees on every clock. A return to
them alone would reproduce neither run.

Trial T: the placement step also holds the ring's flops (all 65 lie more
than 40 um from the west edge) in rows next to ring_clk's pin, 12 um inside
the edge, while global placement runs again. From r19's floorplan, at the
tree stage (the flow's wire model), SS:

.. list-table:: Tree stage, SS (ps)
   :header-rows: 1

   * - clock
     - trial T
     - this run's flow on the same scan database (trial H's tree stage)
   * - core_clk
     - 257.4 to 331.3 (73.9)
     - 247.4 to 315.1 (67.7)
   * - lane0_clk
     - 182.1 to 239.0 (56.9)
     - 182.5 to 209.2 (26.7)
   * - lane1_clk
     - 184.9 to 232.8 (48.0)
     - 188.5 to 225.6 (37.1)
   * - ring_clk
     - 111.7 to 112.4 (0.7)
     - 185.3 to 196.0 (10.7)

ring_clk's path is then one run buffer (35.2 ps), the mux (60.0), the tap
(86.2) and a leaf buffer (111.7). The ring's crossings with lane 1 keep
53.3 ps (ring to lane 1) and 77.9 ps (lane 1 to ring) of their 0.8 ns
maximum delay at the tree stage (the flow's placement step reports 360.8
ps after placement), since the configuration bus now spans the block. The
tree stage ends at -19.51 ps of setup (TNS -465.8 ps, on core clock-gate
enables), against -4.09 for the flow, and lane0_clk and core_clk read
later and wider; why was not read (the ring now shares the west end with
lane 0's logic). T's global route read setup -61.07 ps and hold
-5.77 ps on its estimates (H: -48.66 and -3.35). Its detailed route, at 3
threads beside the run, was stopped unfinished: together with the run's
ECO rules round the two routers needed more than the machine's 47 GB, and
the kernel stopped the run's round (section Interruption).
