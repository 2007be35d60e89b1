Azurite-CFEC verification
=========================

The top-level testbench ``cfec_tb`` instantiates ``cfec`` once as ``dut`` and
checks it only at its ports. It was written from the *Azurite-CFEC
specification* and the *Azurite-CFEC interface* alone. Stimulus and
expectations come from the reference model's cases under ``tests/cases``,
and the bench adds its own reference for the Chase decision of every lane
word at the design's default ``NUM_LRP`` of 2, so that the lane counters can
be predicted under any margin.

Testbench
---------

We drive every clock from the bench. ``core_clk`` runs at ``+period_ns``,
``ring_clk`` at 5 ns, and each lane clock at 442.7 MHz with its own ppm
offset, on a 1 fs time step. ``scan_clk`` stays low, with ``scan_en`` and
``test_mode`` at 0. Each lane plays its own case stream. The far end has one
codeword rate, and a lane whose clock is faster than that rate drops
``laneN_valid`` for one cycle whenever a rate accumulator says so. Lane
skew is a start delay of one stream against the other, on top of the half
group between lane 0 and lane 1 of one pair.

All inputs change on the falling edge of their clock. Resets are asserted
and released on a falling edge, so ``E1`` is always the next rising edge,
and the bench keeps a model of each domain's reset synchronizer to know
from which edge a domain is in reset. The one exception is the core reset of
each overlap sequence in ``reset_flush``, which falls at a set offset from a
lane release. It is moved by 4 ps when it would come within 2 ps of a rising
edge of ``core_clk``.

The output checker works on whole codewords:

- Every beat must hold while ``out_ready`` is low, carry ``out_first`` on
  beat 0 and ``out_last`` on beat 42 only, and have a zero status on the
  other beats. ``out_valid`` must be low from ``E3`` of a core reset on.
- The first codeword delivered is looked up by content (43 beats and the
  status) in the case's expected list. Every later codeword must be the next
  one in the list.
- A jump forward is allowed only once per lane or core reset and once per
  long stall, and only within 5 us to 8 us of it. It must land on a whole
  codeword of the list. Repeated, corrupted and partial codewords fail.
- In ``reset_flush`` the jump after each core reset has one allowed target,
  forward or back. The flush ends 127 core cycles after the last domain has
  left reset, and delivery must go on at the first codeword of the frame
  whose marker is the first to be taken on both lanes after that. The run
  places its resets so that no marker is taken in the 60 ns before the end
  of the flush, where the Chase pipeline could still hold it, and fails if
  one is.
- A codeword without ``out_last`` is allowed only when the core reset cuts
  it.
- At the end of the streams the last codeword of the list must have been
  delivered.

``out_ready`` back-pressure follows the duty bound of the specification,
section *out_ready duty*. Low stretches are at most 64 cycles, and at most
64 cycles of every 640 are low. A separate check on the pin fails the run if
the bench itself breaks that bound.

The ring is driven by one process that sends frames of four bytes on
consecutive ``ring_clk`` cycles. Every forwarded frame must appear exactly
one cycle later with the hop count decremented and with ``ring_out_start``
on byte 0 only. While the ring is in reset its outputs must be 0.

Counters
~~~~~~~~

Every run with traffic ends with a snapshot once the streams have ended and
the output has been idle for 2000 cycles. The bench sums the banks of all
snapshots since each domain's last reset and compares them with what it
observed. A bank that is read after its domain has been reset again is
checked but not added.

.. list-table::
   :header-rows: 1

   * - counters
     - expected value
   * - ``LANEn_CODEWORDS``
     - words taken from ``E3`` of the lane's last release on
   * - ``LANEn_ERASED``
     - from the bench's Chase reference, a range where a word was decoded
       within 150 ns after a margin change (or 60 ns before it)
   * - ``LANEn_CORRECTED``
     - from the bench's Chase reference
   * - ``LANEn_OVERFLOW``, ``DROP_FULL``
     - 0, except ``DROP_FULL`` in ``search_stall``, which must equal the
       codewords skipped, and ``LANEn_OVERFLOW`` after the 300-cycle core
       reset of ``reset_flush``, which must lie between ``w - 66`` and
       ``w - 48`` for the ``w`` words that the lane took while the core was
       in reset
   * - ``RS_CODEWORDS``, ``RS_UNCORRECTABLE``
     - counted from the delivered statuses
   * - ``RS_CORRECTED``, ``RS_SYMBOLS``
     - counted from the delivered statuses, as a range while ``CORRECT_EN``
       may have been clear
   * - ``DROP_ALIGN``, ``ALIGN_LOSS``
     - per run, see below
   * - ``CORE_STATE``
     - aligned and framed

