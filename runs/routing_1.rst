First routed runs
=================

The placed design was taken through detailed placement, the clock tree,
global and detailed routing, fill and GDS with ``make cts route final``, and
the routed DEF was judged with ``make check-clock-tree``, ``check-offsets``,
``check-hold-share`` and ``check-vt-share``. Timing comes from
``flow/report_routed.tcl``, on the extracted parasitics read into both
corners. Both runs met setup at SS and hold at FF and routed without a
violation. The clock tree did not meet its targets in the first run.

What failed
-----------

The first routed run (run 3 in the table) failed two clock checks:

::

    latest core_clk arrival 450.4 ps at u_back.u_databuf.u_tag.u_macro/clk
    FAIL insertion delay 450.4 ps is over 350 ps
    FIGURE unscheduled_skew_ps 87.3
    unlisted u_back.u_databuf.u_tag.u_macro/clk (sram) +80.7 ps off nominal

The SRAM clock pins were taken off the tree before it was built and then
joined to the nearest leaf net. Each SRAM clock pin loads 25 fF, about as much
as a whole cluster of 24 flip-flops, so the leaf that took one ran late, and
the data tag macro, 36 um from its leaf buffer, arrived 81 ps after nominal.

The flip-flops themselves were up to 407 ps late. Every flip-flop behind one
of the 211 clock gates passes an ICGx1 cell that drives a subtree of up to
three levels, and the tree builder delays the ungated flip-flops to match
them. The gate alone took 34 ps at SS.

Fix
---

Each SRAM clock pin now gets a buffer of its own, of the leaf buffer's size,
placed at the pin and fed from the input of the nearest leaf buffer of the
ungated core_clk tree, so it arrives at about the leaves' time. The clock
gates are swapped for ICGx2 SLVT cells before the tree is built, which took
20 ps off the tree builder's longest latency. Larger leaf clusters (40 sinks,
60 um) made the tree one level deeper and 37 ps later, and letting the tree
builder copy clock gates changed nothing and took 14 minutes, so neither was
kept.

========================================  ==========  ==========
Routed figure                             Run 3       Run 4
========================================  ==========  ==========
Setup WNS at SS                           +20.3 ps    +30.9 ps
Hold WNS at FF                            +8.5 ps     +7.0 ps
Nominal flip-flop arrival at SS           369.7 ps    347.2 ps
Latest core_clk arrival (insertion)       450.4 ps    372.4 ps
Skew among flip-flops                     87.3 ps     38.4 ps
Farthest unlisted sink from nominal       80.7 ps     25.2 ps
Hold buffers, share of cell area          8.84%       6.75%
SLVT share of cells                       6.73%       8.96%
Router violations                         0           0
========================================  ==========  ==========

Not met, not checked
--------------------

The insertion delay is still 22 ps over its 350 ps limit. The latest sinks sit
behind clock gates, so a shorter gated branch is the next step, for example
placing the gates at the centre of their flip-flops before the tree is built.
Clock-pin slew at TT, port skew and the other sign-off checks were not run on
these databases. The SRAM views are typical only, so every figure through a
macro is an estimate. Run 3 was placed from RTL that was changed before run 4 (the back end's
allocate and lookup paths were shortened), so the two columns are not from
one netlist. Run 4 was repeated from its committed scripts and gave the same
figures.
