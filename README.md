# Porrima-SGE

Porrima-SGE is the gather engine of a CXL memory-expansion controller. The
host reads a 64-byte line from a remapped window, and the block reads that
line's 32-bit indices from an index vector in memory, fetches the memory lines
that hold the indexed elements and returns them packed as one dense line. It
is one flat ASAP7 block, `porrima`, with eight SRAM macros (index line buffer,
data line buffer and their tags), built from hand-written Verilog to GDS at
800 MHz and signed off in modes `func` and `shift` at the SS and FF corners.
The controller carries four instances, one per DDR5 channel pair.

![Routed layout, run 9](runs/routed.png)

## Status

The design is **signed off**. Sign-off run 3 ended in SIGNOFF PASS on layout
run 9, which `make signoff` rebuilt from a clean checkout of commit
`52ce237`, and the project's own checks passed on the same database
(`runs/signoff.rst`). No item is pending, so there is no `signoff/pending`
or `tb/pending`. The run's figures are in `runs/signoff.csv`. In that run
`make signoff` ended in an error after the project's checks had passed, on a
redundant second call of the scan simulation, which is now removed. The
reset check was then run on its own and passed.

The RTL is frozen at commit `3b0b48a`, and the outline with it: a die of
149.040 by 223.560 um (1 wide by 1.5 tall), sized from the first synthesis so
that cells and macros fill 56% of the core at the start of placement. No RTL
change has been made since. The block is flat, so timing across a hierarchy
does not apply inside it.

Figures on the SRAM paths, power and IR drop rest on the kit's typical-only
fakeram timing views and on the specification's power figure for each
macro, so they are estimates. No offset is applied in the clock tree,
because setup is met without one (`doc/offsets.rst`). `make ci` passed on a
clean checkout of commit `c36f365` with an empty HOME, in 13 minutes.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| All-hit latency, two lines a dense line | at most 16 cycles | 9 cycles | bench `+test=workload`; sign-off run 3 goals |
| All-hit rate, two lines a dense line | at most 2.0 cycles a line | 2.000 (sliding pattern 2.000) | bench `+test=workload`, `+test=repeat`; sign-off run 3 goals |
| Testbench runs on the RTL | all pass | 11 of 11 | sign-off run 3 |
| Coverage, lines and branches | at least 90% | 100% of 484, 100% of 263 | sign-off run 3 (11 runs) |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | sign-off run 3 |
| Setup, func, SS with 5% OCV | at least 0 | +64.0 ps (func SS); shift +3,777 ps | sign-off run 3, layout run 9 |
| Hold, every mode, SS and FF | at least 0 | +8.4 ps (FF, func and shift) | sign-off run 3, layout run 9 |
| Starting utilization | 56% | 56.25% | layout run 9, `make project-checks` |
| Outline, height over width | 1.5 | 1.5000 (149.040 x 223.560 um) | layout run 9 |
| core_clk insertion delay at SS | at most 350 ps | 331.4 ps | layout run 9 |
| Skew among flip-flops outside the schedule | at most 80 ps | 48.3 ps | layout run 9 |
| Scheduled offsets, SRAM clocks and merge loop | within 120 ps | none applied | layout run 9, `doc/offsets.rst` |
| Hold buffers, share of cell area | under 10% | 5.92% | layout run 9 |
| SLVT share of cells | at most 32% | 6.60% | layout run 9 |
| Scan chains | 16, near-equal | 16 chains of 543 to 696, all shifted | layout run 9, scan shift simulation |
| Routing layers | M1 to M7 | M1 to M7, 0 router violations | layout run 9 |
| Static IR drop per rail | at most 3% | 2.64% on VDD, 2.78% on VSS (estimate, SRAM power from the specification) | sign-off run 3, layout run 9 |
| DRC, LVS | kit deck, no new class | DRC and LVS pass, no marker outside the stock classes | sign-off run 3, layout run 9 |
| Cell count | about 50,000 placed instances (estimate) | 46,141 synthesized cells, 59,248 placed instances | first synthesis, layout run 8 |

The cell count is close to the estimate at `LANES` = 8, so the lane count
stays at 8. The merge table is 16% over its planned cells and the line
assembly 21% under (`runs/synthesis.rst`).

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), the open tools OpenROAD, Yosys, Verilator and
KLayout, the sign-off command `signoff`, which this project needs and which
judges every check that it names, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` lists with the step
that each one runs.

| command | what it does | time on 8 cores |
|---|---|---|
| `make ci` | the landing checks, also run by `.ci/run` (the test command) | about 11 minutes |
| `make bench` | the eleven testbench runs on the RTL | about 2 minutes |
| `make model` | the merge-table protocol models (outside CI, needs rumur) | about 3 minutes |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitching | about 1 minute |
| `make final` | clock tree, routing, fill, final database, DEF, SPEF and GDS | about 4 minutes |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC and offset table in `build/handoff/` | under 1 minute |
| `make signoff` | every stage from a clean checkout to GDS, the sign-off and the project's own checks | about 3 hours (the sign-off's timing audit takes 2.4) |

`make ci` runs the sign-off's lock, design, bench, coverage and mutant checks,
the flow through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply), the
equivalence proof of the placed netlist against the RTL, the sign-off's early
checks on the placed layout, the floorplan and scan check, and the four-state
reset check, the last two also on a bad input that must fail.

`build/` holds every result and is never committed. Each stage is redone when
the content of its inputs changes.

## Documents

The specification is in `doc/`: `doc/specification.rst` (the plan, with the
floorplan and clocking), `doc/interface.rst` (ports, registers and ordering,
complete enough to verify from), `doc/integration.rst`, `doc/offsets.rst`
(the clock offset table), `doc/design_review.rst` and `doc/protocol.rst` (the
merge-table protocol models). Run records are in `runs/`, with the runs table
in `runs/README.rst`. Open items are listed in `signoff/pending` when a
check fails.
