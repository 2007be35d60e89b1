Integration notes
=================

``cfec`` is the receive FEC decoder of one 100G flow. It takes two
soft-decision line lanes, each on its own recovered clock, decodes the inner
Hamming code and the RS(544,514) code, and delivers decoded codewords on a
120-bit valid/ready stream on ``core_clk``. Configuration and counters sit on
an 8-bit register ring that runs through every block. The chip top level
places eight blocks, each fed by two of the sixteen line lanes. The block is
flat, about 135,000 cells and 14 SRAM macros in ASAP7, on an outline of
488.322 x 125.010 um. Its signal pins are on M4 and M5, its supply pins are
M7 straps, and it draws nothing above M7.

These notes state what the block needs from the chip and what the hand-off
views contain. Every figure names the run that produced it. The views, the
clock figures and the comparison of the models come from run r16, the
release run from a clean checkout (``SIGNOFF PASS``; its record is
``runs/r16_release_run.rst``); figures marked r08 or r10 come from those
runs, whose floorplan, pins and scan chains r16 repeats.


Hand-off views
--------------

``make views`` writes the views from the final routed database into
``build/cfec/views/``. Each step runs in a session of its own and logs to
``build/cfec/logs/8_views_*.log``, and the target fails with the first step
that fails. The whole target ran on run r16's database (``make views
THREADS=3``, beside the sign-off), and the figures below come from it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``cfec.gds``
     - streamed with the platform's layer map, cells as instances, the
       SRAM macros as empty cells, since the kit has no layout for them
   * - abstract
     - ``cfec.lef``
     - pins on their edges, supply pins on M7, obstructions over the whole
       outline on M1 to M7
   * - netlist
     - ``cfec.v``
     - with scan chains and clock trees, without fill and taps
   * - parasitics
     - ``cfec_ss.spef``, ``cfec_ff.spef``
     - one extraction, since ASAP7 has a single rule deck, so both corners
       get the same parasitics
   * - constraints
     - ``cfec_func.sdc``, ``cfec_shift.sdc``
     - generated from the project's SDC of each mode, with the port budgets
       as plain numbers, and readable without any script of this machine
   * - timing models
     - ``cfec_{func,shift}_{ss,ff}.lib``
     - one per mode and corner
   * - comparison
     - ``build/cfec/reports/views_compare_{func,shift}_{ss,ff}.txt``
     - the models' port timing against the flat database's

The abstract written from run r16's database has 1,227 pins (1,225 signal
pins and the two supply pins) and one obstruction per layer from M1 to M7,
each over the whole outline, so the chip routes across the block on M8 and
M9 only. The kit's threshold-voltage implant layers are obstructed the same
way. The extraction is the flow's own, with the platform's via resistances
(on run r08's database it gave a file equal to sign-off's SS parasitics
apart from the date in its header).


Outline and pins
----------------

The die is 488.322 x 125.010 um. The core sits 2.16 um inside it on every
side, and that margin holds only the pins and their wires. The block has
1,225 signal pins on the die edge, each 0.024 x 0.192 um on M5 on the
north and south edges and 0.192 x 0.024 um on M4 on the east and west edges.
Positions are pin centres in um from the die's south-west corner, read from
run r08's database.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - position
     - ports, west to east or south to north
   * - north, M5
     - x 2.412 to 237.480
     - lane 0, ``lane0_hard[i]`` then ``lane0_rel[3i]`` to
       ``lane0_rel[3i+2]`` for bits 0 to 63, then ``lane0_valid``,
       ``lane0_marker``, ``lane0_clk`` (x 120.156), ``lane0_rst_n``, then
       bits 64 to 127
   * - north, M5
     - x 244.140
     - ``scan_clk``
   * - north, M5
     - x 250.860 to 485.916
     - lane 1 in the same order, ``lane1_clk`` at x 368.652
   * - south, M5
     - x 217.356 to 270.972
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,
       ``out_data[0]`` to ``[63]``, ``core_clk`` (x 243.948),
       ``core_rst_n``, ``out_data[64]`` to ``[119]``, ``out_status[0]`` to
       ``[11]``
   * - west, M4
     - y 33.372 to 91.644
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_start``, ``ring_in_data[0]``
       to ``[7]``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``
   * - east, M4
     - y 33.516 to 91.452
     - ``ring_out_start``, ``ring_out_data[0]`` to ``[7]``, ``scan_out[0]``
       to ``[15]``

