# Porrima-SGE

Porrima-SGE is the gather engine of a CXL memory-expansion controller. The
host reads a 64-byte line from a remapped window, and the block reads that
line's 32-bit indices from an index vector in memory, fetches the memory lines
that hold the indexed elements and returns them packed as one dense line. It
is one flat ASAP7 block, `porrima`, with eight SRAM macros (index line buffer,
data line buffer and their tags), built from hand-written Verilog to GDS at
800 MHz and signed off in modes `func` and `shift` at the SS and FF corners.
The controller carries four instances, one per DDR5 channel pair.

![Routed layout of release 1.0 (layout run 19, which run 21 repeats)](runs/routed.png)

## Status

This is **release 1.0**, commit `9599a26`, and the design is **signed
off**. `make signoff` ran once from a clean checkout of that commit, placed
beside the locked limits, and ended with exit 0 after 2 hours 19 minutes: it built
layout run 21 from the RTL, wrote the hand-off views, and sign-off run 5
ended in SIGNOFF PASS (lock compared and passed). The project's own checks,
the four-state reset check, the hand-off view check and the read-back of the
hand-off constraints passed on the same database. The figures below come
from that run, and `runs/signoff.csv` is its record. Layout run 21 has the
same final DEF as layout run 19 but for the name of one net, so the
path-group and what-if figures of run 19 hold for it. No item is pending, so there is no `signoff/pending` or
`tb/pending`. The release notes are in `doc/release_notes.rst`. The
commits after the release commit change no input of the build: they add
this README, the run records and the documents that report the run.

The block closes with a clock schedule: the data tag macro is clocked 20 ps
late, the four data macros 15 ps late and the index tag macro 60 ps early,
each for the SRAM path with the least setup slack (`doc/offsets.rst`). The
plan's other candidates serve no path on this design and are listed as not
taken.

The RTL changed once after its freeze at commit `3b0b48a`: each clock mux
now instantiates one fixed `AO22x2_ASAP7_75t_SL` cell instead of a
behavioural select. The outline stayed as frozen, 149.040 by 223.560 um
(1 wide by 1.5 tall), and the block is flat, so timing across a hierarchy
does not apply inside it.

Figures on the SRAM paths, power and IR drop rest on the kit's typical-only
fakeram timing views and on the specification's power figure for each
macro, so they are estimates. `make ci` passed on a clean checkout of the
release commit with an empty HOME, in 13 minutes.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| All-hit latency, two lines a dense line | at most 16 cycles | 9 cycles | bench `+test=workload`; sign-off run 5 goals |
| All-hit rate, two lines a dense line | at most 2.0 cycles a line | 2.000 (sliding pattern 2.000) | bench `+test=workload`, `+test=repeat`; sign-off run 5 goals |
| Testbench runs on the RTL | all pass | 11 of 11 | sign-off run 5 |
| Coverage, lines and branches | at least 90% | 100% of 483 lines, 100% of 261 branches | sign-off run 5 (11 runs) |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | sign-off run 5 |
| Setup, func, SS with 5% OCV | at least 0 | +52.7 ps (func SS); shift +3,821 ps | sign-off run 5, layout run 21 |
| Hold, every mode, SS and FF | at least 0 | +7.6 ps (FF, func and shift) | sign-off run 5, layout run 21 |
| Die area | at most 33,319.4 um2 | 33,319.4 um2 (149.040 x 223.560 um) | sign-off run 5 goals |
| Starting utilization | 56% | 56.45% | layout run 21, `make project-checks` |
| Outline, height over width | 1.5 | 1.5000 | layout run 21 |
| core_clk insertion delay at SS | at most 350 ps | 344.3 ps | layout run 21 |
| Skew among flip-flops outside the schedule | at most 80 ps | 56.7 ps | layout run 21 |
| Scheduled offsets, SRAM clocks and merge loop | within 120 ps, table matches the layout | 3 rows, 6 SRAM pins, largest 60.1 ps, every pin within 3.2 ps of its row | layout run 21, `doc/offsets.rst` |
| SRAM paths with the macros slowed by the kit's SS/TT ratio | non-negative (aim) | +52.0 ps or more (estimate) | layout run 19, `make sram-whatif` |
| Hold buffers, share of cell area | under 10% | 4.20% | layout run 21 |
| SLVT share of cells | at most 32% | 8.70% | layout run 21 |
| Scan chains | 16, near-equal | 16 chains of 543 to 696, all shifted | layout run 21, scan shift simulation |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | layout run 21 |
| Static IR drop per rail | at most 3% | 2.64% on VDD, 2.78% on VSS (estimate, SRAM power from the specification) | sign-off run 5, layout run 21 |
| DRC, LVS | kit deck, no new class | DRC and LVS pass, 0 violations outside the stock classes | sign-off run 5, layout run 21 |
| Cell count | about 50,000 placed instances (estimate) | 46,141 synthesized cells at first synthesis, 59,804 placed instances | first synthesis, layout run 21 |

