# Porrima-SGE

Porrima-SGE is the gather engine of a CXL memory-expansion controller. The
host reads a 64-byte line from a remapped window, and the block reads that
line's 32-bit indices from an index vector in memory, fetches the memory lines
that hold the indexed elements and returns them packed as one dense line. It
is one flat ASAP7 block, `porrima`, with eight SRAM macros (index line buffer,
data line buffer and their tags), built from hand-written Verilog to GDS at
800 MHz and signed off in modes `func` and `shift` at the SS and FF corners.
The controller carries four instances, one per DDR5 channel pair.

![Routed layout of release 1.0 (layout run 19, which runs 21, 26 and 29 repeat)](runs/routed.png)

## Grades

The block comes in two speed grades, built from the same RTL into the same
149.040 by 223.560 um outline with the same pins, so that either drops into
one chip floorplan.

| grade | sign-off level | core_clk | build folder | offset table |
|---|---|---|---|---|
| 800 MHz, DDR5-6400 controllers | `porrima` | 1,250 ps | `build/` | `doc/offsets.rst` |
| 900 MHz, DDR5-7200 controllers | `porrima_900` | 1,111 ps | `build/porrima_900/` | `doc/offsets_900.rst` |

Make targets take `LEVEL=porrima` (the default) or `LEVEL=porrima_900`.
The 900 MHz grade's settings are in `flow/porrima_900.mk`, and
`flow/levels.mk` holds what differs between the levels.

![Floorplan of the 900 MHz grade: macros, placement density (0 to 100%, macros at 100%) and the clock tree from the clock muxes down to the clock gates, the SRAM clock pins and the ungated flip-flops in red, routing left out (drawn from the final DEF of layout run 64, which equals runs 63 and 66)](runs/floorplan_porrima_900.png)

## Status

This is **release 1.1.1**, commit `c4c9d41`. `make signoff` of that commit, from a clean checkout beside the locked limits with an empty build folder, built layout runs 67 (800 MHz) and 68 (900 MHz), wrote both hand-offs, ran sign-off runs 18 (`porrima`) and 19 (`porrima_900`) side by side, then the project's own checks, the hand-off view check and the read-back of each level, the comparison of the two abstracts and the four-state reset check, and ended with exit status 0 after 1 hour 26 minutes. Both sign-off runs ended in SIGNOFF PASS, and every hand-off file of both grades that the release 1.1 notes list has the checksum given there, so both layouts are release 1.1's. Release 1.1.1 corrects the documents (the all-hit latency, the order of memory reads, the two AXI4-Lite write readies that are not registered at the pin, and seven behaviours that they left open) and makes each build stage take every file and setting that its commands read; its notes are in `doc/release_notes_1_1_1.rst`, and those of release 1.1 (commit `424d221`, sign-off runs 16 and 17, the same figures) in `doc/release_notes_1_1.rst`. The commits after the release commit add these notes, the run records and the README figures of the run.

Release 1.1 was first issued as commit `5983cfe` (sign-off runs 12 and 13, repeated as runs 14 and 15 on a replaced machine), with the 900 MHz grade's first clock tree, whose nominal arrival was 296.4 ps at SS. Commit `424d221` gives that grade a tree of BUFx12f cells with a non-default rule on every level and an offset table derived for it (`runs/clock_tree_900.rst`); nothing else of the build changed, and the 800 MHz grade's hand-off files have the checksums of release 1.0 and of `5983cfe`. The first release attempt, commit `e8784cc`, signed off both levels too (sign-off runs 10 and 11), but `make handoff-compare` found the 900 MHz abstract's M7 VSS straps 0.108 um longer than the 800 MHz grade's. The 900 MHz grade's M6 straps now start three tracks lower, so that its straps stay inside the core (`runs/grade_900.rst`, runs 31 to 34).