The lane pins face the line equalizer in the north and the stream faces
the host transmit path in the south, as the specification's section
Floorplan places them. Each block's ``ring_out_*`` on the east edge feeds
the next block's ``ring_in_*`` on the west edge.


Clocks
------

Each clock port drives one buffer at the pin, which runs the clock to its
domain's clock mux at the centre of the domain's flops; the mux's select is
``test_mode``, and ``scan_clk`` reaches each mux by a run of its own. The
lane clock ports expect the recovered clocks straight from the line
receivers. All five clocks are asynchronous to each other. The trees are those
of the specification, section Clock distribution, with the ECO's clock-slew
buffers of the ECO added, and one clock gate of the Chien search moved one
buffer up the tree by the last ECO stage (the records of runs r15 and r16).

Insertion delay is the late arrival from the clock port, with the SDC's 5%
derate, at each register and macro clock pin, and skew is its spread. The
mean is the average over the clock's registers of the arrival midway
between early and late, which the hand-off SDC takes for the port budgets,
so a mean can lie below the smallest insertion.

**Figures of run r16**, from the project's clock-tree check on the routed
database with sign-off's parasitics; the means are those of r16's hand-off
SDCs.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - insertion at SS (ps)
     - skew at SS (ps)
     - mean at SS (ps)
     - insertion at FF (ps)
     - skew at FF (ps)
     - mean at FF (ps)
   * - ``lane0_clk``
     - 2258
     - 197.1 to 284.2
     - 87.1
     - 215.9
     - 133.3 to 198.7
     - 65.4
     - 147.5
   * - ``lane1_clk``
     - 2258
     - 299.5 to 380.2
     - 80.7
     - 313.0
     - 207.4 to 264.0
     - 56.6
     - 219.2
   * - ``core_clk``
     - 1000
     - 306.5 to 421.6
     - 115.1
     - 330.0
     - 199.4 to 291.1
     - 91.7
     - 222.6
   * - ``ring_clk``
     - 5000
     - 132.4 to 136.4
     - 4.0
     - 123.2
     - 89.0 to 93.2
     - 4.2
     - 83.9
   * - ``scan_clk``
     - 10000
     - 369.8 to 487.8
     - 118.0
     - 391.2
     - 249.3 to 341.0
     - 91.7
     - 269.4

In run r16 every tree but ``ring_clk`` misses the specification's 80 ps
skew at SS (``lane0_clk`` by 7.1 ps, ``lane1_clk`` by 0.7 ps), ``core_clk``,
``lane1_clk`` and ``scan_clk`` miss the 350 ps insertion at SS, and
``core_clk`` and ``scan_clk`` miss the skew at FF as well. These are open
items of the block (see the README).


Port budgets and the hand-off SDC
---------------------------------

The project's SDC of each mode takes every port budget from the clock
arrival at one register, the one nearest the clock's mean arrival in the
layout, through ``at_mean_arrival`` of the sign-off tool. The hand-off SDC
(``cfec_func.sdc``, ``cfec_shift.sdc``) holds the same clocks, uncertainties,
derates, case settings, the assumed driver and load of every port, and the
exceptions, each with its reason, but writes the budgets as plain numbers
against the mean arrival of the final layout:

- an input delay adds the mean and an output delay subtracts it,
- a ``-max`` delay, for setup, takes the mean at SS, where setup is signed
  off,
- a ``-min`` delay, for hold, takes the mean at FF, where hold is tightest.

For example, in run r16's views the lane inputs' 900 ps budget becomes an
input delay of 1115.9 ps against ``lane0_clk`` (900 plus 215.9), and the
output stream's -30 ps hold budget becomes an output delay of -252.6 ps
(-30 less 222.6).
The file lists the means it used in a comment.

Sign-off took the reference register's arrival with the SDC's 5% derates,
late for setup and early for hold, while the mean carries none. So even at
its own corner each check differs from sign-off's by about 5% of the
insertion delay plus the reference register's offset from the mean. Read at
SS, hold is moreover pessimistic at the inputs and optimistic at the outputs
by about the difference of the two means less that derate, 107 ps for
``core_clk`` and 122 ps for ``scan_clk`` in run r16. The comparison below
gives both effects for every port group.


