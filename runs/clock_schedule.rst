Clock schedule
==============

Layout runs 10 to 19 built the clock offset table of ``doc/offsets.rst``.
Runs 10 to 12 tried offsets on the netlist of layout run 9. Runs 13 to 19
were built from the commit that puts a fixed SLVT AO22 on each clock mux,
and two faults found on the way were fixed there. Runs 18 and 19 are the
same commit with an empty table and with the final one, and they give the
table's figures.

Choosing the offsets
--------------------

The path groups of run 9 (``runs/path_groups.rst``) and its SRAM what-if
(``runs/sram_sensitivity.rst``) showed that the SRAM paths with the least
setup slack are the paths into the macros, not out of them. The lookup
return into the data tag address had +98.3 ps at SS and +81.3 ps in the
what-if, while the tag read side had +187.9 ps. The plan's early data tag
and data macro clocks would take time from the short side, so late clocks on
those macros were tried instead. The index tag read fell from +299.7 ps in
run 9 to +120.2 ps in run 11 (+68.0 ps in the what-if), so an early index tag
clock was added in run 12.

The first build of the offsets (run 10) padded each sink with whole delay
cells and overshot the data macros' +15 ps target by up to 13 ps. From run
11 on, the buffer's strength and threshold voltage trim the last few ps, and
every sink lands within about 3 ps of its target at the tree stage.

Faults found on the way
-----------------------

The clock mux commit first used the RVT AO22. The core_clk insertion delay
was 341.3 ps, so it was changed to the SLVT cell before run 13.

The sign-off's slack and electrical checks on run 14 failed one item:

::

    FAIL  electrical   12 of 13 items passed, 987 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_wdata[0]

Placement repair had put an inverter pair on the long net from the
``cfg_wdata[0]`` pin to its input buffer. Marking the port buffers
dont_touch (runs 15 and 16) did not help, because the inverters were already
there after placement. The post-tree script now puts a buffer at any port
whose net meets anything but a buffer, and marks every port net dont_touch
ahead of repair. Its first version also took VDD and VSS as ports and
buffered the supply net, and both runs of that version stopped at global
routing with DRT-0073 (no access point on 126,222 supply pins), so those two
runs are counted as run 17. With supply ports left out, runs 18 and 19 routed
clean, and the sign-off's slack and electrical checks pass on run 19:

::

    PASS  electrical   13 of 13 items passed, 807 s
    PASS  slack        36 of 36 items passed, 808 s

Results
-------

=========================================  ============  ============
Figure                                     Run 18        Run 19
=========================================  ============  ============
Offset rows                                none          3
Setup at SS, flow's routed report          +30.4 ps      +47.1 ps
Hold at FF, flow's routed report           +8.4 ps       +9.3 ps
Worst setup of any path group              +31.9 ps      +48.6 ps
Lookup return into the data tag address    +52.8 ps      +69.0 ps
Same, SRAM what-if (estimate)              +35.9 ps      +52.0 ps
Lookup return into the data macros         +81.3 ps      +97.5 ps
Index tag read to the request queue        +175.8 ps     +207.2 ps
core_clk insertion delay at SS             334.0 ps      344.2 ps
Skew among flip-flops outside the table    47.9 ps       56.7 ps
Nominal arrival at SS                      307.9 ps      315.7 ps
Hold buffers, share of cell area           4.10%         4.20%
Hold buffers serving the data macros       182           220
Hold buffers serving the data tag macro    0             4
Cell area                                  9,365.4 um2   9,348.6 um2
Router violations, hard overflow           0, 0          0, 0
=========================================  ============  ============

The schedule makes the whole ``core_clk`` tree about 8 ps later, because the
SRAM clock buffers now hang from nets nearer the root. That leaves the
insertion delay 5.8 ps under its limit. The offset check on run 19 finds
every listed pin within 3.2 ps of its offset.

The figures come from ``make routed-report``, ``make project-checks``,
``make path-groups``, ``make sram-whatif`` and ``make offset-hold-cost``
(with run 19's table on both runs). Runs 10 to 17 were built in scratch
folders and only their routed timing was kept. The hold cost of the early
index tag row is counted by startpoint and was zero in both runs.
