Reference model and bench cases
===============================

The reference model is plain Python 3 (standard library only) under
``model/``. It follows the rules of the *Azurite-CFEC specification* bit for
bit, from the far end's RS encoder to the 120-bit output beats, and it writes
the stimulus and expectations that the testbench reads from ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/rs.py``
     - GF(2^10), RS(544,514) encoder, syndromes, erasure list, riBM with
       erasure steps, Chien search, Forney, status
   * - ``model/chase.py``
     - extended Hamming(128,120) encoder and the Chase decoder
   * - ``model/cfec_model.py``
     - far end, channel, lane decoding, deskew, deinterleaver and gearbox,
       RS decoding, output beats. Run it on a case directory to get its
       beats (``--help``)
   * - ``model/gen_cases.py``
     - writes every case under ``tests/cases``
   * - ``model/selftest.py``
     - brute-force checks of the RS and Chase models


RS model
--------

Every stage of the decoder can be run on its own, so a unit bench can compare
the intermediate values of its stage.

.. list-table::
   :header-rows: 1

   * - function
     - returns
   * - ``encode(info)``
     - 544 symbols in time order, 514 info symbols first
   * - ``to_beats(symbols, erased)``
     - 46 beats of 12 symbols and 12 flags, lanes 4 to 11 of beat 45 zero
   * - ``syndromes(beats)``
     - ``S_0 .. S_29`` by Horner's rule over the beats
   * - ``erasure_list(beats, erase_enable)``
     - the first 30 locators in time order, and ``f`` saturated at 63
   * - ``ribm(syndromes, locators, f)``
     - ``locator`` (``Lambda_0 .. Lambda_30``), ``evaluator``
       (``Omega_0 .. Omega_29``), ``length``, ``k``, ``fail`` (checks 1 to 3)
       and ``trace``, the array, ``gamma`` and ``k`` after every iteration
   * - ``chien(locator, evaluator)``
     - one item per root in time order: beat, lane, ``Lambda_odd(X^-1)``,
       ``X^-30 Omega(X^-1)``
   * - ``forney(items)``
     - one correction per item: beat, lane, value
   * - ``decode(symbols, erased, erase_enable, correct_enable)``
     - delivered symbols, fail, count, ``f``, the 12-bit status and all of
       the above
   * - ``pack(values)``, ``unpack(word, count)``
     - the 10-bit packing of the internal buses

Key equation length
~~~~~~~~~~~~~~~~~~~

The erasure steps of the model leave ``k`` unchanged, so ``k`` is still 0
when the first error step runs. After iteration 29 the model takes ``L =
(30 + min(f, 30) - k) / 2``, and check 3 (``2L - f <= 30``) is then the same
as ``k >= 0``. This is the bookkeeping of Blahut's errors-and-erasures
algorithm, whose length test after ``f`` erasures is ``2L <= r + f``.

With ``k <- k - 1`` in each erasure step and ``L`` taken from ``k = 30 -
2L``, the error steps use the errors-only test ``2L <= r``. Patterns with
errors and erasures then fail as soon as ``e + f`` exceeds about 15, for
example every sampled pattern with ``e = 1`` and ``f >= 15``. The self-test
shows this with ``--inject erasure-k``.


Cases
-----

Far end and channel
~~~~~~~~~~~~~~~~~~~

The far end draws random info for every RS codeword index, negative ones
included, because it has run forever. Original group ``g`` belongs to the
frame that starts at the nearest multiple of 136 at or below it.
Transmitted group ``m`` carries symbol ``k`` of original group ``m - 112k``,
goes to lane ``m mod 2`` as that lane's word ``m / 2``, and is marked when
``m mod 136`` is 0 (lane 0) or 1 (lane 1).

Each transmitted group gets one channel class. The generator draws
reliabilities and flips for it and runs the Chase decoder until the outcome is
the wanted one at every margin that the case uses, so no group behaves by
accident.

.. list-table::
   :header-rows: 1

   * - class
     - channel
     - Chase outcome
   * - clean
     - reliabilities 3 to 7, up to three positions at 0 to 2
     - sent codeword, not erased, not corrected
   * - flips
     - one to three flipped bits at reliability 0 or 1
     - sent codeword, corrected, not erased
   * - ambiguous
     - two bits of a weight-4 codeword flipped, all four at reliability 0
       to 2
     - erased, data either codeword
   * - ambiguous wrong
     - as ambiguous, with the weight-4 codeword inside the info bits of one
       symbol
     - erased, data the other codeword, so that one RS symbol is wrong
   * - wrong
     - a weight-4 codeword added whose info bits lie in one symbol, at
       reliability 5 to 7
     - wrong codeword, not erased, one RS symbol in error
   * - gap
     - the hard decision one bit from the best codeword and three bits from
       a second one, which differs from it by a weight-4 codeword. The best
       is the sent codeword or one with a single wrong symbol
     - second minus best metric exactly 3, corrected, erased at margin 4
       and kept at margin 2

