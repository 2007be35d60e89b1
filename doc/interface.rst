Azurite-CFEC interface
======================

This is what is seen at the ports and registers of ``cfec``, in enough
detail to verify the block from outside. Rules of the codes, framing and
resets are in the specification (``spec.rst``) and are not repeated here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lane0_clk``, ``lane1_clk``
     - in
     - 1
     -
     - recovered lane clocks, 442.7 MHz +-200 ppm
   * - ``lane0_rst_n``, ``lane1_rst_n``
     - in
     - 1
     - async
     - lane reset, active low
   * - ``laneN_hard``
     - in
     - 128
     - laneN
     - hard decisions, bit ``i`` is Hamming position ``i``
   * - ``laneN_rel``
     - in
     - 384
     - laneN
     - ``[3i+2:3i]`` is the reliability of bit ``i``, 0 least reliable
   * - ``laneN_valid``
     - in
     - 1
     - laneN
     - a codeword is present in this cycle
   * - ``laneN_marker``
     - in
     - 1
     - laneN
     - this codeword is the first of a frame (valid only with
       ``laneN_valid``)
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``out_data``
     - out
     - 120
     - core
     - 12 symbols of a decoded codeword, symbol ``m`` in ``[10m+9:10m]``
   * - ``out_valid``
     - out
     - 1
     - core
     - a beat is offered
   * - ``out_ready``
     - in
     - 1
     - core
     - the transmit path takes the beat
   * - ``out_first``
     - out
     - 1
     - core
     - beat 0 of a codeword
   * - ``out_last``
     - out
     - 1
     - core
     - beat 42 of a codeword, with status
   * - ``out_status``
     - out
     - 12
     - core
     - codeword status, valid with ``out_last``, 0 on other beats
   * - ``ring_clk``
     - in
     - 1
     -
     - 200 MHz, shared along the ring
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte from the previous node
   * - ``ring_in_start``
     - in
     - 1
     - ring
     - first byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte to the next node
   * - ``ring_out_start``
     - out
     - 1
     - ring
     - first byte of a frame
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` in every clock mux
   * - ``scan_in``
     - in
     - 16
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - chain outputs

In functional mode ``test_mode`` and ``scan_en`` must be 0. ``scan_out`` is
0 in the RTL and carries the chains once they are stitched.

Lane inputs
-----------

A codeword is taken at each rising edge of the lane clock with
``laneN_valid`` high, outside reset (see the reset timing in the
specification). ``laneN_hard``, ``laneN_rel`` and ``laneN_marker`` are
ignored when ``laneN_valid`` is low. There is no back-pressure. The decoded
codeword enters the lane's elastic buffer a fixed number of lane cycles
later; when the buffer is full it is dropped and counted in ``OVERFLOW``.

Output stream
-------------

A beat moves at a rising edge of ``core_clk`` with ``out_valid`` and
``out_ready`` both high. Every codeword is 43 beats, ``out_first`` on beat 0
and ``out_last`` on beat 42. Beats 0 to 41 carry info symbols ``12b`` to
``12b + 11``. Beat 42 carries info symbols 504 to 513 in ``out_data[99:0]``
and zeros in ``out_data[119:100]``. While ``out_valid`` is high and
``out_ready`` low, the beat and its flags hold. ``out_valid`` may stay high
between codewords.

.. list-table:: ``out_status``
   :header-rows: 1

   * - bits
     - meaning
   * - ``[0]``
     - uncorrectable: the codeword is delivered as received
   * - ``[5:1]``
     - symbols whose value was changed (0 to 30), 0 if uncorrectable
   * - ``[11:6]``
     - erased symbols ``f``, saturated at 63

A core reset can end a codeword without ``out_last``, as the specification
states. No other event does.

Register ring
-------------

Frames
~~~~~~

Each block on the ring is a node. A frame is four bytes on consecutive
``ring_clk`` cycles, with ``ring_in_start`` high on byte 0 only. Outside a
frame the ring carries ``start = 0`` and ``data = 0``.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - ``[7:6]`` command (``00`` none, ``01`` read, ``10`` write, ``11``
       none), ``[5:0]`` hop count
   * - 1
     - register address
   * - 2
     - write data, or read data on its way back
   * - 3
     - status: ``[0]`` done, ``[1]`` address error; the other bits pass
       unchanged

Every node forwards each byte one ``ring_clk`` cycle later. It forwards byte
0 with the hop count decremented (modulo 64). The node that receives hop
count 0 is the target. For a read it replaces byte 2 with the register's
value. For a write it writes byte 2 into the register as byte 2 passes. It
sets status bit 0, and bit 1 if the address is not in the map or a write
targets a read-only register (the write is then ignored). A frame whose
command is none passes unchanged apart from the hop count.

A ``ring_in_start`` during bytes 1 to 3 starts a new frame and abandons the
old one. A frame abandoned before byte 2 is forwarded as received and
performs no access. A frame abandoned at byte 3 has made its access, and a
read has returned its data in byte 2. While ``ring_rst_n`` holds the
node in reset, incoming bytes are ignored and ``ring_out_start`` and
``ring_out_data`` are 0. The first frame accepted after release starts at
``E3`` (see the reset timing in the specification).

Register map
~~~~~~~~~~~~

All registers are 8 bits. Counters are 16 bits, read as two registers, low
byte at the even address. They saturate at 65535.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0xCF
     - block identifier
   * - 0x01
     - ``VERSION``
     - R
     - 0x01
     - register map version
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x03
     - ``[0]`` ``ERASE_EN``, ``[1]`` ``CORRECT_EN``, ``[7:2]`` read as 0
   * - 0x03
     - ``CHASE_MARGIN``
     - RW
     - 0x02
     - ``[4:0]`` erasure margin, ``[7:5]`` read as 0
   * - 0x04
     - ``SNAPSHOT``
     - RW
     - 0x00
     - write ``[0] = 1`` to take a snapshot. Read: ``[0]`` busy, ``[1]``
       lane 0 was in reset, ``[2]`` lane 1 was in reset, ``[3]`` core was
       in reset at the last snapshot, ``[7:4]`` read as 0. Bits ``[3:1]``
       read 0 until a snapshot completes after a ring reset
   * - 0x05
     - ``CONFIG_STATUS``
     - R
     -
     - ``[0]`` lane 0, ``[1]`` lane 1, ``[2]`` core: the destination has
       acknowledged a capture of the current master values, ``[7:3]`` read
       as 0
   * - 0x10, 0x11
     - ``LANE0_CODEWORDS``
     - R
     -
     - inner codewords taken on lane 0
   * - 0x12, 0x13
     - ``LANE0_ERASED``
     - R
     -
     - of those, erased
   * - 0x14, 0x15
     - ``LANE0_CORRECTED``
     - R
     -
     - of those, changed by the decoder
   * - 0x16, 0x17
     - ``LANE0_OVERFLOW``
     - R
     -
     - codewords dropped at a full elastic buffer
   * - 0x18 to 0x1F
     - ``LANE1_*``
     - R
     -
     - the same for lane 1
   * - 0x20, 0x21
     - ``RS_CODEWORDS``
     - R
     -
     - codewords delivered (``out_last`` taken)
   * - 0x22, 0x23
     - ``RS_CORRECTED``
     - R
     -
     - of those, with at least one symbol changed
   * - 0x24, 0x25
     - ``RS_UNCORRECTABLE``
     - R
     -
     - of those, uncorrectable
   * - 0x26, 0x27
     - ``RS_SYMBOLS``
     - R
     -
     - symbols changed
   * - 0x28, 0x29
     - ``DROP_FULL``
     - R
     -
     - codewords dropped at admission
   * - 0x2A, 0x2B
     - ``DROP_ALIGN``
     - R
     -
     - codewords cut by a loss of alignment
   * - 0x2C, 0x2D
     - ``ALIGN_LOSS``
     - R
     -
     - losses of alignment, a lane reset while aligned included
   * - 0x2E
     - ``CORE_STATE``
     - R
     -
     - ``[0]`` aligned and ``[1]`` framed at the snapshot, ``[7:2]`` read
       as 0

Counter registers read the holding banks of the last snapshot, which stay
as they are until the next snapshot completes. Addresses that the table does
not list are errors.

Snapshot
~~~~~~~~

A write of 1 to ``SNAPSHOT[0]`` sends a request to lane 0, lane 1 and the
core. Each copies its counters into its bank and clears them in the same
cycle. ``SNAPSHOT[0]`` reads 1 until all three have acknowledged.
``SNAPSHOT[0]`` reads 0 at most 12 ring cycles (60 ns) after byte 2 of the
write. A domain in reset answers at once with zeros in its bank and its bit in
``SNAPSHOT[3:1]`` set. A write of 1 while busy is ignored and the status
reports done as usual. A counter read while busy is undefined, because the bank
may be loading, so software waits for ``SNAPSHOT[0] = 0`` first. The banks
have no reset, so counters read before the first snapshot are undefined as
well.

Configuration delivery
~~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` goes to the core and ``CHASE_MARGIN`` to both lanes. A write
takes effect in each destination within two handshake rounds (about 100 ns).
``CONFIG_STATUS`` clears on a write to either register and sets per
destination once that destination has acknowledged a round that carried
the new values. A destination in reset acknowledges without capturing, so
its bit can be set while it still holds its reset values. It captures the
master values within one round of its release.

A change of ``CONTROL`` reaches the core at an arbitrary beat. A codeword
whose beats straddle the change of ``ERASE_EN`` may count only part of its
erasures, and one that meets a change of ``CORRECT_EN`` at its output may
be delivered with or without its corrections. Later codewords follow the
new value. A write that
meets a capture in progress is delivered in the next round, so the order of
a write and a capture is free, and the final value always wins. After a
reset of a destination alone, it returns to the reset values and recaptures
the master values within one round. After a ring reset alone, the masters
return to their reset values and every destination captures those.

Meetings on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ring write to ``CHASE_MARGIN`` during a lane's capture
     - the capture completes with the held value, the new value follows in
       the next round
   * - ring write during a snapshot
     - both complete, the order is free
   * - counter read during a snapshot
     - the value read is undefined
   * - snapshot request and a counter increment in the same cycle
     - the increment goes into the bank, the cleared counter starts at 0
   * - snapshot request while the domain is in reset
     - answered at once, bank zero, in-reset bit set
   * - ring reset during a capture
     - the held value does not change, the capture completes, then the
       reset values follow
   * - lane reset during a capture
     - the lane keeps its reset values and recaptures after release
   * - two frames on the ring, the second starting before the first ends
     - the first is abandoned as described above
