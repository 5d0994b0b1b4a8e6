First synthesis of the full design
==================================

The full RTL (``LANES`` = 8) was synthesized at the slow corner against the
flow's constraints, with every register kept by name and LVT, RVT and SLVT
cells mixed. You can repeat it with ``make synth`` (flat netlist) and
``make synth-units`` (every module kept apart, for the counts by unit).

Result
------

==========================  =============
Figure                      Value
==========================  =============
Standard cells (flat)       46,141
Flip-flops                  10,648
Clock gates                 211
Standard cell area          7,083 um2
SRAM macros                 8, 9,193 um2
SLVT share of cells         12.4%
LVT, RVT share of cells     13.1%, 74.5%
Estimated setup miss        16 ps
==========================  =============

The estimate is synthesis's own, with ideal clocks and wires from a rough
placement. The path it named runs from the core reset synchronizer's second
stage to ``mem_resp_ready``.

Cells by unit
-------------

The counts come from the synthesis with the hierarchy kept, which gives 48,617
cells against 46,141 flat, because logic is not optimized across the units.

======================  ===============================  ======  ==========  ==========  =======
Unit                    Modules                          Cells   Flip-flops  Area (um2)  Planned
======================  ===============================  ======  ==========  ==========  =======
Request front end       queue, window                    3,070   990         534         4,500
Control registers       cfg                              5,367   1,627       821         4,000
Index stage             index                            1,780   744         288         1,500
Address generators      addrgen                          2,563   380         331         2,800
Miss-merge table        merge, lookup                    17,430  1,067       2,158       15,000
Data line buffer        databuf                          1,690   550         257         2,000
Gather crossbar         xbar                             4,722   0           608         6,000
Line assembly           slots                            10,230  4,640       1,904       13,000
Memory port             memport                          1,345   617         219         2,000
Clocking and reset      flush, muxes, synchronizers,     420     33          79          200
                        clock gates, top
Total                                                    48,617  10,648      7,198       51,000
======================  ===============================  ======  ==========  ==========  =======

The merge table is 16% over its plan and the line assembly 21% under it. The
total is 5% under the plan's estimate.

Die size
--------

``scripts/die_size.tcl`` sizes the core so that standard cells and macros fill
56% of it at the end of global placement, and makes the die 1 wide by 1.5 tall
with a 2.16 um margin (eight rows) around the core. The growth up to global
placement is counted as follows.

=====================================  =====  ==========
Addition                               Cells  Area (um2)
=====================================  =====  ==========
Scan flip-flops in place of DFFHQN     0      776
Port buffers                           1,298  114
``scan_en`` buffer tree                461    50
Sizing in timing-driven placement      n/a    401
Taps and endcaps (estimate)            4,854  142
=====================================  =====  ==========

The sizing figure is 5% of the cells, as seen in a trial placement. With 8,565
um2 of cells and 9,193 um2 of macros, the core is 31,728 um2. The width is
rounded to a multiple of 0.54 um, so that the core holds whole sites and rows
and the aspect ratio stays exact.

==========  ========================================
Setting     Value
==========  ========================================
DIE_AREA    0 0 149.040 223.560
CORE_AREA   2.160 2.160 146.880 221.400
==========  ========================================

Repair after placement, the clock tree and hold buffers are not in the 56%.
The sign-off tool's notes on ASAP7 (``signoff help closing``) give 7 to 10
points for them, so about 63 to 66% is expected after routing.