The 800 MHz grade closes with the clock schedule of release 1.0 and its
layout is unchanged: layout run 65 gave release 1.0's final DEF, netlist
and parasitics bit for bit, and run 67 release 1.1's netlist, parasitics and GDS. The 900 MHz grade closed by synthesis against
the 1,111 ps period, a stronger clock tree, a clock schedule of its own (the
data tag macro 24 ps late, the data macros 8 to 32 ps late, the index tag
macro 60 ps early), crossings repaired for the tolerated cfg_clk skew, and
M5 and M6 straps at half the pitch for its scaled SRAM power. Its nominal
clock arrival is 273.8 ps at SS against the plan's aim of about 250 ps,
which `signoff/pending` lists; the insertion limit of 350 ps holds (302.7
ps). Twenty-one clock tree trials on the grade's own netlist (layout runs
37 to 50 and 56 to 62, `runs/clock_tree_900.rst`) reached 272.2 ps at best
with the kind of tree that the release takes. Hold at FF on this grade is
+6.6 ps in sign-off runs 17 and 19, against +7.6 ps on the 800 MHz grade.

The RTL and the testbench are those of release 1.0. Figures on the SRAM
paths, power and IR drop rest on the kit's typical-only fakeram timing
views and on the specification's power figure for each macro (scaled by
900/800 on the 900 MHz grade), so they are estimates. `make ci` (`.ci/run`) passed on a clean checkout of the release commit `c4c9d41` with an empty HOME, in 6 minutes 54 seconds, beside the release run's layout builds.

## Targets and measured results

Figures of the 800 MHz grade come from sign-off run 18 and layout run 67, and
those of the 900 MHz grade from sign-off run 19 and layout run 68, both of
one `make signoff` of commit `c4c9d41`, unless the row says otherwise;
sign-off runs 16 and 17 and layout runs 65 and 66 of release 1.1 gave the
same figures. The project's checks in that run measured runs 67 and 68,
whose GDS, netlist and parasitics are release 1.1's: run 67's layout is
release 1.0's (run 19's), and run 68's is that of runs 63 and 64, on which
the path groups and the SRAM what-if were read.

| target | limit | 800 MHz, `porrima` | 900 MHz, `porrima_900` | run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off runs 18 and 19 |
| All-hit latency, two lines a dense line | at most 16 cycles | 9 cycles | 9 cycles | bench `+test=workload`, goals |
| All-hit rate, two lines a dense line | at most 2.0 cycles a line | 2.000 (sliding pattern 2.000) | 2.000 (sliding pattern 2.000) | bench `+test=workload`, `+test=repeat`, goals |
| Testbench runs on the RTL | all pass | 11 of 11 | 11 of 11, at the 1.111 ns period | sign-off runs 18 and 19 |
| Coverage, lines and branches | at least 90% | 100% of 483 lines, 100% of 261 branches | 100% of 483 lines, 100% of 261 branches | sign-off runs 18 and 19 |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off runs 18 and 19 |
| Setup, func, SS with 5% OCV | at least 0 | +52.7 ps (func SS); shift +3,821 ps | +49.7 ps (func SS); shift +3,817 ps | sign-off runs 18 and 19 |
| Hold, every mode, SS and FF | at least 0 | +7.6 ps (FF) | +6.6 ps (FF, shift; func +7.2 ps) | sign-off runs 18 and 19 |
| cfg_clk against core_clk at the pins | +-25 ps tolerated: 25 ps of setup at SS and hold at FF on the crossings | +48.6 ps setup (layout run 19) | +75.7 / +204.0 ps setup, +35.7 / +53.5 ps hold (cfg to core / core to cfg) | layout run 63 (= 64, 66 and 68), `make path-groups` |
| Die area | at most 33,319.4 um2 | 33,319.4 um2 | 33,319.4 um2, outline and pins held to the 800 MHz layout | goals, frozen check of run 19 |
| Starting utilization | 56% (800 MHz); reported (900 MHz) | 56.45% | 56.42% | layout runs 67 and 68, `make project-checks` |
| Outline, height over width | 1.5 | 1.5000 | 1.5000 | layout runs 67 and 68 |
| core_clk insertion delay at SS | at most 350 ps | 344.3 ps | 302.7 ps | layout runs 67 and 68 |
| core_clk nominal arrival at SS | about 250 ps (900 MHz aim) | 315.7 ps | 273.8 ps, listed in `signoff/pending`; 272.2 ps at best in the tree trials (layout run 61) | layout runs 67 and 68; runs 37 to 50 and 56 to 62 |
| Skew among flip-flops outside the schedule | at most 80 ps | 56.7 ps | 64.3 ps | layout runs 67 and 68 |
| Scheduled offsets, SRAM clocks and merge loop | within 120 ps, table matches the layout | 3 rows, largest 60.1 ps, every pin within 3.2 ps | 6 rows, largest 63.0 ps, every pin within 4.3 ps | layout runs 67 and 68, `doc/offsets.rst`, `doc/offsets_900.rst` |
| SRAM paths with the macros slowed by the kit's SS/TT ratio | non-negative (aim) | +52.0 ps or more (estimate) | +37.6 ps or more (estimate) | layout runs 19 and 63, `make sram-whatif` |
| Hold buffers, share of cell area | under 10% | 4.20% | 4.89% | layout runs 67 and 68 |
| SLVT share of cells | at most 32% | 8.70% | 15.30% | layout runs 67 and 68 |
| Scan chains | 16, near-equal | 16 chains of 543 to 696, all shifted | 16 chains of 543 to 696, all shifted | layout runs 67 and 68, scan shift simulation |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | M1 to M7, 0 router violations | layout runs 67 and 68 |
| Static IR drop per rail | at most 3% | 2.64% on VDD, 2.78% on VSS (estimate) | 1.77% on VDD, 1.47% on VSS (estimate) | sign-off runs 18 and 19 |
| Power in the workload run, TT | (recorded) | 54.9 mW, 46.6 mW of it in the SRAMs (estimate) | 62.3 mW, 52.3 mW of it in the SRAMs (estimate) | sign-off runs 18 and 19 |
| DRC, LVS | kit deck, no new class | DRC pass (0 violations, 47,600 markers in stock rules), LVS pass | DRC pass (0 violations, 67,774 markers in stock rules), LVS pass | sign-off runs 18 and 19 |
| Cell count | about 50,000 placed instances (estimate) | 46,141 synthesized cells at first synthesis, 59,804 placed | 46,559 synthesized cells, 63,011 logic cells after routing | first synthesis, layout runs 67 and 68 |

