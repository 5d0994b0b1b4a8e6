Porrima-SGE design review
=========================

The plan was reviewed against the Porrima-SGE requirements before design
work began, in three separate readings: ordinary operation, then limits,
errors and mode changes, then the budgets. Each reading worked from the
requirements and the plan alone, took concrete cases through the plan step
by step and kept only faults that it could show with a failing case. Every
finding was fixed in the plan, and the specification carries the fix. A
second reading of the revised plan found the three cases SR1 to SR3. A
reading of the landed design after sign-off run 3 found LR1 to LR10. The
findings on the plan of the 900 MHz speed grade, SG1 to SG5, and LR11 on the
hand-off constraints are given in Speed grade 900 MHz.

Testbench runs are named by their ``+test=`` argument. The protocol models
run with ``make model``. Layout checks are named by the layout run of the
runs table that covers them. The status of a bench run or a layout
check is that of sign-off run 5 on layout run 21 (see Sign-off runs), and
that of a model run is from ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR1
     - Dense lines N and N+1 both need line A. A's tag compare for N hits
       in the cycle in which N+1's lanes match A's entry, and the entry is
       freed because only N's slot was counted. N+1 then waits forever, or
       gets the words of a new line that took the entry. A fill has the
       same gap.
     - high
     - An entry is kept when another slot waits on it or a lane matches it
       in the same cycle.
     - ``+test=repeat`` (one dense line twice back to back),
       ``+test=workload`` (sliding pattern), ``+test=merge`` (fill in the
       cycle a lane joins its entry), ``make model``
     - passes (bench runs and ``make model``)
   * - DR2
     - With four slots held about 6 to 7 cycles each, more than one
       register added on long wires gives one line every 2.25 to 2.5
       cycles, below the required rate.
     - medium
     - Six slots. A slot is held from cycle 4 to cycle 9, and up to six
       added cycles fit within the span and the 16-cycle limit.
     - ``+test=workload`` (hit cycles per line at most 2.0, sliding
       pattern included). The runs table records each register the
       floorplan adds.
     - passes: 2.000 cycles per line, sliding pattern included; no register was added on long wires
   * - DR3
     - A data read is outstanding, software changes the line and writes a
       flush, the walk clears the set, and the old fill then lands with a
       valid tag. Stale data is served after a completed flush. An index
       read across a re-enable with a new index base does the same.
     - high
     - A flush, and a window enable, holds new requests at the window
       compare, drains all requests, merge entries and index reads, walks the
       tags and resumes.
     - ``+test=config`` (flush and re-enable with a data read and an index
       read outstanding, memory changed before it answers)
     - passes (``+test=config``)
   * - DR4
     - 8-byte elements with a data base ending in 0x4 and index 7 put an
       element across two words or two lines, which the word-select
       crossbar can't assemble.
     - medium
     - The data base is aligned to the element size and its low bits read
       as 0.
     - ``+test=config`` (descriptor written with low base bits set reads
       back aligned and gathers correctly)
     - passes (``+test=errors``, ``+test=config``)
   * - DR5
     - A cfg reset clears the window table between the window compare and
       the descriptor snapshot. A request that matched gathers from base 0
       and returns no error.
     - high
     - Compare and snapshot read the table in the same cycle.
     - ``+test=cfg_reset`` (cfg reset in mid-traffic at each core phase,
       every response checked)
     - passes (``+test=cfg_reset``)
   * - DR6
     - A reset asserted asynchronously into synchronous-reset flip-flops
       lets a handshake complete at the reset edge and clears some window
       bits an edge before others, so the core sees a half-cleared enabled
       window.
     - medium
     - Assertion and release are both synchronized. Ready and valid
       outputs are low from the first edge of the synchronized reset.
     - ``+test=core_reset``, ``+test=cfg_reset`` (each reset alone in
       mid-traffic, no handshake in reset, access in the first cycle
       after)
     - passes (``+test=core_reset``, ``+test=cfg_reset``)
   * - DR7
     - The clock enters on the south edge. With the data macros at the far
       end of the tree and offsets of 120 ps either way, the latest sink
       arrives after 350 ps.
     - medium
     - Late offsets are budgeted against 350 ps. A trunk on M6 and M7 runs
       to the die centre. Data buffer and merge loop sit nearest the clock
       entry.
     - Clock-tree run: the project's insertion, skew and offset script on
       the routed database, with the offset table compared
     - passes in layout run 21: 344.3 ps latest arrival, with late offsets
       of 20 and 15 ps on the data tag and data macros
   * - DR8
     - With a 512-bit register between the data macros and the crossbar,
       an early data-macro clock serves no path but costs setup on the
       address and fill paths. An offset without a path breaks the offset
       table's rule.
     - medium
     - The crossbar takes the macro outputs in the tag-compare cycle.
       Offsets are chosen from the placed design's worst paths, each with
       its path.
     - Offset table against the routed database, each row with its slack
       with and without the offset
     - passes: three offsets, each with its path and its slack with and
       without it, offset check clean on layout run 21
   * - DR9
     - Flush events cross between the domains as toggles. A reset of one
       domain alone clears its half of the toggle pair and creates a
       spurious flush or loses one.
     - medium
     - A one-cycle cfg pulse with a core edge detect whose sampling flop
       runs in reset too, so each flush is seen once.
     - ``+test=core_reset``, ``+test=cfg_reset`` (flush just before and
       after each reset, walks counted in WALKS)
     - passes (walk counts in both reset runs)
   * - DR10
     - The IR analysis put feed points at an unstated pitch of the chip's
       M8 rails, so the 3% check could be run against any feed.
     - medium
     - One VDD and one VSS M8 rail every 20 um, stated in the integration
       notes.
     - Sign-off IR check with feed points at those crossings
     - passes: sign-off ir check, 2.64% on VDD and 2.78% on VSS in
       sign-off run 5
   * - SR1
     - An entry misses and goes outstanding. A second lookup of the same
       entry, started in the cycle of the miss, also misses and sends a
       duplicate read with the same tag. The first response fills, the
       entry is freed and taken by another line, and the late duplicate
       then lands as that line's data.
     - high
     - A compare of an entry that is already outstanding is cancelled and
       places nothing.
     - ``+test=review``, ``make model``
     - passes (``+test=review``, ``make model``)
   * - SR2
     - A window is enabled with a new index base. A request reaches the
       window compare before the flush has taken hold and is served from
       index lines left from the window's earlier use.
     - high
     - The ENABLE bit and the flush pulse change at the same cfg edge, and
       the pulse holds the compare in that cycle, before the core's flush
       state is set.
     - ``+test=review``
     - passes (``+test=review``, ``+test=config``)
   * - SR3
     - Registers added on the crossbar path delay the data to the slots.
       By the time it arrives, its entry has been freed and reused, and a
       slot that selects its elements by entry number places the wrong
       line's words.
     - high
     - The served elements are chosen at the compare and carried as a
       mask with the data through any added register.
     - ``+test=review``, ``make model``
     - passes (``+test=review``, ``make model``)
   * - LR1
     - The outline was fixed at RTL freeze, but the project's copy of the
       locked limits had no die-area goal, so sign-off could not hold the
       block to it.
     - low
     - The limits copy carries ``die_area_um2`` of at most 33,319.4 um2.
     - Sign-off lock and goals checks
     - passes: lock and goals checks in sign-off run 5, die area 33,319.4 um2
   * - LR2
     - Every path at a macro is timed on a typical-only view with a 10%
       derate. At SS a macro can be about a third slower than its view, so
       the SRAM paths are where the signed-off figures can be wrong, and no
       table showed their margin.
     - medium
     - Path groups on the routed database and a what-if with every SRAM arc
       scaled by the kit's SS-to-TT ratio (1.3391), kept outside sign-off.
     - ``make path-groups``, ``make sram-whatif``
     - passes in layout run 19: every SRAM group at +52.0 ps or more in the
       what-if (estimate)
   * - LR3
     - The offset script stopped on any table row, so no clock schedule
       could be built, although the requirements ask for closure with
       scheduled skew.
     - medium
     - ``flow/offsets.tcl`` builds every row after the tree and before
       repair. Three rows serve the tightest SRAM paths, and the plan's
       candidates that serve no path are listed as not taken.
     - Offset check on the routed database, ``make check-offsets`` and its
       bad inputs
     - passes in layout run 21: 3 rows, every listed pin within 3.2 ps
       of its row, largest offset 60.1 ps; each bad input fails
   * - LR4
     - A schedule raises the hold need of the paths on the late side of each
       offset, and the block has little room for hold buffers.
     - medium
     - Late offsets are kept to +20 and +15 ps. The hold cost of each row is
       counted on the routed database.
     - ``make offset-hold-cost``, hold-buffer and clock-tree checks
     - passes: hold +7.6 ps at FF in sign-off run 5, hold buffers
       4.20% of cell area, 42 more than without the schedule
   * - LR5
     - Each clock mux was a behavioural select, so synthesis chose the cell
       on each clock (an OA222 that repair later changed), and no two
       netlists need have had the same clock cell.
     - low
     - ``porrima_clock_mux`` instantiates ``AO22x2_ASAP7_75t_SL`` with an
       ``INVx1_ASAP7_75t_R`` on ``test_mode``, kept dont_touch from the
       floorplan on.
     - ``make bench``, ``make equivalence``, ``make reset-sim``, scan shift
       simulation, clock-tree check
     - passes: 11 bench runs and the four-state reset check on the RTL,
       equivalence in CI, 16 chains shifted, insertion 344.3 ps in layout
       run 21
   * - LR6
     - ``make signoff`` had never run to the end in one piece, so no single
       run showed that the committed scripts rebuild a signed-off block.
     - medium
     - One ``make signoff`` from a clean checkout beside the locked limits,
       with no stage taken from another build folder.
     - ``make signoff``
     - passes: ``make signoff`` of the release commit ended with exit 0
       and SIGNOFF PASS (sign-off run 5)
   * - LR7
     - The hand-off constraints sourced port budget procedures from the sign-off
       installation, and the merged flow constraints mixed both modes, so
       another team's tools could not load them.
     - medium
     - ``make handoff`` writes one stand-alone SDC a mode, with every port
       budget as a number against its clock port.
     - ``make handoff-readback`` against the sign-off's worst setup and hold
     - passes: read-back within 3.7 ps of sign-off run 5 in both
       modes
   * - LR8
     - The Liberty views were written from the merged flow constraints and
       never read back, so a missing pin or arc would reach the chip.
     - medium
     - Views of each mode at SS and FF from the mode's own constraints,
       each corner in a session of its own, checked against the netlist,
       the abstract and the die, and the fast views' clock-to-output against
       the slow views'.
     - ``make handoff-check``, ``make handoff-check-bad``
     - passes: ``make handoff-check`` in ``make signoff``, and the
       check fails on each bad view
   * - LR9
     - The integration notes left the skew between ``core_clk`` and
       ``cfg_clk`` at the pins to the integrator, though the block decides
       how much it tolerates.
     - low
     - The notes give the tolerated skew each way, from the cross-domain
       slack at SS and FF.
     - ``make path-groups`` (groups h)
     - passes: 25 ps either way, from the cross-domain slack of layout
       run 19
   * - LR10
     - The interface asked for ``test_mode`` = 0 during reset, while the
       ``+test=scan_clock`` run resets with ``test_mode`` = 1.
     - low
     - The interface, Resets, states that a reset acts through the clock
       that ``test_mode`` selects, and that functional operation starts
       from a reset with ``test_mode`` = 0.
     - ``+test=scan_clock``, ``+test=core_reset``, ``+test=cfg_reset``
     - passes (``+test=scan_clock``, both reset runs) in sign-off run 5

