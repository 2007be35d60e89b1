Sign-off scripts
================

The sign-off tool times the block, checks its layout and runs the bench, but
four budgets of the *Azurite-CFEC specification* are outside what it
measures: the Gray pointer buses of the elastic buffers, insertion delay and
skew of each clock tree, the share of SLVT cells, and the absence of unknown
values on the control outputs after reset. We hold the design to these with
our own scripts under ``scripts/``. Each prints a short table and ends with
one line, ``PASS name: ...`` or ``FAIL name: ...``, and exits non-zero on a
failure. A missing file or setting, an empty object list, a value that
cannot be read and a crash all fail.

Timing sessions
---------------

``gray_bus.tcl`` and ``clock_tree.tcl`` run in OpenROAD, one session for each
corner and mode, and load the design as sign-off does:

- the ASAP7 NLDM Liberty of the corner (AO, INVBUF, OA, SEQ and SIMPLE) for
  RVT and for every other threshold flavour that the database uses, and the
  typical Liberty of each macro in the database;
- the SDC files as given, with ``clock_tree_built`` set, every clock
  propagated and on-chip variation analysis, so the SDC's 5% derates apply;
- the SPEF of the corner when one is given, else a placement estimate with
  the platform's wire RC.

The kit's ``ICGx2`` has a falling arc whose condition disables its default
arc once ``SE`` is held at 1. In shift mode the timer then passes no rising
edge through the clock gates and never reaches the registers behind them. We
read a temporary copy of each SEQ Liberty file without that condition, as
sign-off does. On a test tree, the registers behind the gates had no
arrival from ``scan_clk`` without the copy, and all 15,110 sinks had one
with it.

Settings come from the environment:

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``ODB``
     - the OpenROAD database
   * - ``SDC``
     - one or more SDC files, separated by spaces
   * - ``CORNER``
     - ``SS``, ``TT`` or ``FF``
   * - ``SPEF``
     - optional, the parasitics of that corner
   * - ``FLOW_HOME``
     - optional, default ``/opt/orfs/flow``

A limit variable (named in each section) may set a tighter limit than the
specification, never a looser one. That is how a check is made to fail on
purpose.

A typical run on the routed block, with sign-off's extracted parasitics::

   ODB=build/cfec/final.odb SDC=flow/cfec_func.sdc CORNER=SS \
     SPEF=build/signoff/cfec/parasitics/SS.spef \
     openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl

Clock trees
-----------

``clock_tree.tcl`` checks every clock that the SDC defines: ``lane0_clk``,
``lane1_clk``, ``core_clk`` and ``ring_clk`` with ``flow/cfec_func.sdc``,
``scan_clk`` with ``flow/cfec_shift.sdc``. It walks each clock from its
port. A cell that passes the clock on (mux, buffer, inverter, clock gate) is
part of the tree, and a register clock pin or a macro clock pin is a sink.
The write clock of the register file is no register clock to the timer, so
macro pins are taken from the database.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - limit variable
   * - insertion delay
     - late arrival at each sink from the clock edge at the port, at most
       350 ps
     - ``LATENCY_LIMIT_PS``
   * - skew
     - largest minus smallest insertion delay over all sinks of the clock,
       at most 80 ps
     - ``SKEW_LIMIT_PS``
   * - slew
     - at every pin of the tree, at most the SDC's clock-path
       ``set_max_transition``, else the Liberty ``max_transition`` of the
       pin (or the library default)
     -

Skew compares late arrivals only, so the derate that the slack checks carry
is not counted twice. The table names the worst pin for each clock. The port
itself is left out of the slew check, because its slew is the driving cell
that the SDC sets. The SDC sets no clock-path max transition today, so the
script says so and uses the Liberty limits (320 ps for the cells, 227 ps at
the macro clock pins).

Before clock tree synthesis a clock net drives all the sinks of its domain,
and propagated latencies mean nothing. A clock counts as built only if its
network holds a buffer or an inverter and none of its nets drives more than
100 pins. Otherwise the script prints what it found and fails with "no clock
tree is built".

On ``build/cfec/3_place.odb`` it failed, as it must:

.. code-block:: text

   clock        sinks buffers  fanout   min (ps)   max (ps)
   core_clk     11462       0    1470  not built          -
   lane0_clk     1792       0     631  not built          -
   lane1_clk     1792       0     631  not built          -
   ring_clk        64       0      64  not built          -

With ``flow/cfec_shift.sdc``, ``scan_clk`` reached 15,110 sinks through its
port buffer and failed the same way.

To see the measurement itself fail, we built a tree with the default
``clock_tree_synthesis`` options on a scratch copy of the placed database. At
SS, ``core_clk`` reached 777 ps of insertion delay and 252 ps of skew, and
the script failed on both. In shift mode at FF, ``scan_clk`` had 579 ps and
346 ps. A planted ``set_max_transition 60 -clock_path`` in a scratch copy of
the SDC made it fail on slew as well.

Gray pointer buses
------------------

