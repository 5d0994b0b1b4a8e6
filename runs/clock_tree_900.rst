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

Outcome
-------

Fourteen runs, three kinds of change (the gates, the tree builder's
settings and the root), each from a cause read on the release tree, leave
the nominal arrival at 291.3 ps at best, 41 ps over the aim of about
250 ps. What the paths show is the distance from the corner pin (the first
trunk stage alone takes 55.8 ps) and the number of sinks, 10,672
flip-flops behind 211 gates, which take three to five buffer levels above
the gates in every run, however the gates are arranged (runs 39 and 40). No option of
the tree builder changed that.

Run 50's root is not taken into the release. Its 5.1 ps close little of the
gap; the step from the tree's estimate to the routed figure varies from
27.6 ps (runs 37 and 34) to 42.1 ps (run 48), so a gain at the tree step
is no gain until routed; and taking it would rebuild the grade's offset
table, hold repair and sign-off for no target met. ``signoff/pending``
keeps the aim, with the release's 296.4 ps and this record's best,
291.3 ps. The insertion limit holds (333.7 ps in the release).

What would move the floor, and was not tried here: a clock pin nearer the
die's centre, which the pins frozen against the 800 MHz grade rule out, and
a hand-built trunk (an H-tree of placed buffers with the tree builder only
at the taps), which the flow does not have.
