RS decoder RTL notes
====================

The outer decoder is four units in a line on ``core_clk``: ``rs_syndrome``,
``rs_key_equation``, ``rs_chien`` and ``rs_forney``. A codeword moves from
one unit to the next as a single valid/ready transfer, except between the
search and Forney, where it moves as one item per root and an end item. The
rules come from the specification, sections *Outer code*, *Decoder pipeline
and flow control* and *Internal interfaces*. These notes cover how the RTL
meets them at 1.0 GHz. The field arithmetic (multiply, square, powers of
alpha as constant functions) is in ``cfec_gf_pkg``, together with the lane
count that the erasure list and the root queue use.

Every unit keeps up with one codeword per 46 cycles. With the stages idle, the
first correction of a codeword leaves Forney 46 cycles after its last beat if
it has a root in beat 0, and its end correction 91 cycles after its last beat.

.. list-table:: Latencies
   :header-rows: 1

   * - from
     - to
     - cycles
   * - last beat on the beat bus
     - ``result_valid`` of the syndromes
     - 3
   * - syndrome result taken
     - ``out_valid`` of the key equation
     - 32
   * - key equation result taken
     - first item of a root in beat ``b``
     - ``b + 5``
   * - key equation result taken
     - end item
     - 50
   * - item taken
     - its correction
     - 6


Syndromes
---------

The unit has two paths that run side by side, the syndrome slices and the
erasure list. Neither stalls, because the beat bus has no ready.

Admission. A beat is taken when it is valid and either carries
``beat_first`` with ``admit`` high or belongs to a codeword admitted earlier.
``beat_abort`` and the last beat end the codeword. A first beat that arrives
inside a codeword starts the new one, so nothing of the cut codeword reaches
the result.

Slices. The 30 slices sit in four groups of eight (six in the last). Each
group has its own copy of the beat, loaded through its own clock gate, so the
12 symbols are registered again next to the slices they feed. A slice
computes ``S_i <- S_i alpha^(12i) + sum of r_m alpha^(i(11 - m))`` for every
beat, beat 45 included, and starts from the beat sum alone on the first beat.

Beat 45 carries its four symbols in lanes 0 to 3, so the full-beat step
leaves them eight places too high. We multiply by ``alpha^(-8i)`` when the
accumulator is copied into the result register, which gives ``S_i
alpha^(4i) + sum of r_m alpha^(i(3 - m))`` as the specification writes it.
This keeps the accumulator loop to one constant multiplier and an XOR, and
needs lanes 4 to 11 of beat 45 to be zero. An assertion checks that the
gearbox keeps to this.

Erasure list. The list keeps 30 locators in 12 banks of three rows (36
places, the last six unused). Place ``p`` is bank ``p mod 12``, row ``p /
12``, and ``result_erasures`` is wired straight from the places in that
order. In each beat the erased lanes take the next places in time order, so
they land in distinct banks, and each bank needs one 12-to-1 selector. The
input side counts the erased lanes below each lane before the list stage
registers the beat, which leaves the list stage only an add to the tail
bank, a decode and the selector. The locator of lane ``m`` is
``alpha^(543 - 12b - m)``, from a beat register that steps by
``alpha^(-12)``. The count saturates at 63, and the tail row stops at 3 once
the list is full. Every place has its own clock gate. The first beat of a
codeword opens them all and clears the places that it does not write, so
unused entries read 0.

Result. The result register (syndromes, list, count, slot) loads three
cycles after the last beat and holds until the key equation takes it. The
accumulators and the list may already take the next codeword's first beat in
the copy cycle. If a codeword finishes while the result is still held, the
result is overwritten, and an assertion reports it. The admission rule of the
specification prevents this, and the unit bench runs the rule with the five
slots and two correction sets of the codeword buffer.


Key equation
------------

The array has the 61 cells of the specification, each with ``delta`` and
``theta``. A cell computes ``gamma delta_(i+1) + c theta_i``, with ``c`` the
locator ``X_r`` in an erasure step and ``d`` in an error step. This single
form covers both steps, because ``gamma`` stays 1 and ``theta`` equals
``delta`` throughout the erasure steps. ``theta`` then takes the new
``delta`` (erasure step), ``delta_(i+1)`` (error step with a swap) or keeps
its value. The loop is one general multiplier, an XOR and a three-way
select.