``gray_bus.tcl`` runs with ``flow/cfec_func.sdc``. It finds the buses in the
netlist. The elastic buffers are the parents of the register file wrappers
(``u_lane0.u_buffer`` and ``u_lane1.u_buffer``), and in each one a pointer
bus is a ``cfec_sync`` whose first stage takes 7 bits, each from exactly one
register of one clock. Each buffer must have two, the write pointer into
``core_clk`` and the read pointer into the lane clock. Synthesis merges the
top Gray bit with the top bit of the binary count, so bit 6 launches from
``write_binary[6]`` or ``read_binary[6]``, and the script follows the
netlist rather than the names.

For every bit it reports the arrival at the first-stage D pin from the
launching clock edge, with the launch clock latency included, since all
bits leave one register bank. The early arrival is the smaller of rise and
fall with early derates, the late one the larger with late derates.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - limit variable
   * - spread
     - latest late arrival minus earliest early arrival over the 7 bits,
       at most 250 ps
     - ``SPREAD_LIMIT_PS``
   * - path
     - late arrival of every bit, at most 800 ps
     - ``PATH_LIMIT_PS``

Before clock tree synthesis the launch latency is unknown. When the path
from a launching register back to its clock port has no buffer, or passes a
net with more than 100 loads, the script times the buses with ideal clocks,
prints the data paths alone and fails. On ``build/cfec/3_place.odb`` the
data paths spread by at most 60 ps at SS and 32 ps at FF, and the script
failed for the missing trees.

On the scratch tree it passed at FF (spread at most 85 ps, longest path
458 ps) and failed at SS, where the read pointer of lane 0 took 813 ps. A
planted ``SPREAD_LIMIT_PS=50`` failed it at SS on every bus.

Cell mix
--------

``cell_mix.tcl`` needs only ``ODB`` and reads no Liberty. Every instance of
a standard cell counts, ties and clock buffers included. Fill and decap
(LEF class ``CORE SPACER``), taps (``CORE WELLTAP``) and macros are left
out. The flavour is the suffix of the master name: ``_L`` LVT, ``_R`` RVT,
``_SL`` SLVT, ``_SRAM``. A cell of any other class or suffix fails the
script. SLVT may be at most 32% of the counted instances
(``SLVT_LIMIT_PCT``).

On ``build/cfec/3_place.odb``:

.. list-table::
   :header-rows: 1

   * - flavour
     - instances
     - share
   * - LVT
     - 41,893
     - 28.5%
   * - RVT
     - 105,254
     - 71.5%
   * - SLVT
     - 0
     - 0%
   * - total
     - 147,147
     -

The 14 macros and 7,439 taps were not counted. Since the design has no SLVT
cell yet, no planted limit can fail it. Instead, a scratch copy of the
database with every second standard cell swapped to its SLVT twin
(``swapMaster``) gave 50.0% and failed.

Four-state reset check
----------------------

``scripts/four_state.sh`` simulates the RTL of ``design.json`` with the
macro models of ``rtl/macros`` in Icarus Verilog, four-state, with the
testbench ``tests/four_state/four_state_tb.sv``. The kit cells that the
wrappers instantiate have models in ``tests/four_state/kit_cells.v``, from
their Liberty functions: ``INVx2`` and ``AO22x2`` as logic, and ``ICGx2`` as
a latch that is open while ``CLK`` is low, whose output is ``CLK`` and the
latched ``ENA | SE``.

Icarus 13 cannot read the RTL as written. It rejects the whole unpacked
array assignments and slices of ``chase_decoder.sv``, and where we rewrote
those in a scratch copy it still gave wrong results: ``$countones`` returned
wrong counts from its second call on, and the Chase merge network produced
unknown positions from known inputs. Yosys therefore reads the RTL first
(``read_slang``, ``proc``, ``pmuxtree``, ``dffunmap``) and writes it out as
plain Verilog, without optimization and without the assertions. Every
``if`` and ``case`` becomes a mux and every register a plain flip-flop, so
an unknown select or enable makes its result unknown instead of taking one
branch. This is more pessimistic than RTL semantics, which suits a reset
check.

The bench starts every clock at its nominal period and asserts all four
resets from time 0. Each reset is released after 64 rising edges of its own
clock, so the domains leave reset one after another. Eight cycles after its
release each lane plays ``tests/cases/traffic`` at one word per cycle.
``out_ready`` follows a 16-bit LFSR and is low about half the time, beyond
the no-drop bound of the specification, so codewords are also dropped at
admission. The run ends once three codewords have been delivered, and fails
if that has not happened by 20 us.

The control outputs are ``out_valid``, ``out_first``, ``out_last`` and
``ring_out_start``, and ``out_status`` in every cycle where ``out_last`` is
high. Each is sampled on the falling edge of its clock, from the release of
its domain's reset on, and none may hold an X or Z bit. ``out_data`` and
``ring_out_data`` are data, and ``scan_out`` is tied low.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``RTL_ROOT``
     - folder that holds the ``rtl/`` of ``design.json``, default the
       project root
   * - ``CASE_DIR``
     - case folder, default ``tests/cases/traffic``
   * - ``WORK_DIR``
     - scratch folder, default ``build/scripts/four_state``

On the current RTL it passed in about 90 s, with the first codeword
delivered at 1957 ns and the third at 2128 ns. In a
scratch copy of the RTL under ``RTL_ROOT``, with the reset of ``out_first``
removed from ``rs_codeword_buffer.sv``, it failed from the core's release at
64 ns on with "out_first is unknown".