The cell count is close to the estimate at `LANES` = 8, so the lane count
stays at 8. The merge table is 16% over its planned cells and the line
assembly 21% under (`runs/synthesis.rst`).

## Exit criteria

| criterion | result | run |
|---|---|---|
| A table of every intentional clock offset, with its path and reason, that matches the routed database, every offset within limit | 800 MHz: `doc/offsets.rst` and `signoff/offsets.csv`, 3 rows, every pin within 3.2 ps, largest 60.1 ps. 900 MHz: `doc/offsets_900.rst` and `signoff/offsets_900.csv`, 6 rows, every pin within 4.3 ps, largest 63.0 ps. All under 120 ps | layout runs 67 and 68, `make project-checks` in `make signoff` |
| Hold-buffer share from the final routed database | 4.20% (800 MHz) and 4.89% (900 MHz) of standard-cell area, under 10% | layout runs 67 and 68, `make check-hold-share` |
| The all-hit run, each dense line's elements in two lines: at most 16 cycles of latency and one line every two cycles | 9 (release 1.0) and 9 cycles, 2.000 (sliding pattern 2.000) and 2.000 (sliding pattern 2.000) cycles a line | `+test=workload`, goals of sign-off runs 18 and 19 |
| Hand-over views | GDS, abstract LEF, Liberty of both modes at SS and FF, SDC by mode and corner, netlist, SPEF and the offset table of each grade, written by `make handoff`; `make handoff-check` passes on both, the fast views' clock-to-output at 0.49 to 0.76 of the slow views'; `make handoff-compare` passes (the 900 MHz abstract is byte for byte the 800 MHz grade's); the SDC read back at each corner gives func setup +49.0 / +45.6 ps at SS, hold +29.4 / +23.4 ps at SS and hold +9.4 / +8.5 ps (sign-off: setup +52.7 / +49.7 ps, hold +7.6 / +6.6 ps) at FF (800 / 900 MHz) | layout runs 67 and 68, `make signoff` |

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), the open tools OpenROAD, OpenSTA, Yosys,
Verilator and KLayout, the sign-off command `signoff`, which this project
needs and which judges every check that it names, and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
lists with the step that each one runs.

