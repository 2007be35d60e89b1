Core datapath
=============

The core datapath runs from the two elastic buffer heads to the output pins.
``lane_deskew`` pairs the lanes on their markers and hands one transmitted
group per clock to the ``deinterleaver``, which undoes the far end's branch
delays. ``rs_gearbox`` finds the RS frame in the deinterleaved groups and cuts
it into codeword beats for the decoder. ``rs_codeword_buffer`` keeps every
admitted codeword until its corrections arrive, then streams it to the pins.
The codes, the framing and the resets are defined in the *Azurite-CFEC
specification*, the output stream in the *Azurite-CFEC interface*, section
Output stream. These notes describe how the RTL implements them.

Every unit runs on ``core_clk`` with the synchronous ``reset`` from
``cfec_reset_sync``. State registers and valid flags are reset. Data
registers, and fields that are read only under a valid flag, are not, and
no data bit reaches a control decision before it has been written.

.. list-table:: Latency and rate
   :header-rows: 1

   * - unit
     - latency
     - rate
   * - ``lane_deskew``
     - one clock, the group register loads at the pop
     - one group per clock, a pair in two clocks
   * - ``deinterleaver``
     - none, an output group moves with its input group
     - one group per clock
   * - ``rs_gearbox``
     - beat registered one clock after its group
     - 138 beats for 136 groups
   * - ``rs_codeword_buffer``
     - first beat offered 5 clocks after ``correction_end`` is taken, when
       the output is idle
     - one beat per clock while ``out_ready`` is high


Lane deskew
-----------

The deskew has three states, held in the ``flush`` and ``aligned``
registers.

.. list-table::
   :header-rows: 1

   * - state
     - pops
     - exit
   * - flush
     - none, ``lane0_flush`` and ``lane1_flush`` high
     - to search 127 clocks after ``reset`` and both ``laneN_in_reset``
       are low
   * - search
     - every head that is not a marker, and a held marker after 24
       discards of the other lane
     - to aligned when both heads are markers
   * - aligned
     - lane 0 word ``n``, then lane 1 word ``n``
     - to search when a pair breaks the marker rule, to flush on a lane
       reset

The core reset sets the flush, and so does a lane reset seen in any state.
The buffers step their read pointers while ``flush`` is high and the core is
out of reset. During a core reset they keep them, so a long reset fills the
buffers and the lanes count overflow. A full buffer of 64 words, refilled at
0.443 words per clock, is caught up after 64 / (1 - 0.443) = 115 clocks,
plus three for the pointer synchronizer, so the flush runs on for 127 clocks
once the core and both lanes are out of reset, whatever the length of the
reset.

In search, a head that is not a marker is popped. A marker at one head
waits while the other lane's heads are discarded. The 24th discard pops the
held marker as well and the counter starts again. When both heads show a
marker in the same clock the deskew enters aligned without popping, so this
pair is the first pair of the alignment.

In aligned, a pair starts only when both heads are valid and the group
register is free or being taken. The marker rule asks for a marker on both
words of the 68th pair after the last marker pair and on neither word of any
other pair, and it is checked before the lane 0 word is popped. A pair that
breaks the rule is not popped, ``aligned`` falls and
``alignment_loss`` pulses, and the search starts on that pair. A group that
waits in the group register at that moment still goes out. It is always the
lane 1 word of the last good pair, whose marker flag is 0, so it cannot be
taken for a marker later. A lane reset also drops the alignment and pulses
``alignment_loss``, which makes ``ALIGN_LOSS`` count every fall of
``aligned``.

``group_marker`` is lane 0's marker. The group register loads on every clock
in which it may load, so that its enable does not depend on the lane heads,
and ``group_valid`` says whether the load was a group.


Deinterleaver
-------------

The deinterleaver has no latency. ``out_valid`` is ``in_valid``,
``in_ready`` is ``out_ready``, and a tick is a clock edge at which a group
moves. Branch 11 passes straight through. Each other branch ``k`` collects
its symbols in a shift register and writes five of them, each with its
erasure flag, as one 55-bit word. The word read back holds the five symbols
that leave on the next five ticks. It is presented straight from the RAM
output in the clock after the read and from a holding register, loaded in
that clock, until the branch reads again. A one-hot phase register counts
ticks modulo 5 and selects the symbol.

Branch 0 also carries the marker of each of its five groups, in bits 55 to
59 of its word. One marker bit per word would not tell which of the five
groups was marked, because the frame of 136 groups is not a multiple of
five.

