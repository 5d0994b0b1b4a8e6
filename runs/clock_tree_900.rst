Clock tree of the 900 MHz grade on its own netlist (layout runs 37 to 50)
=========================================================================

Why these runs
--------------

The plan (Porrima-SGE specification, Speed grade 900 MHz) wants the
``core_clk`` nominal arrival at SS at about 250 ps, so that the late offsets
fit under the 350 ps insertion limit (review item SG1). The release 1.1
layout (runs 34 and 36) has 296.4 ps. The eight tree attempts of the grade's
first record (``runs/grade_900.rst``, Clock tree attempts) ran on the 800 MHz
netlist and placement, through a fault of the build folder variable, so they
decided nothing for this grade, and only one of them (the non-default rule)
was ever timed on the grade's own netlist. These runs try the tree again on
the grade's own netlist and placement. The layout of release 1.1 does not
change.

Where the time goes
-------------------

Read on the routed release layout (run 36's final DEF and parasitics, SS,
late arrival), on the clock path of ``u_addrgen.first_q``, one of the 7,008
flip-flops with the most common depth (four buffer levels, the gate and two
levels below it):

==========================================================  ==========  ==========
Stage                                                       Delay (ps)  Arrival
==========================================================  ==========  ==========
``core_clk`` pin, port buffer and clock mux                 41.5        41.5
root buffer at the mux, lower left corner (25.6, 2.4 um)    25.3        66.7
first trunk stage, to (39.0, 109.6 um)                      55.8        122.6
two more buffer levels down to the clock gate               72.7        195.3
clock gate (ICGx2)                                          18.6        213.9
the gate's own tree, two levels, and the wire to the pin    77.0        290.9
==========================================================  ==========  ==========

Two things set the length. The ``core_clk`` pin sits at (24.9, 0) um, in the
lower left corner of the 149.0 by 223.6 um die, where the 800 MHz grade's
pins fix it, so the tree first crosses half the die before it branches.
And 8,621 of the 10,672 flip-flops sit behind one of 211 clock gates, of
which six drive 378 to 517 flip-flops each and eight drive 130 to 159: each
such gate gets a tree of two levels of its own, and the tree builder
balances every other branch to it (it reports the gates reached 128.3 ps
before the last register).

How they ran
------------