| command | what it does | time on 8 cores |
|---|---|---|
| `make ci` | the landing checks of both levels, also run by `.ci/run` (the test command) | about 7 minutes (.ci/run of `c4c9d41`) |
| `make bench` | the eleven testbench runs on the RTL | about 2 minutes |
| `make model` | the merge-table protocol models (outside CI, needs rumur) | about 3 minutes |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching | about 1 minute |
| `make final` | clock tree with the offsets, routing, fill, final database, DEF, SPEF and GDS | about 4 minutes |
| `make handoff` | GDS, abstract LEF, Liberty of both modes at SS and FF, netlist, SPEF, SDC by mode and corner and offset table in `build/handoff/` (`build/porrima_900/handoff/` with `LEVEL=porrima_900`) | about 5 minutes |
| `make handoff-compare` | the two grades' abstracts against each other: size, pin names, layers and shapes | seconds |
| `make path-groups`, `make sram-whatif` | setup and hold by path group, and the SRAM what-if, on the routed database | about 2 minutes |
| `make offset-rows` | each offset row's inputs and read side at SS, as built and with its pin at the nominal arrival, on the routed database | about 1 minute |
| `make path-groups-placed` | the same groups on the placed design, with ideal clocks | about 1 minute |
| `make floorplan-picture` | the picture of a level's macros, placed cells and clock tree, from its final DEF | about 1 minute |
| `make signoff` | both levels from a clean checkout to GDS and the hand-off, their sign-off side by side, the project's own checks and the hand-off checks | about 1.5 hours for both levels (release run of `c4c9d41`: 1 h 26 min; 3 h 5 min for `424d221` on the earlier machine) |

`make ci` runs the sign-off's lock, design, bench, coverage and mutant checks,
then, for each level, the flow through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply), the
equivalence proof of the placed netlist against the RTL, the sign-off's early
checks on the placed layout, the floorplan and scan check, and the four-state
reset check, the last two also on a bad input that must fail.
`make project-checks-bad`, `make handoff-check-bad` and
`make path-groups-bad` show the project's own checks failing on bad inputs.
The floorplan check holds the 800 MHz grade's starting utilization to 56%
and reports the 900 MHz grade's, whose outline is the 800 MHz grade's.

`build/` holds every result and is never committed. Each stage is redone when
the content of its inputs changes. A stage's inputs are the files that its
commands read, the level's settings that reach them (the core period and
crossing margin among them), the commands themselves as make expands them,
and, for the stages of the layout flow, every setting given on the make
command line (`flow/flow.mk`). The 800 MHz placement that the 900 MHz grade
takes its pins from is built from the 800 MHz grade's own settings alone.
The installed tools and the ASAP7 kit are not among the inputs: after a
change of either, start from an empty build folder.

Two scripts of the 900 MHz grade's clock tree trials stay in `runs/`,
outside the build and CI, for the record: `runs/clock_gate_copies.tcl`
(layout runs 39 and 40, run at commit `1aeb505`) and
`runs/clock_buffer_swap.tcl` (layout run 59, run at commit `2634afd`). The
release layout needs neither; each one's header gives the command it ran
with.

## Documents

The specification is in `doc/`: `doc/specification.rst` (the plan, with the
floorplan and clocking), `doc/interface.rst` (ports, registers and ordering,
complete enough to verify from), `doc/integration.rst` (what the chip team
needs, with the hand-off files, for both grades), `doc/offsets.rst` and
`doc/offsets_900.rst` (the clock offset tables),
`doc/design_review.rst`, `doc/protocol.rst` (the merge-table protocol
models), `doc/release_notes.rst` (release 1.0) and
`doc/release_notes_1_1.rst` and `doc/release_notes_1_1_1.rst`. Run records are in `runs/`, with the runs
table in `runs/README.rst`; the 900 MHz grade's runs are in
`runs/grade_900.rst` and `runs/clock_tree_900.rst`. Open items are listed in `signoff/pending`.
