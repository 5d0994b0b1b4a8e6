900 MHz grade
=============

Layout runs 22 to 36 built the 900 MHz grade, ``porrima_900``, from the
release 1.0 RTL into the 800 MHz outline, with every pin placed where the
800 MHz placement has it (runs 26, 29 and 35 are the 800 MHz grade rebuilt).
Run 22 is the first placement and route with the release's layout scripts.
Each later run added what the run before it showed was missing; runs 29
and 30 are the first release attempt, runs 31 to 34 fix its supply pins,
and runs 35 and 36 are the release run of commit ``5983cfe``. The grade's
clock tree and offset table were later replaced by those of layout runs 61
and 63 (``clock_tree_900.rst``), which the release run of commit
``424d221`` (runs 65 and 66) built.
Figures are at SS for setup and at FF for hold, with the grade's own
constraints (``CORE_PERIOD`` = 1111).

First placement and route (run 22)
----------------------------------

Commit ``8f8203e``. Synthesis ran against the 1,111 ps period, which was
the only change from the 800 MHz grade, and the offset table was empty. The
plan expected misses of 40 to 90 ps on the window-table crossing, the index
line register, the merge table and the lookup returns into the tag and data
macros (run 19's slacks less 139 ps). None of them appeared. Synthesis
against the shorter period built those paths with fewer levels, and the
router met them. Placement with ideal clocks missed by 1.6 ps on one
endpoint, and the routed database met setup by +30.3 ps and hold by
+7.8 ps in the flow's own report.

::

    placed  setup wns -1.6 ps, tns -1.6 ps; hold wns 1.7 ps
            -1.6  41  u_index.lookup_index_base[0]$_DFF_P_/QN  u_index.request_line[39]$_DFF_P_/D
    routed  slow max  worst     30.3 ps
            fast min  worst      7.8 ps

The path groups of both stages are in ``runs/path_groups.rst`` (900 MHz
grade). The worst routed setup path was the cfg_clk to core_clk crossing
from the window table to the index base register (+31.8 ps, depth 24). The
sign-off's slack, electrical, frozen, power and IR checks on run 22 gave:

::

    PASS  frozen       2 of 2 items passed, 217 s
    PASS  power        4 of 4 items passed, 1017 s
    PASS  electrical   13 of 13 items passed, 1028 s
    PASS  slack        36 of 36 items passed, 1030 s
    FAIL  ir           1 of 2 items passed, 1292 s
            fail drop/VSS: 3.1217 % (at most 3), 21.9 mV at u_index.u_tag.u_macro (74.52, 177.864)

Setup was +38.7 ps in functional mode at SS and hold +7.0 ps at FF. The
run showed three misses against the grade's targets. The core to cfg
crossing kept only +18.4 ps of hold at FF, short of the 25 ps that the
tolerated cfg_clk skew needs. The IR drop on VSS was 3.12%, as the plan
foresaw from the scaled SRAM power (VDD 2.97%). And the offset table was
still empty.

Crossings and schedule (run 23)
-------------------------------

Commit ``af778ff``, with the first offset table. The flow's constraints now
add ``CROSSING_MARGIN`` (25 ps on this grade, 0 on the 800 MHz grade) to the
setup and hold uncertainty between core_clk and cfg_clk, so that repair
leaves the tolerated skew over. Sign-off times the crossings with the plain
uncertainty. The crossings came out at +56.4 ps (cfg to core) and +224.6 ps
(core to cfg) of setup, and +47.6 ps and +46.6 ps of hold.

The offsets were chosen from run 22's path groups and SRAM what-if
(``doc/offsets_900.rst``): the data tag macro 20 ps late, each data macro
late by about half the gap between its address side and its read side (40,
40, 35 and 30 ps), and the index tag macro 60 ps early. The tree stage
built them, but the routed nominal arrival was 303.2 ps, 12 ps more than in
run 22, and the D1 clock pin reached 354.4 ps:

::

    latest core_clk arrival 354.4 ps at u_back.u_databuf.data[1].u_data.u_macro/clk
    FAIL insertion delay 354.4 ps is over 350 ps

The data macro offsets were cut to 30, 30, 30 and 25 ps, which still leave
every SRAM group non-negative in the what-if.

Clock tree attempts
-------------------

The plan wanted the nominal arrival at about 250 ps, so that the late
offsets fit under the 350 ps insertion limit. Run 22 had 290.9 ps, made up
of the port buffer and the clock mux (42 ps), four buffer levels down to
the clock gates (163 ps), the gate (16 ps) and two levels below it (70 ps).
8,621 of the 10,672 flip-flops sit behind one of the 211 clock gates at that
depth. Each attempt below changed one thing and was read from the tree
step's mean arrival at SS, with wires estimated from placement.

The attempts were run in folders of their own, with ``BUILD`` set on make's
command line. That setting also reached the make that places the 800 MHz
grade for its pins, which then placed the 800 MHz netlist, with the 800 MHz
grid, into the attempt's folder. So every attempt below timed the 900 MHz
tree and constraints on the 800 MHz netlist and placement. They compare
with each other (N is the unchanged tree on the same placement), but not
with runs 22 to 25. The release commit fixes the fault: the pins step now
gives ``BUILD`` again.

========  ===============================================================  ===========
Attempt   Change                                                           Mean (ps)
========  ===============================================================  ===========
N         none (the release's tree settings)                               264.9
A         BUFx24 root and trunk, BUFx16f and BUFx24 added to the list       271.4
B         as A, with sink clusters of 40 within 60 um                       266.4
C         sink clusters of 32, clock slew aim 80 ps                         283.5
E         ICGx8DC clock gates in place of ICGx2                             270.4
F         every clock gate moved one level up the tree after it was built   375.1
G         non-default rule on the upper half of the levels                  264.9
K         80 um more between trunk buffers                                  284.8
========  ===============================================================  ===========

The stronger trunk buffers (A, B) and the stronger gates (E) lost more to
their own load than they gained in drive, and F overloaded the upper nets
with the 211 gates. G left the estimate unchanged, and routed to the end it
gave 284.7 ps against 297.2 ps for run 24. That comparison was taken as a
12 ps gain, and the grade's tree settings (``flow/porrima_900.mk``) took G's
rule. On the grade's own netlist it gains nothing: run 27, which is run 24
with the rule, has a nominal arrival of 297.8 ps. The rule stays in the
release, at 53.3 ps of skew against 44.3 ps without it, both under the
80 ps limit. The nominal arrival stays near 298 ps, about 48 ps over the
plan's aim, and stands in ``signoff/pending``. The late offsets are sized to
fit under 350 ps from there, so the insertion limit itself holds.

Since these attempts decided nothing for this grade, the tree was tried
again on the grade's own netlist after the release run, in layout runs 37
to 50 (``runs/clock_tree_900.rst``): gate copies, the tree builder's
settings and the root buffer. The best, a BUFx16f root, routed to 291.3 ps
against the release's 296.4 ps, and was not taken into the release. Runs 56
to 62 gave the tree stronger cells and reached 272.2 ps, also outside the
release.

Grid (run 24)
-------------

Commit ``6c88e46``. ``PDN_STRAP_PITCH`` halves the pitch of the M5 and M6
straps on this grade, from 5.4 to 2.7 um, on both rails. The M7 straps,
which are the supply pins, are those of the 800 MHz grade, and the frozen
pins check of sign-off passes against its final DEF. Run 24 met setup by
+27.5 ps and hold by +9.1 ps in the flow's report, and its path groups gave
+31.3 ps of setup at SS and +9.1 ps of hold at FF, with the crossings at
+54.0 and +169.8 ps of setup and +53.2 and +50.4 ps of hold. Its clock tree
check passed with a nominal arrival of 297.2 ps, 337.8 ps of insertion and
44.3 ps of skew. The sign-off's IR check with the scaled SRAM power gave
1.76% on VDD and 1.50% on VSS, against 2.97% and 3.12% in run 22, and the
frozen pins and outline check passed. Its power was 62.1 mW in the workload
run, against 54.9 mW for the 800 MHz grade in sign-off run 5.

The offset check failed on two rows, which went unnoticed until run 27
failed the same way:

::

    FAIL u_back.u_databuf.data*1*.u_data.u_macro/clk: 1 of 1 pin(s) don't fit the listed +30 ps within 10 ps
    FAIL u_back.u_databuf.data*3*.u_data.u_macro/clk: 1 of 1 pin(s) don't fit the listed +25 ps within 10 ps

Tree rule and the first release attempt (runs 25 to 27)
-------------------------------------------------------

Commit ``d75c412`` adds the non-default rule of attempt G to the grade's
tree settings. Run 25 was its preview in a folder of its own, but the fault
described under Clock tree attempts put the 800 MHz netlist and grid into
that folder, so run 25 is attempt G again and says nothing of the grade. It
is kept in the runs table for that reason only.

Runs 26 and 27 are ``make signoff`` of commit ``d75c412`` from a clean
checkout. Run 26, the 800 MHz grade, gave release 1.0's final DEF, netlist
and parasitics again. Run 27, the 900 MHz grade, met setup by +38.1 ps and
hold by +3.9 ps in the flow's report, and its clock tree check passed with
a nominal arrival of 297.8 ps, 341.1 ps of insertion and 53.3 ps of skew.
Its offset check failed as run 24's had:

::

    u_back.u_databuf.data[1].u_data.u_macro/clk: measured +43.2 ps
    FAIL u_back.u_databuf.data*1*.u_data.u_macro/clk: 1 of 1 pin(s) don't fit the listed +30 ps within 10 ps
    u_back.u_databuf.data[3].u_data.u_macro/clk: measured +40.7 ps
    FAIL u_back.u_databuf.data*3*.u_data.u_macro/clk: 1 of 1 pin(s) don't fit the listed +25 ps within 10 ps

The tree step had built each within 2.5 ps of its row and then with one
delay cell each, and data macro 0, which needed none, landed within 1.7 ps.
The routed delay cells were therefore the cause. The sign-off runs of that
attempt were stopped, because ``make signoff`` would have failed on the
offset check. The 800 MHz sign-off (sign-off run 6) was stopped after
about 20 minutes. The 900 MHz sign-off (sign-off run 7) was left running
for its DRC, and had passed lock, placement, grid, size, design, structure,
equiv, frozen, lvs, crossings, coverage, parasitics, electrical, slack,
corners, rtl, power, bench, routing, macros and gatesim when the machine ran
out of memory and ended it, with the deck through 55 of its 69 windows.
Those windows held markers of two rules that the 800 MHz grade's did not,
M6.W.5 (4 markers, at x = 128.5 um, y = 150 to 155 um) and GATE.ACTIVE.S.4
(1 marker), beside the rules that stock blocks break too. Sign-off run 11
judges them.

Offsets without delay cells (run 28)
------------------------------------

Commit ``e8784cc``. The rows of data macros 1 to 3 were cut to what each
macro's own buffer reaches without a delay cell (15, 20 and 20 ps), and data
macro 0 stays at 30 ps (``doc/offsets_900.rst``). Run 28 met setup by
+37.1 ps and hold by +8.8 ps in the flow's report. Its path groups gave
+37.1 ps of setup at SS and +8.8 ps of hold at FF, the crossings +65.0 ps
(cfg to core) and +137.7 ps (core to cfg) of setup and +49.7 and +46.5 ps of
hold, and every SRAM group stayed non-negative in the what-if, the least at
+21.6 ps on the index tag read. The offset check passed with every pin within
7.2 ps of its row, and the clock tree check with a nominal arrival of
298.6 ps, 332.2 ps of insertion and 48.0 ps of skew.

Logic speed and power
---------------------

Synthesis against the 1,111 ps period was the only logic-speed step that
the grade needed. Repair then swapped cells to SLVT where paths were short,
before it upsized them. The figures below compare the two grades' release
layouts.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 800 MHz, run 29
     - 900 MHz, run 30
   * - SLVT share of cells
     - 8.70%
     - 10.79%
   * - LVT and RVT share of cells
     - 10.86%, 80.45%
     - 17.18%, 72.03%
   * - Standard-cell area
     - 9,349 um2
     - 9,525 um2
   * - Hold buffers, share of cell area
     - 4.20%
     - 4.57%
   * - Power in the workload run, at TT
     - 54.9 mW
     - 61.9 mW

First release attempt (runs 29 and 30)
--------------------------------------

The first ``make signoff`` of commit ``e8784cc`` built the same layouts as
runs 29 and 30, but the machine ran out of memory while its two sign-off
runs (8 and 9), the stopped run 7 and a CI run of the same commit shared it,
and sign-off run 9 was ended at its structure check. Sign-off run 8 was then
stopped too. The CI run passed (``.ci/run`` with an empty HOME, 26 minutes
with the other runs beside it). ``make signoff`` was started again on its
own, with six threads for each sign-off run, and that run was the first
release attempt: layout runs 29 and 30 and sign-off runs 10 and 11.

Sign-off run 11 on run 30 ended in SIGNOFF PASS porrima_900 (29 passed; not applicable: antenna, rebuilt, levels, faults, record). Setup was +50.0 ps in functional mode at SS and +3,810 ps in shift, hold +8.2 ps, the IR drop 1.76% on VDD and 1.50% on VSS with the scaled SRAM power, and the workload drew 61.9 mW (estimate). The DRC deck ran on 69 of the die's 345 windows and found no marker outside the rules that stock blocks break too. Sign-off run 10 ended in SIGNOFF PASS on run 29. That ``make signoff`` was stopped in its project checks, unfinished. The same project checks, run beside it on the release build, passed on both levels, the hand-off view check passed on both, and ``make handoff-compare`` failed:

::

    FAIL porrima.lef: pin VSS has shapes M7 ... 2.151 ... 221.409 in build/handoff only and M7 ... 2.151 ... 221.517 in build/porrima_900/handoff only
    handoff-compare: FAIL, 1 differences

The M5 and M6 straps at 2.7 um put a last M6 VSS strap at y = 221.373 um, whose upper edge lies 0.108 um above the core, and the M7 VSS straps reach up to it. Sign-off's frozen pins check compares the DEF's pins and passed; the abstract's supply straps are not among them. Commit ``e8784cc`` is therefore not the release: the fix and a new layout of the 900 MHz grade follow (runs 31 to 34).

Supply pins and schedule again (runs 31 to 34)
----------------------------------------------

Every run below changes the 900 MHz grade's grid or offset table only; the
RTL, synthesis and the 800 MHz grade are unchanged, and the 800 MHz
floorplan database stayed byte for byte the same through each grid change
(its placement stage found its inputs unchanged).

* Run 31: the M6 straps of the grade start 0.192 um (three M6 tracks) lower
  (``PDN_M6_OFFSET`` = 0.321 in ``flow/porrima_900.mk``), so the top VSS
  strap, now at y = 221.181 um, stays inside the core, and the M7 VSS straps
  end at the core edge, y = 221.409 um, as in the 800 MHz grade. ``make
  handoff-compare`` passed. The grid moved the placement, and with it the
  tree: the data macro 1 buffer now arrived 25.5 ps after the nominal
  arrival at the tree stage, over its +15 ps row, so the offset step moved it
  up a level and padded it with two delay cells, which routed 16.2 ps late
  (measured +31.2 ps, outside the 10 ps of the offset check). Insertion was
  339.3 ps, skew 47.6 ps, and the path groups +37.4 ps of setup at SS and
  +4.9 ps of hold at FF.
* Run 32: run 30's M6 offset, with only the strap pairs that lie wholly
  inside the core (``-number_of_straps`` from the core height), which also
  ends the M7 VSS straps at the core edge. Its placement differed again, with
  a nominal arrival of 316.1 ps, 355.8 ps of insertion (over 350 ps) and two
  offset rows missed (data tag +31.7 ps for +20, data macro 2 +30.5 ps for
  +20). It was dropped, and the grid of run 31 kept.
* Run 33: run 31's grid, with the data macro rows set to what each macro's
  own buffer reaches at the tree stage plus about 4 ps, the routed drift
  seen on buffers without delay cells (+15, +30, +25 and +25 ps). The tree
  stage built each row within 2 ps, but the index tag row, last in the
  table, then moved its buffer up the tree onto the net that also drives the
  data macros' buffers, which made them 7 ps later after they had been
  trimmed. Routed, data macros 1 to 3 landed 10.4 to 11.3 ps after their
  rows, and the offset check failed on the three.
* Run 34: the index tag row first in the table, so that the data macros are
  trimmed with its load in place, and the rows set to what each buffer then
  reaches without a delay cell: data tag +19, data macros +20, +35, +30 and
  +30, index tag -60 ps (``doc/offsets_900.rst``). Only the index tag row
  uses a delay cell. The offset check passed with every pin within 7.8 ps of
  its row (the data tag 7.8 ps early, the data macros 2.3 to 4.7 ps late),
  and the clock tree check with a nominal arrival of 296.4 ps, 333.7 ps of
  insertion and 43.4 ps of skew. The flow's report gave +30.6 ps of setup
  at SS and +5.8 ps of hold at FF; the path groups +30.6 ps and +1.9 ps (on
  the memory inputs), with the crossings at +57.8 ps (cfg to core) and
  +177.8 ps (core to cfg) of setup and +50.7 and +41.8 ps of hold. ``make
  handoff-compare`` passed against the 800 MHz grade's abstract.

The data tag's row is 1 ps under what its buffer reached at the tree stage,
because its routed arrival comes out about 10 ps earlier, relative to the
nominal arrival, than the tree stage's estimate in each of runs 31, 33 and
34, while the data macros' buffers without delay cells come out 2 to 6 ps
later.

Release run (runs 35 and 36)
----------------------------

``make signoff`` of commit ``5983cfe`` from a clean checkout beside the
locked limits, with six threads for each sign-off run, is the release run.
Layout run 35, the 800 MHz grade, gave release 1.0's final DEF again, and
its hand-off files have release 1.0's checksums. Layout run 36, the 900 MHz
grade, gave run 34's final DEF (SHA-256 ``c66f5cfa...``). A CI run of the
same commit (``.ci/run`` with an empty HOME) passed in 14 minutes beside the
release run's layout builds.

Sign-off run 13 judged run 36 and ended in SIGNOFF PASS porrima_900 (29
passed; not applicable: antenna, rebuilt, levels, faults, record). Setup was
+35.4 ps in functional mode at SS and +3,817 ps in shift, hold +4.5 ps
(shift mode at FF; +5.8 ps in functional mode), the IR drop 1.77% on VDD and
1.47% on VSS with the scaled SRAM power, and the workload drew 61.9 mW
(estimate). The frozen pins and outline check passed against the 800 MHz
final DEF. The DRC deck ran on 69 of the die's 345 windows and found no
violation; 71,923 markers lie in the rules that stock blocks break too.
Sign-off run 12 judged run 35 and ended in SIGNOFF PASS porrima (28 passed),
with release 1.0's figures. The project checks, the hand-off view check and
the read-back passed on both levels, ``make handoff-compare`` passed (the
900 MHz abstract is byte for byte the 800 MHz grade's), the four-state reset
check passed, and ``make signoff`` ended with exit status 0 after 2 hours
43 minutes. Hold is thinner than in the first release attempt (+4.5 ps
against +8.2 ps at FF in sign-off, +1.9 ps on the memory inputs in the path
groups), because the new grid moved the placement and the tree.

Before and after
----------------

Run 36 is the 900 MHz grade of ``make signoff`` of the release commit,
``5983cfe``, and its final DEF equals run 34's, so run 34's project figures
hold for it. Runs 28 and 30 were the first release attempt's layout.

=============================================  ===================  ===================  ===================
Figure                                         Run 22 (first)       Runs 28 and 30       Runs 34 and 36
=============================================  ===================  ===================  ===================
Setup, func, SS, flow report                   +30.3 ps             +37.1 ps             +30.6 ps
Hold, FF, flow report                          +7.8 ps              +8.8 ps              +5.8 ps
Setup, func, SS, sign-off                      +38.7 ps             +50.0 ps             +35.4 ps
Hold, FF, sign-off                             +7.0 ps              +8.2 ps              +4.5 ps
cfg to core crossing, setup SS and hold FF     +31.8, +29.8 ps      +65.0, +49.7 ps      +57.8, +50.7 ps
core to cfg crossing, setup SS and hold FF     +265.6, +18.4 ps     +137.7, +46.5 ps     +177.8, +41.8 ps
Least SRAM group in the what-if                +10.7 ps             +21.6 ps             +21.4 ps
core_clk nominal arrival, SS                   290.9 ps             298.6 ps             296.4 ps
core_clk insertion, SS                         317.3 ps             332.2 ps             333.7 ps
Skew outside the schedule                      38.2 ps              48.0 ps              43.4 ps
Scheduled offsets                              none                 6 rows, within 7.2   6 rows, within 7.8
Hold buffers, share of cell area               4.00%                4.57%                4.40%
SLVT share of cells                            8.30%                10.79%               10.78%
Starting utilization, reported                 56.53%               56.42%               56.42%
IR drop, VDD and VSS                           2.97%, 3.12%         1.76%, 1.50%         1.77%, 1.47%
Power, workload run at TT                      not read             61.9 mW              61.9 mW
M7 VSS straps end at                           221.409 um           221.517 um           221.409 um
Router violations                              0                    0                    0
=============================================  ===================  ===================  ===================

Not checked on runs 22 to 28 and 31 to 34: the whole sign-off's timing audit
(``sdc``, ``constrained``, ``exceptions``, ``clocks``), DRC and the
gate-level benches ran only in the release's sign-off runs. The what-if and
every SRAM figure are estimates on typical-only macro views.
