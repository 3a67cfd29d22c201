r6: slice with scan_en free in the flow and clock gates on the header extractor only
=====================================================================================

r6 gates only the header extractor's registers (run r5) and leaves ``scan_en`` free in the flow. It was
stopped during the tree's setup repair.

With ``scan_en`` free, the flow timed it against the functional budget of 480 ps at 943 ps. Repair gave
its net a buffer tree for slew only, and every scan flop's SE pin then missed setup::

   detailed place report_worst_slack
   worst slack max -1742.92
   [INFO RSZ-0094] Found 13036 endpoints with setup violations.

``scan_en`` changes only in shift, where sign-off times it against the 10 ns period, and sign-off's
functional mode holds it at 0. The flow now keeps it free but drops its setup checks
(``set_false_path -setup -from scan_en``, in the flow only), so that repair still builds its buffer tree
for slew and capacitance without racing it.

The tree itself came out as planned: the register tree took 12,096 sinks, the macro tree 16 (the 14
SRAMs and the header extractor's two gates), and balancing them took 26 delay buffers, against 167
in r3.