Runs without a reset in traffic must also match the model's counter file
exactly. This also checks the bench's Chase reference against the model.

Sustained workload
~~~~~~~~~~~~~~~~~~

The ``workload`` run is the sustained run. It measures the throughput and
gives the activity for the power figure.

- Clocks: ``core_clk`` at 1.000 ns, lane 0 at 442.7 MHz +200 ppm and lane 1
  at -200 ppm (2.2584 and 2.2593 ns as the run's clock lines report), the far
  end at -200 ppm, ``ring_clk`` at 5 ns. Lane 1 starts 40 ns after lane 0.
- Channel errors: each lane word is drawn as clean (weight 80), with one
  to three bit flips (15), ambiguous, so that the inner decoder erases it
  (2.5), or wrong after the inner decoder (2.5). An ambiguous or wrong word
  that would take a codeword's load (two for each error, one for each
  erasure) past 22 is sent clean. Six codewords in
  a row (36 to 41) carry errata up to the correction limit in their last 48
  symbols (15 errors, 12 errors and 6 erasures, 10 and 10, 14 and 2, 8 and
  14, 13 and 4).
- ``out_ready`` back-pressure at the specification's duty bound, except
  around the ends of the measurement window (codewords 12 to 66).

Overflow of an elastic buffer drops a word, which the buffer counts in
``LANEn_OVERFLOW``, and a full codeword buffer drops a codeword, counted in
``DROP_FULL``. The run fails unless both counters read 0 at the end and
every codeword matches the model's. The bench sees the design only at its
ports, so no assertion watches the read side for underflow directly: a read
from an empty buffer would repeat or corrupt a word and fail the comparison
with the model, and the Gray-step assertions on both pointers of the
elastic buffer stop a pointer that moves by more than one step. Run r08's
log of the run (``build/signoff/cfec/bench/run.test=workload.log``) ends
with::

   9543.6 ns: LANE0_CODEWORDS 2460
   9543.6 ns: LANE0_ERASED 42
   9543.6 ns: LANE0_CORRECTED 408
   9543.6 ns: LANE0_OVERFLOW 0
   9543.6 ns: LANE1_CODEWORDS 2460
   9543.6 ns: LANE1_ERASED 51
   9543.6 ns: LANE1_CORRECTED 416
   9543.6 ns: LANE1_OVERFLOW 0
   9543.6 ns: RS_CODEWORDS 81
   9543.6 ns: RS_CORRECTED 74
   9543.6 ns: RS_UNCORRECTABLE 0
   9543.6 ns: RS_SYMBOLS 252
   9543.6 ns: DROP_FULL 0
   9543.6 ns: 81 codewords delivered, expected 0 to 80, 0 skipped
   BENCH PASS

