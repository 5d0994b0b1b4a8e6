Reset inputs in shift mode
==========================

The timing part of sign-off (``slack`` and ``electrical``) was run on run 4's
routed DEF. Electrical checks passed, and setup passed in every mode with
+61.9 ps at the worst. Hold failed in shift mode on the two reset inputs:

::

    fail hold/shift/FF: -0.022619 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D
    fail hold/shift/SS: -0.01575 ns (at least 0), cfg_rst_n to u_cfg_reset_sync.stage1$_DFF_P_/D

The flow's constraints skip hold from ``core_rst_n`` and ``cfg_rst_n``, since
each enters a two-stage synchronizer, so repair never padded these two paths.
Sign-off's shift-mode constraints time them against ``scan_clk``, where the
input delay is taken at the mean register arrival and the synchronizer's
first stage is clocked later than that.

Fix
---

After the tree is built, four BUFx2 cells are inserted ahead of each first
stage (``flow/post_cts.tcl``). The paths carry only a one-period delay bound
in functional mode, so the added delay costs nothing there.

The first try (run 5) left the paths as they were: repair removed all eight
buffers again as needless. They are now marked dont_touch once inserted, and
run 6 kept them.

=====================================  ============  ============  ============
Figure                                 Run 4         Run 5         Run 6
=====================================  ============  ============  ============
Setup WNS at SS (flow, routed)         +30.9 ps      +44.6 ps      +24.0 ps
Hold WNS at FF (flow, routed)          +7.0 ps       +7.8 ps       +6.5 ps
Sign-off setup, worst mode and corner  +61.9 ps      +69.3 ps      +44.6 ps
Sign-off hold, worst mode and corner   -22.6 ps      -20.7 ps      +6.3 ps
Sign-off electrical checks             pass          not run       pass
Router violations                      0             0             0
=====================================  ============  ============  ============

Run 6's worst setup path runs from ``u_window.start_q[0]`` to
``u_index.lookup_index_line[28]`` in functional mode at SS. Its worst hold
path is a scan shift path in the window table at FF.

Not checked
-----------

Sign-off was run with ``--only slack,electrical`` and a copy of the sign-off
configuration whose layout files point at ``build/layout``. No other sign-off
check was run on these databases. The routed netlist was not simulated or
proved equal to the RTL after the eight buffers were added.
