Porrima-SGE integration notes
=============================

Porrima-SGE is a flat hard block, ``porrima``, placed four times in the
controller, once per DDR5 channel pair. It has its host ports on the west
edge, its memory ports on the east edge, and the control port, clocks,
resets and scan on the south edge. Nothing connects on the north edge. The
block routes on M1 to M7 and has its supply on M7, so you can route the
chip's M8 and above over it. Ports and registers are specified in the
Porrima-SGE interface, and the floorplan in the Porrima-SGE specification,
Floorplan. The block comes in two speed grades, 800 MHz and 900 MHz, with the
same outline and pins. This page gives the 800 MHz grade, and Speed grade
900 MHz below gives what differs in the other.

The figures on this page come from layout run 21, which ``make signoff``
built from a clean checkout of the release commit, and from sign-off run 5
on that database, unless a line names another run.

Hand-off files
--------------

``make handoff`` writes every file below to ``build/handoff/`` from the
routed database. ``make signoff`` runs it too, checks the views with
``make handoff-check`` and reads the constraints back with
``make handoff-readback``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - File
     - Contents
     - Mode and corner
     - Written by
   * - ``porrima.gds``
     - Full layout, with the SRAM macros' layouts merged in
     - any
     - ``make final``
   * - ``porrima.lef``
     - Abstract: outline of 149.040 by 223.560 um, signal pins on M4 (west
       and east) and M5 (south), VDD and VSS straps on M7, obstructions on
       M1 to M7
     - any
     - ``make handoff``
   * - ``porrima_func_slow.lib``, ``porrima_func_fast.lib``
     - Timing views written from the routed database and its parasitics
       with the functional-mode constraints of their corner
     - func, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``make handoff``
   * - ``porrima_shift_slow.lib``, ``porrima_shift_fast.lib``
     - The same with the shift-mode constraints, for timing the scan chains
       through the four copies on ``scan_clk``
     - shift, SS and FF
     - ``make handoff``
   * - ``porrima_func_ss.sdc``, ``porrima_func_ff.sdc``,
       ``porrima_shift_ss.sdc``, ``porrima_shift_ff.sdc``
     - Clocks, uncertainties, derates, case analysis, exceptions and every
       port budget as a number against its clock port, with the clock
       arrivals of one corner. Each sources nothing and says what generated
       it.
     - one mode and corner each, ``-max`` and ``-min`` delays alike
     - ``make handoff``
   * - ``porrima.v``
     - Routed netlist, without supply pins
     - any
     - ``make final``
   * - ``porrima.spef``
     - Parasitics extracted from the routed database, one set for both
       corners
     - SS and FF
     - ``make final``
   * - ``offsets.csv``, ``offsets.rst``
     - The clock offset table and its document
     - any
     - committed, copied by ``make handoff``

Each Liberty view is written in a session that loads only its own corner,
so that the fast view carries no slow-corner delays, and from constraints
without the ports' driving cells. ``make handoff-check`` fails where an
output's shortest or longest clock-to-output in the fast view is not below
the slow view's; in layout runs 54 and 55 the fast entries were 0.49 to 0.73
of the slow ones (``runs/handoff_views.rst``). The views keep the block's derates on
input setup and hold arcs. Clock-to-output and clock arcs carry no derate,
so your own derate applies to them once. The release notes list the
checksums of these files for the release run.

Each SDC file holds one mode at one corner, and both its ``-max`` and its
``-min`` delays carry that corner's clock arrival. Time setup and hold at SS
with the ``_ss`` file and both at FF with the ``_ff`` file. ``make
handoff-readback`` reads every file back at its own corner, for setup and
hold. Read back on layout run 21, the SS files give hold from the inputs of
+49.6 ps in functional mode and +44.9 ps in shift mode. Both grades are
handed off this way. Release 1.0 handed off one SDC a mode
(``porrima_func.sdc`` and ``porrima_shift.sdc``), whose ``-min`` delays carry
the FF arrival, so hold at SS read with those two files is not meaningful on
port paths.

The kit's sequential Liberty gives each clock gate's clock arc a condition on
``SE`` that OpenSTA turns off once ``scan_en`` is held at 1, which stops
``scan_clk`` at every clock gate in shift mode. Read the sequential cells
without that condition, as ``scripts/read_back_sdc.tcl`` does, or shift
mode is timed on a few endpoints only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Pin
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 800 MHz
     - Chip PLL
   * - ``cfg_clk``
     - 400 MHz
     - Same PLL, divided outside the block. It must reach the pin
       edge-aligned with ``core_clk``, synchronous 1:2.
   * - ``scan_clk``
     - 100 MHz
     - Tester, used in scan shift only, asynchronous to the other two