with ``FIGURE out_gbps 100.347`` over the window.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - case
     - stimulus
     - checks beyond the common ones
   * - ``workload``
     - workload
     - lane 0 at +200 ppm, lane 1 at -200 ppm, far end at -200 ppm, lane 1
       40 ns late, back-pressure except around the ends of the window
     - every codeword, all counters equal to the model's, a snapshot in
       traffic whose banks hold for 300 ns, ``FIGURE out_gbps`` over
       codewords 12 to 66 after the first
   * - ``limits``
     - limits
     - lanes at -200 and +200 ppm, lane 1 25 ns late, back-pressure
     - statuses at and beyond the correction limit, codewords with 28 to 30
       corrections that all change a symbol, counters equal to the model's
   * - ``lane0_reset``, ``lane1_reset``
     - workload
     - that lane reset for 64 of its cycles after six codewords, the lane
       at the far end's rate so that a word is presented at ``E3``
     - one jump, at least 20 codewords after it, the word at ``E3`` counted
       and none before it, no overflow, ``DROP_ALIGN`` and ``ALIGN_LOSS`` at
       most 1
   * - ``core_reset``
     - workload
     - core reset for 64 cycles in the middle of a codeword on the output
     - exactly one cut codeword, one jump, at least 20 codewords after it,
       core counters restart
   * - ``reset_flush``
     - workload
     - both lanes and the far end at +150 ppm, so a word in every cycle,
       lane 1 10 ns late, ``out_ready`` high. First a core reset of 300
       cycles from about 30 ns before a marker, so that one marker pair is
       written early in the reset, the next is dropped and the one after
       comes during the flush. Then 58 sequences, for lane 0 and then
       lane 1: a lane reset of 64 cycles, and a core reset of 64 cycles that
       falls from 6 ns before to 8 ns after the lane release in steps of
       0.5 ns. A marker pair comes between the core release and the end of
       the flush. Both streams go back by whole frames when the case would
       run out
     - after the long reset, delivery goes on exactly at the frame of the
       first marker pair after the flush and every later codeword is as the
       model gives. A snapshot taken then shows ``LANEn_OVERFLOW`` in its
       range, the other lane counters within the words taken between the
       request and its acknowledge, and ``ALIGN_LOSS`` and ``DROP_ALIGN``
       at 0. For every sequence,
       delivery goes on at the frame of the first marker pair after the
       flush with that frame's three codewords as the model gives, and a
       snapshot taken then reads 0 for both ``LANEn_OVERFLOW``. At the end,
       counters as for ``workload`` since the last resets, ``ALIGN_LOSS``
       and ``DROP_ALIGN`` 0
   * - ``ring_reset``
     - margin
     - margin 4 and ``CONTROL`` 00 before traffic. A ring reset of 200
       cycles, with both lanes reset inside it and traffic starting before
       it ends. Margin 4 and ``CONTROL`` 00 written again 700 ns after it,
       then a second ring reset of 64 cycles once codewords are delivered.
       Each ring reset has a write inside it and a read at ``E3``
     - reset values read at ``E3``, no codeword lost. Before the second
       reset every codeword has no erasures and uncorrected data within the
       expected corrected count. After it, data are corrected and every
       erasure count lies within the range that the lanes' margins give.
       ``LANEn_ERASED`` shows both lanes at margin 2 from their release
       until the rewrite, with at least two words on each lane that tell
       margin 2 from 4 while the ring is still in reset
   * - ``all_resets``
     - traffic
     - Verilator's random initial values, all four resets low from time 0
       and released after 64 cycles of each clock
     - as ``workload``, counters equal to the model's
   * - ``search_stall``
     - traffic
     - lane 1 40 ns early, the receiver starting after lane 1's marker and
       before lane 0's, lane 0's next marker lost. ``out_ready`` high
       except for 300 cycles from the first beat of the sixth codeword
       delivered
     - the first codeword is that of the third frame seen, so the right
       markers were paired. At least one codeword dropped by the stall,
       whole codewords only, ``DROP_FULL`` equal to the codewords skipped
   * - ``marker_loss``
     - marker_loss
     - lane 1 loses its marker in frames 1 and 2 and six more times in
       traffic
     - no skip beyond the model's list, ``ALIGN_LOSS`` 7 and ``DROP_ALIGN``
       6 as the model gives, delivery to the end without ``DROP_FULL``
   * - ``margin``
     - margin
     - margin 4 written twice back to back, lane 0 reset early in traffic
       with the release just after its second marker, a snapshot inside the
       reset
     - in-reset flag for lane 0 and zero lane 0 counters in that snapshot,
       every delivered codeword as decoded at margin 4, ``LANE0_ERASED`` in
       its range
   * - ``ring``
     - none
     - register map, frames and resets of the other domains
     - reset values, read masks, unmapped and read-only addresses (error
       bit, status bits 7:2 passed), hop counts 1, 2, 17 and 63 (no access,
       no status), commands 00 and 11, back-to-back frames, frames abandoned
       before and after byte 2, ``SNAPSHOT`` busy right after a request and
       a second request while busy, ``CONFIG_STATUS`` clear right after a
       write and set once settled, snapshots during lane and core resets, a
       ring reset with a read at ``E3``

