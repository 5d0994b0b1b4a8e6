Sign-off runs
=============

The whole sign-off (``make signoff-run``, every check of ``signoff`` in modes
``func`` and ``shift`` at SS, TT and FF) has run seventeen times, each
given below. Sign-off runs 16 (800 MHz) and 17 (900 MHz), of the release
1.1 ``make signoff`` of commit ``424d221``, ended in SIGNOFF PASS, and
their figures are in ``runs/signoff.csv``, which ``signoff --record``
wrote. Sign-off run 5, on layout run 21 of release 1.0, ended in SIGNOFF
PASS within one ``make signoff`` from a clean checkout. Run 3 passed as well,
on layout run 9. Runs 1 and 2 passed every check that finished, but were
stopped while the timing audit behind the checks ``sdc``, ``constrained``,
``exceptions`` and ``clocks`` was still running, and run 4 was stopped on a
netlist fault that it found. That audit takes about two hours, with the two
modes side by side.

Sign-off run 1
--------------

Layout run 6, started from commit ``a55f7d2``.

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input"
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The unread inputs are the ones the interface specification leaves unread
(the line offset of a host address, the register byte address bits and
memory tag bits 6 to 4). They are now listed under ``[[allow]]`` with that
reason, and run 2 passes ``structure``. Coverage was 100% of lines and 99.6%
of branches (the one branch left is the scan side of the clock mux). The IR
drop was 2.63% on VDD and 2.77% on VSS.

Sign-off run 2
--------------

Layout run 8, started from commit ``345d4c9`` in a clean clone, with the
layout read from a copy of run 8's results.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 16 (all): rtl/porrima_back.v:207: '~cmp_valid' stuck at 1 in
                  'merge_idle & slots_idle & ~cmp_valid', in the logic of u_back.back_idle

=========================================  =============  =============
Figure                                     Run 1 (run 6)  Run 2 (run 8)
=========================================  =============  =============
Worst setup, func, SS                      not read       +64.0 ps
Worst hold, FF                             not read       +8.4 ps
Worst setup, shift, SS                     not read       +3,777 ps
IR drop, VDD and VSS                       2.63%, 2.77%   2.64%, 2.78%
Router violations, opens, shorts           none           none
DRC markers outside the stock classes      none           none
=========================================  =============  =============

The worst slacks of run 2 are read from its ``setup.rpt`` and ``hold.rpt`` for
each mode and corner. The DRC deck ran on 69 of the die's 345 windows, as the
sign-off does for a die of this size, and 52,359 markers lay in the 12 rules
that stock blocks break too, which are not judged. Paths, power and IR drop
through the SRAMs are estimates, because the kit's fakeram views are typical
only and their power is the specification's figure for each macro.

The surviving mutant changes when the flush walk may start while a compare
is in flight. The testbench found no port-visible effect: a compare in flight
always has a busy merge entry or a busy slot behind it while memory keeps its
contract, so the mutant can only start a walk one cycle earlier after a
response that carries a tag with no read outstanding, whose outcome the
interface specification leaves undefined. It stays a survivor.

A scripting mistake started a second copy of run 2 into the same folder two
seconds earlier. That copy failed within 70 seconds when run 2 emptied the
folder, and its lines are left at the end of run 2's log. The figures above
are the surviving run's.

Sign-off run 3
--------------

Layout run 9, which rebuilt run 8 from a clean checkout of commit
``52ce237`` with ``make signoff``. Synthesis, placement, clock tree, routing,
final database and hand-off views took 6 minutes on 8 threads, and gave run
8's figures again. The first clone stood where the lock could not be
compared, so the same commit was cloned again beside the lock, with its
build folder pointing at the first clone's results. There ``make signoff``
reran no stage (every input hash matched) and ran the sign-off and the
project's checks.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS porrima: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``
have nothing to judge here (no ECO freeze, no antenna rules in the kit, no
rebuilt view, no hardened block, no listed fault), and ``record`` only
writes the figures.

=========================================  =============
Figure                                     Run 3 (run 9)
=========================================  =============
Worst setup, func, SS                      +64.0 ps
Worst setup, shift, SS                     +3,777 ps
Worst hold, func and shift, FF             +8.4 ps
Port skew, core_clk and cfg_clk, SS        18.1 ps, 20.5 ps
Clock slew, worst                          30.8 ps
IR drop, VDD and VSS                       2.64%, 2.78%
Coverage, lines and branches               100% (484), 100% (263)
Mutants caught, all and control            29 of 30, all
Power, workload run                        54.7 mW (46.6 mW macros)
Router violations, DRC outside stock       none, none
=========================================  =============