Timing models
-------------

Each Liberty model is written by OpenSTA in a session with one corner
loaded, since with several the fast view would get the slow corner's
clock-to-output. It is written from a copy of the project's SDC without
``set_driving_cell``, which the model would otherwise count into every arc.
The models carry these limits of the writer:

- They have no on-chip variation. OpenSTA sets the SDC's derates aside
  while it writes a model, so the model's setup and hold arcs are nominal,
  and the 10% derate on the macros is missing as well.
- Each output has one clock-to-output arc, the late one, which the timer
  uses for hold as well.
- The bound of 800 ps from each reset port to its synchronizer ignores the
  clock latency in the flat timing, while the model's arc is a setup check
  against the clock pin, which counts it.

We read each model back into a fresh OpenSTA session with only the model,
the kit's buffer library for the SDC's driving cell and a one-instance
wrapper as the top, read the hand-off SDC of the mode, and took the worst
slack from each input group and to each output group. The flat timing is
``final.odb`` with the extracted parasitics and the project's SDC, in
OpenROAD. The tables give the worst slack in ps of each view and the part
of the difference that comes from the hand-off SDC's numbers. The rest of
the difference is the model's. They come from run r16's database
(``make views`` on it, the whole target in one run).

At SS:

.. list-table::
   :header-rows: 1

   * - port group
     - setup, flat
     - setup, model
     - of which SDC
     - hold, flat
     - hold, model
     - of which SDC
   * - func, lane 0 inputs
     - 1025.5
     - 1077.3
     - +17.5
     - 103.6
     - 54.1
     - -51.0
   * - func, lane 1 inputs
     - 1014.7
     - 1062.5
     - +23.5
     - 92.4
     - 45.1
     - -70.1
   * - func, ``out_ready``
     - 46.9
     - 113.1
     - +26.0
     - 66.4
     - -3.3
     - -81.3
   * - func, output stream
     - 218.7
     - 199.4
     - -26.0
     - 67.9
     - 166.7
     - +81.3
   * - func, ring inputs
     - 2435.2
     - 2472.4
     - +10.5
     - 93.7
     - 77.5
     - -28.7
   * - func, ring outputs
     - 2113.9
     - 2110.7
     - -10.5
     - 422.5
     - 461.8
     - +28.7
   * - func, ``scan_in[0:1]``
     - 1511.5
     - 1547.6
     - +17.5
     - 85.1
     - 56.0
     - -51.0
   * - func, ``scan_in[2:3]``
     - 1390.5
     - 1444.0
     - +23.5
     - 72.7
     - 27.8
     - -70.1
   * - func, ``scan_in[4:14]``
     - 111.8
     - 168.7
     - +26.0
     - 35.2
     - -22.1
     - -81.3
   * - func, ``scan_in[15]``
     - 4198.2
     - 4222.6
     - +10.5
     - 99.1
     - 86.1
     - -28.7
   * - func, ``scan_out[0:1]``
     - 1178.2
     - 1167.1
     - -17.5
     - 453.5
     - 520.4
     - +51.0
   * - func, ``scan_out[2:3]``
     - 1371.1
     - 1354.1
     - -23.5
     - 246.2
     - 330.4
     - +70.1
   * - func, ``scan_out[4:14]``
     - 43.9
     - 24.4
     - -26.0
     - 163.3
     - 262.2
     - +81.3
   * - func, ``scan_out[15]``
     - 3903.9
     - 3899.7
     - -10.5
     - 428.7
     - 472.1
     - +28.7
   * - func, resets
     - 612.7
     - 733.2
     - 0.0
     - false path
     - false path
     -
   * - shift, ``scan_in``
     - 7285.1
     - 7349.4
     - +30.1
     - 26.2
     - -38.5
     - -91.7
   * - shift, ``scan_out``
     - 7153.4
     - 7129.6
     - -30.1
     - 164.7
     - 275.5
     - +91.7
   * - shift, lane inputs
     - 7400.2
     - 7472.8
     - +30.1
     - 36.7
     - -28.6
     - -91.7
   * - shift, resets
     - 7452.5
     - 7512.6
     - +30.1
     - 52.7
     - -9.2
     - -91.7
   * - shift, ``out_ready``, ring inputs
     - 7220.2
     - 7293.7
     - +30.1
     - 41.1
     - -23.8
     - -91.7
   * - shift, output stream, ring outputs
     - 6950.3
     - 6927.5
     - -30.1
     - 99.3
     - 210.0
     - +91.7

