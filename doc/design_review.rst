Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could
show. A second reading of the plan added three cases (rows 17 to 19),
rows 20 to 32 are findings from the clock trees of runs r09 to r18, and
rows 33 to 37 come from reading the plan of the fifth clock attempt against
the specification's budgets. Each
row gives the failing case, its severity, the fix that the specification now
carries, and the test or run that covers it. A run named ``test=...`` is a
run of the top-level testbench. Every testbench run named here passed in
sign-off's bench check on the RTL of commit 8a37662 with the bench of
commit e8fd2bc. The runs that existed before then also passed in the
sign-off of runs r16 (Release 1.0), r18 (Release 1.1) and r20, on the
earlier RTL. A row whose run failed stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Configuration sent as toggle edges: the margin is written twice (the
       toggle is back where it started), then lane 0 is reset alone. Lane 0
       returns to the default margin and no edge ever arrives, while the
       ring reads back the programmed value. A ring reset alone sends no
       edge either.
     - serious
     - Free-running four-phase request and acknowledge per destination,
       idle state equal to the reset state on both sides, so each
       destination recaptures everything after any write or reset. A
       snapshot into a domain in reset is answered with a status bit and
       zero data.
     - ``test=margin``, ``test=ring_reset``
   * - 2
     - Gray pointer cleared on one side: write pointer 100, read pointer 90,
       a core reset alone clears the read pointer. Six Gray bits change at
       once, the write side sees a full buffer and the core re-reads 26
       consumed words. A lane reset alone is the mirror case. The same
       happens when a core reset starts within a few ns of a lane reset's
       release, and a core reset alone that is not followed by a flush
       leaves stale words that the deskew aligns on.
     - serious
     - Every lane reset clears both pointers. The core clears the read
       pointer while it sees the lane reset, and the lane clears the write
       pointer once it sees that back, so neither side reads a jump. A
       core reset clears neither. After every reset, the core's own too,
       the core flushes by stepping the read pointer up to the
       synchronized write pointer.
     - ``test=lane0_reset``, ``test=lane1_reset``, ``test=core_reset``,
       ``test=reset_flush``, the buffer unit
       bench's ``resets`` and ``mixed``, Gray-step assertions in the
       elastic buffer
   * - 3
     - Unwritten deinterleaver words: for 1232 groups after alignment
       branch 0 returns words never written, so about 27 garbage codewords
       would leave, and after a realignment groups mix data from before and
       after the break.
     - serious
     - The gearbox ignores the marker bit for 1232 groups after each
       alignment and frames at the first marker after that.
     - every bench run (first codewords after alignment compared with the
       model), ``test=marker_loss``; the four-state run on the routed
       netlist (runs r08 and r16, passed)
   * - 4
     - Markers paired a frame apart: lane 1 leads by 40 ns and the search
       starts between the two lanes' markers. Lane 0's frame ``n`` pairs
       with lane 1's frame ``n + 1``, every codeword fails, and nothing
       flags it.
     - serious
     - A marker pairs only within 24 words of the other lane, otherwise it
       is dropped and the search goes on.
     - ``test=search_stall``, ``test=marker_loss``
   * - 5
     - ``2e + f = 31`` reported as corrected: with ``f = 29`` and ``e = 1``
       the locator has degree 30, its extra root falls inside the code with
       probability 544/1023, and wrong data leaves as corrected.
     - serious
     - Acceptance checks ``deg Lambda = L``, ``2L - f <= 30`` and root count
       ``= L``. The specification proves that 31 is always flagged and
       states that 32 and more may be miscorrected.
     - ``test=limits``, model self-test
   * - 6
     - Marker phase against RS boundaries: 1232 groups is 9 frames plus 8
       groups, so a gearbox that counts frames from the marker misframes
       every codeword by 8 groups.
     - serious
     - The marked lane 0 codeword carries symbol 0 of an RS frame on branch
       0. The marker travels through branch 0's delay line and starts the
       frame when it leaves.
     - ``test=workload``
   * - 7
     - Clock insertion: RVT clock cells and the smallest clock gate give
       410 to 440 ps in the core tree and 430 ps for ``scan_clk`` at the
       lane sinks, over the 350 ps limit.
     - serious
     - LVT or SLVT clock cells, trunks on M6 and M7, ICGx2 or larger, the
       clock mux at each root, and ``scan_clk`` balanced after the domain
       trees. Macros clocked a little early.
     - skew and insertion script on the routed database: run r08 failed
       (core_clk 512.9 ps, scan_clk 634.4 ps at SS), and run r10 failed
       (core_clk 432.7 ps, lane1_clk 387.9 ps, scan_clk 517.4 ps at SS),
       run r15 failed (core_clk 421.2 ps, lane1_clk 381.1 ps, scan_clk
       487.3 ps at SS), and the release run r16 failed (core_clk 421.6 ps,
       lane1_clk 380.2 ps, scan_clk 487.8 ps at SS, skew 115.1 ps), run
       r18, the run of Release 1.1, failed (core_clk 385.9 ps, lane1_clk
       350.8 ps, scan_clk 428.7 ps at SS, skew 92.4 ps), and run r20 (the
       fifth attempt) met insertion and skew at every corner (core_clk
       321.3 ps, scan_clk 325.4 ps, skew 74.9 ps at SS) but failed on one
       tree pin's slew (66.2 ps against 65 at SS), so the row stays open
       and Release 1.1 carries the miss
   * - 8
     - Cell count: the unit table summed to 56,300, not about 50,000, with
       the key equation and the syndrome arrays underestimated.
     - serious
     - The planned size is corrected from the first synthesis, after
       ``NUM_LRP`` is set.
     - first synthesis count in ``runs/``, sign-off ``size`` (run r16,
       passed)
   * - 9
     - Utilization: a core sized from synthesis reads 59% before repair and
       63 to 66% once scan, taps, buffers and the tree are in.
     - serious
     - The outline is sized for 53% in the routed layout.
     - ``make check-floorplan`` (run r16, passed; 52.5% in the routed
       layout)
   * - 10
     - Chien and Forney in one stage: 30 roots found in the last three
       search cycles finish near cycle 74, over the 51.2-cycle arrival, so
       the lane buffers fill after about five such codewords.
     - serious
     - Forney is its own stage and reads a root queue that holds two
       codewords.
     - ``test=workload`` (errata bunched at the end of consecutive
       codewords)
   * - 11
     - "No candidate decodes" cannot happen, since an odd number of flips
       gives odd parity, which always names a position.
     - minor
     - The specification proves it, the model asserts it, the RTL has no
       path for it.
     - model assertion on every codeword
   * - 12
     - Scan chains stitched by location can link one synchronizer's first
       stage to another's, or end a chain on a first stage, which fails the
       crossing check after layout.
     - minor
     - Each synchronizer's stages are consecutive in a chain, and no chain
       ends on a first stage.
     - scan stitching, ``make check-floorplan`` and sign-off
       ``crossings`` (runs r08 and r16, all passed)
   * - 13
     - Reset latency at the ports: synchronized resets let ``out_valid`` and
       lane capture run two or three cycles on, and an access in the first
       cycle after release is taken or not by chance.
     - minor
     - The specification gives each port's assertion latency and first
       accepting edge, and how a codeword cut by a core reset ends.
     - reset runs of the bench (access at exactly the first accepting edge)
   * - 14
     - Shared deinterleaver macros: with one packing phase for all
       branches, the pair (5, 10) writes both branches on one tick and
       branch 1 reads and writes on one tick of a single-port RAM.
     - minor
     - Each branch has its own phase, so every access of a macro has its own
       tick modulo 5.
     - assertion in the deinterleaver, active in every bench run
   * - 15
     - Elastic buffer macros over the codeword buffers: with a 30 um output
       window the two groups stack to 81 of 95 um.
     - minor
     - Elastic buffer macros against the north band, output window at least
       50 um.
     - floorplan script and layout picture (run r16, passed)
   * - 16
     - IR drop could not be judged because no chip strap pitch was given.
     - minor
     - Feed points where the chip's M8 straps cross the block's M7 straps,
       at a pitch that the integration notes require of the chip.
     - sign-off ``ir`` (run r08, passed: VDD 2.42%, VSS 2.41%; run r16,
       passed: 2.42%)
   * - 17
     - A long output stall loses corrections: ``out_ready`` low for 300
       cycles from the first beat of codeword ``n``. If only admission
       drops and the key equation, search and Forney run on, the roots of
       ``n + 3`` overwrite those of ``n + 1``, and accepted codewords leave
       with wrong data and good status.
     - serious
     - Every stage after the syndromes stalls while the next stage's
       storage is full, and the stages hold as many codewords as the five
       slots, so an admitted codeword is always delivered correctly.
     - ``test=search_stall``
   * - 18
     - A ring reset changes the configuration bus while a lane captures it:
       bits move between 5.0 and 5.8 ns while the lane's capture edge falls
       in that window, so the lane can take a mixture such as margin 7 from
       old 4 and reset value 3.
     - serious
     - The bus is driven from a holding register that a ring reset leaves
       unchanged and that reloads only while the handshake is idle. Counter
       holding banks are likewise not changed by their domain's reset.
     - ``test=ring_reset``, crossing structure in sign-off
   * - 19
     - The gearbox cannot drop a codeword it has already forwarded: a lane
       reset after 20 of 46 beats leaves partial syndromes and a taken
       buffer slot. If the slot is never freed, five such realignments fill
       the buffer and every codeword is dropped until a core reset.
     - serious
     - The gearbox ends a cut codeword with an abort, which clears the
       syndrome accumulator and erasure list and returns the buffer slot.
     - ``test=marker_loss`` (six realignments mid-codeword)
   * - 20
     - The tree stage's clock wire model is too fast: clock nets were
       estimated at M5's 19.3 ohm/um, the routed distribution reads
       26 ohm/um and the leaf and gate nets 56 ohm/um with their vias. On
       r16's tree, core_clk's latest flop read 366.9 ps at the tree stage
       and 385.7 ps on the routing's extraction.
     - serious
     - Clock wire R and C per level from the extraction
       (``flow/clock_rc.py``); the tree stage estimates at 26.1 ohm/um and
       judges leaf slew at 56.3 ohm/um.
     - runs r17 and r18: the tree stage's skew within 10 ps of the routed
       extraction for every clock; latest and earliest flops 7 to 25 ps
       late, since the spacing rule lowered the distribution's C to
       0.148 fF/um (flow notes, Clock wire model), so the row stays open
   * - 21
     - The routed trees were edited after the balance: the ECO's 75
       clock-slew buffers on single branches and the last stage's move of
       a clock gate took core_clk's skew from 79.4 to 115.1 ps in run r16.
     - serious
     - Clock slew is repaired at the tree stage, before the balance, and
       no ECO round or later stage edits the clock network.
     - runs r17 and r18 (no clock edit after the tree stage); tree pins
       over 65 ps remain (r18: worst 85.7 ps at SS), from the balance and
       register-file clock pins (row 26), so the row stays open
   * - 22
     - No routing rule on the clocks: the distribution was routed like any
       signal.
     - minor
     - Twice the minimum spacing on every distribution net
       (``flow/clock_ndr.tcl``); M6 and M7 allow only one or five times the
       minimum width.
     - run r17: distribution capacitance 0.148 fF/um against r16's 0.169;
       88% of it still on M4 and M5
   * - 23
     - The clock muxes of core_clk and lane1_clk took 50 and 48 ps at SS,
       lane0_clk's 23 ps: core_clk's drove 8.7 fF of wire to the builder's
       root, and lane1_clk's input came from a 120 um run.
     - minor
     - The builder's root buffer moves beside the mux, and runs have a
       buffer every 80 um.
     - run r17: 43.7 ps (core_clk) and 33.6 ps (lane1_clk) at the tree
       stage; the ``AO22x2`` stays slow on the run's slew, so the row stays
       open
   * - 24
     - lane1_clk spans x = 92 to 467 um, because lane 1's counter bank and
       configuration registers sit by the ring at the west end.
     - serious
     - A placement region for them near lane 1.
     - open: three regions made global placement diverge (GPL-0305, runs
       r09 and r17's trials)
   * - 25
     - scan_clk is the union of the domain windows plus its runs, so it
       cannot meet 350 ps while core_clk's tree below its mux takes over
       300 ps.
     - serious
     - Padded runs that put every domain's shift window in one 80 ps
       window (specification, section Clock distribution).
     - open: run r18, 336.4 to 428.7 ps (skew 92.4) at sign-off
   * - 26
     - The tree stage repairs clock slew before its balance, and the balance
       then moves groups of flops onto other nets without reading their
       slew: run again right after r17's balance, the repair found loads up
       to 141.1 ps at the leaf model. A register file's clock pin (25 fF)
       shares a lane leaf net with up to 19 flops and gates.
     - serious
     - Trial v9: a clone of the net's driver for the moved groups, halfway
       to them, and a buffer for each macro clock pin.
     - open: on a global route v9 leaves 1 clock net over 65 ps where r17
       had 11 (``runs/r18_tree_trials.rst``); not in the flow, not routed
   * - 27
     - The ECO rounds' RSZ-0032 messages count hold repairs, not buffers:
       r17's rounds reported 408, 192 and 61 and inserted 1,944, 229
       and 78.
     - minor
     - Hold buffers are counted as instances in each stage's database
       (``flow/hold_trace.py``).
     - run r18: 9,915 hold buffers against r16's 11,241
   * - 28
     - core_clk's distribution takes 252.9 ps with eight buffers against
       its 160 ps budget: a binary tree over a 4:1 strip spends levels on
       single-fanout repeaters, and its wire runs on M4 and M5.
     - serious
     - A trunk along the strip on M6 and M7 with ribs, its segments of
       equal rib count, clock gates on the ribs beside the leaf buffers,
       ribs that reach far placed among their loads.
     - ``runs/r19_fishbone_trials.rst``: routed trials r19 (core_clk
       256.0 to 327.9 ps, five buffers after the mux counting the gate) and
       C (282.6 to 354.9 ps); open until a routed run signs it off
   * - 29
     - 81 ps pass before core_clk's root (run buffer and mux), and lane 1's
       run has two buffers before its mux.
     - minor
     - Runs with a buffer every 130 um, computed from the driver's
       resistance and the fitted wire model.
     - tree stage of the flow's trees: core_clk's mux output at 70.8 ps and
       lane1_clk's at 62.0 ps, one run buffer each
   * - 30
     - lane1_clk spans x = 92 to 467 um (row 24).
     - serious
     - The placement stage moves a lane's stray flops next to the logic
       that they serve and places again; the floorplan check holds each
       lane clock to 260 um in x.
     - ``make check-floorplan``: 231.9 um, and a fail on r18's placement
       (375.0 um)
   * - 31
     - Trial v9 (clones for moved groups, a buffer per macro clock pin, a
       buffer per scan_clk run) was not in the flow.
     - minor
     - In the flow. The trunks need no balancing, so clones serve only
       domains that are balanced.
     - routed trial C: no clock net over 65 ps (worst 64.7 ps), against
       r19's 30; open until a full run's ``clock_tree`` passes
   * - 32
     - 9,915 hold buffers, 6.7% of the instances; 3,346 end on scan
       inputs, because the chains are ordered without regard to the clock
       tree.
     - minor
     - None yet.
     - open
   * - 33
     - scan_clk reached core_clk's mux output at 128.2 ps in run r18, so a
       core tree within the old 280 ps per-domain figure still gave
       scan_clk 403 ps.
     - serious
     - scan_clk is judged on its own latest flop (330 ps at the tree stage)
       and window (80 ps); each domain's tree below its mux is limited by
       scan_clk's measured path to it (specification, section Clock
       distribution); the deepest domain's run leaves from the port's own
       buffer.
     - tree stage of the flow's trees in shift mode: 258.3 to 326.0 ps,
       core mux output at 81.7 ps; routed trial C 282.8 to 358.3 ps, so
       open
   * - 34
     - A mux at its clock pin moves a run below the mux and lengthens
       scan_clk's run by about 60 um.
     - serious
     - Each mux stays at its domain's centre, and both arrivals at the
       latest flop are read; a root buffer stands beside each mux.
     - trial record, both modes
   * - 35
     - M6 and M7 take only the widths of the width table, and an even
       multiple of the minimum width is a DRC class; a step longer than
       about twice the old one fails on the driver's resistance.
     - serious
     - 0.16 um at 0.072 um spacing was tried: the extraction gave it a
       minimum-width wire's resistance and the deck found 935 markers on M6
       and M7 (run r19). Minimum width at twice the spacing; the step from
       the driver's and the wire's resistance.
     - ``signoff run --only drc`` on routed trial C: pass
   * - 36
     - One wire model for every distribution net reads a 160 um segment
       on M6 at 0.16 um width about 40 ps slow.
     - serious
     - The distribution gets its own R and C at the tree stage
       (``estimate_clock_wires``), trunks and ribs apart, and its own levels
       in ``make clock-rc``; the routed trunk's taps are compared with the
       tree stage.
     - r19: 26% of the taps within 10 ps, then refitted (94% on r19's
       trees); C: 25% within 10 ps, RMS 13.9 ps, so open
   * - 37
     - With a mux at its pin, a tree that meets 300 ps overall can miss the
       distribution's line of the budget.
     - minor
     - The stage budget is a guide; the whole path is judged.
     - tree-stage latest-path reports (trial record)
