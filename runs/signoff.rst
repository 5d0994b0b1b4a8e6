Sign-off runs
=============

The whole sign-off (``make signoff-run``, every check of ``signoff`` in modes
``func`` and ``shift`` at SS, TT and FF) was started twice in this round. Both
runs passed every check that finished. In both, the timing audit behind the
checks ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` was still running
when the round closed: it takes about two seconds a port on the 512-bit data
ports, about 90 minutes a mode. The checks ``goals`` and ``record`` come after
it, so ``runs/signoff.csv`` is not written yet. The design is therefore not
signed off. The landing checks run ``sdc``, ``constrained`` and
``exceptions`` on the placed layout with ideal clocks, and those pass.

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
