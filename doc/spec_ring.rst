Register ring and crossing endpoints
====================================

The ring clock domain holds two units. ``ring_node`` forwards every ring
byte one ``ring_clk`` cycle later and serves the frames that target the
block. ``cfec_registers`` holds the register map, the configuration masters
and the initiating side of every handshake. The far ends sit in the other
domains: a ``cfec_config_capture`` in each lane and in the core, and a
``cfec_counter_bank`` in each counting domain. ``cfec_ring`` only joins the
node to the register block.

These notes cover the RTL. Frame format, register map and reset timing are
in *Azurite-CFEC interface* (Register ring) and *Azurite-CFEC
specification* (Crossings, Resets, Internal interfaces), and are not
repeated.


Ring node
---------

The node is one register stage. ``out_data`` and ``out_start`` come
straight from flip-flops, so the 2.0 ns output budget sees only the
clock-to-output delay. The input budget leaves about 2.8 ns for the logic
from ``in_data`` to those flip-flops, which is a decrement, a compare and a
four-way select.

Three one-bit flags track the frame position. A start loads the first flag,
and each flag passes to the next while no new start arrives, so a start in
any position abandons the old frame. Byte 0 also loads the target flags
(read or write, hop count 0), and byte 1 loads the address register.

.. list-table::
   :header-rows: 1

   * - input byte
     - output one cycle later
     - access
   * - byte 0 (``in_start``)
     - command, hop count minus 1 (modulo 64)
     - target flags loaded
   * - byte 1
     - as received
     - address loaded
   * - byte 2, target read
     - ``read_data`` of the register block
     -
   * - byte 2, target write
     - as received
     - ``write`` pulse with ``write_data = in_data``
   * - byte 3, target
     - as received, bit 0 set, bit 1 set on an error
     -
   * - any other byte
     - as received
     -

A target read of an unmapped address returns 0x00 with the error bit. In
reset the flags and the output registers are cleared, so incoming bytes are
ignored. The reset synchronizer releases the node at ``E3`` of the reset
timing, and a start sampled at ``E3`` begins the first frame.

The node and the register block meet on these signals, all in the ring
domain:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``address``
     - node to block
     - byte 1 of the current frame, held to its end
   * - ``write``, ``write_data``
     - node to block
     - byte 2 of a target write, in the cycle it arrives
   * - ``read_data``
     - block to node
     - value at ``address``, combinational
   * - ``readable``, ``writable``
     - block to node
     - ``address`` is in the map, and is one of ``CONTROL``,
       ``CHASE_MARGIN`` or ``SNAPSHOT``

The node flags an error when a write meets an address that is not writable
or a read meets one that is not readable. The block ignores writes to
addresses that are not writable.


Register block
--------------

The masters ``CONTROL`` (reset 0x03) and ``CHASE_MARGIN`` (reset 0x02) are
the only written registers beside the snapshot request. The counter map is
read through one byte select. The banks are joined into a 256-bit vector
(lane 0, lane 1, core counters, the two core status bits, a zero byte), and
address bits ``{[5], [3:0]}`` pick the byte for addresses 0x10 to 0x2F.
0x2F reads 0x00 and is flagged as an error.


Configuration handshake
-----------------------

Each destination has its own free-running four-phase handshake. On the ring
side it consists of the request flip-flop, a two-stage synchronizer on the
acknowledge and a holding register that drives the bus. The request follows
the inverse of the synchronized acknowledge, which gives the four phases
without a state register.

.. list-table::
   :header-rows: 1

   * - request
     - acknowledge (synchronized)
     - next request
     - holding register
   * - 0
     - 0
     - 1
     - loads the master, unless in reset
   * - 1
     - 0
     - 1
     - holds
   * - 1
     - 1
     - 0
     - holds
   * - 0
     - 1
     - 0
     - holds

The holding register has no reset. It loads in the same edge that raises the
request, so the bus is still for at least two destination cycles before the
capture, and it never moves while request or acknowledge is high.

