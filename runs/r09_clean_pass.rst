r09: new clock trees, the whole flow and sign-off from a clean checkout
========================================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 0596ec0, with an empty ``HOME`` and an empty build folder. Against
run r08 the flow changed in the tree stage and the ECO:

- 98d9cb7: the clock muxes move to the centre of their domains' flops, fed
  by buffer runs from the ports; every clock gate becomes an SLVT ``ICGx5``
  and is cloned by region (149 gates to 1,399); the lanes and the ring get
  H-trees with leaf buffers, core_clk the tree builder; both SDCs hold
  clock paths to 65 ps of transition; the ECO's setup margin is 20 ps;
- ac52d67 (after r08): the ECO repairs design rules again with a 10% slew
  margin after its hold repair;
- 0596ec0: the clock-tree script runs at TT as well.

The structure came from tree-stage trials on r08's scan database (the
record ``r09_tree_trials.rst``).

The shift round stopped
-----------------------

The ECO's shift round (``6_2_eco_shift.log``) repaired hold and then
stopped in the design-rule repair that ac52d67 had added::

   [INFO RSZ-0046] Found 204 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_231219_/Y' and net '_103649_' at grid (41325, 107445): found route to 1 pins, expected 4
   Error: eco.tcl, 79 RSZ-0074

The same repair had run in the functional round without error. Commit
91b5c33 keeps it to the functional round. The clone then took that commit
(``git pull``), and the shift round ran again by hand with the committed
script, exactly as the Makefile's recipe runs it, from the functional
round's database and extraction (``6_1_eco.odb``, ``6_1_eco.spef``), which
the change does not touch. ``make signoff`` then went on from there. Every
other stage is the clean checkout's.

Stage times
-----------

From the databases' dates, at 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - notes
   * - synthesis
     - 3.4
     - 135,144 cells, 18,029 um2, as in r08
   * - floorplan
     - 0.1
     - core 484.002 x 120.690 um, die 488.322 x 125.010 um
   * - placement
     - 6.5
     - core_clk +14.2 ps with ideal clocks
   * - scan
     - 0.6
     - 16 chains
   * - clock trees
     - 9.9
     - functional trees 7.8, scan_clk and shift hold 2.1
   * - routing
     - 27.7
     - detailed route 17:15, peak 25.8 GB
   * - ECO, functional round
     - 34.4
     - with extraction; detailed route 20:37, peak 27.3 GB
   * - ECO, shift round
     - 30
     - run again after the stop above; detailed route 19:01
   * - finishing and GDS
     - 1.5
     - 874,480 fill cells

Flow figures
------------

Clock trees at the tree stage (``4_1_cts.log``, SS, placement parasitics)::

   clock gates: 149 in the netlist, 1250 clones
   lane0_htree: 743 sinks in 16.0 68.2 238.8 122.7 um, 4 taps
   lane1_htree: 747 sinks in 91.9 67.6 466.9 122.7 um, 7 taps
   ring_htree: 65 sinks in 85.0 52.5 93.8 70.9 um, 1 taps
   clock leaves: 82
   clock_balance lane0_clock  balanced  156 groups, group means 211.6 to 268.2 ps, flops 211.5 to 268.9 ps
   clock_balance lane1_clock  balanced  166 groups, group means 271.4 to 330.5 ps, flops 271.3 to 330.8 ps
   clock_balance core_clock   balanced 1293 groups, group means 314.9 to 378.4 ps, flops 314.7 to 378.6 ps
   [INFO RSZ-0032] Inserted 3865 hold buffers.
   worst slack max 4.67
   worst slack min -0.90

Shift mode balanced scan_clk's domains to means of 398.7 to 409.3 ps and
added 3,171 hold buffers (run r08: 6,168 and 4,056 at this stage).

Global route without overflow (24.4% of the resources in use, 43.2% of
M2), setup -50.3 ps and hold -21.7 ps on its estimates. Detailed route: 0
violations.

The ECO's functional round started from the extracted routing at
-40.65 ps setup (TNS -433.1 ps) and -21.64 ps hold (TNS -482.7 ps, 1,974
endpoints). It buffered 57 nets for slew, resized 50 cells to a faster
threshold for setup, inserted 270 hold buffers and 36 more buffers for
slew after them, ended its own view at +22.40 ps setup and +10.00 ps hold,
and rerouted 4,238 nets to 0 violations. The shift round found -60.31 ps of
shift hold on 204 endpoints, which 5 hold buffers cleared, and rerouted 526
nets to 0 violations.

Sign-off
--------

