Implementation flow
===================

The block goes from RTL to GDS through Yosys, OpenROAD and KLayout scripts
under ``flow/``, driven by the top-level ``Makefile``. Settings live in
``flow/cfec.mk``. Platform files (LEF, Liberty, GDS, tracks, RC, layer map)
are read in place from ``$FLOW_HOME/platforms/asap7``, and everything the flow
writes goes to ``build/cfec/``.


Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - output
   * - ``make synth``
     - ``flow/synth.tcl``, ``flow/netlist.tcl``
     - ``synth.v``, ``1_synth.odb``
   * - ``make floorplan``
     - ``flow/floorplan.tcl`` with ``macros.tcl``, ``pins.tcl``, ``pdn.tcl``
     - ``2_floorplan.odb``
   * - ``make place``
     - ``flow/place.tcl`` with ``scan_flops.tcl``, ``flow/report_place.tcl``
     - ``3_1_global_place.odb``, ``3_2_repair_design.odb``, ``3_place.odb``
   * - ``make scan``
     - ``flow/scan.tcl``
     - ``3_scan.odb``, ``reports/scan_chains.txt``
   * - ``make cts``
     - ``flow/cts.tcl``, ``flow/cts_shift.tcl``, both through ``flow/load.tcl``
     - ``4_1_cts.odb``, ``4_cts.odb``
   * - ``make route``
     - ``flow/route.tcl``
     - ``5_1_grt.odb``, ``5_route.odb``
   * - ``make eco``
     - ``flow/extract.tcl``, ``flow/eco.tcl`` (three rounds), ``flow/clock_slew.tcl``, ``flow/eco_timing.tcl``, ``flow/eco_hold.tcl`` (two rounds), each round's routing through ``flow/eco_route.tcl``
     - ``5_route.spef``, ``6_1_eco.odb``, ``6_1_eco.spef``, ``6_2_eco.odb``, ``6_2_eco.spef``, ``6_eco.odb``, ``6_eco.spef``, ``6_4_eco.odb``, ``6_4_eco.spef``, ``6_5_1_eco.odb``, ``6_5_1_eco.spef``, ``6_5_eco.odb``
   * - ``make final``
     - ``flow/final.tcl``, ``flow/stream.py``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
   * - ``make views``
     - ``flow/views.tcl``, ``flow/timing_model.tcl``
     - ``views/``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - pass or fail on ``3_scan.odb``
   * - ``make early``
     - ``signoff run --early``
     - ``build/signoff/early``
   * - ``make ci-flow``
     - scan, the floorplan check and the early run
     - what CI runs
   * - ``make signoff``
     - everything to GDS, ``signoff run`` and the project's scripts
     - ``build/signoff/cfec``, ``logs/9_*.log``

A stage runs again only when the content of its inputs changes. Each stage
has a ``.sum`` file holding the checksums of its scripts and inputs, the
settings it reads and the tool versions. The file is rewritten only when its
content differs, so a fresh checkout or a ``touch`` reruns nothing. A stage
writes its database under a temporary name and renames it at the end, so a
failed run leaves no output that looks current. ``THREADS`` (default 8) sets
the thread count of OpenROAD and of both sign-off runs, the early and the
whole one. Runs repeat exactly only at the same thread count.

Synthesis
---------

``read_slang`` reads the files of ``design.json`` with the hierarchy kept. The
kit cells and the macros are black boxes from their Liberty, so the macro
models under ``rtl/macros`` are never synthesised and the RTL's own clock
mux and clock gate cells stay as written. Each unit is synthesised and mapped
as its own module, which keeps synthesis from merging equal registers of
different units, and the netlist is flattened at the end.

We follow the notes for ASAP7 above 20,000 cells:

- Liberty at SS, LVT first and then RVT. The first flavour gives the flops.
- No adder map and no generic ABC pass inside ``synth``. ABC maps once, with
  the platform's ``abc_area.script``, which maps for delay.
- ``DFFHQx4`` is in the don't-use list, since it has no scan twin. Flops map
  to ``DFFHQNx1``.
- Registers are named after the signal they hold (``u_core.u_chien.x[3]$_DFF_P_``).
- Arrays of registers are mapped to flops word by word (``proc`` and
  ``memory -nowiden``) before the generic script. Left to it, the words of
  the Chien search's arrays were joined into wide memory ports, and their
  flops were named ``evaluator_terms[0][29]`` and the like, which no RTL
  register is: sign-off's comparison with the RTL left 1,280 registers
  unpaired in run r07. With the arrays mapped first, that check passes on
  the synthesized netlist (135,144 cells against 135,304).

``build/cfec/reports/synth_stat.txt`` has the cell count and
``synth_units.txt`` the area of each unit, which the floorplan reads.


Floorplan
---------

Outline
~~~~~~~

The core is sized from the synthesised area for 53% utilization in the routed
layout, counting cells, taps and macros over the core.

- Every flop becomes a scan flop. ``SDFHx1`` is 1.350 um wide against 1.080
  for ``DFFHQNx1``, so flops grow by 25%.
- From the scan netlist to routing we allow 10%, as run r07 grew (19,133 to
  21,082 um2). The first full pass allowed 24%, the top of the range seen
  on ASAP7, and ended at 48.7% routed.
- Taps take one tap width (0.108 um) in every 25 um of row, 0.4% of the core.

With the current RTL this gives:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesised cells (without macros)
     - 18,029 um2, of which flops 4,401 um2
   * - expected routed cells
     - (18,029 + 0.25 x 4,401) x 1.10 = 21,042 um2
   * - macros
     - 8 x 702.2 + 2 x 1,556.1 + 4 x 234.1 = 9,666 um2
   * - core
     - (21,042 + 9,666) / (0.53 - 0.0035) = 58,330 um2
   * - core outline
     - 484.002 x 120.690 um (58,414 um2, 4.01 to 1), 447 rows
   * - die
     - core plus 2.16 um on each side for the pins: 488.322 x 125.010 um
   * - utilization
     - 47.8% at the floorplan, 52.9% expected when routed

The width is snapped to the 0.054 um site and the height to the 0.27 um row.
The floorplan recomputes these numbers from each new netlist and writes them
to ``build/cfec/reports/floorplan.txt``.

The table is the RTL of Release 1.1. The mended RTL synthesizes to
18,048 um2, and the same sizing gives a core of 484.326 x 120.690 um and a
die of 61,085.6 um2 (run r22), over the specification's 61,050. The die is
therefore capped at ``DIE_AREA_MAX`` (61,050 um2): where the estimate gives
more, the core keeps its height and is narrowed to the widest whole number of
sites that fits, and the report says so. For the mended RTL that is again
484.002 x 120.690 um (die 61,045.1 um2), 53.0% expected when routed.

Bands
~~~~~

The strip follows the data flow from the line equalizer in the north to the
host transmit path in the south. Every kit macro has its pins on one short
edge (M4, left in R0), so each is placed in R0 or MY to face its pins to a
channel. Rows are cut 2.16 um around every macro, and the channels that two
macros share carry soft placement blockages, which keep logic out at global
placement and leave the tracks to the router.

- South band. The two codeword buffers (``fakeram7_64x256``) flank a 54 um
  output window on the centre line with their pins towards it. Four
  deinterleaver macros (``fakeram_256x64``) stand west of the window and four
  east, in pairs facing a 12.96 um channel, back to back between pairs. All
  ten stand on the core's south edge.
- Centre. The elastic buffer register files stand under the north band, lane
  0's pair just west of the centre line and lane 1's just east, each pair
  facing a 12.96 um channel. The 12.96 um gap between the lanes holds the
  pointer synchronizers. The north band is as deep as the lanes' logic needs
  at the target utilization, about 15 um for the 3,203 um2 of lane logic.
