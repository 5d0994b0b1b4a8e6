Porrima-SGE integration notes
=============================

Porrima-SGE is a flat hard block, ``porrima``, placed four times in the
controller, once per DDR5 channel pair. It has its host ports on the west
edge, its memory ports on the east edge, and the control port, clocks,
resets and scan on the south edge. Nothing connects on the north edge. The
block routes on M1 to M7 and has its supply on M7, so you can route the
chip's M8 and above over it. Ports and registers are specified in the
Porrima-SGE interface, and the floorplan in the Porrima-SGE specification,
Floorplan.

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

The block times paths between ``core_clk`` and ``cfg_clk`` as synchronous,
with one core period from a cfg edge to the next core edge. Any skew between
the two clocks at the block's pins comes out of those paths, so you must
tell the block team how large it is. The AXI4-Lite master must be timed on
``cfg_clk`` or its phase at the block boundary.

Insertion delay
~~~~~~~~~~~~~~~

The ``core_clk`` insertion delay from the pin to the registers is at most
350 ps at SS, so that the four instances balance. The nominal arrival is
planned near 250 ps, and scheduled late offsets on SRAM clock pins and
merge-loop registers stay inside the 350 ps. The ``cfg_clk`` tree is
balanced to the same insertion delay as ``core_clk``. On the routed
database the measured ``core_clk`` insertion delay at SS is given in the
README's targets table with the layout run that gave it (331.4 ps on layout
run 9), and no scheduled offset is applied. Balance the four instances to the
measured figure of the database you receive, and to 350 ps before one
exists.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's
registers. Minimum delays are 0. Every port is registered at the pin, and
those registers carry no scheduled offset.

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
10 ps.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each passes a two-stage
synchronizer inside the block, so you can assert and release them
asynchronously. Hold each one low for at least two edges of its clock, with
the clock running.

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
     - 16 chains, shifted on ``scan_clk``

There are two modes. In functional mode ``test_mode`` and ``scan_en`` are
0. In shift mode both are 1 and only ``scan_clk`` runs. The chains are of
near equal length and none crosses between the two clock trees. To leave
shift mode, set ``scan_en`` and ``test_mode`` to 0, start the functional
clocks and assert both resets. The chains are stitched by location after
the first placement; their lengths (543 to 696 registers on layout run 9)
are printed by the floorplan and scan check, and their order is in the
routed netlist of the hand-off.

Power
-----

The block's supply pins are VDD and VSS straps on M7, running north to
south. They are planned as VDD and VSS pairs every 10.8 um. The chip connects
to them where its M8 rails cross them.

The block's static IR drop is analysed with feed points only at those
crossings, with one VDD and one VSS M8 rail every 20 um over the block. The
block keeps its drop within 3% of the supply on each rail from those feed
points. That 3% is the block's share, and the drop of the chip's grid above
M7 adds to it. If the chip's M8 rails over the block are farther apart than
20 um, the block's IR result does not hold, and the block must be analysed
again with the real feed points.

The analysis takes 4 mW for each ``fakeram_256x128`` and
``fakeram7_64x256`` macro and 2 mW for each tag macro, 28 mW in all, of
which 18 mW is in the south band. The standard-cell power comes from the
activity of the testbench's workload run.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Full layout, with the SRAM macros' layouts merged in
   * - Abstract LEF
     - Outline, pins and obstructions, written from the routed database
   * - Liberty, SS and FF
     - Timing models written from the routed database with extracted
       parasitics, at SS 0.63 V 100 C and at FF
   * - Netlist
     - Verilog of the routed database, without supply pins
   * - SPEF
     - Parasitics extracted from the routed database
   * - SDC
     - The block's constraints, one file for each mode (functional and
       shift)
   * - Offset table
     - Every scheduled clock offset, with the register or macro pin, the
       offset, the path it serves and the reason

The views are built from a clean checkout by the Makefile target
``handoff``, which runs the flow to the routed database if needed and
writes the views to ``build/handoff/``. Each Liberty view is written in a
session that loads only its own corner, so that the fast view carries no
slow-corner delays, and from constraints without the ports' driving
cells.

The block is flat: it holds no partition of its own, so there is no
hierarchy inside it to time across, and its sign-off times the whole routed
netlist flat with its extracted parasitics. Timing across the chip's
hierarchy, with the four instances, is the chip's analysis. The block's
worst hold slack at FF is +8.4 ps in sign-off run 3. Note that flat timing
at a top level can read hold inside a block a few picoseconds worse than
the block's own analysis does.

GDS, netlists, SPEF and the routed database are not committed. Which tool
runs each step is listed in tools/README.rst. The views come from layout
run 9, the database that sign-off run 3 passed, and ``make handoff`` on
the same commit rebuilds them.