Hold at FF, where the hand-off SDC's ``-min`` delays are meant to be read:

.. list-table::
   :header-rows: 1

   * - port group
     - hold, flat
     - hold, model
     - of which SDC
   * - func, lane 0 inputs
     - 61.8
     - 82.3
     - +11.2
   * - func, lane 1 inputs
     - 54.1
     - 83.5
     - +15.9
   * - func, ``out_ready``
     - 19.7
     - 49.0
     - +17.1
   * - func, output stream
     - 14.3
     - 6.8
     - -17.1
   * - func, ring inputs
     - 40.1
     - 55.0
     - +6.5
   * - func, ring outputs
     - 217.5
     - 217.0
     - -6.5
   * - func, ``scan_in[0:1]``
     - 29.3
     - 52.9
     - +11.2
   * - func, ``scan_in[2:3]``
     - 27.9
     - 58.9
     - +15.9
   * - func, ``scan_in[4:14]``
     - 17.1
     - 50.6
     - +17.1
   * - func, ``scan_in[15]``
     - 46.2
     - 61.3
     - +6.5
   * - func, ``scan_out[0:1]``
     - 233.7
     - 231.9
     - -11.2
   * - func, ``scan_out[2:3]``
     - 123.6
     - 116.9
     - -15.9
   * - func, ``scan_out[4:14]``
     - 90.1
     - 85.9
     - -17.1
   * - func, ``scan_out[15]``
     - 223.9
     - 225.0
     - -6.5
   * - shift, ``scan_in``
     - 11.4
     - 49.7
     - +19.7
   * - shift, ``scan_out``
     - 90.0
     - 84.4
     - -19.7
   * - shift, lane inputs
     - 4.7
     - 40.5
     - +19.7
   * - shift, resets
     - 9.9
     - 46.5
     - +19.7
   * - shift, ``out_ready``, ring inputs
     - 12.4
     - 48.2
     - +19.7
   * - shift, output stream, ring outputs
     - 44.2
     - 35.3
     - -19.7

What the tables show:

- Setup at SS. The models are 24 to 66 ps optimistic at the inputs: 14 to
  40 ps of it is the model's, which carries no derate, and the rest the
  SDC's numbers, which leave out the reference register's late derate and
  so make setup 10 to 26 ps easier at the inputs and as much harder at the
  outputs. At the outputs the model is within 8 ps of the flat timing
  once the SDC's part is taken out, since the clock-to-output arc is
  derated like any cell.
- Hold at FF. The inputs come out 15 to 38 ps optimistic against the flat
  timing, about half from the SDC's mean without the early derate and half
  from the model's missing derate. The outputs come out within 10 ps. The
  gap matters most on the lane inputs in shift mode: +4.7 ps flat against
  +40.5 ps with the model.
- Hold at SS. The FF mean makes input hold pessimistic by about the
  difference of the two means. ``out_ready`` and ``scan_in[4:14]`` in
  functional mode and every input group in shift mode read negative with
  the model, while the flat timing passes.

The models thus suit setup and budgeting at the chip level. For hold at the
ports we recommend the netlist with the parasitics. With the hand-off SDC at
FF it is then off from sign-off by the SDC's part alone, at most 20 ps
optimistic at the inputs.


Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1, every clock mux passes
``scan_clk`` at 100 MHz and every clock gate is open. ``test_mode`` must be
static. The tester drives every input and strobes every output on
``scan_clk``, with 2.0 ns in and out. In functional mode ``test_mode`` and
``scan_en`` are 0, and each scan port is timed on the clock of its chain's
domain with the output stream's budget.

The flop used has only an inverted output, so every stage of a chain
inverts. After ``L`` rising edges ``scan_out[i]`` gives the bit shifted in
``L`` edges earlier, inverted when ``L`` is odd. Chains of run r08:

