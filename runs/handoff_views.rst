Hand-off views
==============

The chip places four copies of ``porrima`` and times them from the hand-off
in ``build/handoff/``, without this checkout. Until now the hand-off
constraints sourced the sign-off's port budget procedures, and the
Liberty views were written from the merged flow constraints, in which both
modes sit under clock groups. ``make handoff`` now writes one stand-alone
SDC for each mode and writes every Liberty view from the constraints of its
own mode. All figures below come from layout run 9, the database that
sign-off run 3 passed.

Files
-----

===========================  =====================================================  ======  ===========================
File                         Contents                                               Mode    Corner
===========================  =====================================================  ======  ===========================
``porrima_func.sdc``         Clocks, uncertainties, derates, case analysis,         func    -max at SS, -min at FF
                             exceptions and port budgets, sourcing nothing
``porrima_shift.sdc``        The same for scan shift                                shift   -max at SS, -min at FF
``porrima_func_slow.lib``    Timing view, written with the functional constraints   func    SS, 0.63 V, 100 C
``porrima_func_fast.lib``    Timing view, written with the functional constraints   func    FF, 0.77 V, 0 C
``porrima_shift_slow.lib``   Timing view, written with the shift constraints        shift   SS, 0.63 V, 100 C
``porrima_shift_fast.lib``   Timing view, written with the shift constraints        shift   FF, 0.77 V, 0 C
``porrima.lef``              Outline, 1,301 signal pins, VDD and VSS on M7,         any     none
                             obstructions on M1 to M7
``porrima.v``                Routed netlist without supply pins                     any     none
``porrima.spef``             Parasitics of the routed database, one set for both    any     SS and FF
                             corners
``porrima.gds``              Full layout with the SRAM layouts merged in            any     none
``offsets.csv``              Scheduled clock offsets (none applied)                 any     none
``offsets.rst``              The clock offset document                              any     none
===========================  =====================================================  ======  ===========================

The merged flow SDC is no longer handed off. The shift views are written
because the chip times its scan chains through the four copies on
``scan_clk``, and the functional views hold ``scan_clk`` at 0, so they have
no arc to it. The Liberty views are written one mode and one corner a
session, from constraints without ``set_driving_cell``.

Port budgets
------------

Sign-off counts each port budget from the mean clock arrival at the
registers, at the reference register that ``at_mean_arrival`` names. The
timer then adds that register's late arrival to a ``-max`` delay and its
early arrival to a ``-min`` delay. ``scripts/clock_arrival.tcl`` reads the
routed DEF and the flow's SPEF in OpenROAD, sources the mode's constraints
as sign-off does and records both arrivals at each reference register.
``scripts/write_handoff_sdc.tcl`` then writes each budget against the clock
port, as the budget plus the arrival for an input and the budget minus the
arrival for an output. ``-max`` delays take the SS late arrival and
``-min`` delays the FF early arrival.

==========  ======  ================================================  ==========  =========
Clock       Corner  Reference register                                Early (ps)  Late (ps)
==========  ======  ================================================  ==========  =========
core_clk    SS      ``u_back.u_merge.skid_lane_line[311]``            262.4       308.1
core_clk    FF      ``u_back.u_slots.slot[4].position[13].data[25]``  170.0       199.8
cfg_clk     SS      ``u_cfg.window[0].length[10]``                    249.6       294.1
cfg_clk     FF      ``u_cfg.window[3].start_lo[30]``                  161.2       187.9
scan_clk    SS      ``u_back.u_merge.entry[5].line_q[37]``            271.4       325.5
scan_clk    FF      ``u_back.u_slots.slot[2].position[13].data[27]``  175.6       211.4
==========  ======  ================================================  ==========  =========

The mean of ``core_clk`` at SS is 285.3 ps, 22.8 ps below the late arrival
that the timer uses. A file written with the mean would read input setup at
SS 22.8 ps better than sign-off and output setup as much worse.

The kit's sequential Liberty gives each clock gate's CLK to GCLK arc the
condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1, OpenSTA
disables that arc (``report_disabled_edges`` shows ``constant SE=1``), so
``scan_clk`` stops at every clock gate. Only 1,075 of 23,340 endpoints then
stay timed in shift mode, and hold at FF reads +13.1 ps. The measuring and read-back sessions therefore
read the sequential cells from run-time copies without that condition, as
sign-off does.