The destination passes the request through ``cfec_sync``. A third flip-flop
delays the synchronized request and is the acknowledge, so the acknowledge
rises in the edge that captures the bus. The value register sits behind a
clock gate enabled by the rising edge or by reset, and loads
``RESET_VALUE`` in reset. The acknowledge has no reset, so a destination in
reset keeps answering.

A ring reset clears the request at once, which can cut a request that a
destination has already seen. That destination still captures, so the
holding register does not load in reset at all. The minimum reset length of
64 ring cycles covers the capture and the return of the acknowledge, and the
first load after release carries the reset values of the masters. The same
edge raises the request.

``CONFIG_STATUS`` uses two flags per destination. ``fresh`` is set when the
holding register loads and ``status`` when an acknowledge arrives while
``fresh`` is set. A write to either master clears both for all three
destinations, and a load in the same edge as that write leaves ``fresh``
clear, because it took the old value.


Snapshot handshake
------------------

One request flip-flop drives all three counting domains. A write of 1 to
``SNAPSHOT[0]`` raises it when the snapshot is idle, that is, when the
request and all three synchronized acknowledges are low. It falls once all
three acknowledges are high. ``SNAPSHOT[0]`` (busy) is the request or any
synchronized acknowledge, so a new request never meets an acknowledge of the
previous one.

The counting domain synchronizes the request and detects its rising edge as
above. The amounts are registered first (``increments``), so the adders
start from a flip-flop whatever drives ``amount``. In the snapshot edge the
bank takes the counters plus that cycle's increments, and the counters are
cleared, so no count is lost. In reset the bank takes zeros and sets
``bank_in_reset``. The bank sits behind a clock gate enabled only by the
rising edge, so a reset alone does not change it.

A bank can change between the request and its synchronized acknowledge. In
that window the ring reads the bank of that domain, and its
``SNAPSHOT[3:1]`` bit, as zero. Outside the window the bank is still, and
the read is the qualified capture of held data.


Crossings
---------

Every crossing below has a two-stage ``cfec_sync`` or is qualified by one.
Each synchronizer's first stage takes exactly one flip-flop of the other
domain. The SDC bounds every crossing with ``set_max_delay 0.8
-ignore_clock_latency`` and cuts its hold check.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - bits
     - scheme
     - capture
   * - ``laneN_config_request``
     - ring
     - lane N
     - 1
     - synchronizer
     - ``u_config.u_request_sync``
   * - ``core_config_request``
     - ring
     - core
     - 1
     - synchronizer
     - ``u_config.u_request_sync``
   * - ``laneN_config_ack``, ``core_config_ack``
     - lane N, core
     - ring
     - 1 each
     - synchronizer
     - ``u_config_ack_sync``
   * - ``laneN_config_bus``
     - ring
     - lane N
     - 5
     - qualified
     - value register, clock gate enabled by the synchronized request
   * - ``core_config_bus``
     - ring
     - core
     - 2
     - qualified
     - value register, clock gate enabled by the synchronized request
   * - ``*_snapshot_request``
     - ring
     - lanes, core
     - 1 each
     - synchronizer
     - ``u_counters.u_request_sync``
   * - ``*_snapshot_ack``
     - lanes, core
     - ring
     - 1 each
     - synchronizer
     - ``u_snapshot_ack_sync``
   * - ``laneN_bank``
     - lane N
     - ring
     - 64
     - qualified
     - ring output register, read select gated by the synchronized
       acknowledge
   * - ``core_bank``
     - core
     - ring
     - 114
     - qualified
     - ring output register, read select gated by the synchronized
       acknowledge
   * - ``*_bank_in_reset``
     - lanes, core
     - ring
     - 1 each
     - qualified
     - ring output register, gated by the synchronized acknowledge


Latencies
---------

.. list-table::
   :header-rows: 1

   * - path
     - latency
   * - ring node, any byte
     - 1 ring cycle
   * - configuration round
     - 6 ring cycles to the core, 6 to 8 to a lane
   * - write to capture in every destination
     - at most one round plus one capture, 49 ns seen
   * - destination release to recapture
     - at most one round, 43 ns seen
   * - snapshot request to banks loaded
     - 3 destination cycles (6.8 ns in a lane, 3 ns in the core)