.. list-table::
   :header-rows: 1

   * - chain
     - domain, functional clock
     - flops
     - ``scan_out`` inverted
   * - 0
     - lane 0, ``lane0_clk``
     - 858
     - no
   * - 1
     - lane 0, ``lane0_clk``
     - 865
     - yes
   * - 2
     - lane 1, ``lane1_clk``
     - 867
     - yes
   * - 3
     - lane 1, ``lane1_clk``
     - 856
     - no
   * - 4
     - core, ``core_clk``
     - 1053
     - yes
   * - 5, 6, 7
     - core, ``core_clk``
     - 1051 each
     - yes
   * - 8
     - core, ``core_clk``
     - 1059
     - yes
   * - 9
     - core, ``core_clk``
     - 1061
     - yes
   * - 10 to 13
     - core, ``core_clk``
     - 1051 each
     - yes
   * - 14
     - core, ``core_clk``
     - 1052
     - no
   * - 15
     - ring, ``ring_clk``
     - 65
     - yes

The 16 chains hold 15,093 flops. The longest, chain 9, needs 1,061 shift
cycles, 10.6 us at 100 MHz.


Resets
------

The four reset ports are active low and asynchronous, and the chip may drive
them from any clock. Each reaches only its domain's two-flop reset
synchronizer, and the block bounds the path from the port to the first stage
to 800 ps, which run r08 met with 576.4 ps to spare at SS, worst on
``core_rst_n``. The specification, section Resets, gives the timing at the
ports.

.. list-table::
   :header-rows: 1

   * - port
     - domain clock
     - minimum length
   * - ``lane0_rst_n``, ``lane1_rst_n``
     - ``lane0_clk``, ``lane1_clk``
     - 64 cycles, 144.5 ns
   * - ``core_rst_n``
     - ``core_clk``
     - 64 cycles, 64 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - 64 cycles, 320 ns

- The first reset after power-up asserts all four together, each for at
  least its minimum length. After that each may be asserted alone.
- The block needs no release order. Each domain leaves reset at the third
  rising edge of its own clock that samples the release, every destination
  captures the configuration within one handshake round after its release,
  and the core flushes both elastic buffers until 127 core cycles after the
  core and both lanes have left reset.
- A core reset can end a codeword on the stream without ``out_last``. The
  transmit path must discard such a codeword.


Power
-----

VDD and VSS are 22 M7 straps each, 0.544 um wide, running the height of the
core from y 2.151 to 122.859 um. Each VSS strap lies 0.096 um west of a VDD
strap, and the pairs repeat every 21.6 um from x 12.688 to 467.472 um.

Sign-off's static IR analysis of run r08 held each M7 pin at the ideal
supply over its whole length. On that assumption the worst drop was 2.42% on
VDD and 2.41% on VSS (16.9 mV of 0.7 V at TT, at the lane 0 register files),
against the 3% that the specification allows the block. The block thus uses
2.42 of its 3%, and 0.58% (4.1 mV) is left for the drop along the M7 straps
between the chip's feed points. The chip's own drop down to the M7 pins is
the chip's budget and comes on top.

We therefore ask the chip for M8 straps of both nets across the whole
block, with vias at every crossing of an M7 strap, no more than 12 um apart
for each net. This rests on an estimate, not on a run. At the block's mean
current of 8.2 mA per strap, spread evenly over its length, and with M7 at
0.401 ohm per square as sign-off's IR analysis takes it, a strap fed every
``p`` um adds about 6.3 ``p`` squared microvolts. Feeds 12 um apart add
0.9 mV, a fifth of what is left. No run has yet analysed the drop with feed
points at a finite M8 pitch.

The block drew 126.8 mW at TT on the bench workload in run r08, of which
94.5 mW in the macros, 12.7 mW in the clock network, 7.9 mW in the registers
and 11.8 mW in logic. The macros' share rests on the power that their
Liberty and the specification state, so the total and the IR figure are
estimates. Run r16, the release run, gave 128.2 mW in all and the same
drop, 2.42% on VDD and 2.41% on VSS (16.9 mV).


Macros
------

The 14 macros, eight ``fakeram_256x64``, two ``fakeram7_64x256`` and four
``fakeregfile_64x64``, have a typical timing view only, which serves at SS
and at FF. Sign-off derates their cell delays by 10% (0.90 early, 1.10 late)
instead of a corner view. Every figure that rests on them is an estimate,
namely the timing of paths into and out of the macros, the macros' power and
with it the IR drop. The hand-off models leave this derate out as well, as
every derate. The lane inputs and the output stream start or end at
registers (the specification, section Timing budgets), so the models' arcs
on those ports pass through no macro. The macros have no layout in the kit,
and the GDS holds them as empty cells.


