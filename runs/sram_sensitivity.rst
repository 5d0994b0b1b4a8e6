SRAM sensitivity on layout run 9
================================

The four SRAM types of the block have a typical view only. Sign-off times
them at SS with that view and a late derate of 1.10 on their delays, in
place of the 1.05 that the standard cells get. This record asks how the
SRAM paths of layout run 9 would stand if the macros slowed from TT to SS
as much as the kit's standard cells do. You need that spread in view to
choose clock offsets on the SRAM clock pins, because an offset that only
just fits with the 1.10 derate can turn a path around if the macro is
slower.

This is a what-if outside sign-off, and every figure in it is an estimate.
The scale comes from the standard cells' SS-to-TT delay ratio, which a
memory array need not follow, and the paths still rest on the typical-only
SRAM views.

Ratio
-----

``scripts/sram_ratio.py`` reads the kit's own NLDM Liberty files
(``asap7sc7p5t_INVBUF_*`` and ``asap7sc7p5t_SIMPLE_*``, RVT and SLVT, SS at
0.63 V and 100 C, TT at 0.7 V and 25 C) and looks up the ``cell_rise`` and
``cell_fall`` arcs from A to Y of INVx1, BUFx2 and NAND2x1. The input slew
is 20 ps, an index point of every table, and the load is 2 fF, interpolated
linearly between the 1.44 fF and 2.88 fF index points. Both lie close to
the slews and pin loads on the block's worst paths. The ratio is the mean
of the twelve SS/TT ratios.

=======================  =========  ========  ========  ======
Cell                     Arc        SS (ps)   TT (ps)   Ratio
=======================  =========  ========  ========  ======
INVx1_ASAP7_75t_R        cell_rise  23.64     17.56     1.3461
INVx1_ASAP7_75t_R        cell_fall  19.98     15.33     1.3036
BUFx2_ASAP7_75t_R        cell_rise  31.95     23.49     1.3598
BUFx2_ASAP7_75t_R        cell_fall  34.77     25.00     1.3909
NAND2x1_ASAP7_75t_R      cell_rise  28.78     21.02     1.3690
NAND2x1_ASAP7_75t_R      cell_fall  20.60     14.87     1.3850
INVx1_ASAP7_75t_SL       cell_rise  16.14     12.24     1.3188
INVx1_ASAP7_75t_SL       cell_fall  13.23     10.14     1.3041
BUFx2_ASAP7_75t_SL       cell_rise  20.77     15.87     1.3087
BUFx2_ASAP7_75t_SL       cell_fall  22.34     17.07     1.3090
NAND2x1_ASAP7_75t_SL     cell_rise  19.95     15.34     1.3001
NAND2x1_ASAP7_75t_SL     cell_fall  11.64     8.47      1.3736
Mean                                                    1.3391
=======================  =========  ========  ========  ======

The ratios span 1.300 to 1.391. At the 2.88 fF index point instead of
2 fF the mean is 1.3505, so the choice of load moves it by about 1%.

Run
---

The scripts are those of commit ``828f110``, on the build folder's copy of
layout run 9 (``6_final.odb`` and ``6_final.spef``, the same files as the
path-group record). ``make sram-whatif`` computes the ratio and then times
the database once at SS with the functional-mode constraints, propagated
clocks and the SPEF, in one session of 13 s on three threads. The session
reads every SRAM group three times:

#. with the constraints as signed off (1.10 late on the SRAM delays)
#. after ``set_timing_derate -late 1.3391 -cell_delay`` on the four SRAM
   library cells, which replaces the 1.10
#. after ``set_timing_derate -late 1.3391 -cell_check`` on the same cells
   as well

::

    make sram-whatif                                  # layout run 9 in build/layout
    make sram-whatif TIMING_LAYOUT=FOLDER SRAM_LOAD=2.88

The tables go to ``build/sram_whatif/sram_whatif.csv`` and
``sram_whatif.txt``, the worst paths of the first and third reading to
``sram_whatif.rpt``, and the ratio's figures to ``ratio.log``.

A ``-cell_delay`` derate scales the clock-to-output arc of a macro but not
its setup and hold checks. The constraints derate no check arc, so the
SRAM setup time of 50 ps at ``addr_in`` stays 50.00 ps after the second
step and becomes 66.96 ps only after the third. The third column is
therefore the what-if that scales every macro arc.

