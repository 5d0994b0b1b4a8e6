Path groups on layout run 9
===========================

Layout run 9 was timed group by group, so that you can see which part of the
pipeline holds the least slack and how much the SRAM paths have on either
side of their clock pins. Setup was read at SS and hold at FF, each in a
session of its own with one corner loaded, from the final database and its
extracted parasitics, with the functional-mode constraints and propagated
clocks. The worst setup path of the block is the adder of the index read
request (+59.0 ps), and no SRAM path comes closer than +98.3 ps at SS
(estimate). The least hold is +8.9 ps, on a scan input of a slot register.

Run
---

The scripts are those of commit ``828f110``: ``scripts/path_groups.tcl``,
which takes its groups and its loading steps from
``scripts/timing_groups.tcl``. The database is the build folder's copy of
layout run 9 (``6_final.odb``, SHA-256 ``ada292a2...``, and ``6_final.spef``,
SHA-256 ``a1101e65...``). The two sessions took 21 s together on three
threads.

::

    make path-groups                          # layout run 9 in build/layout
    make path-groups TIMING_LAYOUT=FOLDER     # any other routed layout folder
    make path-groups-bad                      # fails on each bad input, as it must

Each session reads the constraints after setting ``::clock_tree_built`` so
that the port budgets count from the built tree's mean clock arrival. The
script fails when the database, the parasitics or the constraints are
missing, when a loaded net has no parasitics, when the netlist holds SRAM
instances other than the eight of the table below, and when a pattern of a
group matches nothing or a group has no path. ``make path-groups-bad``
sees it fail on a folder without a database, on a folder without
parasitics and on a group whose endpoints do not exist.

The tables go to ``build/path_groups/path_groups.csv`` and
``path_groups.txt``, and the worst path of every group to
``path_groups_slow.rpt`` and ``path_groups_fast.rpt`` in the same folder.

Groups
------

Every group is a set of ``-from``, ``-through`` and ``-to`` patterns. The
pattern counts below are those that the script printed on run 9.

=====================  ============================================================
Group                  Paths
=====================  ============================================================
a                      From the clk pins of the four data macros through their 512
                       ``rd_out`` pins to the D pins of the 3,072 slot data
                       flip-flops (``u_back.u_slots.slot*.position*.data*``)
b                      From ``u_back.u_databuf.fill_q``, the select between the
                       fill register and the macro outputs, to the D and ENA pins
                       of the slots (4,098 and 102 pins)
c.read                 From the data tag macro's clk through its 34 ``rd_out`` pins
                       to any endpoint (tag compare, allocate, slot waiting state)
c.address              Into the data tag macro's 8 ``addr_in`` pins from anywhere
d.data                 From the two index data macros through their 512 ``rd_out``
                       pins to any endpoint
d.tag                  From the index tag macro through its 28 ``rd_out`` pins to
                       any endpoint
d.line                 From the index line register (570 clock pins of
                       ``u_index.line_*``) to the address generators (380 D pins,
                       1 clock gate enable)
e.TYPE.address         From the 10,672 flip-flop clock pins into ``addr_in`` of
                       every macro of that type
e.TYPE.data            The same into ``wd_in``
e.TYPE.enable          The same into ``ce_in`` and ``we_in``
f.in                   Into the merge table (1,075 D pins, 17 clock gate enables
                       under ``u_back.u_merge``)
f.out                  From the 1,075 merge-table flip-flops
g.INTERFACE.in         From the input ports of the host, memory or control
                       interface, as the constraints list them
g.INTERFACE.out        To the output ports of that interface
h.cfg_to_core          Launched by cfg_clk and captured by core_clk
h.core_to_cfg          Launched by core_clk and captured by cfg_clk
=====================  ============================================================

The index macros feed no address generator directly. Their data is loaded
into the index line register (``u_index.line_data_q``) in the tag-compare
cycle, so group d is split into the macro reads (d.data, d.tag) and the
register's path into the generators (d.line). The macros have no write mask
pin, so the write data group holds ``wd_in`` alone.

