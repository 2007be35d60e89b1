Lane RTL notes
==============

Each line lane has three units. ``lane_frontend`` registers the pins,
``chase_decoder`` decodes one inner codeword per lane cycle, and
``elastic_buffer`` carries the decoded words into ``core_clk``. The front end,
the decoder and the write side of the buffer run on the lane clock, and the
read side of the buffer runs on the core clock. The rules that these units
implement are in the specification, sections *Inner code and Chase decoding*,
*Crossings*, *Resets* and *Internal interfaces*. These notes cover how the RTL
meets them.

.. list-table:: Latencies
   :header-rows: 1

   * - from
     - to
     - latency
   * - lane edge that takes a codeword at the pins
     - ``chase_decoder`` output
     - 5 lane cycles (1 in the front end, 4 in the decoder)
   * - ``chase_decoder`` output
     - register file write
     - the next lane edge
   * - register file write, buffer empty
     - word at the head with ``read_valid``
     - the third core edge after the write edge
   * - ``read_pop``
     - next word at the head
     - the next core cycle
   * - ``read_pop``
     - space seen by the write side
     - the second lane edge after the pop

The latency of the decoder is the same for every ``NUM_LRP``.


Front end
---------

The front end is one register stage with no logic ahead of it, because the
lane inputs arrive 900 ps into a 2.258 ns cycle. ``hard`` and ``rel`` load on
every edge and carry no enable, so each input pin sees a single flip-flop.
``valid`` and ``marker`` reset synchronously, so a codeword presented while
``reset`` is high is never taken. With the two-stage reset synchronizer this
gives the port timing of the specification. The codewords at ``E1`` and
``E2`` are taken and none from ``E3`` on, and after release the one at
``E3`` is the first.


Chase decoder
-------------

Stages
~~~~~~

The decoder has four stages. Each stage loads only when its input is valid.
The counts of carried bits are for ``NUM_LRP = 3``.

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - registers at its end
   * - 1
     - hard syndrome and parity, merge levels 1 to 5 of the least reliable
       positions
     - info bits, all reliabilities, syndrome, parity, marker, the four
       partial lists (609 bits)
   * - 2
     - merge levels 6 and 7, the corrected position of each pair of test
       patterns, its reliability and its matches with the test positions
     - info bits, syndrome, parity, marker, test positions and their
       reliabilities, per pair the reliability and matches (183 bits)
   * - 3
     - metric and key of each candidate, first selection rounds
     - info bits, syndrome, parity, marker, test positions, the selection
       nodes after the split (182 bits)
   * - 4
     - last selection rounds, erasure decision, correction of the info bits
     - ``out_info``, ``out_erased``, ``out_marker``, ``out_corrected``

Only the 120 info positions of the hard decision travel past stage 1. The
full reliability vector travels one stage, to the look-up of the corrected
position, and after that only the reliabilities of the test positions and
one value per pair are kept. The selection splits after round
``(NUM_LRP + 1) / 2``.

Least reliable positions
~~~~~~~~~~~~~~~~~~~~~~~~

A binary merge tree over the 128 positions finds the ``NUM_LRP`` least
reliable ones. Each node holds the sorted list of the ``NUM_LRP`` least
reliable positions of its subtree, and each level merges two lists by rank.
Left entry ``i`` lands at rank ``i + j`` when exactly ``j`` right entries go
ahead of it, which takes two 3-bit comparisons with its neighbours in the
right list. The right entries are placed alike, and each output entry is an
AND-OR of its one-hot selects. The left subtree always holds the lower
indices, so a left entry wins every tie and only the reliabilities are
compared. An entry's index gains one bit per level, the side that it came
from, so indices are never compared.

Pairs of test patterns
~~~~~~~~~~~~~~~~~~~~~~

Patterns ``2n`` and ``2n + 1`` differ only in the flip of ``p_0``. One of
them has odd parity and the other even parity, so the decoder computes one
corrected position per pair:

- the corrected position ``q_n`` of the odd member, which is the hard
  syndrome XOR the positions that the odd member flips;
- the reliability at ``q_n``, from a decoded 128-way AND-OR on the stored
  reliabilities;
- ``q_n == p_j`` for every test position ``j``.