Read-back
---------

``make handoff-readback`` times each mode at SS and at FF in its own
session of OpenSTA 3.1.0 (``sta``). A session reads only the kit and SRAM
Liberty of its corner, ``porrima.v``, the mode's hand-off SDC and
``porrima.spef``. Lines of the run::

    readback: func  SS setup worst     59.1  from inputs    120.6  to outputs    158.7  (23340 endpoints)
    readback: func  FF hold  worst      9.0  from inputs     21.1  to outputs     51.2  (23338 endpoints)
    readback: shift SS setup worst   3776.1  from inputs   3776.1  to outputs   3776.1  (23340 endpoints)
    readback: shift FF hold  worst      9.0  from inputs     13.1  to outputs     51.4  (23340 endpoints)

The same sessions were run once more with sign-off run 3's own extracted
SPEF in place of ``porrima.spef``. Slack is in ps. A row "from inputs"
covers the endpoints whose worst path starts at an input port.

=====  =====  ======  ===========  ===============  ===================  ==================
Mode   Check  Corner  Paths        Sign-off run 3   Read-back, hand-off  Read-back,
                                                    SPEF                 sign-off SPEF
=====  =====  ======  ===========  ===============  ===================  ==================
func   setup  SS      all          +64.0            +59.1                +64.0
func   setup  SS      from inputs  +122.8           +120.6               +125.6
func   setup  SS      to outputs   +163.5           +158.7               +160.7
func   hold   FF      all          +8.4             +9.0                 +8.4
func   hold   FF      from inputs  +25.2            +21.1                +23.2
func   hold   FF      to outputs   +49.4            +51.2                +51.4
shift  setup  SS      all          +3777.2          +3776.1              +3777.2
shift  hold   FF      all          +8.4             +9.0                 +6.5
shift  hold   FF      from inputs  +9.6             +13.1                +6.5
shift  hold   FF      to outputs   +48.6            +51.4                +51.6
=====  =====  ======  ===========  ===============  ===================  ==================

With sign-off's parasitics the worst setup and hold of both modes come back
to within 0.1 ps, except shift hold at FF, whose worst path starts at an
input and whose budget was measured on the flow's SPEF. The rest of the
gap, up to 4.9 ps, is the difference between the flow's SPEF and sign-off's
own extraction. Paths through the SRAM macros rest on their typical-only
views with a 10% derate, so their figures are estimates.

Note that hold at SS and setup at FF are not meaningful with these files on
port paths, since each reads the other corner's arrival. Hold at SS reads
-36.6 ps in functional mode (from ``scan_in[15]``) and -56.4 ps in shift
mode.

Liberty views
-------------

``make handoff-check`` reads the four views, the abstract, both SDC files,
the netlist and the routed DEF. It passed with 50 stated exceptions::

    netlist porrima.v: 1301 ports, 669 inputs, 632 outputs, 1288 ports connected inside
    constraints porrima_func.sdc: 44 commands, clocks core_clk cfg_clk, 1294 ports with a budget, 3 held by case analysis
    constraints porrima_shift.sdc: 21 commands, clocks scan_clk, 1300 ports with a budget, 2 held by case analysis
    liberty porrima_func_slow.lib (func, slow): 1301 pins, 17 buses, 2580 timing groups
    liberty porrima_func_slow.lib: 1281 data ports checked against their clocks
    liberty porrima_shift_slow.lib (shift, slow): 1301 pins, 17 buses, 2586 timing groups
    handoff-check: PASS, 50 stated exceptions

What the views give on the ports that are not plain data ports:

===============================  ===========================================  =============================================
Port                             Functional views                             Shift views
===============================  ===========================================  =============================================
``core_clk``, ``cfg_clk``        Clock, with pulse width, period and clock    Setup and hold to ``scan_clk``, as data
                                 tree delays                                  through the clock muxes
``scan_clk``                     No arcs (held at 0)                          Clock, related pin of 1,285 pins
``core_rst_n``, ``cfg_rst_n``    Setup to its own clock only (hold cut)       Setup and hold to ``scan_clk``
``test_mode``, ``scan_en``       No arcs (held at 0)                          No arcs (held at 1)
``scan_in[15:13]``,              Arcs to ``cfg_clk``, although the SDC gives  Arcs to ``scan_clk``
``scan_out[15:13]``              their budgets against ``core_clk``
13 unread inputs                 No arcs                                      No arcs
===============================  ===========================================  =============================================

