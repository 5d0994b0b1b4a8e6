Porrima-SGE clock offsets, 900 MHz grade
========================================

The 900 MHz grade, ``porrima_900``, has a clock schedule of its own, built
from ``signoff/offsets_900.csv`` by the same layout step as that of the
800 MHz grade (Porrima-SGE clock offsets). The data tag macro and each data
macro are clocked late, to move setup margin from their read side to the
lookup return into their addresses, and the index tag macro is clocked
early. No merge-table flip-flop carries an offset, because every merge entry
feeds the data tag address and a late entry would take back the tag's
offset one for one.

The table was derived for the grade's clock tree of BUFx12f cells (Porrima-SGE
runs, Clock tree of the 900 MHz grade, A schedule for the stronger tree).
Layout run 62 built that tree with an empty table. Each row starts from
where its macro's clock pin lands there, and moves it by half the
difference between the what-if slacks of the macro's read side and of its
inputs, so that the two come out about equal in the what-if. The index tag
row came out at -61 ps and stays at -60 ps, as in the table for the
earlier tree.

Offsets
-------

Slacks are the worst setup slack at SS, in ps, of the path served, with the
functional-mode constraints of the grade and the extracted parasitics of the
routed database of layout run 63, built with the table below. Both columns
come from that one database (``make offset-rows``): "with" is as built, and
"without" is the same path with the macro's clock pin moved back to the
nominal arrival by an assigned delay on its last clock wire, a what-if in
the timer. For a late row the path served is the macro's inputs, and for
the index tag row its read side. The what-if column is run 63 timed with
every SRAM arc and setup check scaled by 1.3391, the SS-to-TT delay ratio of
the kit's own standard cells (``make sram-whatif``), an estimate outside
sign-off. The hold cost is the number of hold buffers at FF that serve the
row's paths in run 63, less the number in run 62 (``make
offset-hold-cost``). The two runs repair a different netlist, so it is
negative where run 63 needed fewer.

The layout step builds the rows in the table's order. The index tag row
comes first, because it moves its buffer up the tree, onto a net that also
drives the data macros' buffers, and the rows after it are then trimmed
with that load in place.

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
   * - ``u_index.u_tag.u_macro/clk``
     - -60
     - Index tag read through the compare to the request queue
     - Tightest path out of an SRAM in the what-if (+21.6 ps in run 62),
       while its inputs had +180.0 ps.
     - +28.0
     - +90.9
     - +38.8
     - none
   * - ``u_back.u_databuf.u_tag.u_macro/clk``
     - +24
     - Lookup return into the data tag macro's address
     - Tightest SRAM input in the what-if (+27.0 ps in run 62), while its
       read side had +61.8 ps.
     - +29.0
     - +54.6
     - +37.6
     - none
   * - ``u_back.u_databuf.data*0*.u_data.u_macro/clk``
     - +32
     - Lookup return into the address of data macro 0
     - Its address path (+62.8 ps in the what-if of run 62) against its read
       through the crossbar (+83.4 ps).
     - +44.1
     - +74.0
     - +57.0
     - 14 buffers fewer, 1.17 um2 less
   * - ``u_back.u_databuf.data*1*.u_data.u_macro/clk``
     - +17
     - Lookup return into the address of data macro 1
     - Its address path (+64.8 ps in the what-if of run 62) against its read
       through the crossbar (+55.8 ps).
     - +45.3
     - +64.4
     - +47.4
     - 64 buffers fewer, 5.25 um2 less
   * - ``u_back.u_databuf.data*2*.u_data.u_macro/clk``
     - +8
     - Lookup return into the address of data macro 2
     - Its address path (+80.1 ps in the what-if of run 62) against its read
       through the crossbar (+78.8 ps).
     - +86.6
     - +95.3
     - +78.4
     - 5 buffers fewer, 0.78 um2 less
   * - ``u_back.u_databuf.data*3*.u_data.u_macro/clk``
     - +21
     - Lookup return into the address of data macro 3
     - Its address path (+82.5 ps in the what-if of run 62) against its read
       through the crossbar (+103.6 ps).
     - +88.9
     - +110.6
     - +93.6
     - 3 buffers, 0.31 um2

Each late row gives its macro's inputs 9 to 30 ps and takes 8 to 28 ps from
its read side, and the index tag row gives its read 63 ps. The index tag's
inputs do not move (+162.2 ps either way); their worst path was not read,
and may start at that macro itself. Data macros 2 and 3 had the most on
their inputs without a table, and their rows are the smallest relative to
where their pins already land.

The data macros and the data tag hang on the tree beside the leaf buffers,
and on this tree each already lands 6 to 22 ps after the nominal arrival
without a table (run 62). Every row is reached by trimming the macro's own
buffer, with no delay cell; in run 63 every pin is within 4.3 ps of its row
once routed (``make check-offsets``).

With the schedule, every SRAM path is at non-negative slack in the what-if.
The least is +37.6 ps, into the data tag address, and the least on a read
side is +38.8 ps, out of the index tag.

The ``core_clk`` nominal arrival on this tree is 273.8 ps at SS in run 63,
about 24 ps over the plan's aim of about 250 ps, so the late offsets are kept
to what fits under the 350 ps insertion limit with the build tolerance. In
run 63 the ``core_clk`` insertion at SS, late offsets included, is 302.7 ps.