The even member of the pair has syndrome ``q_n XOR p_0``, so it is a
codeword exactly when ``q_n == p_0``. No even candidate needs a syndrome of
its own. The decoder thus has ``2^(NUM_LRP - 1)`` look-ups, four at the
default.

Canonical patterns and metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The canonical error pattern of a candidate is held as a key of
``NUM_LRP + 1`` bits:

- an odd candidate whose ``q`` is not a test position has the key ``{1, t}``
  and the metric ``sum(t) + rel[q]``;
- an odd candidate with ``q == p_j`` has the key ``{0, t XOR 2^j}`` and the
  metric ``sum(t XOR 2^j)``, which is the sum of another test pattern;
- an even candidate that decodes has the key ``{0, t}`` and the metric
  ``sum(t)``.

Here ``sum(t)`` is the sum of the test position reliabilities over the set
bits of ``t``. Two candidates have the same canonical pattern exactly when
their keys are equal, because a pattern with a position outside the test
set comes from only one odd candidate. No subtraction is needed. The key is
zero exactly when the pattern is empty, which gives ``out_corrected``.

A candidate that does not decode gets the metric all ones. The largest real
metric is ``7 (NUM_LRP + 1)``, so the metric is 5 bits wide for
``NUM_LRP`` 2 and 3 (21 and 28) and 6 bits wide for ``NUM_LRP = 4`` (35).

Best and second
~~~~~~~~~~~~~~~

A selection tree over the ``2^NUM_LRP`` candidates keeps, at each node, the
best candidate (metric, key, pattern number) and ``second``, the lowest
metric in the subtree outside the best candidate's canonical pattern. The
left child holds the lower pattern numbers and wins ties. For children
``A`` and ``B``:

- ``best`` is the lower of the two bests;
- ``second`` is ``min(second_A, second_B)`` when the two best keys are
  equal, and ``min(second_A, second_B, max(best_A, best_B))`` otherwise.

This holds because equal keys carry equal metrics, and the best of a subtree
is the lowest of it. The three-way minimum is built from comparisons made in
parallel with the one for ``best``. A leaf has ``second`` all ones, which
also stands for "no second candidate". The codeword is erased when
``second`` is not all ones and ``second - best`` is at most ``margin``.

The correction of stage 4 recomputes ``q`` of the winning pattern from the
syndrome and the test positions, and flips the test positions of the
pattern and, for an odd winner, ``q``. Position ``q`` may be a flipped test
position, in which case the two flips cancel.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Each stage's data registers sit behind one ``cfec_clock_gate`` whose enable
is the valid bit that loads the stage, four gates in all. Only the valid
bits reset. A lane reset therefore empties the pipeline at once, and the
data registers hold their last values, which are never used without
``out_valid``.


Elastic buffer
--------------

Storage and pointers
~~~~~~~~~~~~~~~~~~~~

Two ``cfec_regfile_64x64`` side by side hold 64 words of 128 bits. Each side
keeps a 7-bit binary pointer and its Gray code in registers. The Gray
register drives its ``cfec_sync`` in the other domain directly, so the
synchronized bus is a registered Gray code. Each side also synchronizes the
other side's reset.

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - meaning
   * - ``write_gray``, ``write_binary``
     - lane
     - next entry to write
   * - ``read_gray``, ``read_binary``
     - core
     - entry of the head word
   * - ``read_gray_synced``
     - lane
     - read pointer, two lane edges old
   * - ``write_gray_synced``
     - core
     - write pointer, two core edges old
   * - ``write_in_reset`` (``read_lane_in_reset``)
     - core
     - lane reset, synchronized
   * - ``read_cleared``
     - lane
     - ``write_in_reset``, synchronized back

The buffer is full when ``write_gray`` equals ``read_gray_synced`` with its
two upper bits inverted. A valid word is written when the buffer is not
full, and otherwise dropped with a one-cycle ``write_overflow``. Both
synchronized pointers lag, so the write side sees a buffer that is at least
as full as it is, and the read side one that is at most as full.

Read side
~~~~~~~~~

The read side is first-word fall-through. The register file output holds
the head word and keeps it while no read is issued, so ``read_data`` comes
straight from the macro. ``read_binary`` stays on the head entry until the
head is popped, so the prefetched word still counts against the 64 entries,
and the write side never overwrites an entry that is yet to be read.