- Middle band. Deskew, gearbox, syndrome, key equation and Chien search are
  left to timing-driven global placement between the register files and the
  south band.

The south band spans 323 um of the 504 um core. The rest of the core's south
edge stays free for logic.

Pins
~~~~

North and south pins are on M5, east and west pins on M4, each spread evenly
over its stretch.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east or south to north
   * - north, west half
     - lane 0: ``hard[i]`` then ``rel[3i]`` to ``rel[3i+2]`` for bits 0 to 63,
       ``valid``, ``marker``, ``clk``, ``rst_n``, then bits 64 to 127
   * - north, centre
     - ``scan_clk``
   * - north, east half
     - lane 1, in the same order
   * - south, output window
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,
       ``out_data``, ``out_status``, with ``core_clk`` and ``core_rst_n`` in
       the middle
   * - west, middle half
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_start``, ``ring_in_data``,
       ``test_mode``, ``scan_en``, ``scan_in``
   * - east, middle half
     - ``ring_out_start``, ``ring_out_data``, ``scan_out``

Signal and clock routing use M2 to M7. M1 carries the cell pins and rails.


Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - straps, 0.072 apart
     - 0.12
     - 5.4
   * - M6
     - straps, 0.096 apart
     - 0.288
     - 5.4
   * - M7
     - straps, 0.096 apart, the block's VDD and VSS pins
     - 0.544
     - 21.6

The chip feeds the block where its M8 straps cross the M7 straps. pdngen packs
V6 cuts 34 nm apart, where the deck wants 45, so the M6 to M7 connection has a
cut pitch of 0.078 um. The macros' supply pins are M4 bars, joined to the M5
straps over them in a macro grid with the same 2.16 um halo. Nothing is drawn
above M7. The IR drop budget of 3% is checked at sign-off on the routed
layout.


Constraints
-----------

Times are in ps and capacitances in fF, as in the ASAP7 Liberty. Both SDC
files set clocks, derates, mode, drivers and loads, then the interfaces, and
work before and after the clock tree. Port delays take their clock from
``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, which adds the reference pin
of the register nearest the mean clock arrival once ``clock_tree_built`` is
set, so the budgets follow the tree.

.. list-table::
   :header-rows: 1

   * - item
     - ``cfec_func.sdc``
     - ``cfec_shift.sdc``
   * - clocks (period, setup uncertainty)
     - ``lane0_clk``, ``lane1_clk`` 2258 and 68, ``core_clk`` 1000 and 30,
       ``ring_clk`` 5000 and 150
     - ``scan_clk`` 10000 and 300
   * - hold uncertainty
     - 8
     - 8
   * - derates
     - 5% early and late on cells and nets, 10% on the macros
     - the same
   * - ``test_mode``, ``scan_en``
     - 0
     - 1
   * - drivers and loads
     - ``BUFx2_ASAP7_75t_R`` on every input, 5 fF on every output
     - the same
   * - lane inputs
     - 900 max and 40 min on the lane's clock
     - 2000 and 0 on ``scan_clk``
   * - output stream
     - 450 max and -30 min on ``core_clk``, ``out_ready`` 450 and 0
     - 2000 and 0
   * - ring ports
     - 2000 and 0 on ``ring_clk``
     - 2000 and 0
   * - scan ports
     - 450 max and 0 min on the clock of the chain's domain
     - 2000 and 0

Setup uncertainty is 3% of each period. For the lanes that is 67.74 ps, which
we round up to the specification's 68 ps. Clocks are created on the top
ports, and each passes a clock mux whose select is ``test_mode``, so case
analysis on ``test_mode`` leaves one clock per mux in each mode.

Exceptions, each with its reason in the SDC:

- ``set_case_analysis`` on ``test_mode`` and ``scan_en`` selects the mode.
- ``set_max_delay 800 -ignore_clock_latency`` with ``set_false_path -hold``
  between each pair of clocks that exchange data (each lane with the core
  and the ring, and the core with the ring). Every such path passes a
  two-flop synchronizer or is qualified by one. The bound keeps the bits of a
  Gray pointer or handshake bus within one core cycle of each other, and a
  hold check between unrelated edges has no meaning. There are no clock
  groups and no blanket false paths.
- The same bound from the four reset ports, which are asynchronous and reach
  only their domain's reset synchronizer.

In shift mode the tester drives and strobes every port on ``scan_clk``, and
the resets are timed as ordinary inputs.


Placement
---------

Every ``DFFHQN`` flop becomes the ``SDFH`` scan flop of the same drive and
flavour before anything is placed, so that placement sees the real area. The
kit's ``scan_replace`` crashes on ASAP7 and ``swapMaster`` refuses a master
with more pins, so ``flow/scan_flops.tcl`` deletes each flop and creates it
again under its own name, with ``SE`` on ``scan_en`` and ``SI`` open. Like
``DFFHQN``, ``SDFH`` has only ``QN``, so each stage of a chain inverts.

Synthesis buffers are then removed, every port gets a buffer (``test_mode``
and ``scan_en`` by hand, since the SDC holds them constant), and global
placement runs timing- and routability-driven at a density of 0.62. Then
``repair_design``, legalization, ``repair_timing`` for setup at SS with the
functional SDC, and detailed placement. Synthesis leaves one tie cell for
all constant loads of each value, so ``repair_tie_fanout`` gives every load
its own before global placement. In the first routed pass the single
``TIELO`` drove 120 loads across the block, at a slew of 3.4 ns.