The merge-table protocol models forced one more rule that the review had
not raised, for a compare of an entry that the previous compare had freed. Its
rule and its directed test are given in the Merge-table protocol models
document and the specification, Merge table.

Lesser points raised and settled in the plan: overlapping windows (the
lowest-numbered enabled window serves), the window length (at most 2^30
dense lines, matching the index tag), an outstanding entry is never looked
up, a fill takes a lookup's place in the pipeline, a flush during a walk gets
a walk of its own, and the index tag macro's pins lie on its short edge. The
platform's behavioural SRAM models merge a write into the stored word, and
two of the four macro types have none, so the project writes its own
models. One outstanding index read makes a sweep of index misses slow, which
the requirements leave open.

Speed grade 900 MHz
-------------------

The plan of the 900 MHz grade, ``porrima_900``, was read against its locked
limits and against the results of the 800 MHz grade. Its slack figures are
estimates, those of the 800 MHz grade's layout run 19 less 139 ps, the
difference of the two core periods. The status of each row is that of layout run 66 and
sign-off run 17, of the release 1.1 ``make signoff`` of commit ``424d221``
(``runs/grade_900.rst``, ``runs/clock_tree_900.rst``). Run 66's final DEF,
netlist, parasitics and GDS are those of runs 63 and 64; the path groups,
the what-if and the offset rows were read on run 63, and the project's
checks on run 66.
LR11 was found on the 800 MHz grade's hand-off constraints
and its fix applies to both grades.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - SG1
     - The lookup return into the data tag address misses by about 70 ps at
       900 MHz. The tag macro must then be clocked about 90 ps late, or
       about 97 ps with OCV on the delay cells. At a nominal arrival of
       260 ps the tag macro arrives at 350 to 357 ps, over the insertion
       limit, and a late merge entry that feeds the tag address adds to
       that one for one. At FF the offset is about 45 ps, which takes hold
       into the tag address from +24.8 ps to about -20 ps.
     - high
     - A nominal arrival of at most 250 ps, with the tag macro's offset
       stated. No late offset on merge entries that feed the tag address,
       whose paths are met by logic speed. Hold buffers on the short
       inputs of the address mux.
     - Clock-tree check (insertion, skew, offsets) on the routed database
       of the 900 MHz grade, path groups at SS and FF
     - passes in part: synthesis at 1,111 ps met the tag address (+54.6 ps at
       SS, +31.6 ps of hold at FF) with the tag macro 24 ps late and no
       offset on merge entries; insertion 302.7 ps. The nominal arrival is
       273.8 ps with BUFx12f tree cells (296.4 ps in the first release
       build), not 250 ps, and is listed in ``signoff/pending``;
       twenty-one tree runs on the grade's own netlist (layout runs 37 to
       50 and 56 to 62) reached 272.2 ps at best
   * - SG2
     - The plan's list of misses left out the lookup return into the data
       macro addresses, at -41 ps on D0 and -21, -15 and -8 ps on D1 to
       D3. Late data macro clocks that close them take hold into the write
       data at FF to about -5 ps, on up to 512 pins.
     - medium
     - The paths are listed in the specification. Each data macro gets a
       late offset of its own, paid for by the crossbar side (+112 ps),
       and the hold cost of each is counted.
     - Path groups by macro at SS and FF, offset table with the hold cost
       of each row
     - passes: each data macro has its own row (+32, +17, +8, +21 ps), its
       inputs and read side are read with and without it on one database,
       its hold cost is counted, and hold into the data macros is +25.1 ps
       at FF
   * - SG3
     - Scaled by 900/800, the IR drop comes to about 2.97% on VDD and
       3.13% on VSS, over the limit on VSS. Wider M7 straps would change
       the supply pins, which both grades share.
     - medium
     - The M7 straps stay. The M5 and M6 straps and the vias are made
       denser or wider on both rails.
     - Sign-off IR check with the scaled SRAM power, and the check of pins
       and outline against the 800 MHz grade's final layout
     - passes: sign-off run 17 gives 1.77% on VDD and 1.47% on VSS with the M5 and M6 straps at 2.7 um; the frozen pins check passes, and ``make handoff-compare`` finds the M7 straps of both grades ending at the core edge (y = 221.409 um) since the grade's M6 straps start three tracks lower (runs 31 and 34); the first release attempt's VSS straps ended 0.108 um further north
   * - SG4
     - The integration notes tolerate ``cfg_clk`` 25 ps either way from
       ``core_clk``, from +48.6 ps of cfg-to-core setup at 800 MHz. At
       900 MHz that path is at -90 ps. Closing it to 0 ps would give the
       chip a clock plan that serves one grade only.
     - medium
     - The 900 MHz grade tolerates the same 25 ps either way. The paths
       between the two clocks keep 25 ps of setup at SS and of hold at FF,
       and the ``cfg_clk`` tree comes down with the ``core_clk`` tree.
     - Path groups h.cfg_to_core and h.core_to_cfg at SS and FF, integration
       notes
     - passes: +75.7 and +204.0 ps of setup at SS, +35.7 and +53.5 ps of
       hold at FF (cfg to core, core to cfg); the ``cfg_clk`` flip-flops
       arrive 25.0 ps before the ``core_clk`` ones on average at SS
   * - SG5
     - The outline is fixed. The 800 MHz grade started at 56.45% against the
       floorplan check's 56% within 1%. Synthesis at 1,111 ps and sizing can
       take the 900 MHz grade's start past 57%, and the check would then
       fail a grade whose outline it did not derive.
     - medium
     - The 900 MHz grade's utilization follows from the fixed outline and
       is reported, not held to 56%. Vt swaps are preferred to upsizing.
     - Floorplan check of the 900 MHz grade (outline, pins, keep-outs,
       layers, chains) with the utilization reported
     - passes: the floorplan check of the grade in ``make ci`` reports
       56.42% and passes outline, pins, keep-outs, layers and chains
   * - LR11
     - Read back at SS, the 800 MHz grade's functional hand-off SDC gives
       -49.2 ps of hold on input paths (-57.8 ps in shift mode), because
       its ``-min`` delays carry the FF clock arrival. Hold at SS on the
       port paths can't be read from the hand-off.
     - medium
     - One hand-off SDC per mode and corner (``porrima_func_ss.sdc``,
       ``porrima_func_ff.sdc``, ``porrima_shift_ss.sdc``,
       ``porrima_shift_ff.sdc``), each with its own corner's arrivals.
       Setup and hold are read back at both corners, each with its own
       file.
     - ``make handoff-readback`` on both grades
     - passes: read back on the release build at its own corner, hold at SS from the inputs is +49.6 ps (func) and +44.9 ps (shift) on the 800 MHz grade and +36.4 and +29.5 ps on the 900 MHz grade