Each branch has an address counter that runs over its own region of its RAM
and steps after each write. The read of a branch uses the same counter, so
it reads the word that the next write will replace, which is the word
written ``N`` writes earlier for a region of ``N`` words.

Deinterleaver schedule
~~~~~~~~~~~~~~~~~~~~~~

Branch ``k`` writes on the ticks ``t`` with ``t mod 5 = w`` and reads on the
ticks with ``t mod 5 = r``. With ``D = (11 - k) 112`` and the late flag
``L``, the word written on tick ``t`` holds groups ``t - 4 - L`` to ``t - L``,
and

- ``r = (w + D - L) mod 5``,
- ``N = 1 + floor((D - 5 - L) / 5)``.

Branches 1 and 6 have ``D mod 5 = 0``, so with ``L = 0`` they would read and
write on the same tick. They write one tick late (``L = 1``) from a shift
register of five symbols instead of four.

.. list-table::
   :header-rows: 1

   * - RAM
     - branch
     - delay
     - ``L``
     - write tick ``w``
     - read tick ``r``
     - words ``N``
     - addresses
   * - 0
     - 0
     - 1232
     - 0
     - 0
     - 2
     - 246
     - 0 to 245
   * - 1
     - 1
     - 1120
     - 1
     - 0
     - 4
     - 223
     - 0 to 222
   * - 2
     - 2
     - 1008
     - 0
     - 0
     - 3
     - 201
     - 0 to 200
   * - 3
     - 3
     - 896
     - 0
     - 0
     - 1
     - 179
     - 0 to 178
   * - 4
     - 4
     - 784
     - 0
     - 0
     - 4
     - 156
     - 0 to 155
   * - 5
     - 5
     - 672
     - 0
     - 0
     - 2
     - 134
     - 0 to 133
   * - 5
     - 10
     - 112
     - 0
     - 1
     - 3
     - 22
     - 134 to 155
   * - 6
     - 6
     - 560
     - 1
     - 0
     - 4
     - 111
     - 0 to 110
   * - 6
     - 9
     - 224
     - 0
     - 2
     - 1
     - 44
     - 111 to 154
   * - 7
     - 7
     - 448
     - 0
     - 0
     - 3
     - 89
     - 0 to 88
   * - 7
     - 8
     - 336
     - 0
     - 1
     - 2
     - 67
     - 89 to 155

No two accesses of a RAM meet. Every access of a branch happens on a tick, and
only on the tick that its phase names. The table gives each RAM's accesses
distinct ticks modulo 5: ``{0, 2}``, ``{0, 4}``, ``{0, 3}``, ``{0, 1}`` and
``{0, 4}`` for RAMs 0 to 4, ``{0, 2, 1, 3}`` for RAM 5, ``{0, 4, 2, 1}`` for
RAM 6 and ``{0, 3, 1, 2}`` for RAM 7. Two accesses of one RAM therefore never
fall on one tick, and a tick is one clock edge. The assertion in each RAM
block of the RTL checks this on every clock of every bench run.

The delay of branch ``k`` is exactly ``D`` groups. Let word ``i`` be written
on tick ``t_i``. It holds groups ``t_i - 4 - L + j`` for ``j = 0 .. 4``. It
is read on tick ``R = t_i + D - 5 - L``, which has phase ``r``, and its
symbol ``j`` leaves with the group of tick ``R + 1 + j``. That group is
``t_i - 4 - L + j + D``, which is the group the symbol came in with plus
``D``. Three conditions make this hold.

- The read comes after the write, because ``D - 5 - L`` is at least 107.
- The word read is word ``i``. The branch writes on ticks ``t_i + 5m``, so
  from tick ``t_i`` up to tick ``R`` it writes ``floor((D - 5 - L) / 5) + 1
  = N`` words, word ``i`` included. The counter has stepped ``N`` times since
  it pointed at word ``i``'s slot and points at that slot again.
- Word ``i`` is not overwritten before it is read. Its slot is written again
  on tick ``t_i + 5N``, and ``5N > D - 5 - L`` by the choice of ``N``.

The word stays available until its fifth symbol has left. The next read of
the branch is on tick ``R + 5``, and its word replaces the holding register
only in the clock after that tick, once the group of tick ``R + 5`` has
moved. The first 1232 groups after a reset come partly from words never
written. Only data carries them, and the gearbox does not look at the
marker bit until 1232 groups after an alignment.

