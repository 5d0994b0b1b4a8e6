Porrima-SGE clock offsets
=========================

The clock tree of Porrima-SGE delivers ``core_clk`` and ``cfg_clk`` to every
flip-flop at one nominal arrival. A few sinks are clocked early or late on
purpose, to give time to the paths named in the Porrima-SGE specification,
Clock tree: the data tag macro's read, compare and allocate loop, the path
from the data macros through the crossbar to the assembly slots, and the
merge entries. This page lists every such offset. The same rows are kept in
``signoff/offsets.csv``, which the layout checks read.

Offsets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 20 20 8 8

   * - Pins
     - Group
     - Offset (ps)
     - Path served
     - Reason
     - Slack without (ps)
     - Slack with (ps)
   * - None
     -
     - 0
     - No path needs one
     - Setup is met at SS without offsets
     - +44.6
     - +44.6

No offset is applied. The placed design missed setup by 32.6 ps with ideal
clocks, and repair met it at every later stage without an offset: +15.7 ps
after the clock tree, +31.9 ps after repair on global routes and +44.6 ps in
the sign-off timing of the routed and extracted design, all at SS with the
functional-mode constraints. An offset needs a failing path to serve, so none
was taken, and every sink is held to the 80 ps skew limit instead. The SRAM clock pins and the merge-loop flip-flops stay at nominal.

Offsets are chosen at the clock tree stage from the worst paths of the placed
or routed design, and each one is entered here and in ``signoff/offsets.csv``
in the same change. Give the setup slack of the path served with and without
the offset at SS, and check the hold cost of the offset at FF before you take
it. ``flow/offsets.tcl`` reads the table after the tree is built and ahead of
timing repair.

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
  listed to 5 ps at the clock tree stage, and routing moves arrivals by a few
  ps.
* Every sink that the table does not list arrives within 80 ps of nominal,
  the skew limit for flip-flops outside the schedule.

Table file
----------

``signoff/offsets.csv`` has one row for each pin pattern, under the header
``pin_pattern,offset_ps,path,reason``. A pattern is a glob on the full pin
name as the timer reports it (``u_data_tag/clk``), so a bracket in a name is
written ``\[``. Lines that begin with ``#`` are comments. Each pin may match
one row only.

Checking
--------

``make project-checks CHECK_DEF=...`` runs the offset check with the other
layout checks, with routed parasitics from the SPEF beside the DEF where
there is one. ``make check-offsets`` runs it alone. It reports the nominal
arrival, the number of rows and pins, the largest offset measured and the
largest gap of an unlisted sink, and fails on any mismatch.
