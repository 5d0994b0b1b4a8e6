Clock insertion delay
=====================

Run 6 met every routed target but one: the latest ``core_clk`` sink arrived
374.4 ps after the clock edge at SS, against a limit of 350 ps. This record
gives the cause, the fix and run 7, which carries it.

Cause
-----

The latest sinks of run 6 sat behind the clock gates of the address
generators (378 flip-flops) and of merge entry 12. The clock path of
``u_addrgen.last_q``, read from run 6's routed database with its parasitics,
shows where the time went:

::

    core_clk port to clock mux output         80.0 ps
    root buffer and trunk to the die centre   88.9 ps   (169 um of wire, 24.8 ps of it)
    two buffer levels to the clock gate       85.7 ps
    clock gate ICGx2                          16.6 ps
    three buffer levels to the flip-flop     103.2 ps
    latest sink                              374.4 ps

The clock mux stands 2 um from the port, yet the port net carried three
BUFx12 cells in two levels, which the tree builder had put there because it
buffers every clock net it meets, the port net included. The clock reached
their input 3.9 ps after the edge and the mux input at 46.7 ps. The clock
gates were already within 10 um of the centre of their flip-flops (16 um for
the address generator gate, 34 um for the fill gate), so moving them would
not have gained much.

The same buffers hid the clock trunk from the routing script. It finds the
clock mux as the first load of the port net, so in run 6 it took the port
buffer for the mux and put the double-width rule on the port-side nets and
the ``cfg_clk`` balance buffers, never on the ``core_clk`` trunk.

Fix
---

``flow/post_cts.tcl`` now takes every buffer off the ``core_clk`` and
``cfg_clk`` port nets once the tree is built, so each port drives its mux
directly. The balance buffers that delay ``cfg_clk`` to the mean arrival of
``core_clk`` are put between the port and its mux, as before, so they delay
only the functional clock and ``scan_clk`` reaches both trees as it did in
run 6. The routing script now finds the real mux, and the trunk rule lands on
the two ``core_clk`` trunk nets from the mux to the first tree level and on
one net of the ``cfg_clk`` balance chain.

In run 7 the port-to-mux stage takes 36.0 ps instead of 80.0 ps. The clock
path of the latest sink now reads:

::

    2.9 ^ core_clk (in)
   36.0 ^ _047955_/Y (OA222x2_ASAP7_75t_SL)
   62.3 ^ clkbuf_0__012337_/Y (BUFx12_ASAP7_75t_SL)
  125.1 ^ clkbuf_leaf_0__012337_/Y (BUFx12_ASAP7_75t_SL)
  215.1 ^ clkbuf_leaf_2__012337_/Y (BUFx12_ASAP7_75t_SL)
  240.8 ^ u_back.u_slots.slot[0].position[9].u_data_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
  270.9 ^ clkbuf_0__011868_/Y (BUFx12_ASAP7_75t_SL)
  324.8 ^ clkbuf_leaf_7__011868_/Y (BUFx6f_ASAP7_75t_SL)
  326.1 ^ u_back.u_slots.slot[0].position[9].data[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

You can repeat run 7 with ``make cts route final`` and judge it with
``make check-clock-tree check-hold-share check-offsets check-vt-share
CHECK_DEF=build/layout/results/asap7/porrima/base/6_final.def``. Timing comes
from ``flow/report_routed.tcl``. The layout stages after placement now run on
6 threads.

Result
------

The middle column is the new netlist taken through the layout stages with
run 6's ``flow/post_cts.tcl``, so it and run 7 differ only by the fix.

========================================  ==========  ============  ==========
Routed figure                             Run 6       New netlist,  Run 7
                                                      old scripts
========================================  ==========  ============  ==========
Latest core_clk arrival (insertion)       374.4 ps    361.5 ps      326.1 ps
Nominal flip-flop arrival at SS           349.5 ps    336.0 ps      291.0 ps
Skew among flip-flops                     37.8 ps     44.5 ps       59.4 ps
Largest clock-pin slew at SS              48.2 ps     not read      44.1 ps
Setup WNS at SS (flow, routed)            +24.0 ps    +36.3 ps      +50.9 ps
Hold WNS at FF (flow, routed)             +6.5 ps     +5.1 ps       +6.7 ps
Hold buffers, share of cell area          6.80%       6.56%         5.20%
Router violations                         0           0             0
Global route, edges short of tracks       0           0             0
========================================  ==========  ============  ==========

``make check-clock-tree``, ``check-hold-share``, ``check-offsets`` and
``check-vt-share`` pass on run 7. The offset table is still empty, and the
farthest sink from nominal is 35.1 ps off.

What failed, what was left
--------------------------

The first trial at the tree stage removed the port buffers but left the
balance buffers to follow the mux, where they would also have delayed
``scan_clk`` into the ``cfg_clk`` tree. It was not routed. Moving the clock
gates to the centre of their flip-flops and moving the clock pins along the
south edge were not tried, since the gates already sat close to their
flip-flops and the fix alone left 23.9 ps of margin.

Not checked
-----------

Run 7 was placed from a new synthesis of the RTL as committed at the time
(9,051 ``core_clk`` sinks against 9,043 in run 6), so its tree differs from
run 6's beyond the fix. The middle column of the table separates the two. On
one netlist the fix took 35.4 ps off the insertion delay and 45.0 ps off the
nominal arrival.

Skew rose from 44.5 ps to 59.4 ps on that netlist and stays within its
80 ps limit. After routing, the ``cfg_clk`` flip-flops of run 7 came out
16 ps ahead of ``core_clk`` on average (277.6 against 293.5 ps), where the
balance at the tree stage had left 4 ps, and the earliest flip-flop is a
``cfg_clk`` one. The cause was not traced further.

Sign-off (``slack`` and ``electrical``) was not run on run 7, so clock-pin
slew at TT, port skew and shift-mode hold are not confirmed. The routed
netlist was neither simulated nor proved equal to the RTL after the port
buffers were removed.
