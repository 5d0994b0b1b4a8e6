Runs
====

Each row is one run of the layout flow on the full design, from the RTL and
scripts committed at the time. Timing is at the slow corner (SS, 0.63 V, 100 C) with the
functional-mode constraints, 5% derates and 30 ps of setup uncertainty on
core_clk, with ideal clocks and wires estimated from placement. A run that
decided something has a record of its own, listed below the table.

You can repeat a row with ``make place place-timing`` from a clean checkout.
The placed timing report is written to
``build/flow/reports/asap7/porrima/base/3_3_place_timing.rpt``.

Table
-----

=====  ================  ========  ========  ========  ========  =====  ========================
Run    Stage reached     WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
=====  ================  ========  ========  ========  ========  =====  ========================
1      global placement  +57.6     0         -0.4 ps   0.099     n/a    8,620 cells, 9,193 macros
2      global placement  -32.6     -1,196    -1.3 ps   0.099     n/a    8,638 cells, 9,193 macros
3      GDS               +20.3     0         +8.5 ps   0         0      9,808 cells, 9,193 macros
4      GDS               +30.9     0         +7.0 ps   0         0      9,540 cells, 9,193 macros
5      GDS               +44.6     0         +7.8 ps   0         0      not measured
6      GDS               +24.0     0         +6.5 ps   0         0      9,554 cells, 9,193 macros
7      GDS               +50.9     0         +6.7 ps   0         0      9,408 cells, 9,193 macros
8      GDS               +51.3     0         +8.9 ps   0         0      see below
9      GDS               +51.3     0         +8.9 ps   0         0      9,519 cells, 9,193 macros
10     GDS               +47.7     0         +5.8 ps   not kept  -      not kept
11     GDS               +37.2     0         +7.4 ps   not kept  -      not kept
12     GDS               +27.8     0         +4.8 ps   0         0      9,548 cells, 9,193 macros
13     GDS               +33.3     0         +8.3 ps   not kept  -      not kept
14     GDS               +34.6     0         +9.4 ps   not kept  -      not kept
15     GDS               +32.8     0         +8.7 ps   not kept  -      not kept
16     GDS               +55.4     0         +8.1 ps   not kept  -      not kept
17     global route      n/a       n/a       n/a       n/a       n/a    failed, DRT-0073
18     GDS               +30.4     0         +8.4 ps   0         0      9,365 cells, 9,193 macros
19     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
20     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
21     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
22     GDS               +30.3     0         +7.8 ps   0         0      9,460 cells, 9,193 macros
23     GDS               +29.9     0         +7.5 ps   0         -      9,412 cells, 9,193 macros
24     GDS               +27.5     0         +9.1 ps   0         0      9,520 cells, 9,193 macros
25     GDS               +29.0     0         +5.5 ps   0         0      800 MHz netlist, see the record
26     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
27     GDS               +38.1     0         +3.9 ps   0         0      not measured
28     GDS               +37.1     0         +8.8 ps   0         0      9,525 cells, 9,193 macros
29     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
30     GDS               +37.1     0         +8.8 ps   0         0      9,525 cells, 9,193 macros
31     GDS               not kept  not kept  not kept  not kept  -      not kept, see the record
32     GDS               not kept  not kept  not kept  not kept  -      not kept, see the record
33     GDS               not kept  not kept  not kept  not kept  -      not kept, see the record
34     GDS               +30.6     0         +5.8 ps   0         0      9,508 cells, 9,193 macros
35     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
36     GDS               +30.6     0         +5.8 ps   0         0      9,508 cells, 9,193 macros
37     clock tree        not read  not read  not read  not read  -      not read, see the record
38     clock tree        not read  not read  not read  not read  -      not read, see the record
39     clock tree        not read  not read  not read  not read  -      not read, see the record
40     clock tree        not read  not read  not read  not read  -      not read, see the record
41     clock tree        not read  not read  not read  not read  -      not read, see the record
42     clock tree        not read  not read  not read  not read  -      not read, see the record
43     clock tree        not read  not read  not read  not read  -      not read, see the record
44     clock tree        not read  not read  not read  not read  -      not read, see the record
45     clock tree        not read  not read  not read  not read  -      not read, see the record
46     clock tree        not read  not read  not read  not read  -      not read, see the record
47     clock tree        not read  not read  not read  not read  -      not read, see the record
48     GDS               -45.1     -3,392    +6.5 ps   not read  -      not read, see the record
49     clock tree        not read  not read  not read  not read  -      not read, see the record
50     GDS               +31.1     0         +6.2 ps   not read  -      not read, see the record
51     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
52     GDS               +30.6     0         +5.8 ps   0         0      9,508 cells, 9,193 macros
53     GDS               +30.6     0         +5.8 ps   0         0      9,508 cells, 9,193 macros
54     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
55     GDS               +30.6     0         +5.8 ps   0         0      9,508 cells, 9,193 macros
56     GDS               +43.3     0         +5.9 ps   0         0      9,559 cells, 9,193 macros
57     GDS               +26.4     0         +7.4 ps   0         0      9,500 cells, 9,193 macros
58     GDS               +32.8     0         +4.2 ps   0         0      9,469 cells, 9,193 macros
59     GDS               +29.0     0         +8.3 ps   0         0      9,563 cells, 9,193 macros
60     GDS               +21.3     0         +5.4 ps   0         0      9,646 cells, 9,193 macros
61     GDS               +33.7     0         +4.6 ps   0         0      9,575 cells, 9,193 macros
62     GDS               +42.2     0         +6.4 ps   0         0      9,574 cells, 9,193 macros
63     GDS               +45.6     0         +7.4 ps   0         0      9,575 cells, 9,193 macros
64     GDS               +45.6     0         +7.4 ps   0         0      9,575 cells, 9,193 macros
65     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
66     GDS               +45.6     0         +7.4 ps   0         0      9,575 cells, 9,193 macros
67     GDS               +47.1     0         +9.3 ps   0         0      9,349 cells, 9,193 macros
68     GDS               +45.6     0         +7.4 ps   0         0      9,575 cells, 9,193 macros
=====  ================  ========  ========  ========  ========  =====  ========================

