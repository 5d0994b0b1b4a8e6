Porrima-SGE release 1.0
=======================

Release 1.0 of Porrima-SGE is commit ``9599a26``. It is the signed-off
``porrima`` block, with the clock schedule of the Porrima-SGE clock offsets
and the hand-off views that chip integration needs for its four instances.
Every figure and file below comes from one ``make signoff`` of that commit,
from a clean checkout placed beside the locked limits. That run built layout
run 21 from the RTL, wrote the hand-off, ran sign-off run 5 and the
project's own checks, and ended with exit 0 after 2 hours 19 minutes. The commits
after the release commit change no input of the build. They add the
records and documents that report the run, these notes among them.

Contents
--------

* The RTL, the testbench and its reference model, the merge-table protocol
  models and the constraints of both modes.
* The synthesis, floorplan, scan, power grid, placement, clock tree with its
  offsets, routing and hand-off scripts, which ``make signoff`` runs from the
  RTL to the hand-off views.
* The sign-off configuration and its locked limits, and the project's own
  checks of the targets that the sign-off does not measure.
* The specification, interface, integration notes, clock offsets, design
  review and these notes, and the run records in ``runs/``.

Changes since sign-off run 3
----------------------------

* The block closes with a clock schedule. The data tag macro is clocked
  20 ps late, the four data macros 15 ps late and the index tag macro 60 ps
  early, each for the SRAM path with the least setup slack.
* Each clock mux is one fixed ``AO22x2_ASAP7_75t_SL`` cell, kept through
  synthesis and every repair.
* Every port meets a buffer of its own, and port nets are kept from repair.
* The hand-off has one stand-alone SDC a mode and Liberty views of both
  modes at SS and FF, and ``make signoff`` checks the views and reads the
  constraints back.
* The locked limits hold the die area as a goal.

Hand-off files
--------------

``make handoff`` writes these files to ``build/handoff/``. The checksums are
those of the release run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``porrima.gds``
     - ``c8789a8465bfa46b704b2dd7a8d9024d6463c063007ff812c4088f3693537201``
   * - ``porrima.lef``
     - ``f8f5fb3a87b77ee412aeefe8076f924e1a06c36b72d9bf2b5c0f3b82168fa7d8``
   * - ``porrima_func_slow.lib``
     - ``869581ff2ec4b16c6ad663b7918196dcee464fa7465493f143211481c47b7fef``
   * - ``porrima_func_fast.lib``
     - ``67fab4d779ecd705acdcaf5bdfe2d1f4805609a6fd0c9449a312c8ff9d357f16``
   * - ``porrima_shift_slow.lib``
     - ``620537ebfd951692925a9759c4fb23761320887c49e6b0a8b46a50dc8a9c9fae``
   * - ``porrima_shift_fast.lib``
     - ``b7357aee16c271d0f0edbc73440b27c09da190c86e0e6b033e273b87063ca46c``
   * - ``porrima_func.sdc``
     - ``0ed1615fd7da540e9c51977714241c385b32c5d426a4c17550f378b9eb19432f``
   * - ``porrima_shift.sdc``
     - ``bd94388d5d2e16de5a6e9610dd42cdf2d858749273c096bf181d8bad9817616f``
   * - ``porrima.v``
     - ``5152a41f01118aa1e2e6d06ae700736271fad3e7a64a224f7257b4a45487f2f8``
   * - ``porrima.spef``
     - ``b8a5d9f983de1f7c8e59d8b5ec151b420e85194bdbf1c6dc30cbc90b45776a8f``
   * - ``offsets.csv``
     - ``85a81c8862e87afc270c44a6155fc4329b9a87532fefe5b29349ac6e0991e966``
   * - ``offsets.rst``
     - ``c98f2c67037770b4f9cc34d20e3d9a890200bcccd4c7842f264b2d878653ee2d``

What each file holds, for which mode and corner, is given in the
integration notes, Hand-off files. The GDS stream carries its write time,
so a rebuild gives another checksum for it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Figure
     - Value
     - Run
   * - Setup, func at SS with 5% OCV
     - +52.7 ps
     - sign-off run 5
   * - Setup, shift at SS
     - +3,821 ps
     - sign-off run 5
   * - Hold, both modes at FF
     - +7.6 ps
     - sign-off run 5
   * - All-hit latency and rate, two lines a dense line
     - 9 cycles, 2.000 cycles a line
     - sign-off run 5 goals
   * - Coverage, lines and branches
     - 100% of 483 lines, 100% of 261 branches
     - sign-off run 5
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - sign-off run 5
   * - Static IR drop, VDD and VSS
     - 2.64% on VDD, 2.78% on VSS
     - sign-off run 5 (estimate)
   * - Power in the workload run
     - 54.9
     - sign-off run 5 (estimate)
   * - core_clk insertion delay at SS
     - 344.3 ps
     - layout run 21
   * - Skew among flip-flops outside the schedule
     - 56.7 ps
     - layout run 21
   * - Clock offsets
     - 3 rows, largest 60.1 ps, every pin within 3.2 ps of its row
     - layout run 21
   * - Hold buffers, share of cell area
     - 4.20%
     - layout run 21
   * - SLVT share of cells
     - 8.70%
     - layout run 21
   * - Starting utilization, outline
     - 56.45%, 149.040 by 223.560 um
     - layout run 21
   * - Least SRAM setup slack with the macros slowed by 1.3391
     - +52.0 ps
     - layout run 19 (estimate)
   * - Hand-off constraints read back, func setup at SS and hold at FF
     - func setup +49.0 ps at SS and hold +9.4 ps at FF, shift setup +3,819 ps and hold +9.4 ps (sign-off +52.7, +7.6, +3,821 and +7.6 ps)
     - layout run 21

Layout run 21 has the same final DEF as layout run 19 but for the name of
the ``test_mode`` buffer's net, so the figures of run 19's path groups and
SRAM what-if hold for it.

Closed
------

Every target of the requirements holds on layout run 21, sign-off run 5
ended in SIGNOFF PASS, and the exit criteria are met: the offset table
matches the routed database, the hold-buffer share is reported from the
final database, the all-hit run meets its latency and rate, and the hand-off
views are written and checked.

Open and listed
---------------

* One mutant of the sign-off's mutation run survives
  (``u_back.back_idle``, ``~cmp_valid`` stuck at 1). It is argued to have no
  effect at the ports while memory keeps its contract, and no test was
  found that tells it apart (``runs/signoff.rst``).
* The hand-off SDC files carry the FF clock arrival in their ``-min``
  delays, so hold at SS read with them is not meaningful on port paths.
* No typical-corner view is handed off, and no chip top has read the views.
* The kit's sequential Liberty stops ``scan_clk`` at every clock gate in
  OpenSTA once ``scan_en`` is held at 1. The read-back uses copies without
  that condition, as the sign-off does (integration notes, Hand-off files).

Estimates
---------

Every path, power and IR figure through an SRAM rests on the kit's
typical-only fakeram views with a 10% derate, and on the specification's
power for each macro. The SRAM what-if scales the macros by the kit's
standard-cell SS-to-TT ratio, which a memory array need not follow, so it
is an estimate too. The IR drop assumes one VDD and one VSS M8 rail every
20 um over the block.
