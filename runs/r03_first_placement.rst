r03: first placement at 1.0 GHz
===============================

The first placed run of the full design (commit b0bcbb7, ``make place``
with 4 threads). The core is 504.0 x 125.6 um (4.01:1), sized from the
synthesized cell area so that the routed layout comes to about 53%.

From ``build/cfec/reports/floorplan.txt``::

   core           503.982 x 125.550 um (63275 um2), die margin 2.16 um
   synth cells    17940.0 um2, of which flops 4362.0, lanes 3203.1
   macros         14, 9666.4 um2
   utilization    44.0% now, 52.9% routed (estimate)

Placed slack at SS, ideal clocks, placement parasitics::

   group          wns (ps)   tns (ps)  violating
   core_clk            5.4        0.0          0
   lane0_clk         818.7        0.0          0
   lane1_clk         742.1        0.0          0
   ring_clk         2094.8        0.0          0

The worst core path starts at ``out_ready``, whose 450 ps input budget
leaves about 420 ps, and runs through eight gates of the codeword buffer's
output and correction-set control to ``back_valid``. The worst register to
register path (+35.7 ps) is the key equation's acceptance checks, a ripple
comparison behind the erasure count.

What we saw in the picture: the south-west and south-east corners of the
core (about 90 x 48 um each) stay empty, because the deinterleaver macros
stand near the centre, next to the deskew and gearbox that they serve, and
the placer packs the logic around them at a density of 0.62. The logic
does not need the corners yet; we keep the outline, since the routed
utilization and the scan and clock growth are still estimates.

Not run here: clock tree, routing, and any hold analysis with real clocks.
The ``out_ready`` path has little margin for the clock tree, so it is the
first candidate for an RTL change if the routed run misses it.