- With no head word, the read side reads entry ``read_binary`` as soon as
  ``read_gray`` differs from ``write_gray_synced``, and ``read_valid`` rises
  at the next edge.
- When the head is popped, the same edge reads entry ``read_binary + 1``
  if the Gray code of ``read_binary + 1`` differs from
  ``write_gray_synced``. ``read_valid`` stays high, so one pop a cycle is
  sustained.

The address and both availability tests come from registers, so only a few
gates lie between ``read_pop`` and the read enable or the read pointer. A
pop without ``read_valid`` is ignored.

While ``read_flush`` is high, ``read_valid`` is low, no read is issued, the
head word is dropped, and the read pointer steps once a cycle until it
reaches ``write_gray_synced``. It does not step while ``read_reset`` is
high. Words written during the flush are dropped
when their pointer arrives before the flush ends. After the flush the head
is fetched again.

Resets
~~~~~~

Every lane reset clears both pointers, and a core reset clears neither. The
read side clears its pointer and drops the head word while
``write_in_reset`` is high. The write side clears its pointer while its own
reset and ``read_cleared`` are both high. So the read pointer jumps only
while the lane is in reset and writes nothing, and the write pointer only
while the core sees the lane reset and reads nothing. The round trip through
the two synchronizers takes at most three core and four lane cycles (about
12 ns), far inside the 64 cycles of a lane reset.

.. list-table::
   :header-rows: 1

   * - reset
     - write side
     - read side
   * - lane
     - no writes once the decoder has cleared, pointer cleared once
       ``read_cleared`` is seen
     - ``read_lane_in_reset`` high, pointer cleared, ``read_valid`` low from
       the next cycle
   * - core
     - keeps writing, overflow when the buffer fills
     - pointer kept, ``read_valid`` low, head fetched again after release
   * - both, in any order
     - as in a lane reset
     - as in a lane reset, buffer empty

``read_valid`` is also low during the first cycle of a core reset, before
the head register clears.

Assertions
~~~~~~~~~~

Each pointer update asserts that the new Gray value differs from the old one
in exactly one bit. A clear is the only other update, and it happens only in
a lane reset.


Resources and timing
--------------------

Each unit was synthesized alone with Yosys (``read_slang``, ``synth
-flatten``, ``dfflibmap`` and ``abc`` on the ASAP7 RVT SS libraries, ``x1p``,
``xp``, SDF and ICG cells excluded, register files as black boxes) and timed
with OpenSTA at 2.258 ns for the lane clock and 1.0 ns for the core clock,
with 68 ps and 30 ps of setup uncertainty, 5% derates and no wires. Inputs
from registers were given 100 ps. The flip-flop chosen, ``DFFHQNx1``, has
only an inverted output, so most flip-flops come with an inverter in these
counts.

.. list-table:: Size
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - clock gates
     - area (um2)
   * - ``lane_frontend``
     - 1,031
     - 514
     - 0
     - 173
   * - ``chase_decoder``, ``NUM_LRP = 2``
     - 8,398
     - 1,030
     - 4
     - 1,085
   * - ``chase_decoder``, ``NUM_LRP = 3``
     - 12,535
     - 1,092
     - 4
     - 1,558
   * - ``chase_decoder``, ``NUM_LRP = 4``
     - 17,901
     - 1,197
     - 4
     - 2,190
   * - ``elastic_buffer``
     - 248 and two register files
     - 59
     - 0
     - 36 and 459
   * - ``cfec_lane``, ``NUM_LRP = 3``
     - 14,249 with the register files
     - 1,809
     - 6
     - 2,312

At ``NUM_LRP = 3`` the merge tree is about 7,500 of the decoder's 10,400
logic cells. The look-ups grow with ``2^(NUM_LRP - 1)`` and the selection
tree with ``2^NUM_LRP``.

.. list-table:: Worst path of each decoder stage, arrival in ps from the clock edge
   :header-rows: 1

   * - stage
     - ``NUM_LRP = 2``
     - ``NUM_LRP = 3``
     - ``NUM_LRP = 4``
   * - 1
     - 1,316
     - 1,396
     - 1,507
   * - 2
     - 1,263
     - 1,411
     - 1,547
   * - 3
     - 546
     - 1,094
     - 1,556
   * - 4
     - 938
     - 1,036
     - 1,488