Each run is commit ``1aeb505`` (whose flow equals the release commit
``5983cfe``'s), placed in a folder of its own from the grade's own
synthesis and placement, with one change to the tree builder's options on
make's command line::

    make LEVEL=porrima_900 BUILD=build/trials/NAME CTS_ARGS="..." cts

The pins step now builds the 800 MHz placement in its own folder, so each
run placed the 900 MHz netlist. Run 37 has no change, and its tree step
gives the release's figures exactly (latency 271.0 to 288.9 ps, mean
268.8 ps, as in run 36's log). Each run is judged at the tree step by the
mean ``core_clk`` arrival at SS that the flow's post-tree hook prints (wires
estimated from placement) and by the latency range that the tree builder
reports. The tool notes (``tools/README.rst``) give each run's options. The two runs that gained were then routed to the end (``make
... final``) and measured with ``make check-clock-tree check-offsets``
(``CHECK_DEF`` set to the run's final DEF). Runs 39 and 40 add the script
``runs/clock_gate_copies.tcl`` to the end of the pre-tree hook, in a
scratch checkout; the flow does not carry it.

=====  ===============================================================  ==========  ===============
Run    Change to the release's tree                                     Mean (ps)   Latency (ps)
=====  ===============================================================  ==========  ===============
37     none                                                             268.8       271.0 to 288.9
38     the tree builder's own gate copying                               268.8       271.0 to 288.9
39     each gate copied to drive at most 8 nearby flip-flops            277.4       279.2 to 302.0
40     each gate copied to drive at most 16 nearby flip-flops           276.6       272.3 to 300.0
41     tree built without looking at the data paths                     283.0       286.9 to 300.6
42     sink clusters of 40 within 60 um, for 24 within 40 um            300.2       291.7 to 322.4
43     slew aim 80 ps, for 60 ps                                        269.2       271.4 to 293.0
44     non-default rule on every level                                  268.8       271.0 to 288.9
45     INVx8, INVx11 and INVx13 added to the cell list                  268.8       271.0 to 288.9
46     no useful skew                                                   268.8       271.0 to 288.9
47     at most 60 um between tree cells                                 321.6       309.9 to 347.6
48     BUFx24 root buffer, for BUFx12                                   259.2       263.3 to 286.4
49     BUFx24 root buffer and BUFx16f tree buffers                      257.1       259.3 to 286.6
50     BUFx16f root buffer, for BUFx12                                  256.9       257.0 to 281.3
=====  ===============================================================  ==========  ===============

Routed to the end, against the release layout (run 34, the same as run 36):

==============================================  ==========  ==============  ==============
Figure                                          Run 34      Run 48          Run 50
==============================================  ==========  ==============  ==============
Nominal arrival at SS                           296.4 ps    301.3 ps        291.3 ps
core_clk insertion at SS                        333.7 ps    351.0 ps, FAIL  327.4 ps
Skew among flip-flops outside the schedule      43.4 ps     81.1 ps, FAIL   55.3 ps
Offset check                                    pass        not run         pass (within 6.7 ps)
Flow report, setup at SS                        +30.6 ps    -45.1 ps        +31.1 ps
Flow report, hold at FF                         +5.8 ps     +6.5 ps         +6.2 ps
==============================================  ==========  ==============  ==============

What they showed
----------------

* The gates. The tree builder's own gate copying (run 38) made no copy, and
  its tree step took 990 s in place of 9 s. Copies made by script (runs 39
  and 40: 1,172 and 516 copies) removed the levels below the gates, and
  4,992 flip-flops of run 39 hang straight on a gate. But the gates of those
  4,992 were then reached through five buffer levels, not four, and drove
  their flip-flops with slower edges (54.3 ps of slew at a register, against
  41.8 ps): the mean rose by 8 to 9 ps. The gates' own trees are not the
  whole cause.
* The tree builder's settings. Larger clusters (run 42) and a shorter
  distance between tree cells (run 47) lengthened the tree by 31 and
  53 ps; building without the data paths (run 41) by 14 ps. The slew aim,
  the wire rule, inverters and useful skew (runs 43 to 46) changed nothing
  or less than 1 ps. With inverters allowed and without useful skew the tree
  builder built the same tree (1,050 buffers, the same latency range), and
  the estimate from placement does not see the wider wires of run 44.
* The root. A stronger root buffer at the mux drives the first trunk
  stage, and the tree builder then built another tree: in run 50 the gate
  of ``u_addrgen.first_q`` is reached through three buffer levels, not
  four, with heavier loads on each. The tree step gave 12 ps less with
  BUFx16f (run 50) and 10 ps less with BUFx24 (run 48). Routed, run 50 kept
  5.1 ps of it (291.3 ps) with every clock check passing, and run 48 lost it
  all and more (301.3 ps, insertion and skew over their limits, setup
  -45.1 ps).

Stronger tree cells (layout runs 56 to 62)
------------------------------------------

The runs above changed where the tree's cells go and how many there are. These
change how fast each stage is. The clock path of ``u_flush.walking``, an
ungated flip-flop, read on the routed release layout (run 55, which is run 36
rebuilt byte for byte, at SS, late), shows why:

=================================  ========  ======  ==========  ==========
Stage                              Fanout    Load    Slew out    Delay (ps)
=================================  ========  ======  ==========  ==========
root buffer at the mux (BUFx12)    1         20.1    28.3        24.9
first trunk stage (BUFx12)         3         26.4    35.8        55.8
inner stage (BUFx12)               8         40.7    49.0        47.3
inner stage (BUFx12)               8         41.6    51.6        46.0
inner stage (BUFx12)               5         26.2    35.8        48.6
leaf (BUFx8), 13 flip-flops        13        11.3    23.8        36.8
=================================  ========  ======  ==========  ==========

Loads are in fF. Each stage after the root is a BUFx12 that drives 26 to
42 fF, most of it wire, at 46 to 56 ps. The tree builder sizes its cells by load against
its 60 ps slew aim, which BUFx12 meets at these loads. From the kit's SS
tables, BUFx12f drives 40 fF about 8 ps faster than BUFx12 for 1.1 fF more
input capacitance. Swapping the 235
BUFx12 cells of the release tree for BUFx12f in a scratch session on run 55's
tree database, with wires estimated from placement, moved the median
``core_clk`` arrival from 287.8 to 262.8 ps. BUFx16f gave 266.4 ps and
BUFx24 282.7 ps, and swapping the 1,045 BUFx6f leaves as well was 3.6 ps
slower, because their larger input slows the stage above.

Each run below is commit ``2634afd``, built with ``make LEVEL=porrima_900
BUILD=build/trials/NAME ... final`` from the grade's own synthesis and
placement, and measured with ``make check-clock-tree check-offsets
check-vt-share check-hold-share`` on its final DEF. The options are given in
``tools/README.rst``. Run 59 adds the swap of ``runs/clock_buffer_swap.tcl``
to the post-tree hook. It ran first with the same lines inline, and again in
a scratch checkout that sources the script at the top of the hook, from an
empty build folder, with the same figures. Run 62 is run 61 with an empty
offset table.

=====  ==========================================================  =========  =========  ======  =======  =======  =====  =====
Run    Change to the release's tree                                Nominal    Insertion  Skew    Offsets  Setup    Hold   SLVT
=====  ==========================================================  =========  =========  ======  =======  =======  =====  =====
36     none (the release)                                          296.4      333.7      43.4    pass     +30.6    +5.8   10.8%
56     BUFx16f and BUFx24 added to the cell list                   308.9      345.3      53.2    fail     +43.3    +5.9   13.8%
57     as run 56, slew aim 40 ps                                   296.2      337.3      39.7    pass     +26.4    +7.4   13.6%
58     BUFx12f for the root, the inner stages and in the list      275.3      310.5      59.4    fail     +32.8    +4.2   17.3%
59     BUFx12 swapped for BUFx12f after the tree is built          273.9      323.1      49.5    fail     +29.0    +8.3   10.1%
60     as run 58, BUFx16f root                                     290.0      331.0      42.4    pass     +21.3    +5.4   11.1%
61     as run 58, non-default rule on every level                  272.2      308.6      65.9    pass     +33.7    +4.6   18.3%
62     as run 61, empty offset table                               267.8      289.7      46.1    n/a      +42.2    +6.4   16.4%
=====  ==========================================================  =========  =========  ======  =======  =======  =====  =====

Nominal arrival, insertion and skew are in ps at SS from the project's clock
check; setup (SS) and hold (FF) are the flow's routed report. Every run
routed with no router violation and passed the clock check, the hold-buffer
share (4.4 to 5.1%) and the SLVT share.

What they showed:

* Larger cells in the list (runs 56 and 57) made the tree no faster: the
  builder used them where its slew aim asked for them, not on the long
  stages. BUFx12f as the tree's own cell (run 58) or swapped in after the
  tree is built (run 59) took 21 to 23 ps off the routed nominal arrival.
  The non-default rule on every level (run 61) took 3 ps more, the first
  time that wider wires were routed on this grade's own netlist. A BUFx16f
  root on the BUFx12f tree (run 60) let the builder build a different tree,
  14 ps slower.
* Run 61 is the best: 272.2 ps nominal and 308.6 ps of insertion at SS,
  24.2 and 25.1 ps below the release, with every clock, offset, hold-buffer
  and SLVT figure within its limit. On it, ``signoff`` with only the slack
  and electrical checks passed (36 and 13 items). The tree built by the
  builder from BUFx12f (runs 58 and 61) left repair with about 4,800 more
  SLVT cells than the release (11,550 against 6,708, 18.3% against 10.8%),
  and the swap after the tree (run 59) did not (10.1%). The cause was not
  read.
* Runs 56, 58 and 59 failed the offset check: the data tag, or data macro
  0 or 1, landed 10 to 17 ps off its row once routed.
* The schedule of the release was chosen against the release tree. On run
  62's tree without the table, the data macros' clock pins already land 8 to
  22 ps late and their address paths have +79.8 to +99.4 ps at SS, against
  +42.2 ps for the whole block and +44.0 ps into the data tag address. With
  the table (run 61), data macros 2 and 3 read +59.4 and +64.1 ps on their
  address paths, less than without it. Their rows now need a delay cell
  each, and their inputs took 29 and 8 more hold buffers, which is the likely
  cause; those paths were not read one by one. The rows would no longer
  serve the paths that the table gives for them.

Run 61's tree alone was not enough for a release. It leaves the aim missed
by 22 ps, and it needs the grade's offset table derived again from the new
tree (the data macros' rows above all), then the hold, the sign-off of the
grade and its hand-off. Run 63 below derives that table, and commit
``424d221`` takes both into the grade.

A schedule for the stronger tree (layout run 63)
------------------------------------------------

Run 63 is run 61 with an offset table derived from run 62, that is from the
same tree without a table. Each row starts from where its macro's clock pin
lands without one, and moves it by half the difference between the what-if
slacks of the macro's read side and of its inputs, so that the two come out
equal in the what-if. The index tag row comes out at -61 ps, and stays at
-60 ps as in the release table. Each table was given with ``OFFSET_TABLE``
on make's command line; neither is committed.

==============  ============  =============================  ========  ============  =============================
Macro           Lands at      What-if without (in / out)     Row       Routed        What-if with (in / out)
                (run 62)      (run 62)                                 (run 63)      (run 63)
==============  ============  =============================  ========  ============  =============================
index tag       +18.0         +180.0 / +21.6                 -60       -63.0         +145.2 / +38.8
data tag        +6.1          +27.0 / +61.8                  +24       +23.6         +37.6 / +112.8
data macro 0    +21.6         +62.8 / +83.4                  +32       +27.7         +57.0 / +68.4
data macro 1    +21.9         +64.8 / +55.8                  +17       +18.1         +47.4 / +95.6
data macro 2    +8.2          +80.1 / +78.8                  +8        +8.8          +78.4 / +58.0
data macro 3    +10.1         +82.5 / +103.6                 +21       +20.4         +93.6 / +43.3
==============  ============  =============================  ========  ============  =============================

Offsets are in ps from the nominal arrival, and slacks in ps at SS with
every SRAM arc scaled by the kit's SS-to-TT ratio (``make sram-whatif``, an
estimate outside sign-off). The routed landing is from the offset check.

Run 63 passed the project's clock, offset, hold-buffer and SLVT checks, and
most of its figures are better than the release's:

==============================================  ==========  ==========
Figure                                          Run 36      Run 63
==============================================  ==========  ==========
Nominal arrival at SS                           296.4 ps    273.8 ps
core_clk insertion at SS                        333.7 ps    302.7 ps
Skew among flip-flops outside the schedule      43.4 ps     64.3 ps
Largest offset error against its row            7.8 ps      4.3 ps
Flow report, setup at SS                        +30.6 ps    +45.6 ps
Flow report, hold at FF                         +5.8 ps     +7.4 ps
Crossings, setup at SS (cfg to core, back)      +57.8,      +75.7,
                                                +177.8 ps   +204.0 ps
Crossings, hold at FF (cfg to core, back)       +50.7,      +35.7,
                                                +41.8 ps    +53.5 ps
Smallest SRAM what-if slack                     +21.4 ps    +37.6 ps
Hold buffers, share of cell area                4.40%       4.89%
SLVT share of cells                             10.78%      15.30%
==============================================  ==========  ==========

The first column is the release (run 36, whose final DEF is run 34's, on
which its crossings and what-if were read with ``make path-groups`` and
``make sram-whatif``), and run 63's crossings and what-if come from the same
targets.

The what-if moves between runs 62 and 63 are larger than the rows explain.
Data macro 3 moved 10 ps later and its read side lost 60 ps, and data macro
0 moved 6 ps later and its inputs lost 6 ps. The two runs repair and place
a different netlist, since the offsets change hold and setup repair, so
"without" and "with" columns taken from two runs do not show what each row
serves. ``make offset-rows`` (``scripts/offset_rows.tcl``) reads each row on
one database instead: the worst setup slack at SS into the macro's inputs
and out of its clock pin, as built and with the pin moved back to the
nominal arrival by an assigned delay on its last clock wire, a what-if in
the timer. On run 63 (``make LEVEL=porrima_900 BUILD=build/trials/r63
OFFSET_TABLE=... offset-rows``):

==============  ========  =========================  =========================
Macro           Offset    Inputs (nominal / built)   Read side (nominal / built)
==============  ========  =========================  =========================
index tag       -63.1     +162.2 / +162.2            +28.0 / +90.9
data tag        +23.6     +29.0 / +54.6              +188.5 / +164.9
data macro 0    +27.7     +44.1 / +74.0              +148.1 / +120.5
data macro 1    +18.1     +45.3 / +64.4              +165.8 / +147.8
data macro 2    +8.7      +86.6 / +95.3              +118.6 / +110.1
data macro 3    +20.4     +88.9 / +110.6             +115.7 / +95.4
==============  ========  =========================  =========================

Each late row gives its macro's inputs 9 to 30 ps and takes 8 to 28 ps from
its read side, and the index tag row gives its read 63 ps. The index tag's
inputs do not move; their worst path was not read, and may start at that
macro itself. At the nominal arrival, the index tag's read (+28.0 ps) and
the data tag's inputs (+29.0 ps) are the tightest SRAM paths, and their rows
bring them to +90.9 and +54.6 ps.

The same reading on the release layout (``make LEVEL=porrima_900
offset-rows`` on run 55, which is run 36 again) confirms the release table
on its own tree: the data tag's inputs go from +35.8 ps at the nominal
arrival to +47.2 ps at its +11.1 ps, each data macro's inputs gain 24 to
40 ps, and the index tag's read goes from +18.2 to +73.5 ps.

Run 63's table, with these columns, and one ``make signoff`` of both grades
(about three hours) are what taking this tree into a release needs. On run
63, ``signoff`` with its slack and electrical checks alone passed (36 and
13 items), with +49.7 ps of setup and +6.6 ps of hold, against +35.4 and
+4.5 ps in the release's sign-off run 13. Its other checks were not run.

Taken into the grade (layout run 64)
------------------------------------

Commit ``424d221`` makes run 61's tree options and run 63's table the
grade's own settings (``flow/porrima_900.mk`` and
``signoff/offsets_900.csv``). Layout run 64, ``make LEVEL=porrima_900
BUILD=build/trials/r64 final`` of that commit with nothing set on make's
command line, gave run 63's final DEF, netlist, parasitics and GDS byte for
byte. The project's checks on run 64 (``make check-clock-tree check-offsets
check-vt-share check-hold-share clock-arrivals``) passed with run 63's
figures: nominal arrival 273.8 ps, insertion 302.7 ps, skew 64.3 ps among
flip-flops outside the schedule, every offset within 4.3 ps of its row,
hold buffers 4.89% and SLVT 15.30%.