Results
-------

Slacks are in ps. Depth counts the cells between launch and capture on the
worst setup path, buffers and inverters included, with the clock network
left out. Figures of paths that start or end at an SRAM pin rest on the
SRAM's typical-only view with a 10% derate and are estimates.

===========================  ========  =========  =====  ========  =========  ========
Group (layout run 9)         Setup SS  Endpoints  Depth  Hold FF   Endpoints  Basis
===========================  ========  =========  =====  ========  =========  ========
all                          +59.0     23,340     44     +8.9      23,338
a                            +259.5    3,072      10     +254.1    3,072      estimate
b                            +180.7    3,264      14     +132.0    3,264
c.read                       +187.9    240        11     +330.7    240        estimate
c.address                    +98.3     8          26     +36.1     8          estimate
d.data                       +904.8    512        0      +173.5    512        estimate
d.tag                        +299.7    41         16     +271.5    41         estimate
d.line                       +63.9     376        39     +20.2     376
e.fakeram_256x128.address    +107.7    32         25     +55.0     32         estimate
e.fakeram_256x128.data       +555.4    512        4      +20.3     512        estimate
e.fakeram_256x128.enable     +432.1    8          10     +37.3     8          estimate
e.fakeram7_256x34.address    +98.3     8          26     +36.1     8          estimate
e.fakeram7_256x34.data       +202.0    33         12     +76.0     33         estimate
e.fakeram7_256x34.enable     +344.1    2          11     +130.2    2          estimate
e.fakeram7_64x256.address    +368.4    12         16     +38.9     12         estimate
e.fakeram7_64x256.data       +574.2    512        4      +22.2     512        estimate
e.fakeram7_64x256.enable     +483.2    4          14     +49.7     4          estimate
e.fakeram7_64x28.address     +339.6    6          19     +31.4     6          estimate
e.fakeram7_64x28.data        +481.7    28         8      +27.5     28         estimate
e.fakeram7_64x28.enable      +487.4    2          8      +36.3     2          estimate
f.in                         +61.6     1,092      20     +15.9     1,092
f.out                        +72.9     3,137      24     +13.0     3,137
g.host.in                    +118.5    864        6      +30.2     864
g.host.out                   +223.9    525        2      +34.2     525
g.memory.in                  +130.8    523        2      +19.6     523
g.memory.out                 +131.2    50         7      +40.8     50
g.control.in                 +131.8    1,358      6      +31.4     1,358
g.control.out                +131.8    41         6      +31.6     41
h.cfg_to_core                +62.1     157        31     +19.4     157
h.core_to_cfg                +254.6    19         3      +26.1     19
===========================  ========  =========  =====  ========  =========  ========

The paths out of each SRAM instance start at its clk pin, and the paths into
it end at its ``addr_in``, ``wd_in``, ``ce_in`` and ``we_in`` pins. All of
these figures are estimates.

========================================  ============  ===========  ============  ===========
Instance (layout run 9, estimates)        Setup SS out  Setup SS in  Hold FF out   Hold FF in
========================================  ============  ===========  ============  ===========
u_back.u_databuf.data[0].u_data.u_macro   +271.6        +107.7       +261.3        +32.3
u_back.u_databuf.data[1].u_data.u_macro   +288.2        +122.7       +254.1        +21.5
u_back.u_databuf.data[2].u_data.u_macro   +274.7        +126.6       +270.9        +22.3
u_back.u_databuf.data[3].u_data.u_macro   +259.5        +127.9       +274.7        +20.3
u_back.u_databuf.u_tag.u_macro            +187.9        +98.3        +330.7        +36.1
u_index.u_data_high.u_macro               +904.8        +372.6       +176.2        +22.2
u_index.u_data_low.u_macro                +909.1        +368.4       +173.5        +24.2
u_index.u_tag.u_macro                     +299.7        +339.6       +271.5        +27.5
========================================  ============  ===========  ============  ===========