Chains 13 to 15 run through ``cfg_clk`` registers, so their scan ports are
timed from ``core_clk`` to ``cfg_clk``, which are edge aligned. The setup and
hold arcs of inputs carry the block's 5% derate, since a view written
without the derates read 30 ps less setup and 22 ps less hold on
``host_req_valid``. Clock-to-output and clock tree arcs are the same with
and without them, so the chip's own derate applies to those once.

``make handoff-check-bad`` copies the hand-off with ``host_req_valid``
taken out of ``porrima_func_slow.lib`` and with ``mem_resp_valid`` taken
out of ``porrima.lef``, and the check fails on each::

    FAIL porrima_func_slow.lib: no pin host_req_valid
    handoff-check: FAIL, 1 problems, 50 stated exceptions
    FAIL porrima.lef: no pin mem_resp_valid
    handoff-check: FAIL, 1 problems, 50 stated exceptions

Abstract
--------

The abstract has its 1,301 signal pins on the edges and within the ranges
of the floorplan's pin script: 584 on the west edge and 572 on the east
edge, on M4, and 145 on the south edge, on M5. Every layer from M1 to M7,
and the threshold-voltage layers, is blocked over the whole die. VDD and
VSS are written as 14 straps each on M7, 0.544 um wide and 10.8 um apart,
equal to the routed straps of the power grid, so the abstract needs no
option for its supply pins::

    MACRO porrima
      FOREIGN porrima 0 0 ;
      CLASS BLOCK ;
      SIZE 149.04 BY 223.56 ;
      ...
      PIN host_req_valid
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
          LAYER M4 ;
            RECT  0 135.936 0.084 135.96 ;
        END
      END host_req_valid
      ...
      PIN mem_resp_valid
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
          LAYER M4 ;
            RECT  148.956 167.76 149.04 167.784 ;
        END
      END mem_resp_valid
      ...
      PIN VDD
        DIRECTION INOUT ;
        USE POWER ;
        PORT
          LAYER M7 ;
            RECT  145.376 2.151 145.92 221.409 ;
      ...
      OBS
      ...
        LAYER M7 ;
         RECT  0 0 149.04 223.56 ;
      END

The M7 blockage covers the supply straps too, so the chip must reach them
from M8.

Not covered
-----------

``make handoff`` took 3 min 50 s and 5 min 42 s in two runs on the shared
machine, against under a minute before. Most of it is the search for
the mean clock arrival in the four measuring sessions, which run side by
side on one thread each. The views' arcs were not compared with flat timing
of the block, and no top level has read them yet. The TT corner is not
handed off.

Release database
----------------

``make signoff`` of the release commit wrote the hand-off from layout run 21
and read its constraints back in the same run, after sign-off run 5::

    readback: func  SS setup worst     49.0  from inputs    150.5  to outputs    145.1  (23340 endpoints)
    readback: func  FF hold  worst      9.4  from inputs     15.6  to outputs     40.3  (23338 endpoints)
    readback: shift SS setup worst   3818.7  from inputs   3818.7  to outputs   3818.7  (23340 endpoints)
    readback: shift FF hold  worst      9.4  from inputs     14.0  to outputs     40.3  (23340 endpoints)

=====  =====  ======  ===============  ===================
Mode   Check  Corner  Sign-off run 5   Read-back, hand-off
                                       SPEF
=====  =====  ======  ===============  ===================
func   setup  SS      +52.7            +49.0
func   hold   FF      +7.6             +9.4
shift  setup  SS      +3820.6          +3818.7
shift  hold   FF      +7.6             +9.4
=====  =====  ======  ===============  ===================

Every figure is within 3.7 ps of the sign-off's. The gap is the difference
between the flow's SPEF, which the hand-off carries, and the sign-off's own
extraction, as on layout run 9. ``make handoff-check`` passed on the same
views with its 50 stated exceptions, and ``make handoff-check-bad`` failed on
both bad views of layout run 19, whose views are the same but for one net
name.

Constraints of one corner each
------------------------------