Results
-------

Setup slack at SS in ps, all estimates. The groups are those of the
path-group record.

===========================  ================  ==========  ============  ===============
Group (layout run 9)         SRAM type         1.10 delay  1.3391 delay  1.3391 delay
                                                                         and check
===========================  ================  ==========  ============  ===============
a                            fakeram_256x128   +259.5      +207.4        +207.4
c.read                       fakeram7_256x34   +187.9      +135.8        +135.8
c.address                    fakeram7_256x34   +98.3       +98.3         +81.3
d.data                       fakeram7_64x256   +904.8      +852.7        +852.7
d.tag                        fakeram7_64x28    +299.7      +247.6        +247.6
e.fakeram_256x128.address    fakeram_256x128   +107.7      +107.7        +90.7
e.fakeram_256x128.data       fakeram_256x128   +555.4      +555.4        +538.5
e.fakeram_256x128.enable     fakeram_256x128   +432.0      +432.0        +415.1
e.fakeram7_256x34.address    fakeram7_256x34   +98.3       +98.3         +81.3
e.fakeram7_256x34.data       fakeram7_256x34   +202.0      +202.0        +185.1
e.fakeram7_256x34.enable     fakeram7_256x34   +344.1      +344.1        +327.1
e.fakeram7_64x256.address    fakeram7_64x256   +368.4      +368.4        +351.4
e.fakeram7_64x256.data       fakeram7_64x256   +574.2      +574.2        +557.3
e.fakeram7_64x256.enable     fakeram7_64x256   +483.2      +483.2        +466.3
e.fakeram7_64x28.address     fakeram7_64x28    +339.6      +339.6        +322.6
e.fakeram7_64x28.data        fakeram7_64x28    +481.7      +481.7        +464.8
e.fakeram7_64x28.enable      fakeram7_64x28    +487.4      +487.4        +470.5
===========================  ================  ==========  ============  ===============

Paths out of an instance start at its clk pin. Paths into it end at its
``addr_in``, ``wd_in``, ``ce_in`` and ``we_in`` pins.

========================================  =========  ==========  ============  ===============
Instance (layout run 9, estimates)        Paths      1.10 delay  1.3391 delay  1.3391 delay
                                                                               and check
========================================  =========  ==========  ============  ===============
u_back.u_databuf.data[0].u_data.u_macro   out        +271.6      +219.4        +219.4
u_back.u_databuf.data[0].u_data.u_macro   in         +107.7      +107.7        +90.7
u_back.u_databuf.data[1].u_data.u_macro   out        +288.2      +236.1        +236.1
u_back.u_databuf.data[1].u_data.u_macro   in         +122.7      +122.7        +105.7
u_back.u_databuf.data[2].u_data.u_macro   out        +274.7      +222.5        +222.5
u_back.u_databuf.data[2].u_data.u_macro   in         +126.6      +126.6        +109.6
u_back.u_databuf.data[3].u_data.u_macro   out        +259.5      +207.4        +207.4
u_back.u_databuf.data[3].u_data.u_macro   in         +127.9      +127.9        +111.0
u_back.u_databuf.u_tag.u_macro            out        +187.9      +135.8        +135.8
u_back.u_databuf.u_tag.u_macro            in         +98.3       +98.3         +81.3
u_index.u_data_high.u_macro               out        +904.8      +852.7        +852.7
u_index.u_data_high.u_macro               in         +372.6      +372.6        +355.6
u_index.u_data_low.u_macro                out        +909.1      +857.0        +857.0
u_index.u_data_low.u_macro                in         +368.4      +368.4        +351.4
u_index.u_tag.u_macro                     out        +299.7      +247.6        +247.6
u_index.u_tag.u_macro                     in         +339.6      +339.6        +322.6
========================================  =========  ==========  ============  ===============

Every paths-out figure drops by 52.1 ps (to rounding), the growth of the
218 ps typical access time, which all four views give, from 1.10 to 1.3391
times. Every paths-in figure drops by 17.0 ps, the growth of their common
50 ps setup time. No SRAM path fails under the
what-if. The tightest are the return into the data tag address (+81.3 ps)
and the data tag read into the slot waiting state (+135.8 ps).