Each clock pin enters a clock mux, one ``AO22x2_ASAP7_75t_SL`` cell that
selects ``scan_clk`` when ``test_mode`` = 1. The block times paths between
``core_clk`` and ``cfg_clk`` as synchronous, with one core period from a
cfg edge to the next core edge. Skew between the two clocks at the pins
comes out of those paths. The block tolerates ``cfg_clk`` up to 25 ps
later or 25 ps earlier than ``core_clk`` at the pins, as the table shows.
Keep the skew within that at every corner, and time the AXI4-Lite master
on ``cfg_clk`` or its phase at the block boundary.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cross-domain paths (layout run 19)
     - Setup at SS
     - Hold at FF
     - Limits the skew when ``cfg_clk`` is
   * - ``cfg_clk`` to ``core_clk`` (157 endpoints)
     - +48.6 ps
     - +26.5 ps
     - later (setup), earlier (hold)
   * - ``core_clk`` to ``cfg_clk`` (19 endpoints)
     - +273.7 ps
     - +28.5 ps
     - earlier (setup), later (hold)

These slacks come from ``make path-groups`` on layout run 19, with the
flow's parasitics. Layout run 21 is the same layout but for the name of
the ``test_mode`` buffer's net.

Insertion delay
~~~~~~~~~~~~~~~

The ``core_clk`` insertion delay from the pin to the registers is at most
350 ps at SS, so that the four instances balance. The ``cfg_clk`` tree is
balanced to within 10 ps of the ``core_clk`` mean at the tree stage, by
delay buffers between its pin and its mux. The late
arrivals below are measured by ``make clock-arrivals`` on layout run 19,
which layout run 21 repeats.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Sinks
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Count
   * - ``core_clk`` flip-flops
     - SS
     - 297.3
     - 315.8
     - 344.2
     - 9,043
   * - ``core_clk`` SRAM pins
     - SS
     - 255.5
     - 318.9
     - 336.1
     - 8
   * - ``cfg_clk`` flip-flops
     - SS
     - 287.5
     - 303.3
     - 318.5
     - 1,629
   * - ``core_clk`` flip-flops
     - FF
     - 186.0
     - 201.2
     - 228.7
     - 9,043
   * - ``core_clk`` SRAM pins
     - FF
     - 157.8
     - 200.5
     - 212.9
     - 8
   * - ``cfg_clk`` flip-flops
     - FF
     - 180.9
     - 190.2
     - 201.0
     - 1,629

The earliest SRAM pin is the index tag macro, clocked 60 ps early, and the
latest is the data tag macro, clocked 20 ps late (``doc/offsets.rst``).
Balance the four instances to the ``core_clk`` mean at each corner. The
latest sink at SS is 5.8 ps under the 350 ps limit in run 19, and 344.3 ps,
5.7 ps under it, in layout run 21, as the project's clock-tree check reads it.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's
registers. Minimum delays are 0. Every port is registered at the pin,
except ``cfg_awready`` and ``cfg_wready``, which follow ``cfg_awvalid`` and
``cfg_wvalid`` in the same cycle, and those registers carry no scheduled
offset. The hand-off SDC files give the
same budgets as numbers against the clock pins, each with the clock arrivals
of the routed database at its own corner.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Drive and load
   * - ``host_*``
     - core_clk
     - 500 ps
     - 550 ps
     - ``BUFx4_ASAP7_75t_R``, 3 fF
   * - ``mem_*``
     - core_clk
     - 650 ps
     - 600 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``cfg_*``
     - cfg_clk
     - 1,100 ps
     - 1,000 ps
     - ``BUFx4_ASAP7_75t_R``, 3 fF
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 3,000 ps
     - 3,000 ps
     - ``BUFx4_ASAP7_75t_R``, 3 fF

The host ports assume that the fabric neighbor abuts the west edge. The
memory ports assume that the memory controller sits across the channel,
which is why their outputs carry 10 fF. Setup uncertainty is 30 ps on
``core_clk`` and 60 ps on ``cfg_clk`` and ``scan_clk``. Hold uncertainty is
10 ps. In functional mode the scan ports are held static by the tester and
carry half a core period each way. Chains 13 to 15 end on ``cfg_clk``
registers, so the timing views give ``scan_in[15:13]`` and
``scan_out[15:13]`` arcs to ``cfg_clk``.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each passes a two-stage
synchronizer inside the block, so you can assert and release them
asynchronously. Hold each one low for at least two edges of its clock, with
the clock running and ``test_mode`` = 0. Functional operation must start
from such a reset. A reset acts through the clock that ``test_mode``
selects, so in test capture (``test_mode`` = 1, ``scan_en`` = 0) it needs
two ``scan_clk`` edges instead. The rule is given once, in the Porrima-SGE
interface, Resets.