Every macro has more setup slack out than in, except the index tag macro.
The paths into the data and data tag macros are the lookup scheduler's
return into the address (``slot[0].wait_entries[0]`` to ``addr_in``), so an
early clock on those macros takes from their tightest side. Their hold
slack into the macro is 20 to 36 ps at FF against a 50 ps library hold
time, which bounds a late clock on them.

Worst paths
-----------

These lines are cut from ``path_groups_slow.rpt`` and ``path_groups_fast.rpt``
of this run (columns fanout, capacitance, slew, delay, time). The block's
worst setup path, at SS, is the adder of the index read request::

    Startpoint: u_index.lookup_index_line[0]$_DFF_P_
    Endpoint: u_index.request_line[33]$_DFF_P_
         3    1.81   35.23   68.80  372.55 v u_index.lookup_index_line[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    2.16   18.00   35.40  407.95 v _063620_/Y (OR2x2_ASAP7_75t_L)
         2    1.61   17.07   38.02  445.97 v _063623_/Y (MAJx2_ASAP7_75t_L)
         1    0.58   10.73   25.61 1433.94 ^ hold17815/Y (BUFx2_ASAP7_75t_R)
                     10.73    0.04 1433.98 ^ u_index.request_line[33]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
                                   1493.01   data required time
                                     59.02   slack (MET)

The least SRAM setup slack is the lookup scheduler's return into the data
tag address (c.address, estimate)::

    Startpoint: u_back.u_slots.slot[0].wait_entries[0]$_DFF_P_
    Endpoint: u_back.u_databuf.u_tag.u_macro
         4    3.30   48.09   80.74  392.28 v u_back.u_slots.slot[0].wait_entries[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    5.39   49.08   61.72 1358.12 v _060801_/Y (AO32x1_ASAP7_75t_SL)
                     37.05    0.51 1358.63 v u_back.u_databuf.u_tag.u_macro/addr_in[7] (fakeram7_256x34)
         1   25.81   43.67   36.80 1509.16 ^ clkbuf_sram_u_back_u_databuf_u_tag_u_macro9095/Y (BUFx8_ASAP7_75t_SL)
                     33.75    3.94 1513.10 ^ u_back.u_databuf.u_tag.u_macro/clk (fakeram7_256x34)
                            -50.00 1456.91   library setup time
                                     98.28   slack (MET)

The crossbar path of group a (estimate) passes ten cells between the macro
output and the slot register::

    Startpoint: u_back.u_databuf.data[3].u_data.u_macro
    Endpoint: u_back.u_slots.slot[3].position[15].data[17]$_DFF_P_
                     40.10    4.09  323.19 ^ u_back.u_databuf.data[3].u_data.u_macro/clk (fakeram_256x128)
         1    7.21    9.97  239.80  562.99 ^ u_back.u_databuf.data[3].u_data.u_macro/rd_out[49] (fakeram_256x128)
         1    3.71   64.99   64.44  627.43 ^ _074421_/Y (AO32x1_ASAP7_75t_R)
         6   12.75   58.80   45.60 1195.52 ^ rebuffer6153/Y (BUFx3_ASAP7_75t_L)
                     61.64    7.30 1202.82 ^ u_back.u_slots.slot[3].position[15].data[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                    259.48   slack (MET)

The least hold slack into an SRAM, at FF (estimate), is a fill word into
data macro 3::

    Startpoint: u_memport.response_data[425]$_DFF_P_
    Endpoint: u_back.u_databuf.data[3].u_data.u_macro
         2    6.07   33.44   16.22  271.44 v _049259_/Y (INVx1_ASAP7_75t_R)
                     25.14    0.89  272.33 v u_back.u_databuf.data[3].u_data.u_macro/wd_in[41] (fakeram_256x128)
                     22.51    4.00  206.50 ^ u_back.u_databuf.data[3].u_data.u_macro/clk (fakeram_256x128)
                             50.00  252.02   library hold time
                                     20.30   slack (MET)

Notes
-----

The whole-block row gives +59.0 ps of setup, where the record of sign-off
run 3 gives +64.0 ps on the same layout and the flow's routed report
+51.3 ps with the flow's own constraints. The difference to the sign-off
figure was not looked into. The hold figure, +8.9 ps, is the routed
report's. The endpoint counts at SS and FF agree but for the whole block,
where the first stages of the two reset synchronizers have no hold check
(false path from the reset ports). Setup at FF, hold at SS and the typical
corner were not read.

Release database
----------------

Layout run 19 was built with the clock schedule of ``doc/offsets.rst``.
Layout run 20, which ``make signoff`` built from a clean checkout of the
same commit, has the same final DEF (equal SHA-256), and layout run 21, the
release, differs from it only in the name of the ``test_mode`` buffer's
net. ``make path-groups
TIMING_LAYOUT=...`` on run 19 gives the tables below. The block's worst
setup path is now a cfg_clk to core_clk path of the window table
(``u_cfg.window[4].end_line[1]`` to ``u_window.data_base_q[6]``), and the
least SRAM setup slack is still the lookup return into the data tag address,
+69.0 ps with the tag macro clocked 20 ps late.

===========================  ========  =========  =====  ========  =========  ========
Group (layout run 19)        Setup SS  Endpoints  Depth  Hold FF   Endpoints  Basis
===========================  ========  =========  =====  ========  =========  ========
all                          +48.6     23,340     30     +9.3      23,338
a                            +251.3    3,072      8      +239.1    3,072      estimate
b                            +189.1    3,264      11     +95.6     3,264
c.read                       +253.3    240        11     +301.7    240        estimate
c.address                    +69.0     8          26     +24.8     8          estimate
d.data                       +920.1    512        0      +171.8    512        estimate
d.tag                        +207.2    41         16     +240.3    41         estimate
d.line                       +60.8     376        39     +16.4     376
e.fakeram_256x128.address    +97.5     32         26     +36.2     32         estimate
e.fakeram_256x128.data       +622.5    512        5      +21.9     512        estimate
e.fakeram_256x128.enable     +367.2    8          16     +39.4     8          estimate
e.fakeram7_256x34.address    +69.0     8          26     +24.8     8          estimate
e.fakeram7_256x34.data       +174.8    33         11     +58.8     33         estimate
e.fakeram7_256x34.enable     +277.4    2          15     +90.2     2          estimate
e.fakeram7_64x256.address    +303.4    12         14     +23.6     12         estimate
e.fakeram7_64x256.data       +539.0    512        5      +14.7     512        estimate
e.fakeram7_64x256.enable     +461.9    4          11     +23.7     4          estimate
e.fakeram7_64x28.address     +198.6    6          15     +50.4     6          estimate
e.fakeram7_64x28.data        +493.1    28         6      +32.0     28         estimate
e.fakeram7_64x28.enable      +342.1    2          12     +96.8     2          estimate
f.in                         +80.9     1,092      23     +15.2     1,092
f.out                        +69.0     3,137      26     +9.3      3,137
g.host.in                    +175.6    864        4      +18.5     864
g.host.out                   +178.3    525        6      +34.1     525
g.memory.in                  +148.2    523        3      +23.9     523
g.memory.out                 +196.6    50         5      +43.4     50
g.control.in                 +176.5    1,358      4      +15.8     1,358
g.control.out                +176.5    41         4      +15.8     41
h.cfg_to_core                +48.6     157        30     +26.5     157
h.core_to_cfg                +273.7    19         2      +28.5     19
===========================  ========  =========  =====  ========  =========  ========

========================================  ============  ===========  ============  ===========
Instance (layout run 19, estimates)       Setup SS out  Setup SS in  Hold FF out   Hold FF in
========================================  ============  ===========  ============  ===========
u_back.u_databuf.data[0].u_data.u_macro   +267.7        +97.5        +241.3        +24.5
u_back.u_databuf.data[1].u_data.u_macro   +289.3        +117.9       +239.1        +28.5
u_back.u_databuf.data[2].u_data.u_macro   +271.9        +123.7       +250.4        +21.9
u_back.u_databuf.data[3].u_data.u_macro   +251.3        +131.1       +250.1        +24.1
u_back.u_databuf.u_tag.u_macro            +253.3        +69.0        +301.7        +24.8
u_index.u_data_high.u_macro               +920.1        +308.6       +175.3        +14.7
u_index.u_data_low.u_macro                +924.2        +303.4       +171.8        +20.0
u_index.u_tag.u_macro                     +207.2        +198.6       +240.3        +32.0
========================================  ============  ===========  ============  ===========

The worst setup path of run 19 and the lookup return into the data tag
address, whose capture clock now passes the offset's delay cell, cut from
``path_groups_slow.rpt``::

    Startpoint: u_cfg.window[4].end_line[1]$_SDFF_PP0_
    Endpoint: u_window.data_base_q[6]$_DFF_P_
         4    2.34   50.35  102.75  400.63 v u_cfg.window[4].end_line[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                     13.64    0.05 1370.29 ^ u_window.data_base_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                   1418.84   data required time
                                     48.56   slack (MET)

    Startpoint: u_back.u_merge.outstanding_q[1]$_DFF_P_
    Endpoint: u_back.u_databuf.u_tag.u_macro
                     26.67    0.70 1413.00 v u_back.u_databuf.u_tag.u_macro/addr_in[5] (fakeram7_256x34)
         1    1.06   14.31   41.59 1515.49 ^ clkoffset_pad9285/Y (BUFx2_ASAP7_75t_L)
         1   25.39   34.88   28.09 1543.58 ^ clkbuf_sram_u_back_u_databuf_u_tag_u_macro9269/Y (BUFx10_ASAP7_75t_SL)
                     26.53    2.16 1545.75 ^ u_back.u_databuf.u_tag.u_macro/clk (fakeram7_256x34)
                            -50.00 1482.00   library setup time
                                     68.99   slack (MET)

900 MHz grade, layout run 22
----------------------------

Layout run 22 is the first placement and route of the 900 MHz grade
(``runs/grade_900.rst``), with the same groups timed at placement (``make
LEVEL=porrima_900 path-groups-placed``, ideal clocks and wires estimated
from placement) and after the first route (``make LEVEL=porrima_900
path-groups``, propagated clocks and extracted parasitics). The constraints
are those of the grade, so every slack is against the 1,111 ps period.
Depth is that of the routed worst setup path. Hold at placement is left out,
because it means little before the tree.

===========================  ================  ================  ===============  =========  =====
Group                        Setup SS, placed  Setup SS, routed  Hold FF, routed  Endpoints  Depth
===========================  ================  ================  ===============  =========  =====
all                          -1.6              +31.8             +7.8             23,340     24
a                            +164.7            +143.7            +256.1           3,072      9
b                            +44.6             +129.4            +113.8           3,264      11
c.read                       +101.9            +116.1            +318.9           240        13
c.address                    +43.6             +43.9             +35.8            8          24
d.data                       +794.8            +772.4            +172.0           512        0
d.tag                        +148.0            +62.8             +281.3           41         18
d.line                       +11.7             +33.2             +15.6            376        33
e.fakeram_256x128.address    +55.7             +50.1             +65.6            32         24
e.fakeram_256x128.data       +405.4            +442.0            +16.1            512        4
e.fakeram_256x128.enable     +349.1            +265.4            +31.4            8          12
e.fakeram7_256x34.address    +43.6             +43.9             +35.8            8          24
e.fakeram7_256x34.data       +123.0            +127.7            +47.9            33         10
e.fakeram7_256x34.enable     +272.3            +185.9            +69.2            2          13
e.fakeram7_64x256.address    +226.1            +225.6            +28.0            12         12
e.fakeram7_64x256.data       +504.1            +435.7            +18.7            512        4
e.fakeram7_64x256.enable     +348.0            +332.6            +35.9            4          11
e.fakeram7_64x28.address     +233.2            +225.4            +20.9            6          13
e.fakeram7_64x28.data        +435.4            +332.7            +20.4            28         10
e.fakeram7_64x28.enable      +280.5            +264.7            +65.1            2          12
f.in                         +57.4             +47.0             +13.3            1,092      21
f.out                        +43.6             +38.4             +10.5            3,137      24
g.host.in                    +187.7            +97.2             +23.4            864        5
g.host.out                   +142.8            +114.2            +29.9            525        5
g.memory.in                  +185.3            +94.8             +25.0            523        3
g.memory.out                 +180.7            +126.4            +44.5            50         4
g.control.in                 +208.6            +137.9            +15.9            1,358      4
g.control.out                +208.6            +137.9            +15.9            41         4
h.cfg_to_core                +44.9             +31.8             +29.8            157        24
h.core_to_cfg                +297.6            +265.6            +18.4            19         1
===========================  ================  ================  ===============  =========  =====

The worst paths were:

::

    placed, setup  -1.6 ps  depth 41  u_index.lookup_index_base[0] -> u_index.request_line[39]
    routed, setup +31.8 ps  depth 24  u_cfg.window[1].start_lo[2] -> u_window.index_base_q[1] (cfg_clk to core_clk)
    routed, setup +33.2 ps  depth 33  u_index.line_data_q[289] -> u_addrgen.lane_line_q[63] (index line register)
    routed, setup +38.4 ps  depth 24  u_back.u_merge.outstanding_q[1] -> u_back.u_databuf.tag_q[31] (out of the merge table)
    routed, setup +43.9 ps  depth 24  u_back.u_merge.outstanding_q[1] -> u_back.u_databuf.u_tag.u_macro/addr_in[6]
    routed, hold   +7.8 ps            u_back.u_slots.slot[3].position[9].data[14] -> slot[5].position[9].data[5]/SI
    routed, hold  +18.4 ps            h.core_to_cfg, short of the 25 ps that the tolerated cfg_clk skew needs

Every group met setup after the first route. The plan's misses of 40 to
90 ps did not appear, because synthesis against the 1,111 ps period built
the index adder, the merge-table compare and the crossing with fewer levels
(depth 21 to 33 where run 19 had 23 to 39). The fixes planned from these
paths were therefore the hold of the core to cfg crossing, the clock
schedule, which runs 22 and 23 set from the SRAM groups below, and the
grid, not logic speed. Paths out of and into each SRAM instance:

=============================================  ================  ===============  =========  =====
Instance and side                              Setup SS, routed  Hold FF, routed  Endpoints  Depth
=============================================  ================  ===============  =========  =====
u_back.u_databuf.data[0].u_data.u_macro out    +183.6            +269.9           3,072      7
u_back.u_databuf.data[0].u_data.u_macro in     +60.7             +23.9            138        24
u_back.u_databuf.data[1].u_data.u_macro out    +176.1            +256.1           3,072      7
u_back.u_databuf.data[1].u_data.u_macro in     +61.0             +18.1            138        24
u_back.u_databuf.data[2].u_data.u_macro out    +162.6            +256.8           3,072      7
u_back.u_databuf.data[2].u_data.u_macro in     +52.8             +18.1            138        24
u_back.u_databuf.data[3].u_data.u_macro out    +143.7            +270.6           3,072      9
u_back.u_databuf.data[3].u_data.u_macro in     +50.1             +16.1            138        24
u_back.u_databuf.u_tag.u_macro out             +116.1            +318.9           240        13
u_back.u_databuf.u_tag.u_macro in              +43.9             +35.8            43         24
u_index.u_data_high.u_macro out                +773.1            +172.3           256        0
u_index.u_data_high.u_macro in                 +229.7            +21.0            264        12
u_index.u_data_low.u_macro out                 +772.4            +172.0           256        0
u_index.u_data_low.u_macro in                  +225.6            +18.7            264        12
u_index.u_tag.u_macro out                      +62.8             +281.3           41         18
u_index.u_tag.u_macro in                       +225.4            +20.4            36         13
=============================================  ================  ===============  =========  =====