Hold is read with ideal clocks and means little before the clock tree. DRC is
counted from detailed routing on, which this stage does not reach. Runs 10 to
17 were built in scratch folders that later runs reused, so only the routed
timing of most of them was kept.

Routed rows are taken on the final database with extracted parasitics, setup
at SS and hold at FF, and you can repeat them with ``make final``. Their
overflow is the hard overflow left after global routing, and their DRC count
is the router's. Run 20 is ``make signoff`` of commit ``d7f4d3f`` from a clean
checkout, and its final DEF equals run 19's. Run 21 is ``make signoff`` of the
release commit ``9599a26``, whose final DEF differs from run 19's only in the
name of one net. The picture ``routed.png`` is drawn from run 19's final DEF by
``routed_picture.tcl`` (``make routed-picture``), with the supply grid left
out.

Runs 22 to 25, 27, 28 and 30 are the 900 MHz grade (``LEVEL=porrima_900``),
timed against its own 1,111 ps period, and runs 26 and 29 the 800 MHz grade
rebuilt (``runs/grade_900.rst``). Run 25 placed the 800 MHz netlist under the
900 MHz settings by a fault of the build folder variable, so its figures are
not the 900 MHz grade's. Runs 26 and 27 are ``make signoff`` of commit
``d75c412``, stopped when run 27 failed the offset check, and runs 29 and 30
are ``make signoff`` of the release 1.1 commit ``e8784cc``. Runs 26 and 29
give release 1.0's final DEF again, and run 30 gives run 28's. Runs 31 to 34
are the 900 MHz grade again, after ``make handoff-compare`` found that its
M7 VSS straps ended 0.108 um past the 800 MHz grade's; they were built in
one folder in turn, so only run 34's flow report was kept, and the others'
figures are in the record. Runs 35 and 36 are ``make signoff`` of the
release 1.1 commit ``5983cfe``: run 35 gives release 1.0's final DEF again,
and run 36 gives run 34's. The picture ``floorplan_porrima_900.png`` is now
drawn from run 34's final DEF. The picture
``floorplan_porrima_900.png`` was first drawn from run 28's final DEF by
``floorplan_picture.tcl`` (``make LEVEL=porrima_900 floorplan-picture``),
with the macros, the placed cells and the clock nets, and with signal wires,
supply grid and fill left out.

Runs 37 to 50 are clock tree trials of the 900 MHz grade on its own
netlist, after the release run, each in a folder of its own with one change
to the tree (``runs/clock_tree_900.rst``). Runs 37 to 47 and 49 stopped
after the clock tree and are judged by the mean clock arrival there; runs
48 and 50 were routed to the end, and their rows give the flow's routed
report (setup at SS, hold at FF). None of them is in a release. Runs 51 (800 MHz)
and 52 (900 MHz) are ``make final`` of commit ``d13201c`` from a clean
checkout, after the tree builder's own options moved into the tool
settings: their final DEF, GDS, netlist and parasitics equal those of runs
35 and 36 byte for byte, so their figures are those runs'. Run 53 is ``make LEVEL=porrima_900
floorplan-picture`` in the working build after those commits, which
rebuilt the 900 MHz grade to the same final DEF; the picture
``floorplan_porrima_900.png`` is now drawn from it by the new
``floorplan_picture.tcl``, with the macros, a map of the placement density
and the clock tree down to the clock gates, and with all routing but the
clock tree's left out. The picture's earlier versions drew every clock
net and every placed cell.