The host fabric and the memory controller must share ``core_rst_n`` with the
block. A core reset aborts all requests in flight without a response, and
no memory response may cross it. The AXI4-Lite master must be reset with
``cfg_rst_n``, because a transaction in progress is dropped. Either reset
may be applied alone. What each one does at the ports is given in the
Porrima-SGE interface, Resets.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Use
   * - ``test_mode``
     - 1 selects ``scan_clk`` for both clock trees
   * - ``scan_en``
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, shifted on ``scan_clk`` at up to 100 MHz

There are two modes. In functional mode ``test_mode`` and ``scan_en`` are
0. In shift mode both are 1 and only ``scan_clk`` runs. The 16 chains hold
10,672 flip-flops, 543 to 696 on each. The kit's scan flip-flop has only an
inverted output, so 8 of the chains deliver their data inverted, and the
chain map that the scan check writes says which. No chain crosses between
the two clock trees. To leave shift mode, set ``scan_en`` and ``test_mode``
to 0, start the functional clocks and assert both resets. The chains are
stitched by location after the first placement, and their order is in the
routed netlist of the hand-off. The scan shift simulation of
``make project-checks`` shifts every chain of the routed netlist.

Power
-----

The block has one supply, VDD, and its return, VSS. Their pins are straps
on M7, running north to south, in VDD and VSS pairs every 10.8 um. The chip
connects to them where its M8 rails cross them.

In the testbench's all-hit workload the block draws 54.9 mW from VDD
at TT, as the sign-off's power check counts it, of which 46.6 mW is in
the SRAM macros and 8.3 mW in the standard cells. The same current
returns through VSS. The IR analysis takes the SRAM power from the
specification instead: 4 mW for each ``fakeram_256x128`` and
``fakeram7_64x256`` macro and 2 mW for each tag macro, 28 mW in all.

The block's static IR drop is analysed with feed points only at the M8
crossings, with one VDD and one VSS M8 rail every 20 um over the block. The
drop is 2.64% on VDD and 2.78% on VSS, within 3% of the supply
on each rail. That 3% is the block's share, and the drop of the chip's grid
above M7 adds to it. If the chip's M8 rails over the block are farther
apart than 20 um, the block's IR result does not hold, and the block must
be analysed again with the real feed points.

Clock offsets
-------------

Three groups of SRAM clock pins carry a scheduled offset: the data tag
macro +20 ps, the four data macros +15 ps and the index tag macro -60 ps
from the nominal arrival at SS. No flip-flop carries one. The offset table,
with the path and reason of each row, is ``offsets.csv`` and
``offsets.rst`` in the hand-off. It is inside the block, so you need not
act on it, but note that the SRAM clock pins are the earliest and latest
sinks of ``core_clk``.

Timing inside and across the block
-----------------------------------

The block is flat: it holds no partition of its own, so there is no
hierarchy inside it to time across, and its sign-off times the whole routed
netlist flat with its extracted parasitics. Timing across the chip's
hierarchy, with the four instances, is the chip's analysis. The block's
worst hold slack at FF is +7.6 ps in sign-off run 5. Note that flat
timing at a top level can read hold inside a block a few picoseconds worse
than the block's own analysis does.

Speed grade 900 MHz
-------------------

The 900 MHz grade, ``porrima_900``, is the same block built for a 900 MHz
``core_clk``, for controllers of DDR5-7200 channels. Its outline, signal pins and
M7 VDD and VSS straps, which are its supply pins, are those of the 800 MHz
grade, each strap from y = 2.151 um to 221.409 um. Its hand-off views are written to a folder of their
own, ``build/porrima_900/handoff/``, with the same file names (the offset
table is ``offsets_900.csv``) and the same cell name, ``porrima``, so the
chip netlist does not change between grades. ``make handoff-compare`` checks
that the two abstracts have the same size and the same pins, supply
straps included, with their names, layers and shapes. The grade is described in the
Porrima-SGE specification, Speed grade 900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Pin
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 900 MHz
     - Chip PLL
   * - ``cfg_clk``
     - 450 MHz
     - Same PLL, divided outside the block, edge-aligned with ``core_clk``
       at the pin, synchronous 1:2
   * - ``scan_clk``
     - 100 MHz
     - Tester, used in scan shift only

