First placement of the full design
==================================

The first full synthesis was placed through global placement on the planned
floorplan: scan flip-flops swapped in after the floorplan, 16 chains stitched
by location after a first placement, pins by interface and the grid up to M7.
You can repeat it with ``make place place-timing check-floorplan``.

Result
------

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup WNS, functional mode, SS         +57.6 ps
Setup TNS                              0 ps
Hold WNS, ideal clocks, FF             -0.4 ps (an index SRAM write data pin)
Global placement overflow              0.099
Cells after placement                  8,620 um2 (59,185 instances)
Utilization, cells and macros          56.14%
Scan chains                            13 of 693 or 694 (core_clk), 3 of 543 (cfg_clk)
=====================================  ============================

Timing-driven placement sized and buffered 510 um2 of cells (6.4%), a little
more than the 5% that the die size allowed for. The utilization stays within
a point of 56%.

The chains never cross between the core_clk and cfg_clk trees. The cfg_clk tree
has 1,629 flip-flops and the core_clk tree 9,019, so the chains cannot all be
of one length. Giving each chain to the tree whose chains are longest keeps the
longest chain, which sets the shift time, 4.3% over the mean of 665.5.

Worst paths
-----------

All endpoints meet setup. The worst groups, each from its worst endpoint:

=======  =====  =================================================  ====================================================
Slack    Depth  Start                                              End
=======  =====  =================================================  ====================================================
57.6 ps  32     ``u_back.u_slots.slot[4].wait_entries[8]``         data SRAM ``addr_in`` (lookup of the oldest slot)
64.8 ps  34     ``u_back.u_merge.outstanding_q[10]``               data SRAM ``addr_in``
60.6 ps  31     ``u_back.u_slots.slot[4].wait_entries[8]``         ``u_back.u_databuf.tag_q[24]``
71.1 ps  29     ``u_cfg.window[4].end_line[1]`` (cfg_clk)          ``u_window.start_q[13]`` (core_clk)
72.3 ps  42     ``u_index.line_half_q``                            ``u_addrgen.lane_line_q[237]``
80.2 ps  20     ``u_back.u_merge.read_pending_q[0]``               ``u_memport.out_request[29]``
=======  =====  =================================================  ====================================================

Depth counts the cells between the two registers. The lookup scheduler's path
into the data SRAM address, which also feeds the tag macro, is the closest to
the clock. It belongs to the tag read, compare and allocate loop that the plan
names as the hardest path.

What failed
-----------

The first timing of the placed design with the functional-mode constraints
showed a setup miss of 35.5 ps and a hold miss of 1,258 ps:

::

    -35.5  scan_clk  _047292_/C1
    _061362_/C1 (OA222x2_ASAP7_75t_R)  2510.00  1252.11  -1257.89 (VIOLATED)

Synthesis builds each clock mux from an OA222 cell. The constraints gave
``scan_clk`` an input delay in functional mode, so it arrived as data at the
mux where core_clk and cfg_clk pass, and the timer checked it as a gated clock.
The chip holds the tester clock low outside test, so ``scan_clk`` now has case
analysis 0 in functional mode instead of a delay.

=========================  ===========  ==========
Functional mode            Before       After
=========================  ===========  ==========
Setup WNS                  -35.5 ps     +57.6 ps
Hold WNS (ideal clocks)    -1,257.9 ps  -0.4 ps
=========================  ===========  ==========

Not checked here
----------------

Clock tree, routing and extracted parasitics are later stages, so these figures
use ideal clocks and placement wire estimates. Hold is repaired after the tree.
The SRAM views are typical only, and their paths carry a 10% derate in place of
a slow-corner view, so figures through the macros are estimates.
