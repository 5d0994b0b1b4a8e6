Porrima-SGE clock offsets
=========================

The clock tree of Porrima-SGE delivers ``core_clk`` and ``cfg_clk`` to every
flip-flop at one nominal arrival. Three groups of SRAM clock pins are clocked
late or early on purpose, to move setup margin to the SRAM paths that have
the least of it. The SRAM macros have only a typical timing view, derated by
10%, so these are the paths whose signed-off slack is least certain. This
page lists every offset with the path it serves. The same rows are kept in
``signoff/offsets.csv``, which the layout flow builds from and the layout
checks compare with the routed database.

Offsets
-------

Slacks are the worst setup slack at SS, in ps, of the path group served,
with the functional-mode constraints and the extracted parasitics of the
routed database. "Without" is layout run 18, the same commit built with an
empty table, and "with" is layout run 19, built with the table below. The
what-if column is layout run 19 timed with every SRAM arc scaled by 1.3391,
the SS-to-TT delay ratio of the kit's own standard cells
(``runs/sram_sensitivity.rst``). It is an estimate outside sign-off. The
hold cost is the number of hold buffers at FF that serve the row's paths in
run 19, less the number in run 18 (``make offset-hold-cost``).

.. list-table::
   :header-rows: 1
   :widths: 20 7 20 21 7 7 7 11

   * - Pins
     - Offset (ps)
     - Path served
     - Reason
     - Without
     - With
     - What-if
     - Hold cost
   * - ``u_back.u_databuf.u_tag.u_macro/clk``
     - +20
     - Lookup return into the data tag macro's address
     - Tightest SRAM path, with and without the what-if. The tag read
       side has +253 ps.
     - +52.8
     - +69.0
     - +52.0
     - 4 buffers, 0.29 um2
   * - ``u_back.u_databuf.data*.u_data.u_macro/clk``
     - +15
     - Lookup return into the data macros' addresses
     - Next tightest SRAM path. The crossbar side has +251 ps.
     - +81.3
     - +97.5
     - +80.6
     - 38 buffers, 3.27 um2
   * - ``u_index.u_tag.u_macro/clk``
     - -60
     - Index tag read through the compare to the request queue
     - Tightest path out of an SRAM in the trial layouts (+120 ps, +68 ps
       in the what-if). The address side has +199 ps.
     - +175.8
     - +207.2
     - +155.0
     - none

The slack of a path that repair leaves alone moves by tens of ps from one
layout run to the next, so the difference between the two columns is not
exactly the offset. On the same database an offset moves its path by the
offset itself.

Every SRAM group is at non-negative slack in the what-if, with or without
the schedule. The least is +52.0 ps, on the lookup return into the data tag
address, where run 18 gave +35.9 ps. The late offsets are kept small because
the ``core_clk`` insertion delay is 344.2 ps in run 19, against the 350 ps
limit, and because hold into the data macros is only 22 ps at FF.

Candidates not taken
--------------------

The specification's clocking plan named three candidates. None of them has
a path to serve on this design, so none is in the table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Candidate
     - Why it is not taken
   * - Early data tag macro
     - It would serve the tag read, compare and allocate (+157.4 ps in run
       18) and take the same time from the lookup return into the tag
       address (+52.8 ps), the tightest SRAM path.
   * - Early data macros
     - The path from the macro outputs through the crossbar to the slots
       has +189.9 ps in run 18. An early clock would take its time from
       the lookup return into the macro addresses (+81.3 ps).
   * - Late merge entries
     - The paths into the merge entries (+47.6 ps) and out of them
       (+41.4 ps in run 18) are close, so a late offset gains nothing on the
       loop. It would also raise the hold need of the paths into the
       entries, which have +16.2 ps at FF.

Building the offsets
--------------------

``flow/offsets.tcl`` runs after the tree is built and before timing repair,
so that repair sees the schedule. It reads the table and measures the
nominal arrival at SS. Each SRAM clock pin already has a buffer of its own.
Flip-flops that a row lists are given one new buffer for each leaf net that
clocks them. The script then moves each such buffer up the tree, one level
at a time, until the sink arrives no later than nominal plus its offset.
Delay cells make up the rest, and the buffer's strength and threshold
voltage trim the last few ps. Every listed sink lands within 3 ps of its
target at the tree stage. The buffers and delay cells are kept from repair.

A late macro clock raises the hold need of the paths into that macro, and
an early one raises that of the paths out of it. The paths out of the
macros have over 170 ps of hold at FF, so the early row costs nothing. The
late rows cost the hold buffers given above.

Rules
-----

An offset is the late arrival of the sink at SS, less the nominal arrival.
The nominal arrival is the median late arrival of the flip-flops of both
clocks that the table does not list. These rules hold on the routed
database:

* Only SRAM clock pins and flip-flops under the merge table's instance
  (``u_back.u_merge``) carry an offset.
* Every offset is within 120 ps of nominal. A late offset also counts
  against the 350 ps insertion-delay limit.
* Every listed pin arrives within 10 ps of its listed offset. Offsets are
  built to 3 ps at the clock tree stage, and routing moves arrivals by a few
  ps.
* Every sink that the table does not list arrives within 80 ps of nominal,
  the skew limit for flip-flops outside the schedule.

Table file
----------

``signoff/offsets.csv`` has one row for each pin pattern, under a header
that begins ``pin_pattern,offset_ps``. The flow and the checks read the
first two fields. The others give the path, the reason and the figures of
the table above. A pattern is a glob on the full pin name as the timer
reports it (``u_back.u_databuf.u_tag.u_macro/clk``), so a bracket in a name
is written ``\[``. Lines that begin with ``#`` are comments. Each pin may
match one row only.

Checking
--------

``make project-checks CHECK_DEF=...`` runs the offset check with the other
layout checks, with routed parasitics from the SPEF beside the DEF where
there is one. ``make check-offsets`` runs it alone. It reports the nominal
arrival, the number of rows and pins, the largest offset measured and the
largest gap of an unlisted sink, and fails on any mismatch.
``make project-checks-bad`` sees it fail on a layout whose sinks don't match
the table and on a table that breaks the rules.