The cells sit in eight groups of eight (five in the last). Each group has its
own clock gate and its own copy of ``c``, ``gamma``, the swap select and the
erasure flag. All of them are computed one cycle ahead from the new
``delta_0`` of cell 0, the next locator and the next ``k``, so no cell waits
for ``d``. Separate clock gates also keep synthesis from merging the copies.

``k`` changes only in error steps, as in the specification. After the last
iteration ``L = (30 + min(f, 30) - k) / 2``, and check 3 reduces to ``k >=
0``. The locators ``X_1`` to ``X_29`` are copied at the load, since the
syndrome unit may finish its next codeword while the key equation iterates.

.. list-table:: Key equation cycles
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - load: syndromes into the array, locators, ``f``, slot, first
       coefficient and swap select
   * - 1 to 30
     - iterations 0 to 29
   * - 31
     - checks 1 to 3, ``L``
   * - 32 on
     - ``out_valid``, the array holds until ``out_ready``

``in_ready`` is a register, high only while the unit is empty, so the next
codeword loads at the earliest 33 cycles after the previous one.


Chien search
------------

Search. Term registers hold ``Lambda_j x^j`` and ``Omega_j x^(j+30)`` for
lane 0's position of the current beat, with ``x = alpha^(12b - 543)``. They
are loaded with the constants ``alpha^(-543j)`` and ``alpha^(-543(j+30))``
applied to the key equation's result, and step by ``alpha^(12j)`` and
``alpha^(12(j+30))``. Lane ``m`` multiplies each term by ``alpha^(jm)`` or
``alpha^((j+30)m)`` and sums the even terms, the odd terms and the evaluator
terms. A root is an even sum equal to the odd sum. Lanes 4 to 11 of beat 45
lie past position 543 and are masked. The search runs 46 cycles without
stalling and may load the next codeword in its last cycle.

Queue. Roots go through two register stages. The first holds the roots,
``Lambda_odd`` and the evaluator values of the beat. The second adds the
count of roots below each lane, which costs a copy of those values but keeps
the counts out of the write cycle. The queue is 12 banks of five rows (60
places of 30 bits: beat, lane, ``Lambda_odd``, ``X^-30 Omega``). As in the
erasure list, the roots of one beat take the next places in time order and
so reach distinct banks, and every place has its own clock gate. A two-entry
FIFO keeps each codeword's end: fail (input fail or root count not ``L``),
``f``, slot and root count.

A nonzero ``Lambda`` of degree at most 30 has at most 30 roots, and the key
equation never returns a zero ``Lambda`` (its constant term is a product of
the ``gamma`` values). A codeword therefore needs at most 30 places, and an
assertion checks it.

Flow control. The unit owns a codeword from its load until its end item
leaves, and it takes a new one only while it owns fewer than two. This is the
room for a whole codeword that the queue needs, so the search itself never
waits. Roots leave one per cycle as soon as they are stored, while their
codeword is still searched. Until a codeword's end is written, every stored
root belongs to it, and its end item follows its last root.


Forney
------

Forney computes ``e = X^-30 Omega(X^-1) / Lambda_odd(X^-1)`` for one item
per cycle. The inverse is ``(a^511)^2`` by Itoh-Tsujii, with one multiplier
per stage: ``a^3``, ``a^15``, ``a^255``, ``a^511``. A fifth stage squares and
multiplies by the evaluator value. With ``a = 0`` the chain gives 0, which
is the model's value for a root with ``Lambda_odd = 0``.

All stages move together while the correction output is empty or taken. A
one-entry skid buffer in front of them makes ``item_ready`` a register
output. The count of nonzero values is kept at the input stage, where ``e !=
0`` is the same as both operands being nonzero, and the end item carries it
(0 for a failed codeword). The unit has no ``scan_en`` port, so its
registers load through enables, not clock gates.


Flow control summary
--------------------

.. list-table::
   :header-rows: 1

   * - unit
     - takes a codeword
     - holds
     - waits on
   * - ``rs_syndrome``
     - every admitted beat
     - accumulators and list, one finished result
     - nothing, a result that is not taken in time is lost (assertion)
   * - ``rs_key_equation``
     - when empty
     - one codeword, and its result until the search takes it
     - ``out_ready``
   * - ``rs_chien``
     - when its search is free or in its last beat and it owns fewer than
       two codewords
     - terms of one codeword, the queue and ends of two
     - ``item_ready``, through the queue
   * - ``rs_forney``
     - one item per cycle
     - up to seven items, in six stages and the skid buffer
     - ``correction_ready``


Size and timing
---------------