A hard decision that is already a codeword has no second candidate at
``NUM_LRP = 2``, so every gap group carries one bit error. The two least
reliable positions (reliability 0 or 1) lie on the three-bit side, and
flipping both leaves the Hamming step to reach the second codeword at every
``NUM_LRP``. The other two bits of the weight-4 codeword are set so that the
second metric is exactly 3 above the best.

An erased group spoils one symbol in each of up to 12 RS codewords, which lie
112 original groups apart. The generator keeps a count of the errata that each
class puts into each codeword, and refuses a class that would push a
codeword past its limit or touch a codeword that is reserved for exact
errata. After the lanes are written it runs the whole receiver model and
compares every delivered codeword with the far end. A codeword with ``2e + f
<= 30`` must come out as sent, one with ``2e + f = 31`` must be flagged, and
every target must have exactly its ``(e, f)``.

The generator then checks each property that a case is built for, and
stops with an error when one does not hold:

- every lane word decodes as its class requires, at every margin of the
  case;
- the errata limits of each case and each target of ``workload`` and
  ``limits`` (below);
- the last three codewords of ``limits`` are corrected with at least 28
  roots in info symbols, and every root has a value that is not zero;
- after writing, the lane files are read back and run through the receiver
  again, and the result must equal ``expected.hex``, ``counters.hex`` and
  ``expected_margin2.hex``.

Receiver
~~~~~~~~

The deskew search and the alignment check run on the two marker sequences,
with the core taken to be fast against the lane rate. The generator repeats
the search with lane 1 skewed by -20 to +20 words (45 ns) and requires the
same alignment points. For each aligned stretch the gearbox frames at the first
lane 0 marker whose group has passed the 1232-group fill, and a codeword is
delivered when its last group has entered the deinterleaver before the
stretch ends. A codeword that started but did not finish before a loss of
alignment counts in ``DROP_ALIGN``.

Files
~~~~~

Each case directory holds the files below, one value a line in hex. The first
line of each is a ``//`` comment that ``$readmemh`` skips.

.. list-table::
   :header-rows: 1

   * - file
     - line
   * - ``lane0_hard.hex``, ``lane1_hard.hex``
     - 32 digits, bit ``i`` is Hamming position ``i``
   * - ``lane0_rel.hex``, ``lane1_rel.hex``
     - 96 digits, ``[3i+2:3i]`` is the reliability of bit ``i``
   * - ``lane0_marker.hex``, ``lane1_marker.hex``
     - 0 or 1
   * - ``expected.hex``
     - 34 digits per output beat: ``[135:124]`` status (last beat only),
       ``[123]`` first, ``[122]`` last, ``[119:0]`` data
   * - ``params.hex``
     - lane 0 words, lane 1 words, expected codewords, ``CHASE_MARGIN``,
       ``CONTROL``, the case value
   * - ``counters.hex``
     - the 15 counters of an uninterrupted run, ``LANE0_CODEWORDS`` to
       ``ALIGN_LOSS`` in register map order

``expected.hex`` holds every codeword that the receiver delivers, in
original group order, from the first frame whose groups all come from
transmitted groups 0 and later. Each case ends 16 groups after the last
group that a delivered codeword needs.

.. list-table::
   :header-rows: 1

   * - case
     - groups
     - codewords
     - margin
     - case value
   * - ``workload``
     - 4920
     - 81
     - 2
     - inner codewords erased, both lanes (93)
   * - ``limits``
     - 2880
     - 36
     - 2
     - uncorrectable codewords (5)
   * - ``traffic``
     - 3016
     - 39
     - 2
     - inner codewords corrected by Chase, both lanes (249)
   * - ``margin``
     - 1928
     - 15
     - 4
     - inner codewords with a gap of exactly 3 (60)
   * - ``marker_loss``
     - 10768
     - 15
     - 2
     - losses of alignment (7)

Every case assumes ``NUM_LRP = 2``, the design's default, and ``CONTROL = 3``.

workload
  Most groups clean, 15% flips, 2.5% ambiguous and 2.5% wrong, with no
  codeword past ``2e + f = 22`` from these. Codewords 36 to 41 run back to
  back with ``2e + f = 30`` each, all of it in their last 48 symbols, so the
  Chien search finds 15 to 17 roots in its last five cycles six times in a
  row.
  An erasure at the end of one of these codewords would spoil the middle of
  a neighbour, so only branch 0 and branch 11 symbols take erasures there and
  most of the errata are errors. With the target erasures no other codeword
  exceeds ``2e + f = 24``. Nothing is uncorrectable. The generator requires
  Chase-corrected, erased and wrong lane words among the groups.