The required time is about 2,160 ps, so the worst slack is 844 ps at
``NUM_LRP = 2``, 771 ps at 3 (merge levels 6 and 7 and the look-up) and
605 ps at 4 (metrics and two selection rounds). The front end has 1,216 ps
of slack after the 900 ps input delay.

In the buffer, the worst read-side path between registers arrives at
542 ps. With ``read_pop`` assumed 500 ps into the core cycle, it reaches the
read pointer at 775 ps (165 ps of slack) and the register file's read
enable at 662 ps (258 ps). The read data leaves the macro 218 ps after the
core edge. The write side has 1.6 ns of slack.


Verification
------------

The unit benches are in ``tests/unit/lane``, and ``tests/unit/lane/run.sh``
builds and runs them all with Verilator in about a minute. Its argument is
the output folder, ``build/lane/unit`` by default. Each run must end with
``BUFFER UNIT PASS`` or ``CHASE UNIT PASS``, and the script exits with an
error otherwise.

``chase_tb`` drives ``lane_frontend`` and ``chase_decoder`` with 12,000
vectors per ``NUM_LRP`` (2, 3 and 4) and checks every output bit, the
latency of 5 cycles and the order against the reference model. The
generator ``chase_vectors.py`` draws channel-like errors, random words,
flat and two-valued reliabilities, errors on the test positions, position 0
among the test positions and near ties, over six margins including 0 and
31. It fails unless every case of this list is reached: best candidate
already a codeword, odd with ``q`` among the test positions, odd with ``q``
outside, ties between different patterns, a difference equal to the margin
and one above it, equal metrics at a higher pattern number, candidates that
do not decode, and no second candidate (``NUM_LRP = 2``, the only value at
which all odd candidates can share one pattern) and metrics of 32 and more
(``NUM_LRP = 4``). A second run adds 30% idle cycles and resets in mid
traffic with ``valid_in`` held high.

``elastic_buffer_tb`` keeps a list of the accepted words and checks each
popped word against its head, so no word is lost, repeated or reordered
outside overflow and flush. Words dropped by a flush must have been written
before the flush ended. The bench also checks:

- ``read_valid`` low in a flush and in a core reset;
- overflow only with at least 56 words held, and never more than 64 held;
- a word at the head in the cycle after a pop whenever one was written long
  enough before;
- each Gray pointer changes by at most one bit per clock except in a lane
  reset, the read pointer jumping only while the lane is in reset and the
  write pointer only while ``write_in_reset`` is high, and each synchronized
  pointer lags its source by a few steps at most;
- ``read_lane_in_reset`` within three core cycles of the lane reset.

Its tests are ``stream`` (2.258 ns and 1.0 ns), ``fill`` and ``slowread``
(read clock slower than the write clock, fills to 64 and overflow),
``flush``, ``resets`` (lane reset alone with and without a flush, core
reset alone, both together, and a core reset that starts between 6 ns
before and 8 ns after the release of a lane reset) and ``mixed`` (random
clock periods, all of the above and long stalls), each with three seeds.

Both benches were seen to fail on altered RTL: ties in the merge or the
selection, the erasure bound, the key comparison, a clock gate enable, the
front end's reset, the full test, the prefetch test, a pointer cleared by
one reset alone, a binary pointer in place of the Gray one, the read
address and the flush. The Chase bench also fails on a single flipped bit
in the expected results. The buffer bench in its present form was run on
four of these: the write pointer cleared without ``read_cleared``, the read
pointer cleared only under both resets, each pointer cleared under its own
reset and the other side's synchronized reset, and the head word kept in a
lane reset. It failed on each. The other alterations were run on its
earlier form, before every lane reset cleared both pointers.


Limits
------

- Both pointers clear only if the lane reset outlasts the round trip of the
  two synchronizers. A lane reset shorter than that, which is far below the
  specification's minimum, may clear the read pointer alone.
- The write side counts overflow from a read pointer that is two lane
  cycles old, so a word can be dropped while up to about eight entries have
  just been freed by pops.
- The timing above has no wires and no clock tree. Fan-out on the pop path
  (26 loads on one gate) is left to placement.
- ``NUM_LRP`` outside 2 to 4 is not checked in the RTL.
