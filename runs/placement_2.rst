Placement after the lookup change
=================================

The RTL change that lets the lookup pass over the entry in the compare stage
was synthesized (46,098 cells, 10,648 flip-flops) and placed with the same
floorplan, scripts and constraints as run 1. You can repeat it with
``make place place-timing``.

Result
------

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup WNS, functional mode, SS         -32.6 ps
Setup TNS                              -1,196 ps over 234 endpoints
Hold WNS, ideal clocks, FF             -1.3 ps
Global placement overflow              0.099
Cells after placement                  8,638 um2 (60,347 instances)
Utilization, cells and macros          56.20%
Equivalence with the RTL               proved, scan_en held at 0
=====================================  ============================

The miss is within the -63 ps allowed at placement.

Worst paths
-----------

The placed timing report groups the 1,000 worst endpoints of each path group
by their registers. Only two groups miss:

========  =========  =====  ===================================================  ===========================================
Slack     Endpoints  Depth  Start                                                End
========  =========  =====  ===================================================  ===========================================
-32.6 ps  72         8      ``u_back.u_databuf.data[].u_data.u_macro/rd_out[]``  ``u_back.u_slots.slot[].position[].data[]``
-29.2 ps  162        13     ``u_back.u_databuf.fill_q``                          ``u_back.u_slots.slot[].position[].data[]``
+57.4 ps  8          34     ``u_back.u_databuf.valid_q``                         tag SRAM ``addr_in[]``
+57.5 ps  76         31     ``u_back.u_merge.entry[].line_q[]``                  ``u_back.u_slots.slot[].entry[]``
+71.3 ps  230        33     ``u_back.u_merge.skid_lane_line[]``                  ``u_back.u_slots.slot[].entry[]``
+81.1 ps  32         31     ``u_cfg.window[].end_line[]`` (cfg_clk)              ``u_window.index_base_q[]`` (core_clk)
+88.0 ps  27         40     ``u_index.line_data_q[]``                            ``u_addrgen.lane_line_q[]``
========  =========  =====  ===================================================  ===========================================

The worst path starts at the SRAM's clock (240 ps to ``rd_out`` with the 10%
derate on its typical view), crosses the crossbar in 8 cells and ends at a slot
register. Two of those cells drive long wires from the south band with slews
near 390 ps and 210 ps, which the repair after placement has not buffered yet:

::

    239.8  239.8 ^ u_back.u_databuf.data[2].u_data.u_macro/rd_out[12] (fakeram_256x128)
    187.9  427.7 ^ _073223_/Y (AO32x1_ASAP7_75t_R)    slew 386.3, 24.5 fF
    234.3  662.0 v _074546_/Y (INVx1_ASAP7_75t_R)     slew 213.7
                 -32.6   slack (VIOLATED)

The second group is the fill forwarding: ``fill_q`` chooses between the fill
register and the SRAM outputs for every word of every slot, so it fans out to
3,072 slot data bits through 13 cells.

Both groups are the data SRAM to slot path for which the plan reserves an early
clock on the data macros. Repair after placement, and then the offset, are the
next steps. The fill select can also be shortened in the RTL by duplicating ``fill_q``,
one copy for each slot or group of words.

Not checked here
----------------

As in run 1, these figures use ideal clocks and placement wire estimates, and
paths through the SRAMs rest on their typical view with a 10% derate.