``signoff run signoff/cfec.toml --out build/signoff/cfec -j 12 --record``
(from ``make signoff``), last lines::

   figures: bench_out_gbps=100.35 synth_cells=1.3513e+05 die_area_um2=61045 core_area_um2=58414 cell_area_um2=20555 wire_length_um=1.0831e+06 period_ns=1 setup_slack_ns=-7.9e-05 hold_slack_ns=0.003234 timed_endpoints=66116 exceptions=8 excepted_endpoints=168 max_delays_ns=0.8
   SIGNOFF FAIL cfec (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, design, bench, coverage, mutants, placement, lvs, drc,
grid, corners, exceptions, constrained, clocks, sdc, macros, routing and
goals (die 61,045 um2 against at most 61,050).

Seven checks stopped on reading the netlist::

   error final/build: yosys exited with 1: .../layout/final.v:507037: ERROR: Cannot add cell `\core_clock_run_0' because a signal with the same name was already created at ...

and the parasitics check found the same nets without parasitics::

   fail SS: 108 of 148191 loaded nets have no or partial parasitics (unrouted or open?): ring_clock_run_0, core_clock_run_0, lane1_clock_run_0, lane0_clock_run_0, lane0_htree and 103 more

Cause: the tree stage named each net of its runs, H-trees and leaves after
the buffer that drives it. OpenROAD keeps nets and instances apart, but
Verilog gives them one name space, so rtl, structure, crossings, equiv,
gatesim (the final netlist), power and ir could not read ``final.v``, and
the timers of sign-off read no parasitics on those 108 clock nets. Every
timing figure of this run therefore leaves the wire of the clock runs,
H-trees and leaves out, and the slack and clocks results are not valid
sign-off figures. Fix (commit 89a9739): the tree stage names these nets
with ``_net``, and the finishing stage renames any net that shares an
instance's name. On a copy of this run's ``6_eco.odb``, the finishing stage
of that commit renamed 108 nets, and Yosys then read ``final.v`` without
error. On that renamed layout (``final.odb``, ``final.v`` and a new GDS in
a copy of the build folder) ``signoff run --only
rtl,structure,crossings,equiv,parasitics`` passed rtl (7 of 7), structure
(6 of 6), crossings (9 of 9), equiv (6 of 6) and parasitics (3 of 3). The project's scan-shift script passed on
that netlist too (16 chains, 15,093 flops).

electrical failed on 94 pins at SS (92 at TT, 105 at FF), all ``SE`` pins of
clock gates and two buffers of the ``scan_en`` tree::

   fail slew/func/SS: 94 pins over; worst u_lane0.u_chase.u_gate1.u_gate/SE 0.5022 ns (at most 0.32), ...

Cause: each clone of a clock gate joins its gate's ``SE`` net, so the nets
at the ends of the ``scan_en`` tree took up to 56 pins, and neither ECO
round repaired them on its own extraction. On this run's ``6_eco.odb`` with
sign-off's SS parasitics, one ``repair_design -slew_margin 10`` cleared all
94 (a session run by hand with ``make tcl``). Fix (commit bd87f66): a third
ECO round repairs design rules on the extraction of the shift round's
routing. We started that round on a copy of this run's databases, and
stopped it in its detailed route, 25 minutes in at 6 threads, to keep the
machine for this run's own checks; it has not finished in any run.

slack failed on one endpoint by 0.08 ps at SS (``u_core.u_key_equation
.round[3]`` to ``g_group[1].coefficient[2]``), on timing without the clock
nets' parasitics. Worst hold was +3.2 ps.

Own scripts
-----------

Gray bus (SS and FF), cell mix (SLVT 1.5% of 146,025 instances), floorplan
and four-state passed. Scan shift failed, since Verilator could not build
``final.v`` either (``Instance has the same name as variable:
'core_clock_run_0'``); it passed on the renamed netlist above.

The clock-tree script, with sign-off's parasitics (which leave out the same
108 clock nets), failed at every corner in both modes. Figures in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - SS insertion, skew
     - FF insertion, skew
     - worst clock slew (SS, TT, FF)
   * - core_clk
     - 296.1 to 380.8, 84.7
     - 191.0 to 262.3, 71.3
     - 112.0, 111.7, 115.8
   * - lane0_clk
     - 158.6 to 205.5, 46.9
     - 101.4 to 131.9, 30.5
     - 38.4, 30.4, 27.1
   * - lane1_clk
     - 178.6 to 228.1, 49.5
     - 115.4 to 144.2, 28.8
     - 36.6, 28.9, 25.7
   * - ring_clk
     - 108.9 to 109.0, 0.1
     - 68.4 to 68.5, 0.1
     - 24.3, 16.2, 12.7
   * - scan_clk (shift)
     - 296.0 to 434.6, 138.6
     - 196.1 to 304.7, 108.5
     - 112.0, 111.7, 115.8

The worst clock slew is at one clock gate clone's clock pin
(``u_core.u_buffer.u_front_gate.u_gate_clone48/CLK``), on a leaf net of the
builder to which the balancing pass had moved four clone inputs from up to
40 um away. The lanes' figures rest on H-trees whose nets had no
parasitics, so they are too low by the wire delay of those nets; the
tree-stage figures above are the better guide (lane0_clk 211.5 to 268.9,
lane1_clk 271.3 to 330.8 ps).