RAM 0 uses 246 of its 256 words and no other RAM more than 223. Each
branch uses one word fewer than the bound in the specification's
deinterleaver table, because each word is read on the last tick before its
first symbol is due.


RS gearbox
----------

``framed`` falls and the group count ``ignored`` clears while ``aligned``
is low. After ``aligned`` rises, the gearbox counts the groups it takes, and
from the 1233rd group on it frames at the first group whose marker bit is
set. That group is frame group 0. The count is exact because the
deinterleaver holds no groups of its own and the deskew starts no pair
while it is not aligned. One exception is a group left in the deskew's
register by a loss of alignment and taken only after the next alignment.
It is counted, so the gearbox looks at one marker bit a group early. That
bit is the marker flag of the left group itself, a lane 1 word, so it is 0
and the gearbox still frames on the alignment's marker pair.

While framed, a position counter gives the frame group of each group taken.
A marker bit where the count does not expect one is ignored. The deskew
already loses alignment on a misplaced marker, so a second check here would
add nothing.

The last group's lanes 4 to 11 are kept in ``held_data`` and
``held_erased``. Each beat takes its lanes as follows.

.. list-table::
   :header-rows: 1

   * - frame group
     - beat
     - lanes 0 to 3
     - lanes 4 to 7
     - lanes 8 to 11
   * - 0 to 44
     - A 0 to 44
     - group 0 to 3
     - group 4 to 7
     - group 8 to 11
   * - 45
     - A 45
     - group 0 to 3
     - zero
     - zero
   * - 46 to 90
     - B 0 to 44
     - held 4 to 7
     - held 8 to 11
     - group 0 to 3
   * - after 90
     - B 45
     - held 4 to 7
     - zero
     - zero
   * - 91 to 135
     - C 0 to 44
     - held 8 to 11
     - group 0 to 3
     - group 4 to 7
   * - after 135
     - C 45
     - held 8 to 11
     - zero
     - zero

Beats B 45 and C 45 take no group. ``in_ready`` is low in the clock in which
they are sent, so a frame of 136 groups gives 138 beats.

A codeword is open from its first beat to its last. If ``aligned`` is low
while a codeword is open, the gearbox sends ``beat_abort`` for one clock
without ``beat_valid`` and closes it. A B 45 or C 45 that is still owed is
not sent. A loss between two codewords aborts nothing.


Codeword buffer
---------------

Slots and RAM layout
~~~~~~~~~~~~~~~~~~~~

The buffer has five slots of 22 words on two ``cfec_ram_64x256``. Word ``w``
(0 to 21) of slot ``s`` holds beat ``2w`` in bits 119 to 0 and beat
``2w + 1`` in bits 239 to 120. It is stored in RAM ``w mod 2`` at address
``11 s + floor(w / 2)``, so each RAM holds 55 words. Beats 43 to 45 are not
stored, except that beat 42 is written together with beat 43 in word 21,
whose upper half is never read.

``admit`` is high while a slot is free and ``admit_slot`` is the lowest free
slot. The codeword that starts with ``beat_first`` takes that slot. A
refused codeword sends ``drop_full`` one clock later. A slot returns on
``beat_abort`` if its codeword was being written, and otherwise once the
last word of its codeword has been read. The data is then in the output
queue, so a slot is free a few clocks before the last beat leaves, which
only shortens the hold time that the specification's duty estimate assumes.

Access arbitration
~~~~~~~~~~~~~~~~~~

Both RAMs are single port. A write carries two beats and comes at most every
second clock. Reads go first. A write that meets a read of its RAM waits one
clock in ``deferred_beat`` and goes in the next clock. That clock is free for
it, because consecutive reads alternate between the RAMs and the next write
is two beats away. An assertion checks that the deferred write meets no
other access. Reads therefore never wait for writes, and writes are never
lost.

Reads run ahead of the output into a queue of three RAM words. A read is
issued while fewer than three queue words are filled or on their way, and
its word is captured in the clock after the read. A queue word is freed
when its last beat moves to the output register. The loop from a freed word
to a refilled one is three clocks, while the other two words hold four
beats, so the queue does not run dry while codewords are waiting.

Correction sets
~~~~~~~~~~~~~~~

