Implementation flow
===================

The block goes from RTL to a placed database through Yosys and OpenROAD
scripts under ``flow/``, driven by the top-level ``Makefile``. Settings live
in ``flow/cfec.mk``. Platform files (LEF, Liberty, tracks, RC, ABC script) are
read in place from ``$FLOW_HOME/platforms/asap7``, and everything the flow
writes goes to ``build/cfec/``. Clock tree, routing and finishing are later
stages that start from ``3_place.odb``.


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
     - ``flow/place.tcl``, ``flow/report_place.tcl``
     - ``3_1_global_place.odb``, ``3_2_repair_design.odb``, ``3_place.odb``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - pass or fail on the placed database
   * - ``make early``
     - ``signoff run --early``
     - ``build/signoff/early``
   * - ``make ci-flow``
     - all of the above
     - what CI runs

A stage runs again only when the content of its inputs changes. Each stage
has a ``.sum`` file holding the checksums of its scripts and inputs, the
settings it reads and the tool versions. The file is rewritten only when its
content differs, so a fresh checkout or a ``touch`` reruns nothing. A stage
writes its database under a temporary name and renames it at the end, so a
failed run leaves no output that looks current. ``THREADS`` (default 4) sets
the thread count of OpenROAD and of the early sign-off run.

On this machine a whole ``make ci-flow`` takes about 16 minutes at 134,000
cells: synthesis 5, floorplan under 1, placement 6, the floorplan check 3 and
the early sign-off run 3.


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
- From the scan netlist to routing we allow 24%, the top of the range seen on
  ASAP7. The 14 SRAMs need hold buffers on most of their 1,400 inputs, and
  the 1 GHz core will need repair after the clock tree.
- Taps take one tap width (0.108 um) in every 25 um of row, 0.4% of the core.

With the current RTL this gives:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesised cells (without macros)
     - 17,940 um2, of which flops 4,362 um2
   * - expected routed cells
     - (17,940 + 0.25 x 4,362) x 1.24 = 23,600 um2
   * - macros
     - 8 x 702.2 + 2 x 1,556.1 + 4 x 234.1 = 9,666 um2
   * - core
     - (23,600 + 9,666) / (0.53 - 0.004) = 63,275 um2
   * - core outline
     - 503.982 x 125.550 um (4.01 to 1), 465 rows
   * - die
     - core plus 2.16 um on each side for the pins
   * - utilization
     - 44.0% at the floorplan, 52.9% expected when routed

The width is snapped to the 0.054 um site and the height to the 0.27 um row.
The floorplan recomputes these numbers from each new netlist and writes them
to ``build/cfec/reports/floorplan.txt``.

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
     - unused, the chains are not stitched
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

Synthesis buffers are removed, every port gets a buffer (``test_mode`` and
``scan_en`` by hand, since the SDC holds them constant), and global placement
runs timing- and routability-driven at a density of 0.62. Then
``repair_design``, legalization, ``repair_timing`` for setup at SS with the
functional SDC, and detailed placement. New cells are connected to the
supplies before the database is written. Hold is left to the clock tree
stage.

``build/cfec/reports/3_place_timing.txt`` has the worst and total negative
slack of each clock and of the bounded crossings, the three worst paths of
each, and ``check_setup``. ``3_place.png`` is an image of the placement.


Checks
------

``make check-floorplan`` reads the placed database and ``flow/cfec.mk`` and
fails on any of these.

.. list-table::
   :header-rows: 1

   * - group
     - held to
   * - settings
     - 4:1 aspect, 53% target, an output window of at least 50 um, taps
       within 30 um, routing layers within M1 to M7
   * - outline
     - the core's aspect within 1% of the setting, the die around the core
   * - utilization
     - at most 53% placed, and the routed estimate within 4 points of 53%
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

A missing file, a missing setting or a value that does not parse stops the
check with an error. To see it fail, point it at a bad input, for example
``FLOW_SETTINGS`` at a copy of the settings with ``UTILIZATION = 0.53x``, or
``FLOORPLAN_DB`` at a database with one deinterleaver macro mirrored.

``make early`` runs sign-off's early checks (constraints, exceptions, taps)
on ``3_place.odb``. ``make ci-flow`` places the design and then runs both
checks on that database, so a change in the tree during the run does not
start the flow again.
