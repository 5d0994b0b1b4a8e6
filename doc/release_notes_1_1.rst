Porrima-SGE release 1.1
=======================

Release 1.1 of Porrima-SGE is commit ``5983cfe``. It adds the 900 MHz
speed grade, ``porrima_900``, for controllers of DDR5-7200 channels, beside
the 800 MHz grade of release 1.0, ``porrima``. Both grades are built from the
same RTL into the same outline with the same pins, so either drops into one
chip floorplan. Every figure and file below comes from one ``make signoff``
of that commit, from a clean checkout placed beside the locked limits. That
run built both levels (layout runs 35 and 36), ran their sign-off side by
side (sign-off runs 12 and 13), then the project's own checks, the hand-off
checks of each level, the comparison of the two abstracts and the
four-state reset check, and ended with exit status 0 after 2 hours 43 minutes. The commits after the release
commit change no input of the build. They add the records and documents
that report the run, these notes among them.

An earlier release commit, ``e8784cc``, signed off both levels too, but its
900 MHz abstract's M7 VSS straps ended 0.108 um north of the 800 MHz
grade's. That commit is not a release; the fix is described under The
900 MHz grade.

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
  and pins, supply straps included.
* The power grid takes the M6 strap offset from a level setting
  (``PDN_M6_OFFSET``); unset, it is release 1.0's.

The 800 MHz grade
-----------------

The layout scripts changed only where a level sets a value, and each value
left unset gives release 1.0's command. Layout run 35, the 800 MHz grade of the release run, gave release 1.0's
final DEF, netlist and parasitics bit for bit, so its sign-off, run 12, judged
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
half the 800 MHz pitch, its M6 straps three tracks lower so that every one
lies inside the core and the M7 supply straps end where the 800 MHz grade's
do, and a non-default rule on the upper half of the clock tree. Its flow
repairs the paths between ``core_clk`` and ``cfg_clk`` with 25 ps more
uncertainty, for the tolerated ``cfg_clk`` skew. Its offset table is built
in order, the index tag row first, and each late row is what its macro's
buffer reaches without a delay cell. Layout run 36 met every timing, clock,
offset and area target that the project measures itself, and sign-off run
13 judged the rest (figures below). Its final DEF is that of layout run 34.
The runs that led there are recorded in ``runs/grade_900.rst``.

Sign-off run 13: SIGNOFF PASS. Setup +35.4 ps (func SS) and +3,817 ps (shift), hold +4.5 ps (shift, FF; +5.8 ps in func), IR 1.77% on VDD and 1.47% on VSS and workload power 61.9 mW (estimates), DRC (0 violations, 71,923 markers in the rules that stock blocks break too) and LVS pass. Crossings +57.8 / +177.8 ps of setup and +50.7 / +41.8 ps of hold (path groups), insertion 333.7 ps and skew 43.4 ps at SS, nominal arrival 296.4 ps (aim about 250 ps, listed), six offsets from -60 to +35 ps within 7.8 ps of their rows, hold buffers 4.40% and SLVT 10.78%, all-hit latency 9 cycles and 2.000 cycles a line.