Each unit was synthesized alone with Yosys (``read_slang``, ``synth
-flatten``, ``abc -D 1000`` with the ASAP7 RVT SS libraries, driver
``BUFx2``, the flow's don't-use cells excluded) and timed in OpenSTA with a
1.0 ns clock and 30 ps of uncertainty, at SS with no wires. The arrival is
that of the worst path in each unit and includes the clock-to-output of the
first register.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flip-flops
     - clock gates
     - worst arrival (ps)
     - worst path
   * - ``rs_syndrome``
     - 12,674
     - 2,231
     - 1,779
     - 40
     - 743
     - ``list_first`` through the placement to a list place's clock gate
   * - ``rs_key_equation``
     - 31,710
     - 4,100
     - 1,718
     - 9
     - 759
     - ``Lambda`` through the degree check to ``out_fail`` (the cell loop
       reaches 736)
   * - ``rs_chien``
     - 27,829
     - 4,731
     - 3,124
     - 64
     - 813
     - a locator term through a lane sum to its root flag
   * - ``rs_forney``
     - 2,290
     - 332
     - 344
     - 0
     - 687
     - one inversion step
   * - total
     - 74,503
     - 11,395
     - 6,965
     - 113
     -
     -

The key equation's 122 general multipliers and the 671 constant multipliers
of the lane sums are most of the logic. An XNOR2 with its fan-out takes 45 to
65 ps in these paths, so one general multiplier is about 300 ps, and no path
has two in series.


Verification
------------

The unit bench (``tests/unit/rs/run.sh``) runs the four units connected as in
``cfec_core``. ``rs_vectors.py`` draws codewords from the reference model
(``model/rs.py``) and writes each one's beats, syndromes, erasure list,
``f``, ``Lambda``, ``Omega``, ``L``, checks, root items, error values and
status into ``build/rs/unit/vectors``. The bench compares every transfer on
every internal bus with them, bit for bit.

.. list-table:: Codewords drawn (5,000 per run)
   :header-rows: 1

   * - kind
     - share
     - errata
   * - correctable
     - 50%
     - ``f`` 0 to 30, ``e`` up to ``(30 - f) / 2``
   * - boundary
     - 12%
     - ``2e + f = 31``
   * - beyond
     - 13%
     - ``2e + f`` 32 to 63
   * - full
     - 6%
     - 30 erasures
   * - many erasures
     - 8%
     - ``f`` 31 to 150, so ``f`` saturates
   * - noise
     - 8%
     - random symbols and flags
   * - zero
     - 3%
     - all-zero codeword
   * - outside
     - 3%
     - a root of ``Lambda`` in lanes 4 to 11 of beat 45

In 30% of the codewords with errata the errata are crowded into a few beats,
up to 12 in one beat and often in the last beats. An erased symbol keeps its
value in 30% of the cases. ``ERASE_EN`` is clear for 7% of the codewords.

The bench plays the gearbox and the codeword buffer. It admits a codeword
only into one of five free slots and frees the slot once the codeword's 43
output beats have left. Forney's corrections need one of two correction sets,
as in the buffer, so output stalls reach Forney only through the sets.

.. list-table:: Run modes
   :header-rows: 1

   * - mode
     - beats
     - corrections and output
   * - 0
     - back to back, all admitted
     - no stalls
   * - 1
     - 30% idle cycles, 2% aborted, 5% refused
     - output takes 90% of cycles
   * - 2
     - 5% idle cycles, 1% aborted
     - ``correction_ready`` low in 40% of cycles, output 70%
   * - 3
     - back to back, 1% aborted
     - output stalls of 50 to 400 cycles
   * - 4
     - 15% idle, 3% aborted, 10% refused
     - all of the above

Each mode runs with two seeds. Mode 0 takes 46.03 cycles per codeword, so
every stage keeps up with back-to-back codewords. The bench counts the
cycles in which each valid waits for its ready. The syndrome result waits
in mode 2 (about 15 cycles per run), and the other three in modes 2 to 4. It was seen to fail with a wrong expected value, with the
draft rule ``k <- k - 1``, without the beat 45 lane mask, with a third
codeword admitted to the root queue, with the count of a failed codeword
kept, and with the list row not saturating.

Verilator runs the bench without ``--timing``, clocked from
``rs_decoder_main.cpp``. With ``--timing``, Verilator 5.046 can let a
register on a gated clock take the value that another register loads at the
same edge, which an early version of this bench showed. Icarus gives the same
results on a short run.

Not covered: a core reset in the middle of traffic, and a first beat that
arrives inside a codeword without an abort.
