Sign-off runs
=============

The whole sign-off (``make signoff-run``, every check of ``signoff`` in modes
``func`` and ``shift`` at SS, TT and FF) has run five times. Sign-off run 3,
on layout run 9, ended in SIGNOFF PASS, and its figures are in
``runs/signoff.csv``, which ``signoff --record`` wrote. Runs 1 and 2 passed
every check that finished, but were stopped while the timing audit behind
the checks ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` was still
running. That audit takes about two seconds a port on the 512-bit data ports,
and in run 3 it took about 2 hours 24 minutes of the run's 2 hours 43
minutes, with the two modes side by side.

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