Global placement pulls lane 1's counter bank and configuration capture
(144 flops and their two clock gates) west to the ring, which they talk
to, and lane1_clk then spanned 375 um. Placement regions for them made
global placement diverge (GPL-0305). After global placement, a lane's flops
and clock gates farther than ``LANE_CLOCK_SPAN`` (260 um) from the lane's
own edge of the core are therefore moved, unit by unit, into the rows
nearest the lane logic that the unit serves (found through the unit's own
logic and buffers from its flops' ``D`` and ``QN``), held there, and global
placement runs again from where everything stands
(``-skip_initial_place``). Detailed placement legalizes them with the rest.
``global_placement -incremental`` moved nothing while every cell was
placed (GPL-0156); with the units' logic unplaced it ignored ``-density``
(GPL-0023 read 0.47 against 0.62) and spread the block, for 16% more
wirelength. In the flow the two units move from (94.9, 69.8) and
(131.6, 108.7) um to (419.8, 97.6) and (267.2, 114.7) um, lane1_clk's flops
span 231.9 um, the wirelength after detailed placement falls from 822,514
to 801,993 um, and the lane 1 crossings with ring_clk keep 360.8 ps of
their 800 ps bound (368.9 ps before). The worst setup slack at placement
falls from +14.2 to +1.0 ps.
The ring's own registers then follow their configuration bus east: in run
r20 63 of ring_clk's 65 flops stand at x = 196.5 to 204.1 um, 200 um from
its pin on the west edge, so its run takes two buffers and ring_clk reads
later than in r18, where the ring sat at the west end. Holding the ring's
flops beside their pins as well (trial T in ``runs/r20_clean_run.rst``)
gave ring_clk 111.7 to 112.4 ps at the tree stage but cost lane0_clk 30 ps
of skew and the lane 1 crossings all but 53 ps of their bound; it is not
in the flow.
``repair_design`` leaves a net under case analysis alone, so ``scan_en``,
which reaches all 14,959 scan flops, and ``test_mode``, which reaches every
clock mux, are freed from it while the design is repaired and get their
buffer trees. With ``test_mode`` held, run r07 reached the lane 1 clock mux
at 1.156 ns of slew. New cells are connected to the supplies before the database is
written. Hold is left to the clock tree stage.

``build/cfec/reports/3_place_timing.txt`` has the worst and total negative
slack of each clock and of the bounded crossings, the three worst paths of
each, and ``check_setup``. ``3_place.png`` is an image of the placement.


Scan chains
-----------

``flow/scan.tcl`` stitches 16 chains on the placed database, from
``scan_in[i]`` to ``scan_out[i]``. Each flop's domain is found by following
its clock pin back through clock gates to the clock mux of the domain. Every
domain gets one chain, and each further chain goes to the domain whose
chains are longest at that point.

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
     - longest chain
   * - ``lane0``
     - 1,723
     - 2
     - 865
   * - ``lane1``
     - 1,723
     - 2
     - 867
   * - ``core``
     - 11,448
     - 11
     - 1,048
   * - ``ring``
     - 65
     - 1
     - 65

A domain's flops are cut into stripes of equal count from west to east, one
for each chain, and each stripe is walked in a serpentine over bands of four
rows. The two stages of each ``cfec_sync`` bit form one unit, first stage
then second, so no chain can end on a first stage. Flops that share a clock
net stay together in the chain, in the order of their mean place on the
walk. Hops between clock gates need hold buffers, since the gated branches
differ in arrival, and the grouping keeps those hops few.

``scan_out`` is tied low in the RTL. The stage takes the ports off their tie
nets, removes a tie cell left without a load, and gives every ``scan_in``
and ``scan_out`` its own port buffer. ``repair_design`` then buffers the new long nets, and the cells are
legalized again. ``build/cfec/reports/scan_chains.txt`` lists each chain with
its domain, length and end flops.

``scripts/scan_shift.sh`` shifts a random pattern through every chain of a
netlist (``NETLIST``, default ``build/cfec/final.v``) in Verilator, with
``test_mode`` and ``scan_en`` at 1 and all clocks but ``scan_clk`` stopped.
The cell models come from the SS Liberty functions through Yosys, and the
clock gates' latch is written out by the script, since Yosys reads no
``statetable``. The chain lengths come from ``scan_chains.txt``, not from
the netlist, so a lost or skipped flop changes the delay at ``scan_out``.
After ``L`` rising edges ``scan_out[i]`` must equal the bit shifted in ``L``
edges earlier, inverted when ``L`` is odd. The script also fails when the
netlist's scan flops and the chains' lengths do not add up to the same
count. With ``SI`` of one flop in chain 13 tied low, 35 of 66 samples of
that chain were wrong and the script failed.


Clock trees
-----------

The stages after placement open the database through ``flow/load.tcl`` with
two corners: ``slow`` (SS Liberty) and ``fast`` (FF Liberty), each with the
macros' typical view. The SEQ files are copies from the Makefile without
the condition that disables the clock gates' falling arc once ``SE`` is
held at 1, as sign-off reads them, so that shift mode reaches the flops
behind the gates. The distribution nets (those whose loads are all clock
buffers, muxes or clock gates) are routed on M6 and M7 at minimum width and
twice the minimum spacing (``flow/clock_ndr.tcl``, after global routing),
and the global router keeps every clock net that clocks no register to
those two layers (``CLOCK_LAYERS``). Leaf and gate nets keep the default
rule on M2 to M7. Up to run r18 the distribution was routed on M4 to M7 at
twice the minimum spacing, and the router kept 88% of it on M4 and M5. Run
r19 drew it 0.16 um wide, which broke the deck (below).

Clock wire model
~~~~~~~~~~~~~~~~

Placement estimates give every clock net one resistance and capacitance
per micron (``set_wire_rc -clock``). We took both from run r16's routed
trees: ``flow/clock_rc.py`` (``make clock-rc``) walks each tree from its
port through the mux to the sinks, sorts the nets by level, and sums the
routed length per layer from the database and R and C from sign-off's SS
extraction. R includes the vias. Figures for all clocks together:

.. list-table:: Clock wires of run r16 by level (sign-off's SS extraction)
   :header-rows: 1

   * - level
     - nets
     - length (um)
     - R (ohm/um)
     - C (fF/um)
     - vias per net
     - layers (share of length)
   * - run (port to mux)
     - 33
     - 554
     - 25.0
     - 0.153
     - 6.4
     - M4 39%, M5 33%, M6 17%
   * - distribution
     - 133
     - 8,060
     - 26.2
     - 0.169
     - 30.7
     - M4 50%, M5 33%, M6 12%
   * - leaf
     - 513
     - 8,969
     - 50.4
     - 0.166
     - 26.5
     - M4 38%, M3 28%, M2 22%
   * - gate to flop
     - 1,399
     - 25,573
     - 58.4
     - 0.183
     - 32.1
     - M3 46%, M2 30%, M4 18%
   * - ECO clock-slew buffers
     - 75
     - 2,373
     - 30.9
     - 0.172
     - 24.0
     - M4 56%, M5 36%

The platform's own clock value, 51.4 ohm/um, is close to the length-weighted
mean of all clock wire (49.3), and the M5 value of 19.3 ohm/um that the tree
stage used up to run r16 is under every level. The leaf and gate nets are
short and run on M2 and M3 with a via stack at every pin, so their
resistance per micron is twice the distribution's.

``flow/clock_compare.tcl`` (``make clock-compare``) reads the flop clock
arrivals per clock at SS on one database with one kind of parasitics. On
r16's tree as the tree stage left it (``4_cts.odb``), against the
extraction of the same tree after detailed routing and before any ECO
edit:

.. list-table:: Flop clock arrivals of run r16's tree at SS (ps)
   :header-rows: 1

   * - parasitics
     - core_clk
     - lane0_clk
     - lane1_clk
   * - placement, 19.3 ohm/um (the stage's model)
     - 306.0 to 366.9 (60.9)
     - 205.4 to 263.6 (58.2)
     - 263.5 to 325.5 (61.9)
   * - placement, 26.1 ohm/um
     - 314.6 to 381.2 (66.6)
     - 211.3 to 274.1 (62.8)
     - 278.7 to 343.7 (65.0)
   * - placement, 35 ohm/um
     - 330.8 to 408.4 (77.6)
     - 221.9 to 291.2 (69.4)
     - 304.0 to 373.5 (69.5)
   * - global route, per-layer RC
     - 317.7 to 387.8 (70.1)
     - 212.2 to 277.4 (65.1)
     - 270.1 to 346.8 (76.7)
   * - detailed route, extracted (``5_route.spef``)
     - 306.2 to 385.7 (79.4)
     - 200.5 to 263.3 (62.8)
     - 260.5 to 341.4 (80.9)
   * - finished layout, sign-off's extraction
     - 306.5 to 421.6 (115.1)
     - 197.1 to 284.2 (87.1)
     - 299.5 to 380.2 (80.7)

No single resistance makes placement estimates agree with the extraction
for every clock. At 19.3 ohm/um the earliest flops agree within 5 ps, but
core_clk's and lane1_clk's latest read 16 to 19 ps early, because the late
branches are the long upper nets, whose routed resistance is 26 ohm/um. At
26.1 ohm/um the latest agree within 5 ps on core_clk and lane1_clk (lane0_clk
reads 11 ps late), and the earliest read 8 to 18 ps late. The global
route's estimate agrees on skew within 10 ps for every clock, and reads 2 to
14 ps late. We set the tree stage to
26.1 ohm/um and 0.168 fF/um (``CLOCK_WIRE_RC``, the runs and distribution)
for the builder and the balance, and judge a tree again on a global route.
Slew at the leaves is judged at 56.3 ohm/um and 0.178 fF/um
(``CLOCK_LEAF_RC``). The last two rows show where run r16's balance went:
routing widened core_clk's skew by 18 ps, and the ECO's clock-slew buffers
and the last stage's clock-gate move widened it by another 36 ps. The ECO
now leaves the clock network alone.

On run r17's tree, built on this model and routed with the spacing rule,
the tree stage's skew came within 10 ps of the routing's extraction for
every clock, and its earliest and latest flops read 8 to 25 ps late
(``runs/r17_calibrated_trees.rst``). ``make clock-rc`` on r17's finished
layout with sign-off's SS extraction (all clocks together):

.. list-table:: Clock wires of run r17 by level (sign-off's SS extraction)
   :header-rows: 1

   * - level
     - nets
     - length (um)
     - R (ohm/um)
     - C (fF/um)
     - vias per net
     - layers (share of length)
   * - run (port to mux)
     - 33
     - 723
     - 24.0
     - 0.126
     - 7.5
     - M4 48%, M5 34%, M6 12%
   * - distribution
     - 166
     - 8,881
     - 27.8
     - 0.148
     - 30.3
     - M4 55%, M5 33%, M6 6%
   * - leaf
     - 448
     - 8,912
     - 49.7
     - 0.167
     - 29.4
     - M4 36%, M3 28%, M2 22%
   * - gate to flop
     - 1,399
     - 25,564
     - 58.3
     - 0.182
     - 32.1
     - M3 46%, M2 30%, M4 18%
   * - tree-stage clock-slew buffers
     - 41
     - 1,206
     - 32.9
     - 0.143
     - 25.7
     - M4 55%, M5 35%

The spacing rule lowered the capacitance of the runs from 0.153 to
0.126 fF/um and of the distribution from 0.169 to 0.148; R moved little.
The model does not take this in yet: for the runs and distribution it
would be 27.5 ohm/um and 0.146 fF/um. The router kept 88% of the
distribution on M4 and M5 although the rule allows M4 to M7. The leaf
level differs by domain: core_clk's leaf nets read 44.1 ohm/um, lane 0's
64.6 and lane 1's 68.9, since the lanes' leaf nets run 85% on M2 and M3
with 54 vias per net; their gate nets read 71.1 and 73.5 ohm/um. The leaf
model of 56.3 ohm/um is therefore short for the lanes.

The model is not the only cause of the tree-pin slew misses. Read again on
r17's ``4_cts.odb`` at the leaf model, 62 clock nets have a load over
55 ps (40 over 65 ps); at the distribution's 26.1 ohm/um, 16 are over
55 ps and 6 over 65 ps. The slew repair runs before the balance, and the
balance then moves groups of flops onto other nets of the free tree (750
moves on core_clk) without reading their slew: run again right after the
balance, the repair finds loads up to 141.1 ps at the leaf model. A
register file's clock pin (25 fF) on a lane leaf net is the other cause.
Trials of fixes, judged at the tree stage and on a global route, are in
``runs/r18_tree_trials.rst``; the flow took the clone and the macro buffers
from them (v9), described below.

The trunk rule. M6 and M7 take only the widths of the tech LEF's width
table (0.032, 0.16, 0.288 um and up), and the DRC deck flags an even
multiple of the minimum width. Run r19 drew the distribution 0.16 um wide
at 0.072 um spacing and modelled it at the kit's layer resistance scaled to
that width (2.37 and 2.51 ohm/um) with 0.23 fF/um. Its routed trial
(``runs/r19_fishbone_trials.rst``) showed two things. The kit's extraction
rules (``flow/extract.tcl``; sign-off's help names one set for ASAP7) give the wide wire the resistance of a
minimum-width one: ``ring_clock_run_0_net``'s 46.5 um of M6 at the rule's
width reads 554 ohm, 11.9 ohm/um. And sign-off's deck found 564 M6.AUX.3
("M6 may not bend"), 151 M6.W.3, 108 M6 spacing and 112 M7 markers on the
routed database, which r18's minimum-width wires passed. The width gained
nothing and broke the deck, so the distribution is drawn at minimum width
and twice the minimum spacing, the lower capacitance being the rule's gain.

The trunk model is fitted on that routed trial. OpenROAD gives every clock
net one pair of ``set_wire_rc -clock`` values, so ``estimate_clock_wires``
(``flow/clock_slew.tcl``) estimates the whole design at the leaf model and
then each distribution net again, through ``est::estimate_parasitic_net``:
nets that drive only buffers and muxes (runs, trunk segments) at
``CLOCK_TRUNK_RC``, nets that drive clock gates too (ribs) at
``CLOCK_RIB_RC``. ``make clock-rc`` on the trial gave 20.2 and 33.1 ohm/um
(sums of resistors over length, via stacks included) and 0.143 and
0.146 fF/um. Read on r19's own tree-stage database and set against the
routed arrival at each of the 1,748 distribution loads, 16 and 25 ohm/um
with those capacitances fit best: an RMS difference of 5.9 ps and 94% of the
loads within 10 ps, against 19.0 ps and 26% for the first model. Every
tree-stage estimate goes through it.

``make clock-fit`` (``flow/clock_fit.tcl``) sets the model against an
extraction of a routed database: at SS it reads, for each distribution
net, the worst load slew and the arrival at its driver's output on the
extraction, then on placement estimates at the flow's models and at each
candidate trunk or rib model given (``FIT_TRUNK``, ``FIT_RIB``), and prints
each level's mean and RMS error and the twenty nets that the flow's model
under-reads most. On run r24's routing (the tree of r23), the flow's trunk
model reads the 47 trunk nets' arrivals 11.0 ps early on average (RMS
16.9) and the 174 ribs' 18.8 ps early, and ``core_trunk_root_net`` 34.7 ps
under its extracted 86.7 ps of slew. That net is 200.4 um of M6 and 20.9 um
of M5, as planned; its extraction reads 14.0 ohm/um and 0.196 fF/um (16.3 fF
to ground and 27.1 fF of coupling), against the model's 16 ohm/um and
0.143 fF/um. Run r24's record gives the candidates' errors.

The repeater step follows from the driver as much as from the wire. An
SLVT ``BUFx24`` at SS adds 0.233 ps of delay and 0.583 ps of output
transition per fF (Liberty, 10 ps input slew), about 340 ohm. A run of
L um into one ``BUFx24`` input (2.35 fF) leaves the driver with
9 + 0.583 (C_w + 2.35) ps of transition, and the wire adds
2.2 R_w (C_w / 2 + 2.35 fF). On the trunk model that is 51 ps at 120 um
and 57 ps at 130 um, the root of the sum of squares; the tree stage's own
estimate reads at most 51 ps at the far end of the flow's legs of up to
130 um (ring_clk's run, the scan_clk runs), so runs take a buffer every
130 um (``CLOCK_RUN_STEP``, ``SCAN_CLOCK_STEP``). The slew repair then
catches any load over 55 ps.

``flow/cts.tcl`` builds the four functional trees with the functional SDC.
The structure and its latency budget are in the specification, section
Clock distribution.

- Each clock mux moves to the centre of its domain's flops and is held
  firm. The functional clock reaches it through a run of SLVT ``BUFx24``
  from its port, one buffer every 130 um at most. In run r08 the muxes stood
  at their pins, and core_clk's mux, on the south edge, drove 60 um of wire
  to the tree's root (50 ps and an LVT wire buffer). With the mux at the
  centre, both the functional and the scan clock travel the shortest way.
- The muxes and clock gates become SLVT. Every clock gate becomes an SLVT
  ``ICGx5`` and is cloned by region (``flow/clock_gates.tcl``): its flops
  are halved at the median of their wider side until each part holds at most
  16 flops within 20 um, and each part gets a clone at its centroid that
  shares the gate's inputs. The 149 gates of the netlist become 1,399.
- lane0_clk, lane1_clk and core_clk get a trunk with ribs
  (``clock_fishbone`` in ``flow/clock_htree.tcl``, ``CLOCK_FISHBONE``). The
  trunk runs along x at the mux's height. The sinks' box is cut into columns
  (16 on lane 0, 24 on lane 1, 32 on the core), and the free flops of each
  column get SLVT ``BUFx24`` leaves over groups of at most 24 within 30 um.
  The clock gates and leaf buffers above the trunk and those below, nearest
  first, go to rib buffers of at most 16 loads. A rib buffer stands on the
  trunk at the column's centre, or at the centre of its loads where one of
  them lies more than 25 um from the trunk (``CLOCK_RIB_REACH``): in run
  r19, whose ribs all stood on the trunk, the ribs that reached more than
  30 um, to the core's south band, read 58.9 ps of worst routed load slew on
  average and up to 146.8 ps, the rest 36.3. A clock gate stands as deep as
  a leaf buffer, so gated and free flops are equally deep and need no
  balancing. The ribs, in order along x, fall into segments of equal count
  (two on a lane, eight on the core), each driven by a buffer on the trunk
  in its middle. A root buffer beside the mux drives the segment buffers,
  on the core through a buffer in each half, 0.9 of the way from the root
  to the middle of the half's segments (``CLOCK_HALF_REACH``): at the
  middle, the root net read 59.9 ps and both halves got a slew buffer.
  Segments of equal length left the core's dense east end on one segment at
  60.6 ps, and its slew buffers made the latest flop; twelve segments
  instead of eight loaded the half nets, whose slew buffers on some
  segments only widened the skew to 89 ps.
- ring_clk, 65 flops, gets one tap and leaf buffers (``clock_htree`` with
  no level). The H-tree of ``clock_htree`` and the tree builder stay in the
  flow for domains listed in ``HTREE_LEVELS`` or in neither list; on the core
  an H-tree of three levels read 43 to 53 ps later than the trunk, and the
  builder 113 ps later (``runs/r19_fishbone_trials.rst``).
- The 14 macros' clock pins leave their nets before the build and join the
  tree afterwards, each through a ``BUFx24`` of its own 3 um outside the
  macro's edge, on the net whose driver is timed closest to 20 ps plus the
  buffer's 25 ps ahead of the tree's mean flop, weighed against the distance
  to the pin (``reports/4_macro_clocks.txt``). A register file's clock pin
  loads 25 fF, and on a lane leaf net beside flops it broke the clock slew
  limit (run r17).
- Clock slew is repaired on the functional trees at the tree stage, on the
  two models, so that no clock edit follows routing. Each target lies under
  the SDCs' 65 ps by what the routing adds to the estimate: leaf nets 55 ps
  (``CLOCK_SLEW_TARGET``), trunk nets, whose loads are all clock buffers,
  45 ps (``CLOCK_TRUNK_SLEW_TARGET``), and ribs, trunk nets with clock
  gates among their loads, 40 ps (``CLOCK_RIB_SLEW_TARGET``). The routing
  reads trunk and rib loads up to about 20 ps over their estimate, most
  where loads crowd, and a clock gate's clock pin is held to the limit as a
  register clock pin. The repair has three steps (``flow/clock_slew.tcl``):

  - ``split_distribution_slew`` splits each trunk net over its target
    between its driver and a copy of it beside it, on the same input, into
    the loads on either side of the driver or the two halves of the loads
    in order along the net, whichever gives the worse net the smaller
    product of loads and reach. Every load keeps its depth, where a series
    buffer on some loads puts them a stage behind the rest. Nets go from
    the leaves up, in up to ``CLOCK_SPLIT_PASSES`` passes on a new estimate
    each, since a copy loads the net above it. A net of one load, or of
    two on one side, and a driver on a clock mux that already drives two
    are left to the next steps.
  - ``repair_clock_legs`` takes the legs of each clock mux, the nets from
    the buffers beside the mux to the far halves of the trunk. A leg
    carries its loads, a half buffer and its split copies, at its far end,
    about 100 um out, so both the wire's resistance and the loads'
    capacitance make its slew. Where one leg reads over the trunk target,
    every leg of that mux gets a repeater ``CLOCK_LEG_REACH`` (0.7) of the
    way from its driver to its loads, where the trunk model gives the two
    wires about equal delay, so that both halves of the tree take one stage
    more. A buffer on one leg alone would put that half a stage behind the
    other, and a leg with loads on both sides of its driver has no far end;
    it is left and reported.
  - ``repair_clock_slew`` (described with the ECO below) takes the nets
    still over ``CLOCK_SLEW_TARGET``, the legs and their repeaters' nets
    excepted.

  The trials behind these rules are in ``runs/r24_split_trunk.rst`` and
  ``runs/r26_clock_gate_slew.rst``.
- ``flow/clock_balance.tcl`` balances the domains in
  ``CLOCK_BALANCE_DOMAINS``, none at present: on the trunks it widened the
  lanes' skew from 27 to 44 ps. For builder and H-tree domains it moves a
  group of flops (behind a clock gate or a leaf buffer) off the free tree's
  mean by more than 10 ps to the net whose arrival suits it best, puts a
  clock gate that moves onto a net of buffers only on a clone of the net's
  driver halfway towards it, undoes a move that leaves its group no better,
  clones the driver again for groups that put a net over the slew target,
  and pads groups still early with ``BUFx2`` LVT delay cells.
- The SDC is sourced again with ``clock_tree_built`` set, so the port
  budgets follow the tree. Both SDCs hold clock paths to 65 ps of
  transition (``set_max_transition -clock_path``), which keeps sign-off's
  60 ps at TT with margin. Then ``repair_timing`` for setup and for hold
  with a 5 ps margin at both corners, and detailed placement.

``flow/cts_shift.tcl`` then opens the database with the shift SDC. The
placement buffers on ``scan_clk`` are removed. The port buffer becomes an
SLVT ``BUFx24`` and drives the run of the domain whose tree below its mux
is deepest (the core) directly, and a ``BUFx24`` beside it for each other
run; in run r17 it drove all four runs on one net, and the first run buffer
read 82.7 ps of slew. A run gets a buffer every 130 um at most. The other
runs are then padded with ``BUFx2`` SLVT at their muxes until each domain's
mean arrival reaches the deepest domain's. The pads are counted down, so no
branch passes the target. Hold is then repaired in shift mode at both
corners. In functional mode the timer already checks hold at every ``SI``
pin, but the cross-domain paths are timed only in shift mode, where every
flop runs on ``scan_clk``.

Figures at the tree stage, SS with placement parasitics, from
``build/cfec/logs/4_1_cts.log`` and ``4_2_cts_shift.log`` up to run r17 and
from ``make clock-compare COMPARE_PARASITICS=placement`` on ``4_cts.odb``
(functional and shift mode) for run r19 and the flow's trees. Flop clock
arrivals in ps, after balancing up to r17; r19 and the flow have no
balance. Run r09 estimated clock wires at 19.3 ohm/um and run r17 at
26.1 ohm/um, so r17's figures read higher for the same tree (section Clock
wire model); r19 estimated the distribution at 2.4 ohm/um, the flow's trees
at the fitted model. Run r18's trees at the tree stage were r17's.

.. list-table::
   :header-rows: 1

   * - clock
     - r09
     - r17
     - r19
     - the flow's trees
   * - core_clk
     - 314.7 to 378.6
     - 310.9 to 394.9
     - 248.0 to 279.8
     - 247.4 to 315.1
   * - lane0_clk
     - 211.5 to 268.9
     - 214.0 to 286.0
     - 184.7 to 204.1
     - 182.5 to 209.2
   * - lane1_clk
     - 271.3 to 330.8
     - 306.7 to 375.4
     - 189.3 to 213.5
     - 188.5 to 225.6
   * - ring_clk
     -
     -
     - 169.8 to 174.2
     - 185.3 to 196.0
   * - scan_clk, per domain
     - mean 398.7 (lane0), 401.3 (lane1), 402.7 (core), 409.3 (ring)
     - mean 395.0 (lane0), 401.0 (lane1), 394.4 (core), 390.7 (ring)
     - 272.1 to 291.5 (lane0), 260.2 to 284.4 (lane1), 261.2 to 293.0
       (core), 277.7 to 282.1 (ring)
     - 280.6 to 307.3 (lane0), 271.7 to 308.8 (lane1), 258.3 to 326.0
       (core), 297.3 to 308.0 (ring)

The trees of run r16's finished layout, drawn by ``make picture``
(``flow/picture.tcl``): tree nets in yellow, buffers, muxes and clock gates
in red, the flops and macros of the clock in green. The scan_clk picture
shows its own runs to the four muxes in cyan.

.. image:: images/clock_core_clk.png
   :alt: core_clk tree

.. image:: images/clock_lane0_clk.png
   :alt: lane0_clk tree

.. image:: images/clock_lane1_clk.png
   :alt: lane1_clk tree

.. image:: images/clock_ring_clk.png
   :alt: ring_clk tree

.. image:: images/clock_scan_clk.png
   :alt: scan_clk distribution

In run r16, setup repair left +4.7 ps at the tree stage, and hold repair
inserted 3,865 buffers in functional mode and 3,171 in shift mode (run r08: 6,168 and 4,056). We
followed each hold buffer's chain to the pins that it ends on. In functional
mode 1,436 buffers end at scan inputs (``SI``), 418 at macro inputs and 227
at ``D`` pins, and the rest at logic gates. In shift mode 999 end at ``D``
pins and nearly all the rest at logic gates between domains. The ``SDFH``
checks carry no condition on ``SE``, so in shift mode, where every domain
runs on ``scan_clk``, the timer checks the functional paths between domains
too. A capture cycle in test mode (``scan_en`` low, every domain on
``scan_clk``) uses exactly those paths, so we keep their repair.


Routing and finishing
---------------------

``flow/route.tcl`` routes signals and clocks on M2 to M7 (M1 carries the
pins and rails). The capacity of each layer is reduced for global routing,
more on the lower layers that pin access crowds: 0.5 on M2, 0.35 on M3,
0.25 on M4 and 0.15 above. ``5_1_grt.odb`` holds the global route. Detailed
routing runs up to 64 iterations. ASAP7 has no antenna rules, so the flow
runs no antenna check or repair. On a net of 15,000 pins OpenROAD's
``check_antennas`` had not finished after 30 minutes.

``flow/eco.tcl`` repairs timing on the routed design, in three rounds. The
parasitics come from ``flow/extract.tcl``, which extracts a routed database
with the platform's rules in a session of its own, since extraction drops
the router's patches from the database. The technology LEF gives the cut
layers no resistance, so the script first sets each one to the via
resistance of the platform's ``setRC.tcl``; with that, shift-mode hold on
run r07's database read -19.02 ps at the core's request synchronizer, the
sign-off run's figure.

Before reading the SPEF at both corners, the ECO takes placement estimates
for every net. The SPEF replaces them on every net it names (the starting
slack is the same to the hundredth of a ps), and a net that the repair
changes then gets an estimate instead of no parasitics at all. In run r07,
without it, the stage ended at +10.3 ps of setup where sign-off read
-31.3 ps, with clock wire buffers of the stage on the launch and capture
clocks of the worst setup and hold misses; on the same routed database with
the estimates, its hold repair needed 105 buffers where it had inserted
1,859.

- The functional round (``ECO_MODE=func``, from ``5_route.odb`` and
  ``5_route.spef``) first splits data nets with a load over 280 ps
  (``flow/clock_slew.tcl``, below), then builds any missing buffer tree on
  ``scan_en`` and ``test_mode``, repairs setup with a 20 ps margin and hold
  with 10 ps, repairs the design rules again with a 10% slew margin, and
  writes ``6_1_eco.odb``. No round edits the clock network. Up to run r16
  this round buffered clock loads over 55 ps on the extraction (75 buffers
  in r16) and clock wires over 130 um, and the last stage moved a port
  register's clock gate one level up the tree. On r16 those edits took
  core_clk from 306.2 to 385.7 ps on the routing's extraction to 306.5 to
  421.6 ps at sign-off (section Clock wire model).
- ``6_1_eco.odb`` is extracted again (``6_1_eco.spef``), and the shift round
  (``ECO_MODE=shift``) repairs hold only, with the shift SDC, on the paths
  that functional mode does not time: crossings, whose clocks are all
  ``scan_clk`` in shift mode, and the scan ports. On run r07's ECO database
  it found 855 endpoints under its 10 ps margin, worst -19.02 ps, and met
  the margin with 147 buffers before routing. It writes ``6_2_eco.odb``.
  In run r09 its design-rule repair stopped on RSZ-0074 (a net whose global
  route reached one of its four pins), so this round repairs hold only.
  In run r20 it closed at +10.00 ps, and sign-off read -4.4 ps at FF on one
  lane input path in shift mode: 10.7 ps went to the round's own
  legalization and rerouting, and 3.9 ps to the port budget's reference
  register, which the round's session picks with both corners loaded
  (174.7 ps of arrival at FF against 170.8 in sign-off's FF session). A
  margin of 25 ps for this round alone (run r21) found 14,565 endpoints
  under it in a design of 15,107 registers, against 108 repairs at 10 ps
  in r20, and its repair had not ended after 18 minutes; the endpoints
  were not sorted by kind. The round keeps 10 ps, and the miss needs a
  repair aimed at the port paths.
- ``6_2_eco.odb`` is extracted again (``6_2_eco.spef``), and the rules round
  (``ECO_MODE=rules``) splits the data nets still over 280 ps on that
  extraction, repairs the design rules with the 10% slew margin, then
  repairs functional setup with the 20 ps margin and functional hold with
  10 ps, and writes ``6_eco.odb``. It leaves the clock network alone. Run
  r09, which ended after the shift round, left 94 ``SE`` pins of the cloned
  clock gates over Liberty's slew at SS; a design-rule repair on that
  database with sign-off's parasitics read them as met, but it judged the
  nets that it had built on estimates, so that probe showed nothing. In
  run r10 the functional round's design-rule repair, which follows its hold
  repair, took hold from +10.00 to -1.67 ps in the round's view, and no
  later round repaired functional hold; r10 ran this round's hold repair.
  In r10 this round also buffered clock loads over the SDCs' 65 ps and
  repaired no setup. Its six clock buffers came after the shift round's
  hold repair: one on a branch of lane1_clk's H-tree took two lane inputs
  to -6.2 ps of hold in shift mode at FF, and one in a row behind a
  functional round's buffer put a port register of core_clk 68 ps behind
  its clock's mean at SS. The round went from +5.03 ps of setup to -2.1 ps
  at sign-off. Since run r11 it edits no clock and repairs setup before
  hold.
- ``6_eco.odb`` is extracted again (``6_eco.spef``), and the last stage
  (``flow/eco_timing.tcl``, a stage of its own with its own checksum)
  makes two edits on that extraction, in this order, and writes
  ``6_4_eco.odb``:

  1. Data slew. Every data net with a load over 300 ps
     (``ECO_FINAL_SLEW``) is split as in the rounds. In run r11 the rules
     round's detailed route changed the wires of a scan-enable net that it
     had not otherwise touched (76 clock-gate clones over 90 x 55 um), and
     its worst load went from 231 ps on the previous extraction to 345 ps,
     against Liberty's 320 ps; nothing after that route looked at data slew.
     On run r13's routing one net was over 300 ps (that one) and 115 over
     240 ps, among them enables of Chien clock gates that bind setup, so the
     limit stays close to Liberty's.
  2. Threshold swaps for functional setup only, against a 15 ps margin
     (``ECO_TIMING_MARGIN``). An ASAP7 cell and its other flavours share
     one outline and one set of pins (their LEFs differ only in the
     threshold layers), so a swap moves nothing. Every round before this
     stage judges the nets that it builds on estimates: in run r11 the
     functional round's +20.16 ps of setup read -14.06 ps once routed and
     extracted, and the rules round's +21.04 ps read -6.15 ps on the flow's
     extraction of its routing and -6.153 ps at sign-off. On that database
     5 swaps took setup to +16.38 ps in the stage's view, with hold
     unchanged at +4.42 ps (run r12).

  The new buffers are legalized with every other cell locked. Before the
  swaps the stage estimates the parasitics again and reads the extraction
  back: its edits leave the estimator with nets marked invalid, and in run
  r16, where no net needed a split, ``repair_timing`` stopped at once with
  EST-0104 (inconsistent parasitics state); in run r15 the split's
  ``insert_buffer`` had cleared that state first. The stage
  fails if a cell that was there moves or changes to another outline, if a
  cell is removed, or if a new cell is anything but a buffer of the split.
  Every edit marks its nets for the incremental global router, so the
  stage sets that router up first (without it openroad stopped on signal 11
  at the first swap). A swap drops the detailed wires of every net on the
  swapped cell: run r12 wrote its 16 such nets without wires, and sign-off
  found them open and without parasitics. The nets whose pins changed lose
  their wires too; the stage then ends the incremental global route, runs
  the detailed router as the ECO rounds do, and fails if any net is left
  without wires or a new cell has a pin without an access point.

- ``6_4_eco.odb`` is extracted (``6_4_eco.spef``), and a stage of its own
  (``flow/eco_hold.tcl``, with its own checksum) repairs the last hold
  misses as sign-off times them: each mode with the fast corner alone, first
  shift on ``6_4_eco.odb``, then functional on the shift round's result
  (``6_5_1_eco.odb``, extracted again if it changed), writing
  ``6_5_eco.odb``. Every round before it times both corners in one session,
  where a port's budget refers to the register at its clock's mean over both
  corners; sign-off loads one corner and takes that corner's register. In
  run r20 the shift round closed at +10.00 ps of hold, its own legalization
  and rerouting took 10.7 ps of that and the other reference register
  3.9 ps, and sign-off read -4.4 ps at FF on one scan-mode input path
  (``lane0_rel[373]`` into lane 0's front end), which no later round timed.
  A round repairs only endpoints under 5 ps (``ECO_LAST_HOLD_MARGIN``), with
  ``repair_timing -hold``, legalizes the new buffers with every other cell
  locked and reroutes the changed nets as the ECO rounds do. A round that
  finds nothing under its margin copies its database unchanged, and more
  than 200 new buffers (``ECO_LAST_HOLD_LIMIT``) stop the stage, since a
  repair of that size belongs before the last routing. The rounds time no
  setup: a hold buffer in shift mode can lengthen a functional path, which
  sign-off's setup check then reads.

Routing of a round. Each round and stage above routes every signal net
again and keeps the wires of every clock net that it did not change
(``flow/eco_route.tcl``), so that the clock trees keep the routing on
which their slew and arrivals were read; a round that routed them again
moved them (``runs/r26_clock_gate_slew.rst``). This does not hold the
trees: after run r27's functional round, whose clock nets all kept their
wires into the detailed route, core_clk's worst clock pin read 73.3 ps at
SS against 54.3 ps on the routing before it, and the cause was not traced
(``runs/r27_clean_run.rst``). The round's
incremental global route ends before its ``pin_access``: with
``pin_access`` in between, the incremental route took the detailed wires of
every net (run r25). Before the detailed route, every signal net loses its
wires, and the round stops if a clock net that it did not change has none.
Signal nets do not keep their wires: with them kept, the router's first
pass stopped on DRT-1231 ("does not have access point") at flops' scan pins
that cross a boundary of the pass's worker tiles (run r25's record gives
the probes). A round's detailed route therefore costs about what the route
stage's does. The rounds' setup repair removes no buffer: on trial t26's
routing the first removal stopped ``repair_timing`` on GRT-0703 in the
incremental global route.

Clock-path slew. Up to run r16 the tree stage judged its nets with the
placement estimate of M5 wire, and on run r09's sign-off extraction 149
clock pins of core_clk's tree read more than the SDCs' 65 ps at SS, up to
112 ps at the far clock gates of the builder's 100 um nets of the fifth
level, where the tree stage's estimate had read 52 ps; on r16's routing
before the ECO the worst tree pins read 114.2 ps (core_clk), 88.0
(lane0_clk) and 87.2 (lane1_clk), all at clock-gate inputs. The tree stage
now repairs clock slew itself, before balancing (section Clock trees).
``repair_clock_slew`` walks the clock network from the given clock ports
through the runs, muxes, buffers and clock gates. On each net with a load
over the limit, the loads over it are grouped within 40 um
(``CLOCK_SLEW_GROUP``), the farthest first, and each group gets a
``BUFx24`` SLVT at its centroid; its net is a clock net, so the router keeps
it on M4 to M7. A group of one load gets its buffer halfway between the
driver and the load, since a buffer beside its only load shields no
capacitance: in run r10 a second buffer behind the first on the far branch
of lane1_clk's H-tree top net read 72 ps at its input at SS. A net of at
most two loads, such as an H-tree node's two branches, gets the halfway
buffer on every load, so that the branches stay equal.

Data slew. ``repair_design`` judges every net that it builds on the
placement estimate. In run r10 it drove the scan enables of 53 clock-gate
clones, spread over 90 um, from one ``BUFx16f`` at the group's end and
judged the net met; sign-off's extraction read 437 ps at SS and 444 ps at
FF on it against Liberty's 320 ps, the wire's resistance being most of it
(100 pins and 43 fF of wire on a neighbouring net read 342 ps behind a
``BUFx24``). ``repair_data_slew`` reads the slew of every input pin on the
extraction, with the case settings of ``scan_en`` and ``test_mode``
lifted. Each net with a load over 280 ps (``ECO_DATA_SLEW``: Liberty's
320 ps less the design-rule repair's 10% margin and a little more) has all
its loads grouped within 20 um (``ECO_DATA_GROUP``), each group behind a
``BUFx4f`` (``ECO_DATA_BUFFER``) at its centroid, with the same halfway
rule for a lone load. The design-rule repair that follows sizes these
buffers and their driver. On r10's routed database it finds 96 nets over
the limit among 309,500 input pins, worst 1.9 ns on a 162-load net, and
places 538 buffers in 17 s (a probe, not a run).

Each round legalizes with every old cell locked but those that the repair
resized, and checks the placement. (In the first try of run r07 the
resized cells were locked as well, and two of them overlapped their
neighbours, which the finishing stage's placement check caught.) The
router's access points are then taken again (``pin_access``): in the first
routed pass the ECO's detailed route stopped 20% in with DRT-1231 (a pin
without an access point) on a scan flop's ``SE``, even with every signal
wire destroyed. A cell whose signal pin still has no access point moves one
site, then back two, and so on, with the others locked, until every pin
has one; the round fails if four rounds of moves leave one. Each net whose
pins changed or moved then loses its detailed wires, and global and
detailed routing run again on those nets.

``flow/final.tcl`` reads ``6_5_eco.odb`` and fills every gap in every row with ``FILLER`` and
``FILLERxp5`` of each flavour in use (LVT, RVT and SLVT: the placer fills next
to each cell with the fill of its flavour), keeps the taps, connects the new cells to the supplies
renames any net that shares an instance's name (Verilog gives both one
name space; run r09's tree stage named 108 clock nets after their drivers,
and sign-off could not read its netlist), and writes ``final.def``,
``final.v`` (without fill and taps) and ``final.odb``. No parasitics are extracted in the flow, since extraction
drops the router's patches. ``flow/stream.py`` then streams ``final.gds``
with KLayout, using the reader options of the platform's ``asap7.lyt``
(layer map, pin datatype 251, label datatype 2). The ``.lyt`` names its LEF
files relative to the DEF's folder, so the script passes every LEF by its
full path. The cells from the LEFs are emptied and filled from the kit's
GDS, so each stays a cell that the top instantiates. The fakeram and
fakeregfile macros have no GDS and stay empty cells, which sign-off takes as
black boxes. Any other cell without layout stops the stream.

After the hold repair the functional round repairs the design rules again, with a
10% slew margin (``ECO_SLEW_MARGIN``), since hold buffers load nets that
the first repair passed and routing adds to their estimate. Run r08 ended
with one scan input 1 ps over Liberty's slew limit, on a 109 um scan hop
that a hold buffer of the ECO also loads; this repair, tried on that
database with sign-off's parasitics, brought it to 33 ps. Runs r09 and
r10 ran it (the shift round has left it out since r09's RSZ-0074).

Figures of run r10 at 12 threads (``build/cfec/logs/5_route.log``,
``6_1_eco.log``, ``6_2_eco_shift.log``, ``6_3_eco_rules.log``,
``7_final.log``). Global route: no overflow; 43.1% of M2, 37.2% of M3 and
33.9% of M4 in use, 24.4% overall. Detailed route: 0 violations after
21:48 (peak 25.8 GB). The functional round started from -35.9 ps setup and
-20.6 ps hold on the extracted routing, added 71 clock-slew buffers, 130
buffers on 57 nets for design rules, 25 threshold swaps for setup, 544 hold
buffers and 35 more buffers for slew, and rerouted 6,404 nets to 0
violations in 22:49. The shift round found shift-mode hold at -37.4 ps
(1,077 endpoints under the margin), added 125 hold buffers and rerouted
3,278 nets. The rules round started from +5.0 ps setup and +2.1 ps hold on
the shift round's extraction, added 6 clock-slew buffers, 20 buffers for
design rules and 96 hold buffers, and rerouted 365 nets. Finishing placed
866,400 fill cells. The whole flow took 2 h 57 min from synthesis to GDS
(``runs/r10_clean_pass.rst``). The figures of earlier runs are in their
records.


Hand-off views
--------------

``make views`` writes ``build/cfec/views/`` from ``final.odb``, each view in
a session of its own:

- the GDS, and an abstract LEF (``write_abstract_lef -bloat_occupied_layers``)
  with one obstruction per layer from M1 to M7 over the whole outline;
- the netlist without fill and taps;
- the SPEF from ``flow/extract.tcl``, copied for FF, since ASAP7 has one set
  of extraction rules;
- one SDC per mode (``flow/views_sdc.tcl``), which sources the project's SDC
  with the tree built and writes every constraint again with the port
  budgets as numbers: input delay is the budget plus the mean clock arrival
  at the registers, output delay the budget minus it, the SS mean for
  ``-max`` and the FF mean for ``-min``. Exceptions keep their reasons;
- one Liberty timing model per mode and corner (``flow/timing_model.tcl``),
  each in a session with one corner loaded, from a copy of the SDC without
  ``set_driving_cell``. With several corners loaded every view would get
  the slow clock-to-output, and the driving cell would be counted into
  every arc;
- ``flow/views_compare.tcl`` reads each model into plain OpenSTA with the
  hand-off SDC and compares the worst slack of each port group with the
  flat timing of ``final.odb`` at the same corner
  (``reports/views_compare_<mode>_<corner>.txt``). The differences are in
  the integration notes.


Sign-off
--------

``make signoff`` builds everything to GDS, then runs the whole sign-off
(``signoff run signoff/cfec.toml --out build/signoff/cfec -j $(THREADS)``) and the
project's scripts on ``final.odb`` with the parasitics that sign-off
extracted (``build/signoff/cfec/parasitics/*.spef``):

- ``clock_tree.tcl`` with each SDC at SS, TT and FF (TT for the clock-pin
  slew that sign-off judges there),
- ``gray_bus.tcl`` at SS and FF,
- ``cell_mix.tcl``, ``check_floorplan.tcl``, ``four_state.sh`` and
  ``scan_shift.sh``.

Each script writes ``build/cfec/logs/9_NAME.log`` and prints one PASS or
FAIL line. All of them run, and the target fails if any of them failed.


Checks
------

``make check-floorplan`` reads the scanned database (``3_scan.odb``, or
``FLOORPLAN_DB``) and ``flow/cfec.mk`` and fails on any of these.

.. list-table::
   :header-rows: 1

   * - group
     - held to
   * - settings
     - 4:1 aspect, 53% target, a die limit of 61,050 um2, an output window
       of at least 50 um, taps within 30 um, routing layers within M1 to M7
   * - outline
     - the core's aspect within 1% of the setting, the die around the core,
       the die at most 61,050 um2
   * - utilization
     - at most 53% placed, and the routed estimate within 4 points of 53%
       (only flops that are not scan flops yet grow); on a routed database
       the measured utilization without fill within 4 points of 53%
   * - macros
     - 14, inside the core, on the manufacturing grid, fixed and apart, each
       facing its pins to a free channel at least 12.96 um wide, shared
       channels under a soft blockage, the south band on the south edge, the
       window on the centre line, four deinterleaver macros each side of it,
       lane 0's register files west of the centre line and lane 1's east
   * - keep-outs
     - no cell inside a macro halo, and only soft blockages
   * - pins
     - every port on its edge, the lane bits in order with each lane clock in
       the middle, the stream in order with ``core_clk`` and ``core_rst_n``
       in the middle, ``scan_clk`` at the north centre
   * - layers and supplies
     - signal pins at most M7 and supply pins on M7, no grid above M7, macros
       obstructing M1 to M4 only, every supply pin on its net,
       ``check_power_grid`` on VDD and VSS, and ``check_placement``
   * - scan chains
     - 16 chains, each from ``scan_in[i]`` to ``scan_out[i]`` through
       buffers and ``QN`` to ``SI``, without a branch or a loop, each within
       one clock domain, the one on whose clock the functional SDC times
       its ports (chains 0 and 1 lane0, 2 and 3 lane1, 4 to 14 core, 15
       ring); every flop on a chain; each synchronizer's first
       stage followed by its own second stage, so that none ends a chain
   * - lane clocks
     - the flops of each lane clock within ``LANE_CLOCK_SPAN`` (260 um) in x

A missing file, a missing setting or a value that does not parse stops the
check with an error. To see it fail, point it at a bad input, for example
``FLOW_SETTINGS`` at a copy of the settings with ``UTILIZATION = 0.53x``, or
``FLOORPLAN_DB`` at a database with one deinterleaver macro mirrored. A
scratch copy of ``3_scan.odb`` in which one synchronizer's two stages traded
places failed on the synchronizer rule. Another, with a ring flop moved into
a lane 0 chain and a core flop taken out of its chain, failed on the domain
and on the every-flop rules. With ``CHAIN_DOMAINS`` giving lane1 to chain 1
and lane0 to chain 2, the check failed on the domain rule for those two
chains. On run r18's placement, before the lane step of the placement
stage, it failed on the lane clock rule: ``FAIL  lane1_clk flops within
260 um in x (375.0 um, from 91.8 to 466.8)``. On run r22's scanned
database, placed before the die was capped, it failed on the die rule:
``FAIL  die 61085.6 um2, at most 61,050``; on run r23's it passed.

``make early`` runs sign-off's early checks (constraints, exceptions, taps)
on ``3_scan.odb``, with the chains stitched and the scan ports constrained.
``make ci-flow`` places and stitches the design and then runs both checks,
so a change in the tree during the run does not start the flow again.