The hand-off SDC files above carried the SS late arrival in their ``-max``
delays and the FF early arrival in their ``-min`` delays. Read at SS, hold
from the inputs then showed -49.2 ps in functional mode and -57.8 ps in
shift mode, a miss that is not in the design, and an integrator who checks
hold at every corner would see it. ``make handoff`` now writes one file a
mode and corner, ``porrima_func_ss.sdc``, ``porrima_func_ff.sdc``,
``porrima_shift_ss.sdc`` and ``porrima_shift_ff.sdc``, and each takes both
its ``-max`` and its ``-min`` delays from the arrivals of its own corner.
The two files of a mode differ only in their port delays. The read-back
reads the file of its corner, and the slow views are written from the SS
files and the fast views from the FF files.

The figures below come from the release database, layout run 21, in a
scratch copy of its hand-off. The four measuring sessions found the same
reference registers and arrivals as the release run, to the hundredth of a
picosecond. Slack is in ps, and "before" is the release run's read-back.

=====  ======  =====  ============  ============  ============  ============
Mode   Corner  Check  Before, all   Before, from  After, all    After, from
                                    inputs                      inputs
=====  ======  =====  ============  ============  ============  ============
func   SS      setup  +49.0         +150.5        +49.0         +150.5
func   SS      hold   -49.2         -49.2         +29.4         +49.6
func   FF      setup  +249.7        +249.7        +274.7        +274.7
func   FF      hold   +9.4          +15.6         +9.4          +15.6
shift  SS      setup  +3818.7       +3818.7       +3818.7       +3818.7
shift  SS      hold   -57.8         -57.8         +29.4         +44.9
shift  FF      setup  +3874.7       +3874.7       +3874.7       +3874.7
shift  FF      hold   +9.4          +14.0         +9.4          +14.0
=====  ======  =====  ============  ============  ============  ============

Setup at SS and hold at FF read as before, since their delays are the same
numbers. The worst paths to outputs read the same before and after, +90.9
ps for hold at SS and +274.7 ps for setup at FF, because each runs from an
input to an output (``cfg_awvalid`` to ``cfg_awready`` and ``cfg_wready``),
and its input and output delays move together. From a register, the worst
output hold at SS is +119.9 ps on ``core_clk`` and +160.8 ps on
``cfg_clk`` with the SS file.

The Liberty views and the abstract were written both ways on the same
database, four sessions of one mode and corner each, and came out byte for
byte the same as each other and as the release hand-off:

==========================  ==================================
File                        sha256, first 16 digits, all three
==========================  ==================================
``porrima_func_slow.lib``   ``869581ff2ec4b16c``
``porrima_func_fast.lib``   ``67fab4d779ecd705``
``porrima_shift_slow.lib``  ``620537ebfd951692``
``porrima_shift_fast.lib``  ``b7357aee16c271d0``
``porrima.lef``             ``f8f5fb3a87b77ee4``
==========================  ==================================

So the views do not depend on the port delays. Moving every ``-min`` delay
by up to 98.8 ps changed no byte of them.

``make handoff-check`` now reads the four files. It requires a ``-max`` and
a ``-min`` delay on every budget, and it requires the SS and FF files of a
mode to hold the same clocks, periods, exceptions and budgeted ports, with
delays that stand one clock arrival apart, SS later. It passed on the new
hand-off with the same 50 stated exceptions::

    constraints porrima_func_ss.sdc against porrima_func_ff.sdc: same clocks, exceptions and budgeted ports, SS arrivals later by core_clk -max +113.7, core_clk -min +98.8, cfg_clk -max +113.1, cfg_clk -min +96.3 ps
    constraints porrima_shift_ss.sdc against porrima_shift_ff.sdc: same clocks, exceptions and budgeted ports, SS arrivals later by scan_clk -max +119.4, scan_clk -min +102.7 ps
    liberty porrima_func_slow.lib (func, slow, against porrima_func_ss.sdc): 1301 pins, 17 buses, 2580 timing groups
    handoff-check: PASS, 50 stated exceptions

It failed on three bad copies. With the SS and FF files of functional mode
swapped, it printed four lines like the first below. With the ``-min``
delay of the host inputs taken back to the FF arrival and the former
``porrima_func.sdc`` left beside the new files, it printed the other
three::

    FAIL porrima_func_ss.sdc: its core_clk -max delays put the clock no later at SS than at FF (-113.7 ps), as if the files were swapped
    FAIL porrima_func.sdc mixes the SS and FF arrivals and must not be handed off
    FAIL porrima_func_ss.sdc: the core_clk -min delays stand from 0.0 to 98.8 ps off those at FF, not by one arrival
    FAIL porrima_func_ss.sdc: its core_clk -min delays put the clock no later at SS than at FF (0.0 ps), as if the files were swapped

