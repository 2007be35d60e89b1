r09 trials: clock-tree structures at the tree stage
====================================================

Before the full pass r09 we built the functional trees of several
structures on the scan database of run r08 (``build/cfec/3_scan.odb`` of
commit 579f5e0, same netlist and placement), each in a session of its own
at 4 to 6 threads, and stopped before timing repair. Each trial ran the
stage's own script up to the balancing pass, so the figures are the
``clock_balance`` lines of its log: mean clock arrival at the flops, SS
Liberty, placement parasitics with clock wires at the M5 resistance. In run
r08 these lines (core_clk 417.8 to 508.1 ps after balancing) came within
5 ps of the routed result at sign-off (418.8 to 512.9 ps), so they are the
figures we judged by. The own clock-tree script on the same databases
reads 40 to 100 ps more, because it estimates clock wires at the platform's
51 ohm/um, about 2.7 times the M5 value.

Where the latency went in r08
-----------------------------

On r08's tree the latest core_clk flop (a deinterleaver gather register)
was clocked through the mux (50 ps, driving 60 um of wire from the south
edge), a root buffer, four levels of the free tree, an LVT wire buffer, a
leaf, the gather clock gate (257 ps so far), then a second tree of six
levels that the builder grew behind that one gate, whose 469 flops run
along half the strip: 498 ps at SS. The register tree itself was padded by
six delay buffers of the builder (130 ps) to match the clock gates' own
tree. The lane 1 tree had to reach lane 1's configuration registers and
counters, which the placer puts by the ring at x = 95 um, 270 um from the
lane's clock mux, so it started 70 ps behind lane 0's.

Structures tried
----------------

.. list-table:: Flop clock arrivals after balancing (ps, SS, tree stage)
   :header-rows: 1

   * - trial
     - structure
     - core_clk
     - lane0_clk
     - lane1_clk
   * - A
     - r08's stage as it is (builder, clusters of 10 within 20 um)
     - 417.8 to 508.1
     - 247.5 to 290.5
     - 334.8 to 402.7
   * - B
     - A, with each clock gate cloned by region (at most 32 flops within
       40 um, 502 clones); the builder grows a small tree under each clone
     - 340.0 to 378.1
     - 227.2 to 274.7
     - 330.9 to 393.9
   * - C
     - B with clusters of 20 within 30 um
     - 353.6 to 451.9
     - 230.3 to 269.6
     - 327.5 to 402.7
   * - G
     - H-trees of BUFx24 from each mux (16 taps for core_clk, 4 for each
       lane), gates cloned to at most 16 flops within 20 um as ``ICGx5``
       leaves (1,250 clones), the builder under each tap
     - 389.7 to 451.2
     - 261.7 to 287.7
     - 378.7 to 468.5
   * - H2
     - H-trees as in G, the muxes moved to the centre of their flops and fed
       by buffer runs from the ports, and our own leaf buffers under each
       tap (groups of 24 within 30 um) instead of the builder
     - 322.5 to 404.9
     - 205.7 to 269.4
     - 271.9 to 333.9
   * - H4
     - H2 one level deeper (32 taps for core_clk) with leaves of 32
     - 337.1 to 411.8
     - 220.1 to 279.8
     - 290.0 to 356.0
   * - H6
     - H2 for the lanes and the ring, the builder for core_clk from its
       centred mux, gate clones as leaves in every domain
     - 314.7 to 378.6
     - 211.5 to 268.9
     - 271.3 to 330.8
   * - H7
     - H6 with the builder for the lanes as well
     - 314.7 to 378.6
     - 219.2 to 258.2
     - 305.0 to 366.4

Two trials (D and E, H-trees under the builder's gate subtrees) failed to
improve on B and are left out; D reached 389.0 to 524.7 ps on core_clk.
A fence that keeps lane 1's counters and configuration registers in the
lane's half (an exclusive region of 40 x 17.6 um) made global placement
diverge (``GPL-0305``), so the lane 1 tree still spans x = 92 to 467 um.

What the trials showed
----------------------

- Cloning the gates by region is the largest single gain: the builder's
  second tree behind each wide gate goes, and with it the delay chain that
  matched the free tree to the gates' tree (B against A: 130 ps off the
  latest core_clk flop, skew 90 to 38 ps).
- The H-tree gives the lanes their best trees (lane1_clk 271 to 331 ps
  against 331 to 394 with the builder), because its taps stand at equal
  wire length from the root across lane 1's wide spread.
- On core_clk the H-tree lost to the builder. Its top branches are 110 um
  long at the M5 resistance (61 ps for one segment), and each of 16 taps
  had to drive 15 to 35 leaves (45 ps, then 77 ps in a leaf with a 55 ps
  input slew). One more level (H4) cost as much as it saved.
- The latest core_clk path of H6, stage by stage at SS (from the tree
  stage's view): port and run buffer 38 ps, mux 50 ps, the builder's seven
  levels 216 ps, leaf 41 ps, clock gate 33 ps, 379 ps in all. The mux alone
  (``AO22x2``, the RTL's cell) costs 42 to 50 ps.

H6 went into the flow (commit 98d9cb7) and run r09 builds it from a clean
checkout.
