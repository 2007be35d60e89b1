Integration notes
=================

These notes are for the owner of the chip top level, which places eight
``cfec`` blocks, each fed by two of the sixteen line lanes. They state what
the block needs from the chip and what the hand-off views contain. Figures
that come from a layout name the run that produced them in ``runs/``.

Hand-off views
--------------

``make views`` writes, from the final routed database:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``build/cfec/views/cfec.gds``
     - streamed with the platform's layer map, cells as instances
   * - abstract
     - ``build/cfec/views/cfec.lef``
     - pins on their edges, obstructions M1 to M7
   * - timing model
     - ``build/cfec/views/cfec_{func,shift}_{ss,ff}.lib``
     - one view per mode and corner, each written in a session with one
       corner loaded, from an SDC without a driving cell
   * - netlist
     - ``build/cfec/views/cfec.v``
     - with scan chains and clock tree
   * - parasitics
     - ``build/cfec/views/cfec_{ss,ff}.spef``
     -
   * - constraints
     - ``flow/cfec_func.sdc``, ``flow/cfec_shift.sdc``
     - the block's own modes

Requirements on the chip
------------------------

- Supplies. The block's VDD and VSS pins are its M7 straps. The chip's M8
  straps must cross them with vias at every crossing, at the strap pitch
  stated in ``doc/flow.rst``, because the block's IR drop budget assumes
  feed points there.
- Clocks. Each clock port drives the root of its own tree (the clock mux).
  The lane clock ports expect the recovered clocks straight from the line
  receivers. ``scan_clk`` enters at the north centre.
- Resets. The four reset ports are asynchronous and may be driven by any
  clock. The first reset after power-up must assert all four together,
  each for at least 64 cycles of its own clock.
- Ring. ``ring_in_*`` of the first block comes from the host, and each
  block's ``ring_out_*`` feeds the next block's ``ring_in_*``. The hop count
  in a frame addresses the block by its place on the ring.
- Scan. ``test_mode`` must be static. In shift mode ``scan_en`` and
  ``test_mode`` are 1 and every flip-flop shifts on ``scan_clk``.

Status
------

The block is not signed off yet. The README gives the targets table and the
open items.