The grade tolerates ``cfg_clk`` up to 25 ps later or earlier than
``core_clk`` at the pins, as the 800 MHz grade does, so one chip clock plan
serves both grades.

The grade's worst hold slack at FF is smaller than the 800 MHz grade's:
+6.6 ps in shift mode and +7.2 ps in functional mode in sign-off run 17.
Flat timing at a top level can read hold inside a block a few picoseconds
worse than the block's own analysis, so a flat hold check of a chip with
this grade may show misses inside the block that its sign-off does not. No
such top has been timed here.

Each port budget is the 800 MHz grade's share of the period, rounded up to a
whole ps. Drive, loads, minimum delays and uncertainties are those of Port
timing. In functional mode the scan ports carry 556 ps each way.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Share of the period
   * - ``host_*``
     - core_clk
     - 445 ps
     - 489 ps
     - 40% in, 44% out
   * - ``mem_*``
     - core_clk
     - 578 ps
     - 534 ps
     - 52% in, 48% out
   * - ``cfg_*``
     - cfg_clk
     - 978 ps
     - 889 ps
     - 44% in, 40% out
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 3,000 ps
     - 3,000 ps
     - shift mode, as at 800 MHz

The IR analysis takes 4.5 mW for each ``fakeram_256x128`` and
``fakeram7_64x256`` macro and 2.25 mW for each tag macro, 31.5 mW in all.
It assumes the same feed points as the 800 MHz grade, one VDD and one VSS M8
rail every 20 um over the block, and the same limit of 3% on each rail.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Limit
     - Value
   * - ``core_clk`` arrival at the flip-flops, SS
     - Insertion at most 350 ps
     - 264.7 ps earliest, 275.3 ps mean, 302.7 ps latest
   * - ``core_clk`` arrival at the flip-flops, FF
     -
     - 171.2 ps earliest, 180.8 ps mean, 204.8 ps latest
   * - ``cfg_clk`` arrival at the flip-flops, SS and FF
     - Balanced with ``core_clk``
     - 250.3 ps mean at SS (238.4 to 260.1 ps), 158.7 ps mean at FF
   * - Power in the workload run, at TT
     -
     - 62.3 mW, 52.3 mW of it in the SRAMs, from VDD and returned through VSS (sign-off run 17, estimate)
   * - Static IR drop
     - Within 3% on each rail
     - 1.77% on VDD and 1.47% on VSS (sign-off run 17, estimate)
   * - Clock offsets
     - SRAM clock pins and merge-table flip-flops only, each within 120 ps
       of nominal
     - Six SRAM clock pins, from -60 to +32 ps (Porrima-SGE clock offsets,
       900 MHz grade), every pin within 4.3 ps of its row

The arrivals are measured by ``make LEVEL=porrima_900 clock-arrivals`` on
layout run 64, whose final DEF layout runs 63 and 66 repeat. The SRAM clock
pins arrive from 210.8 ps to 301.5 ps at SS and from 140.6 ps to 199.7 ps
at FF, with their offsets. The ``core_clk`` mean is 40.5 ps earlier than
the 800 MHz grade's at SS (275.3 against 315.8 ps) and 20.4 ps earlier at
FF (180.8 against 201.2 ps). A chip clock tree balanced for one grade sees
that much skew at the other grade's pins, so balance it for the grade that
you place. Inside the 900 MHz grade the ``cfg_clk`` flip-flops arrive
25.0 ps before the ``core_clk`` flip-flops on average at SS; its crossings
keep at least +75.7 ps of setup at SS and +35.7 ps of hold at FF
(layout run 63, ``make path-groups``), so ``cfg_clk`` up to 25 ps off
``core_clk`` at the pins leaves them positive.

Estimates and what was not checked
----------------------------------

* Every path, power and IR figure through an SRAM rests on the kit's
  typical-only macro views with a 10% derate, and on the specification's
  macro power. They are estimates. ``runs/sram_sensitivity.rst`` times the
  SRAM paths with the macros slowed by the kit's standard-cell SS-to-TT
  ratio. This is also an estimate, and every SRAM path has +52.0 ps or more
  in it on layout run 19.
* No typical-corner view is handed off.
* The views were read back on the hand-off netlist and SPEF in OpenSTA
  (``runs/handoff_views.rst``). No chip top has read them, and they were not
  compared with flat timing of the block inside a top.
* The IR analysis assumes the 20 um rail pitch above. The chip's own drop is
  not included.

GDS, netlists, SPEF and the routed database are not committed. Which tool
runs each step is listed in tools/README.rst.