Runs 54 (800 MHz) and 55 (900 MHz) are ``make signoff`` of commit
``08b0761`` on a machine replaced since the release run, from an empty
build folder. Both grades' hand-off files (GDS, abstract, Liberty views,
constraints, netlist, parasitics and offset table) have the SHA-256 sums
that the release 1.1 notes list, so their figures are those of runs 35 and
36; sign-off runs 14 and 15 judged them (``signoff.rst``).

Runs 56 to 63 are clock tree trials of the 900 MHz grade with stronger
tree cells, from commit ``2634afd``, each in a folder of its own and routed
to the end (``runs/clock_tree_900.rst``). Their rows give the flow's routed
report (setup at SS, hold at FF), the router's violations and the
standard-cell area from the hold-buffer check. Run 62 has an empty offset
table, and run 63 a table derived from run 62. None of them is in a
release.

Run 64 is the 900 MHz grade built with ``make final`` from commit
``424d221``, which makes run 61's tree and run 63's table the grade's
settings, in a folder of its own. Its final DEF, netlist, parasitics and
GDS are run 63's, byte for byte (``runs/clock_tree_900.rst``).

Runs 65 (800 MHz) and 66 (900 MHz) are ``make signoff`` of the release 1.1
commit ``424d221``, from a clean checkout beside the locked limits with an
empty build folder. Run 65's final DEF, netlist and parasitics are release
1.0's, and its hand-off files have the release's checksums; run 66's final
DEF, netlist, parasitics and GDS are runs 63's and 64's. Sign-off runs 16
and 17 judged them (``signoff.rst``).

Runs 67 (800 MHz) and 68 (900 MHz) are ``make signoff`` of the release 1.1.1
commit ``c4c9d41``, which changes the documents and the build's stage
records only, from a clean checkout beside the locked limits with an empty
build folder. Every hand-off file of both grades that the release 1.1 notes
list has the checksum given there, GDS, netlist and parasitics among them,
so run 67's layout is run 65's and run 68's is run 66's; their rows are
those runs' figures, which sign-off runs 18 and 19 and the project's checks
gave again (``signoff.rst``).

Records
-------

- ``synthesis.rst``: first synthesis of the full RTL, cell counts by unit and
  the die that they set.
- ``placement_1.rst``: first placement of the full design, its worst paths and
  the constraint fix that it led to (run 1).
- ``placement_2.rst``: placement after the lookup change in the merge table,
  whose worst paths run from the data SRAMs through the crossbar (run 2).
- ``routing_1.rst``: the first two routed runs, the late SRAM clocks and clock
  gates, and their fix (runs 3 and 4).
- ``routing_2.rst``: hold from the reset inputs in shift mode, found by
  sign-off's timing checks, and its fix (runs 5 and 6).
- ``clock_tree_1.rst``: the buffers on the clock port nets that held the
  ``core_clk`` insertion delay over 350 ps, and their removal (run 7).
- ``clock_port_buffer.rst``: the clock port that met its mux with no buffer,
  found by the sign-off run on run 7, and the one buffer that run 8 adds.
- ``path_groups.rst``: setup and hold of every path group on run 9, the
  SRAM paths split by macro, out and in.
  The 900 MHz grade's groups at placement and after the first route (run
  22) are in the same record.
- ``grade_900.rst``: the 900 MHz grade from its first placement and route
  (run 22) to runs 30 and 34: crossings, clock schedule, grid, the clock
  tree attempts, the offsets that routing moved and the supply pins.
- ``clock_tree_900.rst``: twenty-one clock tree trials of the 900 MHz
  grade on its own netlist (runs 37 to 50 and 56 to 63), where its clock
  time goes, why the nominal arrival came down to 272 ps at best and no
  further, and an offset table for the faster tree (run 63). ``clock_gate_copies.tcl`` is the script of runs 39 and 40,
  and ``clock_buffer_swap.tcl`` that of run 59.
- ``sram_sensitivity.rst``: the SS-to-TT ratio of the kit's cells and run
  9 timed with every SRAM arc scaled by it, an estimate outside sign-off.
- ``clock_schedule.rst``: the clock offset table, tried on run 9's netlist
  (runs 10 to 12) and built with the fixed clock mux cell (runs 13 to 19),
  with the port buffer fault found on the way.
- ``handoff_views.rst``: the stand-alone constraints and the timing views
  of the hand-off, read back against sign-off run 3.
- ``signoff.rst``: the three whole sign-off runs, on layout runs 6, 8 and 9,
  what each check gave, and the SIGNOFF PASS of run 3 on layout run 9.
- ``signoff.csv``: the figures of sign-off run 3, written by ``signoff
  --record`` (``make signoff-run``).

Run 9 is run 8 rebuilt from a clean checkout of commit ``52ce237`` by ``make
signoff``, with no change to the RTL or the layout scripts, and it gave the
same figures.
