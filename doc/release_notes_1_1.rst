Porrima-SGE release 1.1
=======================

Release 1.1 of Porrima-SGE is commit ``424d221``. It adds the 900 MHz
speed grade, ``porrima_900``, for controllers of DDR5-7200 channels, beside
the 800 MHz grade of release 1.0, ``porrima``. Both grades are built from the
same RTL into the same outline with the same pins, so either drops into one
chip floorplan. Every figure and file below comes from one ``make signoff``
of that commit, from a clean checkout placed beside the locked limits. That
run built both levels (layout runs 65 and 66), ran their sign-off side by
side (sign-off runs 16 and 17), then the project's own checks, the hand-off
checks of each level, the comparison of the two abstracts and the
four-state reset check, and ended with exit status 0 after 3 hours 5 minutes. The commits after the release
commit change no input of the build. They add the records and documents
that report the run, these notes among them.

Two earlier commits were released as 1.1 and are replaced by this one.
``5983cfe`` signed off both levels (sign-off runs 12 and 13, and again 14
and 15 on a replaced machine), with the 900 MHz grade's first clock tree,
whose nominal arrival was 296.4 ps at SS. ``424d221`` gives the 900 MHz
grade a tree of BUFx12f cells (273.8 ps) and an offset table derived for
it; the 800 MHz grade and every other file of the build are unchanged, and
its hand-off files have the checksums that ``5983cfe`` gave. The first
release commit, ``e8784cc``, signed off both levels too, but its 900 MHz
abstract's M7 VSS straps ended 0.108 um north of the 800 MHz grade's. The
fix is described under The 900 MHz grade.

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
left unset gives release 1.0's command. Layout run 65, the 800 MHz grade of the release run, gave release 1.0's
final DEF, netlist and parasitics bit for bit, so its sign-off, run 16, judged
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
do, and a clock tree with BUFx12f cells for its root and inner stages and a
non-default rule on every level. Its flow repairs the paths between
``core_clk`` and ``cfg_clk`` with 25 ps more uncertainty, for the tolerated
``cfg_clk`` skew. Its offset table is built in order, the index tag row
first, and each late row balances its macro's inputs against its read side
with what the macro's own buffer reaches without a delay cell. Layout run 66
met every timing, clock, offset and area target that the project measures
itself, and sign-off run 17 judged the rest (figures below). Its final DEF,
netlist, parasitics and GDS are those of layout runs 63 and 64. The runs
that led there are recorded in ``runs/grade_900.rst`` and
``runs/clock_tree_900.rst``.

Sign-off run 17: SIGNOFF PASS. Setup +49.7 ps (func SS) and +3,817 ps (shift), hold +6.6 ps (shift, FF; +7.2 ps in func), IR 1.77% on VDD and 1.47% on VSS and workload power 62.3 mW (estimates), DRC (0 violations, 67,774 markers in the rules that stock blocks break too) and LVS pass, pins and outline held to the 800 MHz final DEF. Crossings +75.7 / +204.0 ps of setup and +35.7 / +53.5 ps of hold (path groups), insertion 302.7 ps and skew 64.3 ps at SS, nominal arrival 273.8 ps (aim about 250 ps, listed), six offsets from -60 to +32 ps within 4.3 ps of their rows, hold buffers 4.89% and SLVT 15.30%, all-hit latency 9 cycles and 2.000 cycles a line. Against the tree of ``5983cfe`` (sign-off run 13), setup at SS gained 14.3 ps and hold at FF 2.1 ps.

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
     - ``345be6941adc1f89af0d3f6ffa04a896798971cf3b8e18e587eaae715f98442f``
   * - ``porrima.lef``
     - ``f8f5fb3a87b77ee412aeefe8076f924e1a06c36b72d9bf2b5c0f3b82168fa7d8``
   * - ``porrima_func_slow.lib``
     - ``7b45760533daa30fe96d534f619f16261cc1600264916d1c28301579ec0b7132``
   * - ``porrima_func_fast.lib``
     - ``e029b4158757f652f2e9d51079af929142d54d4bfaf5881a38b4761d9b8f35a4``
   * - ``porrima_shift_slow.lib``
     - ``12f4fd924fcd708941c7877e756331e1e5965dee453f23f8d28440f16f4b9098``
   * - ``porrima_shift_fast.lib``
     - ``6051ce84190638ce555453ede3741fc58f33943d1d90a303b0d5caefad765384``
   * - ``porrima_func_ss.sdc``
     - ``66cfdad778a608c9ac9099bd59ce85047eba2c1e9113b03f37fd2cc902a1cfe9``
   * - ``porrima_func_ff.sdc``
     - ``cc57868b74523f0040be0a1f9bd9a168a5f9b412b760638d43cba285af0c56b1``
   * - ``porrima_shift_ss.sdc``
     - ``e4aaeb29f87aa1dfaa83ff8d2aa2561347dd097b48fe8b56d4fa6a93775417f6``
   * - ``porrima_shift_ff.sdc``
     - ``14ccb13764e76dddaa44ef9f923975471b7d830af984881b4f751c528871a840``
   * - ``porrima.v``
     - ``4081102954452dc05649e56e0b22d166e272894a39062670f83bb4a702f28b17``
   * - ``porrima.spef``
     - ``f49b5699685de4eb1fcdfec276c773a1a252fe65e62a54dd5148f54a20aaf49d``
   * - ``offsets_900.csv``
     - ``be915d38e7860c208f28dc857b0b51b598cd511f213beb24da3f4bd7b0370941``

