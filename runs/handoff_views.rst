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