The stronger tree moved ``core_clk`` more than ``cfg_clk``. At SS the
``core_clk`` flip-flops arrive at 275.3 ps on average (264.7 to 302.7) and
the ``cfg_clk`` flip-flops at 250.3 ps (238.4 to 260.1), 25.0 ps apart,
against 9.6 ps in the release (300.0 and 290.4 ps, run 34). At FF they are
180.8 and 158.7 ps. The earliest ``cfg_clk`` flip-flop sets the skew figure,
which stays within its 80 ps limit, and the crossings keep +75.7 and
+204.0 ps of setup at SS and +35.7 and +53.5 ps of hold at FF (run 63,
``make path-groups``), over the 25 ps that the tolerated ``cfg_clk`` skew
needs. The ``cfg_clk`` tree was not balanced closer to ``core_clk`` than
this.

The release 1.1 ``make signoff`` of that commit built the grade again as
layout run 66, with run 63's final DEF, netlist, parasitics and GDS, and
sign-off run 17 ended in SIGNOFF PASS porrima_900: setup +49.7 ps at SS and
hold +6.6 ps at FF, against +35.4 and +4.5 ps with the first tree (sign-off
run 13), with IR, power, DRC and LVS as before (``signoff.rst``).

Outcome
-------

Twenty-one runs, four kinds of change (the gates, the tree builder's
settings, the root and the strength of the tree's cells), each from a cause
read on the release tree, leave the nominal arrival at 272.2 ps at best
(run 61), 22 ps over the aim of about 250 ps. What the paths show is the
distance from the corner pin (the root and the first trunk stage take 69 to
81 ps before the first branch, in runs 59 and 36) and the number of sinks,
10,672 flip-flops behind 211 gates, which take four buffer levels above most
gates, the root included, and two below the largest (counted level by level
on the trees of runs 55 and 61), and as many or more however the gates are
arranged (runs 39 and 40). With BUFx12f those stages and the
gate take 18 to 50 ps each. No option of the tree builder removed a level.

Run 50's root is not taken into the release. Its 5.1 ps close
little of the gap, and a gain at the tree step is no gain until routed (the
step from the tree's estimate to the routed figure varied from 27.6 to
42.1 ps). ``signoff/pending`` keeps the aim, with the released 273.8 ps (runs 63,
64 and 66) and this record's best, 272.2 ps. The insertion limit holds
(302.7 ps in the release).

What would move the floor further, and was not tried here: a clock pin nearer
the die's centre, which the pins frozen against the 800 MHz grade rule out.
A hand-built trunk of placed buffers to the die's centre, with the tree
builder only at the taps, was not built either. The tree's first trunk stage
already runs from the corner to (39.0, 109.6) um, where the tree first
branches, and on run 59 the root and that stage take 69.4 ps, so a trunk
could gain part of that at most, while the die's far corner stays as far
from the pin.