Keep-outs and the layers above
------------------------------

The abstract obstructs M1 to M7 over the whole outline, so the chip places
nothing inside the outline and routes across it on M8 and M9 only. The
block draws nothing above M7, and M8 and M9 are free for the chip's supply
grid and its routing. The macro halos and the soft placement blockages in
the macro channels lie inside the core and need nothing from the chip. The
pins sit on the die edge, so the chip reaches them from outside the outline
on M5 on the north and south edges and on M4 on the east and west edges.


Requirements on the chip
------------------------

- Supplies. M8 straps of both nets cross the block at most 12 um apart for
  each net, with vias at every crossing of the M7 straps.
- Clocks. The lane clocks come straight from the line receivers,
  ``core_clk`` runs at 1.0 GHz, ``ring_clk`` at 200 MHz shared along the
  ring and ``scan_clk`` at 100 MHz from the tester.
- Resets. All four are asserted together after power-up, each for at least
  64 cycles of its own clock.
- Ring. ``ring_in_*`` of the first block comes from the host, and each
  block's ``ring_out_*`` feeds the next block's ``ring_in_*``. The hop count
  in a frame addresses a block by its place on the ring.
- Scan. ``test_mode`` is static, and 1 together with ``scan_en`` while the
  chains shift.


Release
-------

Release 1.1 is the design of run r18, commit 60d154f (RTL of c4c7cd1), from
a clean checkout with ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``.
Sign-off passed with the release bars; the clock trees miss the
specification's insertion and skew limits at SS and its tree-pin slew (the
README's section Release 1.1 lists each miss), so the block is released
with those misses and is not signed off. Its views are not made: ``make
views`` needs r18's final database, which was not kept, and a clean
checkout of 60d154f rebuilds it with ``make views THREADS=12`` in about 3.5
hours. Until then the views below, of Release 1.0, are the last views
made; they differ from Release 1.1 in the clock trees, the ECO's buffers,
the routing and so the timing, with the same ports, pins, outline and SDCs.

The RTL of Release 1.1 does not flush the elastic buffers after a core
reset alone, and a core reset that starts within a few ns of a lane
reset's release can clear one pointer of that lane's buffer alone. These
notes describe the mended RTL of commit 8a37662. With Release 1.1, reset
both lanes after every core reset and keep every edge of a core reset at
least 20 ns from every edge of a lane reset (the README's section Release
1.1, where this is read from the RTL and not simulated).

