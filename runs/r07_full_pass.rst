r07: first full pass to GDS and the whole sign-off
====================================================

The netlist of the RTL freeze (commit c4c7cd1, 135,304 cells) through every
stage at 8 threads (placement at 7), with the flow of commits b243ee9 (scan
ports on their chain's clock, the three gated trees balanced, hold margin
5 ps at the tree) and e1e76a4 (the ECO stage). Synthesis and floorplan came
from the same committed sources in run r06's folder; everything from
placement on was built in a fresh folder. Then ``make signoff
SIGNOFF_FLAGS=--record``: the whole sign-off run and the project's scripts.

Clock trees
-----------

From ``build/cfec/logs/4_1_cts.log``, SS with placement parasitics::

   clock_balance lane0_clock  before     70 groups, group means 233.4 to 328.6 ps, flops 233.4 to 329.9 ps
   clock_balance lane0_clock  balanced   70 groups, group means 266.3 to 330.0 ps, flops 259.9 to 331.3 ps
   clock_balance lane1_clock  before     70 groups, group means 351.2 to 479.2 ps, flops 351.0 to 479.3 ps
   clock_balance lane1_clock  balanced   70 groups, group means 379.9 to 425.1 ps, flops 376.4 to 425.6 ps
   clock_balance core_clock   before    277 groups, group means 406.7 to 527.3 ps, flops 368.3 to 530.4 ps
   clock_balance core_clock   balanced  277 groups, group means 451.2 to 493.2 ps, flops 440.1 to 495.4 ps
   [INFO RSZ-0032] Inserted 7083 hold buffers.
   worst slack max -8.19
   worst slack min 1.55

Shift mode added 4,184 hold buffers and ended at -0.26 ps hold.

Routing and ECO
---------------

Global route without overflow (22.2% of the resources in use), detailed
route to 0 violations in 30:48. Extracted timing before the ECO: setup
-25.41 ps (TNS -314.77 ps), hold -12.32 ps (TNS -104.59 ps). The ECO::

   [INFO RSZ-0094] Found 74 endpoints with setup violations.
       final |       0 |      84 |        3 |      0 |     1 |    +0.0% |   10.311 | ...
   [INFO RSZ-0032] Inserted 1859 hold buffers.
   eco: 0 cells with a pin that has no access point
   eco: 3849 nets rerouted

and detailed routing ended at 0 violations after 32:17. The first try of
the finishing stage stopped on two overlaps::

   [WARNING DPL-0005] Overlap check failed (2).
    _166670_ (NOR3x2_ASAP7_75t_L) overlaps _166666_ (NOR2x1_ASAP7_75t_L)
    _166735_ (AND4x2_ASAP7_75t_SL) overlaps _166734_ (INVx1_ASAP7_75t_R)

Both cells had been resized by the ECO's setup repair and then locked in
its legalization. The stage now leaves resized cells free and checks the
placement before routing; the ECO was run again from the routed database
and the finishing stage passed.

A sign-off run on that first, overlapping database (a scratch configuration
pointing at it, not committed) showed the timing misses below before the
whole run did; its figures are not the record.

Sign-off
--------

``signoff run signoff/cfec.toml --out build/signoff/cfec -j 8 --record``
(from ``make signoff``), from ``build/signoff/cfec``:

- pass: lock, size, structure, design, bench, equiv, coverage, crossings,
  gatesim (24 of 24), mutants, drc (3 of 3; the deck ran on 133 of 663
  windows), placement, grid, corners, parasitics, exceptions, clocks (19 of
  19), constrained, sdc, macros, power, ir, lvs; antenna, rebuilt and
  frozen are not applicable.
- rtl: ``1280 of 15044 registers' next states differ from the RTL``, with
  180 RTL and 250 netlist registers unpaired; the netlist names
  ``u_core.u_chien.evaluator_terms[0][10]`` and on, bit indices that the
  10-bit RTL word lacks.
