r15: SIGNOFF PASS, with the split's groups behind a BUFx12f
==========================================================

Commands, in a clone of commit 4231ed7 whose build folder was a
hard-linked copy of run r14's (so r11's stages through the rules round
were reused, their checksums unchanged; only ``eco_timing.sum``
changed):

- ``make final THREADS=8``: the extraction of ``6_eco.odb``, the last
  stage and finishing. It ran at 8 threads beside r14's sign-off, so that
  the machine was not oversubscribed; the earlier stages ran at 12.
- ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``: the whole sign-off
  and the project's own scripts.
- ``make views THREADS=3`` and ``make picture THREADS=2`` beside the
  sign-off.

The pending list held only the ``clock_tree`` row. This is not a run from
a clean checkout: the databases up to ``6_eco.odb`` come from runs r10
(placement to routing, a clean checkout of be5bcce) and r11 (the three
ECO rounds), whose stage checksums match those of 4231ed7.

Stage
-----

Extraction 1 minute, stage 46 minutes (detailed route 29:44 at 8 threads,
peak 27.2 GB, 0 violations), finishing 1 minute. The stage's lines are
those of r14 (the same split into 6 groups, now each behind a BUFx12f, the
same move of ``g_bank[9].g_row[0].u_place_gate.u_gate_clone1`` to
``net22571``, the same 5 threshold swaps)::

   repair_data_slew: 314465 input pins, worst slew 344.6 ps before, 1 nets over 300.0 ps, 6 buffers
   eco_timing: 5 threshold swaps, 6 buffers
   worst slack max 16.40
   worst slack min 4.42
   eco_timing: 9 nets with changed pins, 9 nets without wires

Sign-off
--------

``SIGNOFF PASS cfec: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` in 4,538 s. ``record`` wrote 14 figures to
``runs/signoff.csv`` and compared none.

::

   PASS  electrical   13 of 13 items passed, 1640 s
   PASS  slack        36 of 36 items passed, 1646 s
   PASS  clocks       19 of 19 items passed, 3866 s
   PASS  ir           2 of 2 items passed, 4271 s
   PASS  routing      6 of 6 items passed, 4538 s
   PASS  goals        2 of 2 items passed, 0 s

Worst slack per mode and corner (ps), the lowest of each report's paths:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +12.8
     - +184.8
     - +251.8
     - +29.6
     - +17.0
     - +4.9
   * - shift
     - +6948.2
     - +7190.8
     - +7318.5
     - +28.9
     - +17.0
     - +4.9

Electrical: worst data slew 290.5 ps at SS, at ``data_slew27605/A`` (a
buffer of the rules round) against 320; the split's groups no longer
appear. Clocks: port registers of core_clk within 43.2 ps of the mean at
SS, 37.4 at TT and 35.2 at FF (all on the early ``held[6]``) against 50;
clock-pin slew at TT 46.7 ps against 60. IR drop 2.42% (16.9 mV); power
128.2 mW at TT on the bench workload, 94.5 mW of it in the macros.

Own scripts
-----------

PASS gray_bus at SS and FF, cell_mix, check_floorplan, four_state and
scan_shift. FAIL clock_tree in all six modes and corners, on the pending
list:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - skew at SS
     - insertion at FF (ps)
     - skew at FF
     - worst tree-pin slew, SS (ps)
   * - ``core_clk``
     - 305.9 to 421.2
     - 115.3
     - 199.1 to 291.3
     - 92.2
     - 74.0
   * - ``lane0_clk``
     - 198.0 to 283.0
     - 84.9
     - 133.9 to 197.6
     - 63.7
     - 57.6
   * - ``lane1_clk``
     - 299.5 to 381.1
     - 81.6
     - 207.3 to 264.8
     - 57.4
     - 59.2
   * - ``ring_clk``
     - 128.2 to 132.1
     - 3.9
     - 85.1 to 89.2
     - 4.1
     - 39.1
   * - ``scan_clk`` (shift)
     - 371.0 to 487.3
     - 116.3
     - 248.9 to 341.1
     - 92.2
     - 84.9

The worst tree-pin slews are at ``clkbuf_leaf_185_core_clock/A`` (74.0
ps, a load of ``net22571``, to which the stage moved a clock gate; 85.5
ps in r14, whose detailed route of that net at 12 threads took another
topology) and, in shift mode, at ``clock_slew22665/A`` (84.9 ps at SS,
83.3 at TT). The SDCs hold every clock pin to 65 ps; sign-off's own
check holds register clock pins to 60 ps at TT, which passes.

Hold buffers in this database: 3,865 at the tree stage and 3,171 in its
shift-mode repair, then 521, 321 and 73 in the ECO's functional, shift and
rules rounds (7,951 in all).

Views
-----

``make views THREADS=3`` built the abstract, the SPEF, both SDCs and the
four timing models from r15's database and compared each model with flat
timing (``reports/views_compare_*.txt``; the tables in the integration
notes).

Release bars
------------

``signoff run signoff/cfec.toml --release --out build/signoff/r15-release
-j 11`` on the same database, in the same clone, after the own scripts
(4,590 s): ``SIGNOFF PASS cfec: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``; ``record`` passed 16 of 16 items
against ``runs/signoff.csv`` as the run above wrote it. This database is
still not a release: it was not built from a clean checkout, and the
project's ``clock_tree`` script fails.
