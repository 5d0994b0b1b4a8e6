Porrima-SGE release 1.1
=======================

Release 1.1 of Porrima-SGE is commit ``e8784cc``. It adds the 900 MHz
speed grade, ``porrima_900``, for controllers of DDR5-7200 channels, beside
the 800 MHz grade of release 1.0, ``porrima``. Both grades are built from the
same RTL into the same outline with the same pins, so either drops into one
chip floorplan. Every figure and file below comes from one ``make signoff``
of that commit, from a clean checkout placed beside the locked limits. That
run built both levels, ran their sign-off side by side and then the
project's own checks, and was stopped with the session in its project checks, after sign-off runs 10 and 11 had both ended in SIGNOFF PASS. The commits after the release commit
change no input of the build. They add the records and documents that
report the run, these notes among them.

Contents
--------

* Everything of release 1.0, with the RTL, the testbench and the 800 MHz
  layout unchanged.
* The sign-off level ``porrima_900``, with its locked limits, its own design
  file (clock periods 1.111 and 2.222 ns), its offset table and its layout
  settings (``flow/porrima_900.mk``).
* Constraints that take the core period from ``CORE_PERIOD`` and derive
  every port budget as the 800 MHz grade's share of the period.
* Hand-off constraints of one mode and corner each, for both grades.

Changes since release 1.0
-------------------------

* ``make signoff`` builds and signs off both levels, and ``make ci`` places
  and checks both.
* The 900 MHz grade takes every pin from the 800 MHz placement, and its
  sign-off holds its pins and outline to the 800 MHz final DEF.
* The final GDS is written without times, so a rebuild repeats it.
* The hand-off SDC is one file a mode and corner (``porrima_func_ss.sdc``,
  ``porrima_func_ff.sdc``, ``porrima_shift_ss.sdc``,
  ``porrima_shift_ff.sdc``), each with one corner's clock arrivals in both
  its ``-max`` and ``-min`` delays. Release 1.0's two files, one a mode, gave
  -49.2 ps of hold at SS on inputs when read back, because their ``-min``
  delays carried the FF arrival. The Liberty views are written from the
  files of their own corner and come out byte for byte as in release 1.0.
* ``make handoff-compare`` holds the two grades' abstracts to the same size
  and pins.

The 800 MHz grade
-----------------

The layout scripts changed only where a level sets a value, and each value
left unset gives release 1.0's command. Layout run 29, the 800 MHz grade of the release run, gave release 1.0's
final DEF, netlist and parasitics bit for bit, so its sign-off, run 10, judged
the released layout again.

``make handoff`` writes the 800 MHz grade's files to ``build/handoff/``. The
abstract, the four Liberty views, the netlist, the parasitics and the offset
table have release 1.0's checksums. The GDS is release 1.0's with its times
cleared: KLayout read the release 1.0 GDS, wrote it again without times and
gave this checksum, and it reports no difference between the two layouts.
The four SDC files are new.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``porrima.gds``
     - ``a5013d98bc444035b0eea09b88847848c90965adc9bb4511c2ea5eb4cf7e742c``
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
   * - ``porrima_func_ss.sdc``
     - ``e9a3554a75d70b73e590a8e0afc11ee2abb9bb03e7eb00cf6257249b8c69eae8``
   * - ``porrima_func_ff.sdc``
     - ``4a7963bc780bb391e844b7521cfdcaa4afc8893701e8a6c488e025f948d52364``
   * - ``porrima_shift_ss.sdc``
     - ``802d8f01b326794d715696c692603f8a8906b92e7e332fd16076df0175fbad2c``
   * - ``porrima_shift_ff.sdc``
     - ``43ce4acf882f83bb6dbb53ec2cd44dc70a2339f030f80935f18006eddb2cd811``
   * - ``porrima.v``
     - ``5152a41f01118aa1e2e6d06ae700736271fad3e7a64a224f7257b4a45487f2f8``
   * - ``porrima.spef``
     - ``b8a5d9f983de1f7c8e59d8b5ec151b420e85194bdbf1c6dc30cbc90b45776a8f``
   * - ``offsets.csv``
     - ``85a81c8862e87afc270c44a6155fc4329b9a87532fefe5b29349ac6e0991e966``

The 900 MHz grade
-----------------

The 900 MHz grade is built by ``make LEVEL=porrima_900``. Synthesis runs
against the 1,111 ps period, and the grade's layout settings
(``flow/porrima_900.mk``) give it its own offset table, M5 and M6 straps at
half the 800 MHz pitch, and a non-default rule on the upper half of the
clock tree. Its flow repairs the paths between ``core_clk`` and
``cfg_clk`` with 25 ps more uncertainty, for the tolerated ``cfg_clk`` skew.
Layout run 30 met every timing, clock, offset and area target that the
project measures itself, and sign-off run 11 judged the rest (figures
below). Its VSS straps differ from the 800 MHz grade's, as listed below. The runs that led there are
recorded in ``runs/grade_900.rst``.