Two correction sets of 30 entries each hold beat, lane and value. The back
set fills from the correction stream one entry per clock, and
``correction_ready`` is low while it holds a complete codeword.
Corrections outside info symbols 0 to 513 (beat 42 lanes 10 and 11, beats
43 to 45) are not stored. ``correction_end`` completes the set with its
slot and status. The front set serves the mask stage. A complete back set
moves to the front in one clock when the front is empty or when the mask of
its last beat is computed, so consecutive codewords leave without a gap.
``correct_enable`` is sampled at that move, so a codeword is corrected
either whole or not at all.

Reads are issued for codewords in the order their sets complete. The reader
takes the slot of the oldest complete set whose reads have not started.

Output
~~~~~~

The mask register holds the correction of the next beat to leave. For the
front set's beat ``b`` it ORs the values of all entries with that beat into
their lanes. It is forced to zero if ``correct_enable`` was low or the
status says the codeword failed. When a beat moves to the output registers,
its queue half is XORed with the mask, lanes 10 and 11 of beat 42 are
cleared, and the mask of the following beat is loaded.

``out_data``, ``out_valid``, ``out_first``, ``out_last`` and
``out_status`` come straight from registers. They load when ``out_valid`` is
low or ``out_ready`` is high, and hold otherwise. ``out_status`` is
``{f, count, fail}`` from the end item on beat 42 and zero on the other
beats. In reset ``out_valid``, ``out_first``, ``out_last`` and
``out_status`` are 0. One clock after beat 42 is taken, ``delivered``
pulses with ``delivered_failed`` (status bit 0), ``delivered_corrected``
(count not zero) and ``delivered_symbols`` (the count). With
``correct_enable`` low these follow the status the codeword would have had.


Size and timing
---------------

The first synthesis of each unit alone (Yosys with ``read_slang``, ASAP7
RVT cells at the SS corner, RAMs as black boxes) gave these counts. The
timing is a rough OpenSTA check at 850 ps after fanout repair without
placement, with 60 ps for inputs from a register, 450 ps for ``out_ready``
and the output pins, 250 ps for the lane heads and 350 ps for the pops.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - clock gates
     - RAMs
     - worst slack
   * - ``lane_deskew``
     - 628
     - 146
     - 0
     - 0
     - 2 ps, ``second`` to ``lane0_pop``
   * - ``deinterleaver``
     - 3606
     - 1176
     - 12
     - 8
     - 1 ps, the tick phase to ``out_data``
   * - ``rs_gearbox``
     - 1128
     - 246
     - 0
     - 0
     - 61 ps, ``closing`` to the group count
   * - ``rs_codeword_buffer``
     - 7439
     - 2599
     - 9
     - 2
     - 34 ps, ``out_ready`` to the correction sets

Deskew, deinterleaver and gearbox synthesized together meet 850 ps with
9 ps to spare. Their longest path runs from branch 0's ``fresh`` flag,
which selects 60 RAM bits, through the marker select into the gearbox's
framing state. The worst paths of the single units start at flip-flops that
drive over 50 loads (``second``, the tick phase, ``closing``), whose
buffering the repair without placement does poorly, so these margins are
expected to grow in the placed design. About 3,900 of the codeword buffer's
cells are the mask stage, which compares 30 entries with the beat number
and ORs their values into twelve lanes.


Unit benches
------------

``tests/unit/core/run.sh``, run from the project root, builds and runs the
unit benches with Verilator, and the codeword buffer and chain benches also
with Icarus, whose unknown values show any unwritten RAM word that reaches a
check. Every bench ends with ``BENCH PASS`` or ``BENCH FAIL``, and the
script fails if any bench does.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
   * - ``deinterleaver_tb``
     - every symbol and marker against a delay-line model, random valid and
       ready on both sides, ticks back to back and far apart, a reset
       midway
   * - ``rs_gearbox_tb``
     - every beat against a symbol stream model, framing after the 1232
       groups, stray markers before and after framing, aborts in A, B, C,
       with B 45 or C 45 owed, and none between codewords
   * - ``lane_deskew_tb``
     - lockstep pairs, the search window at 23 and 24 discards, lanes
       skewed both ways and by 40 words, missing and stray markers, lane
       resets
   * - ``rs_codeword_buffer_tb``
     - data and status of every codeword against its corrections, aborts,
       300-clock stalls with codewords arriving, drops of whole codewords
       only, no holes in the output stream
   * - ``core_chain_tb``
     - deskew, deinterleaver and gearbox on an interleaved far-end stream,
       framing on the alignment's marker, realignments, and in Icarus no
       unknown value on a control signal
