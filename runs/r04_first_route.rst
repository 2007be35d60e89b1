r04: first routed database
==========================

The first pass through scan, clock trees and routing (``make route``, 8
threads), on the netlist synthesized before the ``out_ready`` skid register
went into the codeword buffer (RTL of commit 0414ae9); the flow scripts are
those of commit f7d36fc.

Global route, from ``build/cfec/logs/5_route.log``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              982733        395421           40.24%             0 /  0 /  0
   M3             1615932        547371           33.87%             0 /  0 /  0
   M4             1499626        473870           31.60%             0 /  0 /  0
   Total          8365143       1950394           23.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1387887 um

Detailed route ended with ``Number of violations = 0`` after about 40
minutes, and the antenna report is empty. Timing at the end of the route
stage, SS for setup and FF for hold, with the router's parasitic estimate::

   worst slack max -67.55
   tns max -4238.89
   worst slack min -8.26
   tns min -93.22

Diagnosis. The clock-tree stage left the core tree's insertion near 430 ps
(``build/cfec/reports/4_macro_clocks.txt`` gives the macro clock pins'
targets at 427 ps), over the 350 ps limit, and the worst setup paths are
core paths whose margin at placement (+5 to +35 ps) did not cover the
tree's skew and the routed wire. The ``out_ready`` path is already fixed in
the RTL (commit 95171f1) but not yet in this database.

Next: the extraction-based ECO stage on this database, a lower core
insertion delay (trunks on M6 and M7, larger LVT buffers), and a whole
sign-off run on the result. Not run yet: ECO, fill, GDS, sign-off, and the
project scripts on a routed database.