Sign-off run 11: SIGNOFF PASS. Setup +50.0 ps (func SS), hold +8.2 ps, crossings +65.0 / +137.7 ps of setup and +49.7 / +46.5 ps of hold, insertion 332.2 ps and skew 48.0 ps at SS, nominal arrival 298.6 ps (aim about 250 ps, listed), six offsets from -60 to +30 ps within 7.2 ps of their rows, hold buffers 4.57% and SLVT 10.79%, IR 1.76% on VDD and 1.50% on VSS, workload power 61.9 mW, all-hit latency 9 cycles and 2.000 cycles a line. ``make handoff-compare`` fails on the VSS straps (Open and listed).

``make LEVEL=porrima_900 handoff`` writes the 900 MHz grade's files to
``build/porrima_900/handoff/``, with the same names and the same cell,
``porrima``. ``make handoff-compare`` finds its abstract of the same size and
with the same signal pins as the 800 MHz grade's, but its 14 VSS straps end
0.108 um further north (Open and listed).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``porrima.gds``
     - ``381c1952dce0ef79e84c78c58d436d691b39a581ae570d46b0984543c5f7ed01``
   * - ``porrima.lef``
     - ``8d74f07558e9020590d793eb7e15906c5941aa8f77710101b1b8aa7c7249db3d``
   * - ``porrima_func_slow.lib``
     - ``091a091c10f7fd82720a975f3e7ad95027e473c9f4dcd9062e20bf94be79c249``
   * - ``porrima_func_fast.lib``
     - ``77bcb331a9d9d3ddc3af63a085e9fea99e67b234b2305310dac4a06606914ada``
   * - ``porrima_shift_slow.lib``
     - ``030aafcd76efbee02368ab7f9ce8be1f50b2e78a66f3196b87eaa6460210d20d``
   * - ``porrima_shift_fast.lib``
     - ``dd905906d64953b675c6ae5c844851f9e7ccd41ef727570d22dba5bd32beb4a9``
   * - ``porrima_func_ss.sdc``
     - ``fdfbde474ecaeca5fa77531766847f9be233d1900579361a7122eff342b6e06d``
   * - ``porrima_func_ff.sdc``
     - ``fd0e0d74a2a446548e43f1ad331a3031414774d5315de901305caf44f9a4fc4d``
   * - ``porrima_shift_ss.sdc``
     - ``41125d61e80dcfdf122734006d98382267b0a7938d57a1ff3270fa55ff0e109f``
   * - ``porrima_shift_ff.sdc``
     - ``42ae0053b43745234d40d2f5b90612218a0fb69a918ac8b80f4ff95b57544eb3``
   * - ``porrima.v``
     - ``854ee9655396c188ccec7ca583866647d7ad1f7ab775e34680644d756c6e80b7``
   * - ``porrima.spef``
     - ``59187bc61c0fb1c174bab058d86f6d774105135aee8bf67b63cf63b73a539fd2``
   * - ``offsets_900.csv``
     - ``364d2c4de8d41368a39a0ae18e95668a3fc3895f490317765a86a7e6ac472b27``

Open and listed
---------------

* The 900 MHz grade's nominal ``core_clk`` arrival is 298.6 ps at SS, about
  48 ps over the plan's aim of 250 ps. Seven changes to the tree were tried
  and none brought it down on the grade's own netlist
  (``runs/grade_900.rst``). The insertion limit holds (332.2 ps), and
  ``signoff/pending`` lists the aim with its figure.
* The offset step estimates the clock tree before routing, and a delay cell
  that it adds lands 6 to 16 ps later once routed. The data macros of the
  900 MHz grade are therefore scheduled no later than their own buffers
  reach without a delay cell (+15 to +30 ps), smaller than their address
  paths could use.
* The tree attempts of ``runs/grade_900.rst`` were timed on the 800 MHz
  netlist and placement, because a build folder set on make's command line
  reached the make that places the 800 MHz grade. The release commit's
  pins step sets the folder again, and builds in the default folders were
  never affected.
* One mutant survives in both levels' mutation runs (``u_back.back_idle``,
  ``~cmp_valid`` stuck at 1), as in release 1.0.
* No typical-corner view is handed off, and no chip top has read the views
  of either grade.
* The kit's sequential Liberty stops ``scan_clk`` at every clock gate in
  OpenSTA once ``scan_en`` is held at 1. The read-back uses copies without
  that condition, as the sign-off does.
* The 900 MHz abstract's 14 VSS straps end at y = 221.517 um, 0.108 um north of the 800 MHz grade's (``make handoff-compare``), so the supply pins are not exactly the same shapes. Listed in ``signoff/pending``.
* ``make signoff`` of the release commit did not finish: both sign-off runs ended in SIGNOFF PASS, and the run was stopped with the session in its own project checks. The same checks, run beside it on the release build, passed, and the abstract comparison failed as listed above.
* The DRC deck runs on 69 of the die's 345 windows in each sign-off run, so most of either layout is not checked by it.

Estimates
---------

Every path, power and IR figure through an SRAM rests on the kit's
typical-only fakeram views with a 10% derate, and on the specification's
power for each macro, scaled by 900/800 on the 900 MHz grade. The SRAM
what-if scales the macros by the kit's standard-cell SS-to-TT ratio, which
a memory array need not follow, so it is an estimate too. The IR drop
assumes one VDD and one VSS M8 rail every 20 um over the block.