A round is four crossings. The request needs up to three destination cycles
to be captured and acknowledged, and the acknowledge needs two ring cycles
through its synchronizer plus one to turn the request. The core's 3 ns leg
fits in one ring cycle and a lane's 6.8 ns leg may not, hence 6 and 8. A
synchronizer that resolves late adds one cycle of its clock to its leg, so a
lane round can reach 10 ring cycles (50 ns), and a write reaches every
destination well within the 100 ns of the interface specification.


Size
----

Yosys with ``synth``, ``dfflibmap`` and ``abc`` on the ASAP7 RVT SS
libraries, each unit alone with its amounts tied as in the lane and core
wrappers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - clock gates
   * - ``cfec_ring``
     - 461
     - 62
     - 0
   * - ``cfec_config_capture`` (lane, 5 bits)
     - 20
     - 8
     - 1
   * - ``cfec_config_capture`` (core, 2 bits)
     - 10
     - 5
     - 1
   * - ``cfec_counter_bank`` (lane, 4 counters)
     - 398
     - 136
     - 1
   * - ``cfec_counter_bank`` (core, 7 counters)
     - 737
     - 241
     - 1

About 250 of the ring's cells are the byte select over the 31 counter
bytes. The worst path in the core's counter bank, after buffering of the
snapshot net, runs from a counter through its adder and saturation back into
the counter. It has about 290 ps of slack at 1.0 GHz (SS, wire-load
estimate, no derates).


Unit bench
----------

``tests/unit/ring/ring_tb.sv`` runs the ring with two lane destinations and
a core destination on unrelated clocks (5.0, 2.258, 2.2571 and 1.0 ns, with
phases drawn from the seed). It is built and run for four seeds with::

   tests/unit/ring/run.sh [build folder]

The script fails unless every seed ends with ``RING UNIT PASS``. It builds
with Verilator, and Icarus runs the same bench. A reference model of the
frame rules predicts every output byte, and these checks run in every
cycle:

- each destination value is a reset value or one that a master has held,
  is the reset value in reset, and reaches the master within 100 ns of a
  write or a release;
- a destination captures only a bus that has been still for two of its
  cycles;
- a request rises only on a low acknowledge and falls only on a high one,
  apart from a ring reset, and a holding register moves only while request
  and acknowledge are low;
- a bank moves only while its snapshot request is high.

The directed tests cover reads, writes, errors, hop counts, commands that
are none, back-to-back and abandoned frames, a frame at ``E2`` and ``E3``
after a ring reset, writes closer together than a round, 48 ring resets and
24 destination resets swept over the handshake phases, counter conservation
over twelve snapshots with the counters running, reads and writes while a
snapshot is busy, saturation, and snapshots into domains in reset. A final
run of random traffic mixes frames, stray bytes and resets of every domain.

Each check above, and at least one directed check of every test, was seen to
fail on a broken copy of the RTL. Of 30 such faults the bench catches 28. The
other two are a snapshot request that falls on the first acknowledge and a
capture from the unsynchronized request. Neither changes a zero-delay
simulation with these clocks, and the second is a structural fault for the
crossing check.


Limits
------

- A counter read in the window between the snapshot request and its
  synchronized acknowledge returns 0x00 for that domain, where the interface
  specification allows only the old or the new value. The window lasts at
  most three ring cycles, and the next frame's byte 2 reaches the node four
  cycles after the write, so only a synchronizer that resolves late can
  expose it.
- A destination in reset acknowledges without capturing, so its
  ``CONFIG_STATUS`` bit can be set while it holds its reset value. It
  recaptures within one round of its release.
- The holding-register rule after a ring reset relies on the minimum reset
  length. A ring reset shorter than 64 cycles can move a bus while a
  destination still captures a request that the reset cut short.
- The banks have no reset, so counter reads before the first snapshot are
  undefined.
- An amount is counted one cycle after it is presented, because the
  increments are registered.