The lanes in ``ring_reset`` leave their reset while the ring is still in
reset. The masters then hold their reset values and no capture can start, so
the lanes must keep margin 2, although margin 4 was delivered before. A lane
that took the held configuration without a capture would decode those words
at margin 4.

Every run has a watchdog of 60 us of simulated time, ``reset_flush`` one of
200 us. Together the twelve runs take 24 to 33 s, of which ``reset_flush``
takes 15 to 22 s for its 146 us, depending on the load of the machine. A
missing or short case file fails the run.

Mutant check
------------

Two draws of the sign-off mutant check shaped the cases and runs:

- A stuck beat bit in one entry of a correction set moves a correction to
  another beat. It shows only when a codeword fills that entry with a value
  that is not zero, so the limits case has three codewords with 29 or 30
  corrections in info symbols, each of which changes its symbol.
- A lane copy of ``CHASE_MARGIN`` that follows the holding register outside
  a capture differs from a correct one only while the ring is in reset.
  ``ring_reset`` covers this for both lanes.

One draw cannot be caught by any input: bit 3 of the erasure count held in
the skid buffer at the Forney input, stuck at 0. The count is used only on
end items. Forney stalls only after the correction set has taken an end
item, and the six pipeline registers then hold every item that has come
since, so the skid buffer takes at most the seventh. An end item in the
skid buffer therefore belongs to a codeword with at most six roots. Every
step of the key equation keeps the erasure locator as a factor of
``Lambda``, so a codeword has at least ``min(f, 30)`` roots, and that end
item has ``f <= 6``. Its bit 3 is always 0.

Not covered
-----------

- The margin case holds 15 codewords, too few to deliver on both sides of a
  lane reset. ``margin`` resets lane 0 before the first codeword, and
  ``ring_reset`` shows the lanes' return to margin 2 through
  ``LANEn_ERASED`` rather than through delivered codewords.
- ``ERASE_EN`` and ``CORRECT_EN`` are exercised only in ``ring_reset``, and
  only with both clear. A codeword decoded while ``CONTROL`` changes is
  accepted with any erasure count up to the range.
- ``CONFIG_STATUS`` is not checked while a destination is in reset, nor
  between the read right after a write and the settled value.
- Only the lanes are reset inside a ring reset. The core's copy of
  ``CONTROL`` is not checked in the same way, which would need a core reset
  inside a ring reset ahead of the first delivered codeword.
- Counted back from a codeword's last correction, the 16th and earlier
  corrections lie in beats 0 to 31 in every case, and some of them see only
  one value of other beat or lane bits.
- ``NUM_LRP`` other than 2, overflow of an elastic buffer outside a long
  core reset, counter saturation, more than 63 erasures in a codeword and a
  ``CHASE_MARGIN`` write that meets a capture on the lane side at an exact
  phase are not exercised.
- Outside ``reset_flush`` the time to realign after a reset is not
  checked. Any whole number of codewords may be lost, as long as delivery
  resumes in order.
- ``reset_flush`` sweeps the end of a lane reset against the start of a
  core reset, one lane at a time and with both resets at their minimum
  length. The start of a lane reset inside a core reset, both lanes reset
  together and longer resets are not swept. The buffer pointers at the
  overlap follow from the traffic and are not chosen. On a design that
  clears one pointer alone, the sweep failed through overflow counts and
  late realignment, and no wrong codeword came out. Every sequence after
  the first restarts on the same frame, so the sequences see the same
  data.
- A lane reset is checked at ``E3`` of its release only. Words presented at
  ``E1`` and ``E2`` of an assertion are not observable from the ports.
- Scan mode and ``scan_out`` are not exercised.
- ``out_gbps`` depends on the decode latency of the two codewords that bound
  the window, which varies with their number of roots.