limits
  Exact errata in ten codewords, checked after generation. Codewords with
  many erasures sit in the first and last three of the case. Their erasures
  take branches 0 and 1 at the start and branches 10 and 11 at the end,
  info symbols first, so that most of their other symbols fall outside the
  delivered codewords and the roots take two lanes. These erasures are of
  the ambiguous wrong class, so every root of codewords 33 to 35 changes its
  symbol and their corrections fill a correction set with 29 or 30 values
  that are not zero. The rest sit where their few erasures spoil no target.

  .. list-table::
     :header-rows: 1

     * - codeword
       - e
       - f
       - outcome
     * - 0
       - 0
       - 31
       - uncorrectable
     * - 1
       - 0
       - 32
       - uncorrectable
     * - 2
       - 1
       - 29
       - uncorrectable
     * - 5
       - 15
       - 0
       - corrected
     * - 7
       - 16
       - 0
       - uncorrectable
     * - 9
       - 15
       - 1
       - uncorrectable
     * - 13
       - 14
       - 2
       - corrected
     * - 33
       - 1
       - 28
       - corrected
     * - 34
       - 0
       - 30
       - corrected
     * - 35
       - 1
       - 30
       - delivered as corrected, to the wrong codeword

  Thirty erasures fix a codeword on their own, so ``e = 1, f = 30`` is always
  delivered as the codeword that agrees with the other 514 symbols, with no
  flag. The other codewords carry flips and the erasures that the targets
  spread (up to 25 in codewords 3, 4, 31 and 32, all on right symbols).

traffic
  Light errors (8% flips, 1% ambiguous, 1% wrong), at most ``2e + f = 20``
  in any codeword, for the runs ``all_resets`` and ``search_stall``.

margin
  3% of the groups are gap groups, half with the sent codeword as best. The
  other groups are clean or flips with a gap of at least 5, so margins 2 and
  4 erase nothing else. ``expected.hex`` is for margin 4, where the gap
  groups are erased (up to 20 erasures a codeword). ``expected_margin2.hex``
  is for margin 2, where the wrong-best groups are symbol errors (at most 2 a
  codeword). Both deliver the same data with different status.

marker_loss
  Lane 1 has no marker in frames 1 and 2. The lanes align on frame 0, lose
  alignment at frame 1 and drop the held lane 0 marker twice before they
  align again on frame 3. Six more lane 1 markers are missing, each at the
  first marker after codeword B of the first framed frame has passed the
  deinterleaver. Each loss therefore cuts codeword C of that frame
  (``DROP_ALIGN`` counts 6), and alignment returns one frame later. A cycle
  is 1496 groups and delivers two codewords. Six cycles with the fill
  they need make this case twice the size of ``workload``.


Self-test
---------

``python3 model/selftest.py`` takes about 35 s and ends with ``N passed, N
failed`` (exit 1 on any failure). It checks the field, the encoder, Horner's
rule over beats and the locator of each position. It decodes random
codewords with ``2e + f <= 30`` (all must come back, with Forney values equal
to the true errors and roots exactly on the errata) and 2000 patterns with
``2e + f = 31`` (all must be flagged, with ``e = 1, f = 29``, ``f = 31``,
``e = 15, f = 1`` and others 60 times each). For ``2e + f >= 32`` a
codeword that is not flagged must be a codeword within the decoding radius.
The state after the erasure steps must equal Blahut's start state (``B =
Lambda = Gamma``, ``gamma = 1``, ``k = 0``), and the riBM locator and length
must match a textbook Berlekamp-Massey on Forney syndromes. The Chase
decoder is compared with a brute-force decoder that searches every codeword
within distance 1 of each test pattern, for ``NUM_LRP`` 2 to 4 and margins 0
to 6.

``--inject forney-exponent`` (``X^-29``), ``--inject erasure-k`` and ``--inject
lrp-ties`` plant a model fault, and each makes the self-test fail.


Not modelled
------------

The model has no notion of time. It does not model latency, the elastic
buffers and their overflow, back-pressure and ``DROP_FULL``, lane or core
resets, the register ring and configuration delivery. Codewords cut by a core
reset are not in the expectations, so a bench that resets must match the
delivered codewords against ``expected.hex`` by content. The deskew model
pairs lane words of equal index only, which holds for every case because
both lanes start with a marker and lose markers on lane 1 alone. No case
exercises ``NUM_LRP`` other than 2 or ``CONTROL`` other than 3, although the
model takes both (``--num-lrp``, ``--control``).