Second speed grade
------------------

The 900 MHz grade keeps the cell name ``porrima`` and the hand-off file
names, in a folder of its own. ``scripts/check_handoff.tcl --compare OTHER
HANDOFF`` compares the two abstracts: macro, class, units, origin, size and
every pin's name, direction, use, layers and rectangles. It prints what it
compared and fails on any difference. Obstructions are listed but not
compared, since the routing inside the block may differ. On two hand-offs
of the release database it passed::

    compare porrima.lef of .../handoff_new with that of .../release_handoff
      macro: porrima in both
      class: BLOCK in both
      units: MICRONS 1000 in both
      foreign: porrima 0 0 in both
      origin: none in either
      size: 149.04 by 223.56 in both
      pins: 1303 names, 1329 shapes on M4, M5, M7, names, directions, uses, layers and rectangles compared
    handoff-compare: PASS, the two abstracts drop into the same place

``tests/cases/handoff_move_pin.tcl`` copies the abstract with one pin
moved. With ``mem_resp_valid`` moved 1.44 um north along the east edge, the
single hand-off check still passed, since the pin stays within its range of
the floorplan, and the comparison failed::

    FAIL porrima.lef: pin mem_resp_valid has shapes M4 148.956 169.200 149.040 169.224 in .../handoff_new only and M4 148.956 170.640 149.040 170.664 in .../moved only
    handoff-compare: FAIL, 1 differences

The abstract reader now fails on any line it does not know, such as a
``POLYGON`` in a pin, in the single check and in the comparison alike.

The functional constraints of that grade will take their periods from
``CORE_PERIOD``, in ps, as sign-off gives it. The measuring sessions and the
writer pass ``CORE_PERIOD`` from the environment to the constraints as a Tcl
variable, and the writer evaluates the constraints, so a period, bound or
budget that comes from a variable or from ``expr`` is written as its number
and no file reads a variable from outside. A copy of the functional
constraints with its periods, bounds and budgets taken from
``CORE_PERIOD``, the budgets as the 900 MHz grade's shares of the period,
went through ``scripts/handoff_constraints.sh`` with ``CORE_PERIOD`` = 1111
on the release database. The files hold periods of 1111 and 2222 ps,
bounds of 1111 and 2222 ps and, for instance, a host input ``-max`` delay
of 760.1 ps at SS (444.4 plus 315.7), and the hand-off check passed on them.
The writer fails when a constraint needs a variable that is not given, or
when its output would read one from outside.

The arrival measurement took 3 min 0 s and 3 min 36 s for the four
sessions side by side, and the four view sessions 28 to 40 s, on the shared
machine. In a copy of the checkout whose make recipes write
``6_views_MODE_ss.sdc`` and ``6_views_MODE_ff.sdc`` and run the comparison,
``make handoff`` took 4 min 30 s on the release database and wrote the same
four constraint files, views and abstract as above. ``make handoff-check``,
``make handoff-check-bad`` and ``make handoff-readback`` then gave the
passes, failures and figures above. No chip top has read the new files.

Corners of the timing views
---------------------------

A timing view written in a session that has both corners' libraries loaded
gets the slow corner's clock-to-output in its fast view too, and a top that
reads such a view sees its hold at FF too good. ``make handoff`` writes each
view in a session of its own with one corner (``CORNERS=slow`` or
``CORNERS=fast``). In layout runs 54 and 55 the fast sessions' logs name the 15
standard-cell Liberty files of the FF corner and none of SS, and the slow
sessions' the 15 of SS and none of FF, each beside the four SRAM views,
which are typical only and read at both corners.