The data tag read under the third reading, from ``sram_whatif.rpt``::

    Startpoint: u_back.u_databuf.u_tag.u_macro
    Endpoint: u_back.u_slots.slot[3].wait_entries[3]$_DFF_P_
                     33.82    4.35  311.30 ^ u_back.u_databuf.u_tag.u_macro/clk (fakeram7_256x34)
         1   17.60   14.55  291.92  603.23 v u_back.u_databuf.u_tag.u_macro/rd_out[24] (fakeram7_256x34)
                     22.50    0.06 1352.94 v u_back.u_slots.slot[3].wait_entries[3]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                            -23.56 1488.75   library setup time
                                    135.82   slack (MET)

The return into the data tag address under the third reading::

    Startpoint: u_back.u_slots.slot[0].wait_entries[0]$_DFF_P_
    Endpoint: u_back.u_databuf.u_tag.u_macro
                     37.05    0.51 1358.63 v u_back.u_databuf.u_tag.u_macro/addr_in[7] (fakeram7_256x34)
                     33.75    3.94 1513.10 ^ u_back.u_databuf.u_tag.u_macro/clk (fakeram7_256x34)
                            -66.96 1439.95   library setup time
                                     81.32   slack (MET)

Not checked
-----------

Only setup at SS was read under the what-if. The early derate of the SRAMs
(0.90) and their hold checks were left as the constraints set them, so the
hold figures of the path-group record are the only hold figures. A derate
scales delays and checks, not the SRAM output slews, so the cells that the
macros drive see the typical slews. TT and FF were not timed with a scaled
view.

Release database
----------------

Layout run 18 is the scheduling commit built without clock offsets, and
layout run 19 the same commit with the three offsets of ``doc/offsets.rst``.
Layout run 21, the release, has the same final DEF as run 19 but for the
name of the ``test_mode`` buffer's net. ``make sram-whatif TIMING_LAYOUT=...`` on runs 18 and
19 gives the setup slack at SS below, in ps, all estimates. The last two
columns scale delays and checks.

Every SRAM group stays at non-negative slack in the what-if. The schedule
raises the least of them, the lookup return into the data tag address, from
+35.9 to +52.0 ps.

===========================  ================  ==========  ==========  ==============  ==============
Group                        SRAM type         Run 19      Run 19      Run 18 what-if  Run 19 what-if
                                               1.10 delay  1.3391      and check       and check
===========================  ================  ==========  ==========  ==============  ==============
a                            fakeram_256x128   +251.3      +199.2      +137.8          +199.2
c.read                       fakeram7_256x34   +253.3      +201.2      +105.3          +201.2
c.address                    fakeram7_256x34   +69.0       +69.0       +35.9           +52.0
d.data                       fakeram7_64x256   +920.1      +868.0      +867.8          +868.0
d.tag                        fakeram7_64x28    +207.2      +155.0      +123.7          +155.0
e.fakeram_256x128.address    fakeram_256x128   +97.5       +97.5       +64.4           +80.6
e.fakeram_256x128.data       fakeram_256x128   +622.5      +622.5      +563.9          +605.5
e.fakeram_256x128.enable     fakeram_256x128   +367.2      +367.2      +393.4          +350.3
e.fakeram7_256x34.address    fakeram7_256x34   +69.0       +69.0       +35.9           +52.0
e.fakeram7_256x34.data       fakeram7_256x34   +174.8      +174.8      +95.4           +157.8
e.fakeram7_256x34.enable     fakeram7_256x34   +277.4      +277.4      +287.1          +260.5
e.fakeram7_64x256.address    fakeram7_64x256   +303.4      +303.4      +246.6          +286.5
e.fakeram7_64x256.data       fakeram7_64x256   +539.0      +539.0      +542.2          +522.1
e.fakeram7_64x256.enable     fakeram7_64x256   +461.9      +461.9      +424.8          +444.9
e.fakeram7_64x28.address     fakeram7_64x28    +198.6      +198.6      +219.1          +181.7
e.fakeram7_64x28.data        fakeram7_64x28    +493.1      +493.1      +549.8          +476.2
e.fakeram7_64x28.enable      fakeram7_64x28    +342.1      +342.1      +362.0          +325.2
===========================  ================  ==========  ==========  ==============  ==============
