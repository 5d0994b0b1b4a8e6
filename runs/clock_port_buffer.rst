Clock port buffers
==================

Run 7 took the tree builder's buffers off the two clock port nets, so each
clock port drove its clock mux directly. The whole sign-off run on run 7's
database then failed one electrical item:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk

cfg_clk passed only because its balance buffers stand between the port and
its mux. Every switching port needs a buffer or pad ahead of its logic.

Fix
---

``flow/post_cts.tcl`` now puts one BUFx12f cell on each clock port net, at
the mux, right after the tree builder's buffers are removed. The cfg_clk
balance buffers are then inserted ahead of it as before. The sign-off run on
run 7 was stopped after this finding, and run 8 was routed with the fix.

=====================================  ============  ============
Figure                                 Run 7         Run 8
=====================================  ============  ============
Insertion delay, core_clk at SS        326.1 ps      331.4 ps
Skew among flip-flops                  59.4 ps       48.3 ps
Setup at SS (flow, routed)             +50.9 ps      +51.3 ps
Hold at FF (flow, routed)              +6.7 ps       +8.9 ps
Hold-buffer share of cell area         5.20%         5.92%
Router violations                      0             0
=====================================  ============  ============

The routed figures come from ``make routed-report`` and the clock and hold
figures from ``make check-clock-tree check-hold-share``.