``scripts/check_handoff.tcl`` now also compares the two views of each mode:
for every output it takes the shortest and the longest entry of the
clock-to-output tables (``cell_rise`` and ``cell_fall`` of the
``rising_edge`` and ``falling_edge`` groups) and fails where the fast view's
is not below the slow view's, or where no output has such tables. The two
corners' tables need not have the same number of entries, which is why the
extremes are compared and not each entry. On the hand-offs of layout runs 54
(800 MHz) and 55 (900 MHz) it printed::

    liberty porrima_func_fast.lib against porrima_func_slow.lib: 632 outputs, shortest and longest clock-to-output below the slow view's, at 0.50 to 0.73 of them
    liberty porrima_shift_fast.lib against porrima_shift_slow.lib: 632 outputs, shortest and longest clock-to-output below the slow view's, at 0.51 to 0.72 of them
    handoff-check: PASS, 50 stated exceptions

    liberty porrima_func_fast.lib against porrima_func_slow.lib: 632 outputs, shortest and longest clock-to-output below the slow view's, at 0.49 to 0.72 of them
    liberty porrima_shift_fast.lib against porrima_shift_slow.lib: 632 outputs, shortest and longest clock-to-output below the slow view's, at 0.50 to 0.72 of them
    handoff-check: PASS, 50 stated exceptions

``make handoff-check-bad`` gains a third copy of the 800 MHz hand-off, in
which the slow functional view stands as the fast one, and the check failed
on it, with 1,264 problems, two for each output::

    FAIL porrima_func_fast.lib: cfg_arready has a min clock-to-output of 473.6 ps, not below the slow view's 473.6 ps
    FAIL porrima_func_fast.lib: cfg_arready has a max clock-to-output of 919.27 ps, not below the slow view's 919.27 ps
    handoff-check: FAIL, 1264 problems, 50 stated exceptions

The check catches a fast view that carries the slow delays. It would not
catch a view whose delays are only partly slow, as long as each extreme
stays below the slow view's; it has no bound of its own for the ratio
between the corners.

Release 1.1 hand-offs (layout runs 65 and 66)
---------------------------------------------

``make signoff`` of commit ``424d221`` wrote both grades' hand-offs from
layout runs 65 (800 MHz) and 66 (900 MHz) and ran ``make handoff-check``,
``make handoff-readback`` and ``make handoff-compare`` on them. Every check
passed. The 800 MHz files have the SHA-256 sums of release 1.0 and of the
earlier release commit, and the 900 MHz files, from the grade's tree of
BUFx12f cells, have the sums that the release 1.1 notes list. The 900 MHz
abstract is byte for byte the 800 MHz grade's.

The SS files' arrivals stand later than the FF files' by core_clk -max
+113.7 and -min +98.8 ps on the 800 MHz grade, and by +93.6 and +79.5 ps on
the 900 MHz grade, whose tree is shorter. The fast views' clock-to-output
stands at 0.50 to 0.73 of the slow views' on the 800 MHz grade and at 0.49
to 0.76 on the 900 MHz grade.

Read back at each corner with its own file, slack in ps, worst of all
paths and worst from the inputs:

=====  ======  =====  ============  ============  ============  ============
Mode   Corner  Check  800 MHz, all  800 MHz,      900 MHz, all  900 MHz,
                                    from inputs                 from inputs
=====  ======  =====  ============  ============  ============  ============
func   SS      setup  +49.0         +150.5        +45.6         +111.4
func   SS      hold   +29.4         +49.6         +23.4         +36.4
func   FF      setup  +274.7        +274.7        +227.5        +227.5
func   FF      hold   +9.4          +15.6         +8.5          +10.9
shift  SS      setup  +3818.7       +3818.7       +3816.5       +3816.5
shift  SS      hold   +29.4         +44.9         +23.4         +29.5
shift  FF      setup  +3874.7       +3874.7       +3872.5       +3872.5
shift  FF      hold   +9.4          +14.0         +7.7          +7.7
=====  ======  =====  ============  ============  ============  ============

The 800 MHz figures are those of the release database above. Sign-off of
the same layouts gives +52.7 and +49.7 ps of setup at SS and +7.6 and
+6.6 ps of hold at FF (sign-off runs 16 and 17); the read-back takes its
clock arrivals from the measuring sessions and its budgets from the
hand-off files, so it is not sign-off's figure.

Release 1.1.1 hand-offs (layout runs 67 and 68)
-----------------------------------------------

``make signoff`` of commit ``c4c9d41`` wrote both grades' hand-offs again and
ran ``make handoff-check``, ``make handoff-readback`` and ``make
handoff-compare`` on them. Every check passed. Each of the 13 files a grade
that the release 1.1 notes list has the SHA-256 given there, and every
read-back figure of the table above came out the same. The offset
documents in the hand-offs are the committed ``doc/offsets.rst`` (release
1.1's) and ``doc/offsets_900.rst`` (release 1.1's with one figure of its
text corrected); the release 1.1.1 notes give their sums.