Open and listed
---------------

* The 900 MHz grade's nominal ``core_clk`` arrival is 273.8 ps at SS, about
  24 ps over the plan's aim of 250 ps. The first notes said that seven
  tree changes had been tried on the grade's own netlist; they had run on
  the 800 MHz netlist, through a fault of the build folder variable
  (``runs/grade_900.rst``). Twenty-one tree runs on the grade's own netlist
  followed (layout runs 37 to 50 and 56 to 62,
  ``runs/clock_tree_900.rst``). The release takes the best kind, BUFx12f in
  the tree's root and inner stages and a non-default rule on every level
  (272.2 ps in run 61, 273.8 ps with the offset table derived for it),
  against 296.4 ps in the tree of ``5983cfe``. The insertion limit holds
  (302.7 ps), and ``signoff/pending`` lists the aim with its figures.
* The stronger tree brought ``core_clk`` down more than ``cfg_clk``: at SS
  the ``cfg_clk`` flip-flops arrive 25.0 ps before the ``core_clk`` ones on
  average (9.6 ps in the tree of ``5983cfe``). The skew limit and the
  crossings' 25 ps hold; the two trees were not balanced closer.
* The offset step estimates the clock tree before routing, and a delay cell
  that it adds lands 6 to 16 ps later once routed. The 900 MHz grade's rows
  are therefore each what its macro's own buffer reaches without a delay
  cell; every pin lands within 4.3 ps of its row.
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
* Hold at FF on the 900 MHz grade is the thinnest of the two grades: sign-off run 17 gives +6.6 ps (shift) and +7.2 ps (func) at FF, against +7.6 ps on the 800 MHz grade, and the SDC read back gives +8.5 ps at FF and +23.4 ps at SS. A chip top that times the block flat may read hold inside it a few picoseconds worse.
* Sign-off's routing check notes that nets with a non-default rule are held to the LEF's spacing, not to the rule's. The 900 MHz grade's clock tree carries the rule on every level, so its wider clock spacing is the router's and not checked by sign-off.
* The DRC deck runs on 69 of the die's 345 windows in each sign-off run, so most of either layout is not checked by it.

Estimates
---------

Every path, power and IR figure through an SRAM rests on the kit's
typical-only fakeram views with a 10% derate, and on the specification's
power for each macro, scaled by 900/800 on the 900 MHz grade. The SRAM
what-if scales the macros by the kit's standard-cell SS-to-TT ratio, which
a memory array need not follow, so it is an estimate too. The IR drop
assumes one VDD and one VSS M8 rail every 20 um over the block.