Views of the mended RTL, not released: run r22 (``runs/r22_continued_run.rst``),
the flow of commit ed01fb2, has them. Sign-off fails r22 on its die alone
(61,086 um2 against the specification's 61,050; its outline is 0.324 um
wider than Release 1.1's, so its abstract differs in size), and the own
``clock_tree`` fails on one tree pin's slew. They serve early work at the
top with the mended behaviour; the outline changes back to Release 1.1's
in the next layout (commit c1dd860). ``make views THREADS=12`` wrote them
from r22's final database in its clone; sizes in bytes and SHA-256:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``cfec.gds``
     - 236,729,964
     - ``9366bd8fa74e43e0b24b1ad1fe3aa25693cb55b92a34f8677a7dc0be18cb27b9``
   * - ``cfec.lef``
     - 198,110
     - ``ac75dc92eee598162b1ab883f4d6855270b324b82e8b834f4cfe3b247358fd4f``
   * - ``cfec.v``
     - 17,206,605
     - ``18ff026de35c50d2710ad7c74d956791299073ae259c788ecef31f911c11870e``
   * - ``cfec_ss.spef``
     - 245,659,057
     - ``cf24f78ce22d4afa39ff5dbd8a135746efdd580ccd0de620323cd1ce904e99c1``
   * - ``cfec_ff.spef``
     - 245,659,057
     - ``cf24f78ce22d4afa39ff5dbd8a135746efdd580ccd0de620323cd1ce904e99c1``
   * - ``cfec_func.sdc``
     - 8,161
     - ``437eacad336d0db0c29bf83a6eb794cf1d4f8882444e50af386be24fa7e37cd1``
   * - ``cfec_shift.sdc``
     - 3,124
     - ``4e2be264eb80b2ddef684dc8bf2b453152426c74aeb5a18198a9fca1e1c8c330``
   * - ``cfec_func_ss.lib``
     - 789,391
     - ``d74c753772d13d65c4e0a1be2dfb6145e31d2605c2572ca1ddc21579eabdcfda``
   * - ``cfec_func_ff.lib``
     - 788,692
     - ``b84ca00d6fc5a2dcf3ec352cd993a0752b87e35228fa683337f597f280bdd472``
   * - ``cfec_shift_ss.lib``
     - 790,690
     - ``35b15968af12844dad713121573cfdede55d7f3d36953b4957b4fcc5a2f5c68d``
   * - ``cfec_shift_ff.lib``
     - 790,174
     - ``a65d2e1288e513bb8d731fed8770a25aeca6793bcbe860d2baf93b00630fc376``

The two SPEF files are one extraction. Each timing model was written in an
OpenROAD session with its corner alone.

Release 1.0 is the design of run r16, commit 416ba79 (RTL of c4c7cd1), from
a clean checkout with ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``.
Sign-off passed with the release bars, but the clock trees miss the
specification's insertion and skew limits at SS and FF and its tree-pin
slew, so the block is released with those misses and is not signed off.
The README's section Release 1.0 lists each miss with its figure and
cause.

The views of the release are the files of ``build/cfec/views/`` that
``make views THREADS=3`` wrote from r16's final database, in the same
clone. A clean checkout of 416ba79 rebuilds all of them with ``make views``,
which first runs every stage to ``final.gds`` (``make final``). The layout
alone is ``build/cfec/final.gds`` of ``make final``, which ``make views``
copies. Sizes in bytes and SHA-256 checksums, as run r16 built them:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``cfec.gds``
     - 240,260,212
     - ``90843fafd8058b1a1b2ab2ac3ea98d756065b952f8e71759de6b8cf850c11e5c``
   * - ``cfec.lef``
     - 198,089
     - ``f53e818f36dcb2fe7be58e807f621f0dc6458f01095cd901757e1a4748b97565``
   * - ``cfec.v``
     - 17,498,031
     - ``036bc37942ec6e0aedb6c6e6af9dcdba73d4cbf8023a0e1e3abf8cc7d01f2163``
   * - ``cfec_ss.spef``
     - 252,642,673
     - ``9cddad0edacba8d2deae6e3e7ae4b42e09867e6a9b56cb88ccd6231825e5f038``
   * - ``cfec_ff.spef``
     - 252,642,673
     - ``9cddad0edacba8d2deae6e3e7ae4b42e09867e6a9b56cb88ccd6231825e5f038``
   * - ``cfec_func.sdc``
     - 8,157
     - ``7302f043cc394f5340bb1b442d860a2fa5e26377bfc729f48fb7a5636cbd4e49``
   * - ``cfec_shift.sdc``
     - 3,124
     - ``16fb90b9557729074730b27dfbd81cb1d557b1f8f8b12f4e0de2d948d1ef93c1``
   * - ``cfec_func_ss.lib``
     - 791,567
     - ``a5d5d3e37a22bc3380ba408fd853d1538d94e7f69877e2fc95cbbb06f66efc77``
   * - ``cfec_func_ff.lib``
     - 790,804
     - ``574f249cf0fef9f506b835ca2d7e2d401cd73e735a5653277f7de3e2e6d8daf0``
   * - ``cfec_shift_ss.lib``
     - 791,015
     - ``0d8c826d39590c3877d027584924c444b0b61415e354e55fc90760c7c78f9ce0``
   * - ``cfec_shift_ff.lib``
     - 790,326
     - ``9d3301b8861dcb9e2b9f18a16a60e7063f8a2cb7907f6fd58d705b0c1d3d79ce``

The two SPEF files are one extraction, so their checksums agree. The SPEF
and the GDS carry the time at which they were written, so a rebuild gives
other checksums for them. The other views were not rebuilt to compare;
r16's abstract was equal byte for byte to that of run r15.

Status
------

Release 1.1 is current (section Release). The README's sections Targets and
Status give the figures of run r18 and the open items.