The mutant survivor is the same as in run 2, with the same reasoning. The
power and IR figures rest on the specification's power figure for each SRAM
and on typical-only SRAM timing views, so they are estimates. The DRC deck
ran on 69 of the 345 windows, as in run 2.

The project's checks then passed on the same database (``make
project-checks``: outline, clock tree, offsets, hold share, Vt share and the
scan shift through all 16 chains of 543 to 696 flip-flops), and
``make project-checks-bad`` saw each of them fail on its bad input. The
four-state reset check passed. ``make signoff`` itself ended in an error
after the project's checks, because it also called the scan simulation
without the chain map that ``project-checks`` gives it. That call was
redundant and wrote one file outside the project, which was deleted, and
the call is removed. The reset check was then run alone with ``make
reset-sim`` on the same clone.

Sign-off run 4
--------------

Layout run 20, which ``make signoff`` built from a clean checkout of commit
``d7f4d3f`` beside the locked limits. The layout had the same final DEF as
layout run 19 (equal SHA-256), and the hand-off was written. The sign-off
then found a name that the routed netlist gave to both a cell and a net:

::

    PASS  lock         2 of 2 items passed, 0 s
    ERROR rtl          0 of 1 items passed, 24 s
            error run: yosys exited with 1: .../layout/final.v:265512: ERROR: Cannot add cell `\test_mode_port_buffer' because a signal with the same name was already created at .../layout/final.v:60446.7-60446.28!
    ERROR structure    0 of 1 items passed, 24 s
    ERROR crossings    0 of 1 items passed, 24 s
    ERROR equiv        0 of 1 items passed, 60 s
    ERROR power        0 of 1 items passed, 490 s
    ERROR ir           0 of 1 items passed, 490 s
    FAIL  parasitics   0 of 3 items passed, 728 s
            fail SS: 1 of 61646 loaded nets have no or partial parasitics (unrouted or open?): test_mode_port_buffer
    PASS  electrical   13 of 13 items passed, 729 s
    PASS  slack        36 of 36 items passed, 732 s
    ERROR gatesim      11 of 12 items passed, 1439 s
    PASS  drc          3 of 3 items passed, 2003 s
    PASS  mutants      2 of 2 items passed, 2081 s

The floorplan hook that keeps the clock mux cells had created the buffer of
the ``test_mode`` port and its output net under the one name
``test_mode_port_buffer``. The layout tools accept that, but the netlist
reader of the sign-off refuses it, and the extraction left the net without
parasitics. A scan of the routed netlist found no other name shared by a
cell and a net. The run was stopped 36 minutes in, before the timing audit,
the net was renamed ``test_mode_buffered`` in commit ``9599a26``, and
``make signoff`` was started again from a clean checkout of that commit.
The checks that had passed (lock, placement, size, grid, design, bench,
LVS, coverage, electrical, slack, corners, macros, routing, DRC, mutants)
are repeated by that run.

Sign-off run 5
--------------

Layout run 21, which ``make signoff`` built from a clean checkout of the
release commit ``9599a26``, placed beside the locked limits, with an empty
build folder. The run took 2 hours 19 minutes and ended with exit 0:
synthesis to the hand-off took 15 minutes, the sign-off 2 hours 2 minutes
(its timing audit about 2 hours), and the project's checks, the four-state
reset check, the hand-off view check and the read-back of the hand-off
constraints the rest. The layout is run 19's but for the name of the
``test_mode`` buffer's net.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  macros       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS porrima: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ===================  ==================
Figure                                     Run 3 (layout 9)     Run 5 (layout 21)
=========================================  ===================  ==================
Worst setup, func, SS                      +64.0 ps             +52.7 ps
Worst setup, shift, SS                     +3,777 ps            +3,821 ps
Worst hold, func and shift, FF             +8.4 ps              +7.6 ps
Port skew, worst of both modes             20.5 ps              26.8 ps
Clock slew, worst                          30.8 ps              29.7 ps
IR drop, VDD and VSS                       2.64%, 2.78%         2.64%, 2.78%
Coverage, lines and branches               100% (484), 100%     100% (483), 100%
                                           (263)                (261)
Mutants caught, all and control            29 of 30, all        29 of 30, all
Power, workload run, TT                    54.7 mW              54.9 mW
Die area                                   not a goal           33,319.4 um2
Router violations, DRC outside stock       none, none           none, none
=========================================  ===================  ==================

The goals check now holds the die area as well as the all-hit latency
(9 cycles) and rate (2 cycles a line). The mutant survivor is the one of
runs 2 and 3, with the same reasoning. Power and IR rest on the
specification's SRAM power and the typical-only SRAM views, so they are
estimates.

The project's checks then passed on the same database: outline (56.45%,
aspect 1.5000), clock tree (insertion 344.3 ps, skew 56.7 ps), offsets (3
rows, 6 pins, largest 60.1 ps, worst difference from its row 3.2 ps), hold
share (4.20%), Vt share (SLVT 8.70%) and the scan shift through all 16
chains. The four-state reset check passed, ``make handoff-check`` passed with
50 stated exceptions, and the hand-off constraints read back within 3.7 ps
of the sign-off (``runs/handoff_views.rst``). ``runs/signoff.csv`` is this
run's record.

Sign-off runs 6 to 13, release 1.1
----------------------------------

Release 1.1 signs off two levels, ``porrima`` (800 MHz) and ``porrima_900``
(900 MHz), each with its own configuration, and ``make signoff`` runs the
two side by side. Runs 6 and 7 belong to ``make signoff`` of commit
``d75c412``, whose 900 MHz layout (layout run 27) failed the project's
offset check, so they were stopped; run 7 was left running for its DRC until
the machine ran out of memory and ended it (``runs/grade_900.rst``). Runs 8
and 9 belong to the first ``make signoff`` of the release commit
``e8784cc``, which shared the machine with run 7 and a CI run; run 9 was
ended by the lack of memory at its structure check, and run 8 was stopped.
Runs 10 and 11 belong to ``make signoff`` of ``e8784cc`` started again on
its own. That commit's 900 MHz abstract then failed ``make
handoff-compare`` on its VSS straps, so it is not the release. Runs 12 and
13 belong to the release run, ``make signoff`` of ``5983cfe``.

Run 11 judged the 900 MHz grade on layout run 30 and ended in SIGNOFF PASS porrima_900 (29 passed). Setup +50.0 ps (func SS), +3,810 ps (shift); hold +8.2 ps; IR 1.76% on VDD and 1.50% on VSS; coverage 100% of 483 lines and 261 branches; mutants 29 of 30 and 20 of 20; power 61.9 mW; DRC and LVS pass. Run 10 judged the 800 MHz grade on layout run 29, whose final DEF, netlist and parasitics are release 1.0's. It passed lock, placement, size, grid, structure, design, lvs, equiv, crossings, parasitics, electrical, slack, corners, bench, coverage, rtl, routing, power, ir, gatesim, drc, mutants and the timing audit, and ended in SIGNOFF PASS porrima (28 passed), with setup +52.7 ps, hold +7.6 ps and IR 2.64% and 2.78%, as in release 1.0. The mutant survivor is the one of runs 2 to 5.

Run 13 judged the 900 MHz grade on layout run 36, whose final DEF is layout run 34's, and ended in SIGNOFF PASS porrima_900 (29 passed). Setup +35.4 ps (func SS), +3,817 ps (shift); hold +4.5 ps (shift, FF; +5.8 ps in func); IR 1.77% on VDD and 1.47% on VSS; coverage 100% of 483 lines and 261 branches; mutants 29 of 30 and 20 of 20; power 61.9 mW; DRC (69 of 345 windows, 0 violations, 71,923 markers in stock rules) and LVS pass; frozen pins and outline pass against the 800 MHz final DEF. Run 12 judged the 800 MHz grade on layout run 35, whose final DEF, netlist and parasitics are release 1.0's, and ended in SIGNOFF PASS porrima (28 passed), with setup +52.7 ps, hold +7.6 ps, IR 2.64% and 2.78% and 54.9 mW, as in release 1.0. ``make signoff`` ended with exit status 0; ``runs/signoff.csv`` holds both runs' figures.

Sign-off runs 14 and 15, on a replaced machine
----------------------------------------------

The machine that built release 1.1 was replaced, and its build folders
with it. ``make signoff`` of commit ``08b0761``, from an empty build folder
beside the locked limits, rebuilt both levels from the committed files
(layout runs 54 and 55), wrote both hand-offs, ran sign-off runs 14
(``porrima``) and 15 (``porrima_900``) side by side, then the project's
checks, and ended with exit status 0 after 2 hours 59 minutes, with a CI
run of the same commit beside its first layout builds. The hand-off
check of that run was the one of commit ``7454acc``, committed while the
layouts were built, which also compares the fast views with the slow ones
(``handoff_views.rst``).

Run 14 ended in SIGNOFF PASS porrima (28 passed) and run 15 in SIGNOFF PASS
porrima_900 (29 passed). ``runs/signoff.csv``, which ``--record`` wrote
again, is byte for byte the file of runs 12 and 13, so every figure it
holds is the same: setup +52.7 / +35.4 ps (func SS), hold +7.6 / +4.5 ps
(FF), IR drop 2.64% and 2.78% / 1.77% and 1.47%, power 54.9 / 61.9 mW
(800 / 900 MHz). The DRC notes give 47,600 and 71,923 markers in the rules
that stock blocks break too, as in runs 12 and 13. The project's checks
gave the release figures again (insertion 344.3 / 333.7 ps, skew 56.7 /
43.4 ps, nominal arrival 315.7 / 296.4 ps, hold buffers 4.20 / 4.40%, SLVT
8.70 / 10.78%, 16 chains shifted), the hand-off constraints read back with
the release run's figures, and every hand-off file of both grades has the
SHA-256 sum that the release 1.1 notes list.

Sign-off runs 16 and 17, release 1.1
------------------------------------

``make signoff`` of commit ``424d221``, which gives the 900 MHz grade its
tree of BUFx12f cells and the offset table derived for it
(``clock_tree_900.rst``), ran from a clean checkout beside the locked
limits with an empty build folder. It built layout runs 65 (800 MHz) and 66
(900 MHz), wrote both hand-offs, ran sign-off runs 16 (``porrima``) and 17
(``porrima_900``) side by side, then the project's checks, the hand-off
checks, the comparison of the abstracts and the four-state reset check,
and ended with exit status 0 after 3 hours 5 minutes. A CI run of the same
commit passed beside its first layout builds, in 14 minutes.

Run 17 judged the 900 MHz grade on layout run 66, whose final DEF, netlist,
parasitics and GDS are layout run 63's, and ended in SIGNOFF PASS
porrima_900 (29 passed). Setup +49.7 ps (func SS, from
``u_index.lookup_index_line[0]`` to ``u_index.request_line[39]``), +3,817
ps (shift); hold +6.6 ps (shift, FF, from ``mem_resp_data[221]``; +7.2 ps
in func); IR 1.77% on VDD and 1.47% on VSS; coverage 100% of 483 lines and
261 branches; mutants 29 of 30 and 20 of 20; power 62.3 mW, 52.3 mW of it
in the SRAMs; DRC (69 of 345 windows, 0 violations, 67,774 markers in stock
rules) and LVS pass; frozen pins and outline pass against the 800 MHz final
DEF. Its routing check notes that nets with a non-default rule were held to
the LEF's spacing, not to the rule's; this grade's tree has the rule on
every level. Against sign-off run 13 (the tree of ``5983cfe``), setup gained
14.3 ps and hold 2.1 ps.

Run 16 judged the 800 MHz grade on layout run 65, whose final DEF, netlist
and parasitics are release 1.0's, and ended in SIGNOFF PASS porrima (28
passed), with setup +52.7 ps, hold +7.6 ps, IR 2.64% and 2.78%, 54.9 mW and
47,600 DRC markers in stock rules, as in release 1.0.
``runs/signoff.csv``, which ``--record`` wrote again, differs from that of
runs 12 to 15 only in the 900 MHz grade's rows for cell area, hold, power,
setup and wire length.

The project's checks gave 344.3 / 302.7 ps of insertion, 56.7 / 64.3 ps of
skew, nominal arrival 315.7 / 273.8 ps, largest offset 60.1 / 63.0 ps,
hold buffers 4.20 / 4.89%, SLVT 8.70 / 15.30% and 16 chains shifted on each
grade (800 / 900 MHz). The hand-off figures are in ``handoff_views.rst``.

Sign-off runs 18 and 19, release 1.1.1
--------------------------------------

``make signoff`` of commit ``c4c9d41``, which corrects the documents and
makes each build stage take every file and setting that its commands read,
ran from a clean checkout beside the locked limits with an empty build
folder. It built layout runs 67 (800 MHz) and 68 (900 MHz), wrote both
hand-offs, ran sign-off runs 18 (``porrima``) and 19 (``porrima_900``) side
by side, then the project's checks, the hand-off checks, the comparison of
the abstracts and the four-state reset check, and ended with exit status 0
after 1 hour 26 minutes, on a faster machine than that of runs 16 and 17. A
CI run of the same commit passed beside its first layout builds, in 6
minutes 54 seconds.

Every hand-off file that the release 1.1 notes list has the checksum given
there (13 files a grade), so the two layouts are runs 65's and 66's. Run 18
ended in SIGNOFF PASS porrima (28 passed) and run 19 in SIGNOFF PASS
porrima_900 (29 passed), with the figures of runs 16 and 17: setup +52.7 /
+49.7 ps (func SS), hold +7.6 / +6.6 ps (FF), IR 2.64 / 1.77% on VDD and
2.78 / 1.47% on VSS, power 54.9 / 62.3 mW, DRC 0 violations with 47,600 /
67,774 markers in stock rules, LVS pass (800 / 900 MHz).
``runs/signoff.csv``, which ``--record`` wrote again, did not change. The
project's checks and the hand-off read-back gave the figures of the
release 1.1 run (``handoff_views.rst``).