- slack::

     fail setup/func/SS: -0.031288 ns (at least 0), u_core.u_key_equation.g_group[0].gamma[7]$_SDFFE_PP0P_/QN to u_core.u_key_equation.g_group[7].swap$_DFF_P_/D; 12 of 31651 endpoints miss, by 0.1791 ns in all
     fail hold/func/TT: -0.005923 ns (at least 0), u_lane0.u_buffer.write_gray[4]$_SDFFE_PP0P_/QN to u_lane0.u_buffer.write_gray[5]$_SDFFE_PP0P_/SI; 2 of 31603 endpoints miss, by 0.006421 ns in all
     fail hold/func/FF: -0.015568 ns (at least 0), u_lane0.u_buffer.write_gray[4]$_SDFFE_PP0P_/QN to u_lane0.u_buffer.write_gray[5]$_SDFFE_PP0P_/SI; 63 of 31603 endpoints miss, by 0.1614 ns in all
     fail hold/shift/SS: -0.009505 ns (at least 0), scan_in[1] to u_lane0.u_counters.bank[53]$_SDFF_PP0_/SI; 8 of 31651 endpoints miss, by 0.03608 ns in all
     fail hold/shift/TT: -0.005923 ns (at least 0), u_lane0.u_buffer.write_gray[4]$_SDFFE_PP0P_/QN to u_lane0.u_buffer.write_gray[5]$_SDFFE_PP0P_/SI; 13 of 31651 endpoints miss, by 0.04182 ns in all
     fail hold/shift/FF: -0.019021 ns (at least 0), u_ring.u_registers.core_config_request$_SDFF_PP0_/QN to u_core.u_config.u_request_sync.stage1$_DFF_P_/D; 112 of 31651 endpoints miss, by 0.5376 ns in all

- electrical: 26 pins over the Liberty slew at SS (9 at TT, 7 at FF), in
  both modes, worst ``u_lane1_clock_mux.u_select/A`` and ``u_mux/B2`` at
  1.156 ns against 0.32 ns: the ``test_mode`` net.
- routing passes (6 of 6). Its first window found one corner-spacing
  marker on M2 at (64.43, 52.97) um, between ``net13122`` and
  ``_075241_``; the check's closer looks at that window did not hold it.

The last lines of the run::

   figures: bench_out_gbps=100.35 synth_cells=1.3529e+05 die_area_um2=66263 core_area_um2=63520 cell_area_um2=21082 wire_length_um=1.0799e+06 power_mw=126.45 period_ns=1 setup_slack_ns=-0.031288 hold_slack_ns=-0.019021 timed_endpoints=63622 exceptions=8 excepted_endpoints=168 max_delays_ns=0.8
   SIGNOFF FAIL cfec (not signed off): 25 passed; failed: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 107 minutes at ``-j 8``; the timing audits of the two modes
(about 35 minutes each) and the routing check (107 minutes) were the long
items. The pending rows were written while it ran, so it judged the misses
without them. A second run, ``signoff run signoff/cfec.toml --only
rtl,slack,electrical --out build/signoff/pending_check``, on the same
database::

   OPEN  rtl          5 of 6 items passed, 410 s
   OPEN  electrical   7 of 13 items passed, 1718 s
   OPEN  slack        30 of 36 items passed, 1720 s

``make signoff`` then ran the project's scripts and ended with make's
error, as its failing scripts require.

Own scripts (``make signoff`` runs them after the command; the figures here
are from the same scripts run on the same database and parasitics while the
command was still running, logs in ``build/cfec/logs/9_*.log`` from the
make run):

- ``clock_tree`` SS functional: core_clk 434.5 to 529.2 ps (skew 94.7,
  insertion 529.2 at a lane 1 register file's read clock), lane0_clk 250.4
  to 358.7 (108.2), lane1_clk 368.7 to 425.0 (56.3), ring_clk 159.4 to 163.1
  (3.7); worst clock slew 95.8 ps against Liberty's 227 ps. Shift: scan_clk
  534.4 to 668.2 ps (133.8). FF: core_clk 282.4 to 353.6 (71.2), scan_clk
  341.6 to 433.3 (91.7). Fails on skew and insertion.
- ``gray_bus``: passes at SS and FF; at SS the widest spread is 147.9 ps
  (lane 1 write pointer) and the longest path 707.1 ps (lane 0 read pointer).
- ``cell_mix``: SLVT 1.7% of 151,050 instances; passes.
- ``check_floorplan`` on ``final.odb``: every rule passes but one: routed
  utilization 48.7% against 53% within 4 points. Core 504.85 x 125.82 um.
- ``four_state`` and ``scan_shift`` (16 chains, 15,094 flops): pass.

Diagnosis and next steps. Against run r06 the tree balancing and the
scan-port clocks removed every large miss: setup is within 31 ps on 12
key-equation endpoints, where the ECO's own extraction saw +10.3 ps, so its
margin must grow or it must read sign-off's parasitics. Hold misses are
scan hops and, in shift mode, crossing paths, which the ECO does not repair
because it times functional mode only. ``test_mode`` is held by case
analysis, which keeps ``repair_design`` off its net, as it did for
``scan_en`` before the flow freed it. The insertion delay is set by the
tree builder's delay chains, which the balancing pass cannot remove yet.