The cell count is close to the estimate at `LANES` = 8, so the lane count
stays at 8. The merge table is 16% over its planned cells and the line
assembly 21% under (`runs/synthesis.rst`).

## Exit criteria

| criterion | result | run |
|---|---|---|
| A table of every intentional clock offset, with its path and reason, that matches the routed database, every offset within limit | `doc/offsets.rst` and `signoff/offsets.csv`: 3 rows; the offset check passes with every pin within 3.2 ps of its row and the largest offset 60.1 ps, under 120 ps | layout run 21, `make project-checks` in `make signoff` |
| Hold-buffer share from the final routed database | 4.20% of standard-cell area, under 10% | layout run 21, `make check-hold-share` |
| The all-hit run, each dense line's elements in two lines: at most 16 cycles of latency and one line every two cycles | 9 cycles, 2.000 cycles a line | `+test=workload`, sign-off run 5 goals |
| Hand-over views | GDS, abstract LEF, Liberty of both modes at SS and FF, SDC by mode, netlist, SPEF and the offset table, written by `make handoff`; `make handoff-check` passes and the SDC read back gives func setup +49.0 ps at SS and hold +9.4 ps at FF, shift setup +3,819 ps and hold +9.4 ps (sign-off +52.7, +7.6, +3,821 and +7.6 ps) | layout run 21, `make signoff` |

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), the open tools OpenROAD, OpenSTA, Yosys,
Verilator and KLayout, the sign-off command `signoff`, which this project
needs and which judges every check that it names, and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
lists with the step that each one runs.

| command | what it does | time on 8 cores |
|---|---|---|
| `make ci` | the landing checks, also run by `.ci/run` (the test command) | about 13 minutes |
| `make bench` | the eleven testbench runs on the RTL | about 2 minutes |
| `make model` | the merge-table protocol models (outside CI, needs rumur) | about 3 minutes |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching | about 1 minute |
| `make final` | clock tree with the offsets, routing, fill, final database, DEF, SPEF and GDS | about 4 minutes |
| `make handoff` | GDS, abstract LEF, Liberty of both modes at SS and FF, netlist, SPEF, SDC by mode and corner and offset table in `build/handoff/` | about 5 minutes |
| `make path-groups`, `make sram-whatif` | setup and hold by path group, and the SRAM what-if, on the routed database | about 2 minutes |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off, the sign-off, the project's own checks and the hand-off checks | about 2 hours 19 minutes |

`make ci` runs the sign-off's lock, design, bench, coverage and mutant checks,
the flow through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply), the
equivalence proof of the placed netlist against the RTL, the sign-off's early
checks on the placed layout, the floorplan and scan check, and the four-state
reset check, the last two also on a bad input that must fail.
`make project-checks-bad`, `make handoff-check-bad` and
`make path-groups-bad` show the project's own checks failing on bad inputs.

`build/` holds every result and is never committed. Each stage is redone when
the content of its inputs changes.

## Documents

The specification is in `doc/`: `doc/specification.rst` (the plan, with the
floorplan and clocking), `doc/interface.rst` (ports, registers and ordering,
complete enough to verify from), `doc/integration.rst` (what the chip team
needs, with the hand-off files), `doc/offsets.rst` (the clock offset table),
`doc/design_review.rst`, `doc/protocol.rst` (the merge-table protocol
models) and `doc/release_notes.rst`. Run records are in `runs/`, with the
runs table in `runs/README.rst`. Open items are listed in `signoff/pending`
when a check fails.