``make LEVEL=porrima_900 handoff`` writes the 900 MHz grade's files to
``build/porrima_900/handoff/``, with the same names and the same cell,
``porrima``. The abstract, ``porrima.lef``, is byte for byte the 800 MHz grade's (the same
SHA-256), so both grades have the same size, signal pins and supply straps,
and ``make handoff-compare`` passes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``porrima.gds``
     - ``8e335f479ea07266f0d90ea97a67ad7475438f332d2870030fb8fe2792fbbd21``
   * - ``porrima.lef``
     - ``f8f5fb3a87b77ee412aeefe8076f924e1a06c36b72d9bf2b5c0f3b82168fa7d8``
   * - ``porrima_func_slow.lib``
     - ``ebba337dcf07cc02a18f24c811999207f5eb684991815783939a72b963751f84``
   * - ``porrima_func_fast.lib``
     - ``bd0a80d70be00823d17021d8db638a816925738cc35cc916f0e42a36aaaba6b6``
   * - ``porrima_shift_slow.lib``
     - ``4de00b6adc1a52f9ca16daebe6c3ad09933d1a94365a59a0e0c958abd5f69c23``
   * - ``porrima_shift_fast.lib``
     - ``ce8eca4a9461774ddb9d50c05da00c099690fd17bea19918b398e822053bde5f``
   * - ``porrima_func_ss.sdc``
     - ``61625747506673746b5258d1d2bcf4fd7e0fa3c2bcab2bffea256022e11ab7aa``
   * - ``porrima_func_ff.sdc``
     - ``e8c9397795033bf3221297fe540fc0e441b061e72d77f18ffb477247eab463b2``
   * - ``porrima_shift_ss.sdc``
     - ``347f9e30345f2968ec531d2c6364a3024cf7ed69a26a6c1c5c1698001fa86dfc``
   * - ``porrima_shift_ff.sdc``
     - ``61fcd60a690912bce41483a934f305465240f7e63d859fa77dacc3ebc58f99f8``
   * - ``porrima.v``
     - ``a701d4e25d992a8b558ba650586d982b1963b2adef0da87bb2e3235816fd7606``
   * - ``porrima.spef``
     - ``5f1fac51ac99e977f3783ba2a31edd0e11a33529f7da716af5d7cc2c441dd7db``
   * - ``offsets_900.csv``
     - ``3fa3035b294d8637fb82bffddd4bd1f1570a63335011129962047e7b24f8afe3``

Open and listed
---------------

* The 900 MHz grade's nominal ``core_clk`` arrival is 296.4 ps at SS, about
  46 ps over the plan's aim of 250 ps. The first notes said that seven
  tree changes had been tried on the grade's own netlist; they had run on
  the 800 MHz netlist, through a fault of the build folder variable
  (``runs/grade_900.rst``). After the release run, fourteen tree runs on the
  grade's own netlist (layout runs 37 to 50, ``runs/clock_tree_900.rst``)
  reached 291.3 ps at best, with a stronger root buffer, which the release
  does not take. Seven more (layout runs 56 to 62) reached 272.2 ps with
  BUFx12f in the tree's inner stages and a non-default rule on every level,
  but with that tree the data macros' rows of the offset table no longer
  serve their address paths, so it waits for a table derived again from it.
  Layout run 63 derives one (273.8 ps nominal, 302.7 ps insertion); it has
  not been signed off. The insertion limit holds (333.7 ps), and
  ``signoff/pending`` lists the aim with its figures.
* The offset step estimates the clock tree before routing, and a delay cell
  that it adds lands 6 to 16 ps later once routed; the data tag lands about
  10 ps earlier than estimated. The data macros of the 900 MHz grade are
  therefore scheduled at what their own buffers reach without a delay cell
  (+20 to +35 ps). The data tag's pin lands 7.8 ps before its row (+19 ps),
  within the offset check's 10 ps but with the least margin of the six.
* Each change to the 900 MHz grade's grid moved its placement and clock
  tree, so its offset table fits this layout and must be set again if the
  grid or placement changes (runs 31 to 34).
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
* Hold at FF on the 900 MHz grade is thin. Sign-off run 13 gives +4.5 ps (shift) and +5.8 ps (func) at FF, against +8.2 ps in sign-off run 11; the memory inputs have +1.9 ps in the project's path groups; and the SDC read back gives +6.6 ps at FF and +26.0 ps at SS on the inputs, against +44.9 ps at SS in the first release attempt. A chip top that times the block flat may read hold inside it a few picoseconds worse.
* The DRC deck runs on 69 of the die's 345 windows in each sign-off run, so most of either layout is not checked by it.

Estimates
---------

Every path, power and IR figure through an SRAM rests on the kit's
typical-only fakeram views with a 10% derate, and on the specification's
power for each macro, scaled by 900/800 on the 900 MHz grade. The SRAM
what-if scales the macros by the kit's standard-cell SS-to-TT ratio, which
a memory array need not follow, so it is an estimate too. The IR drop
assumes one VDD and one VSS M8 rail every 20 um over the block.
