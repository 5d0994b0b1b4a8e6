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

Offsets
-------

Slacks are the worst setup slack at SS, in ps, of the path group served,
with the functional-mode constraints of the grade and the extracted
parasitics of the routed database. "Without" is layout run 22, built with an
empty table, and "with" is layout run 28, built with the table below. Run 28
also repairs the clock crossings with the tolerated ``cfg_clk`` skew and has
the grade's own grid and tree, so its netlist is not run 22's, and the
difference between the two columns is not exactly the offset. The what-if
column is run 28 timed with every SRAM arc scaled by 1.3391, the SS-to-TT
delay ratio of the kit's own standard cells, an estimate outside sign-off.
The hold cost is the number of hold buffers at FF that serve the row's paths
in run 28, less the number in run 22 (``make offset-hold-cost``), so it is
negative where run 28 needed fewer.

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
     - Tightest SRAM path. The tag read side had +116 ps (+64 ps in the
       what-if).
     - +43.9
     - +48.9
     - +31.9
     - none
   * - ``u_back.u_databuf.data*0*.u_data.u_macro/clk``
     - +30
     - Lookup return into the address of data macro 0
     - Its read through the crossbar had +184 ps (+132 ps in the what-if).
     - +60.7
     - +78.3
     - +61.4
     - 17 buffers, 1.59 um2
   * - ``u_back.u_databuf.data*1*.u_data.u_macro/clk``
     - +15
     - Lookup return into the address of data macro 1
     - Its read through the crossbar had +176 ps. Sized to need no delay
       cell.
     - +61.0
     - +79.4
     - +62.4
     - 39 buffers fewer, 3.19 um2 less
   * - ``u_back.u_databuf.data*2*.u_data.u_macro/clk``
     - +20
     - Lookup return into the address of data macro 2
     - Its read through the crossbar had +163 ps. Sized to need no delay
       cell.
     - +52.8
     - +89.6
     - +72.7
     - 62 buffers, 5.02 um2
   * - ``u_back.u_databuf.data*3*.u_data.u_macro/clk``
     - +20
     - Lookup return into the address of data macro 3
     - Its read through the crossbar had +144 ps, the least of the four.
       Sized to need no delay cell.
     - +50.1
     - +91.4
     - +74.4
     - 30 buffers, 2.42 um2
   * - ``u_index.u_tag.u_macro/clk``
     - -60
     - Index tag read through the compare to the request queue
     - Tightest path out of an SRAM in the what-if (+11 ps in run 22). The
       address side has over +200 ps.
     - +62.8
     - +73.7
     - +21.6
     - none

The data macros hang on the tree beside the leaf buffers, so each already
arrives 10 to 23 ps after the nominal arrival at the tree stage. Runs 23 and
24 asked for 25 to 40 ps, which the offset step builds with one delay cell
and a resized buffer. Routed, those cells came out 6 to 16 ps later than the
tree stage's estimate, and in run 24 two data macros landed 13 and 16 ps
from their rows, outside the 10 ps that the offset check allows. The rows
of data macros 1 to 3 are therefore no larger than their own buffer reaches
without a delay cell. Data macro 0 reaches its +30 ps that way. The address
side of every data macro keeps over +78 ps at SS.

With the schedule, every SRAM group is at non-negative slack in the
what-if. The least is +21.6 ps, on the index tag read, and the least on an
address side is +31.9 ps, into the data tag.

The ``core_clk`` nominal arrival is near 298 ps on this grade, about 48 ps
over the plan's aim (runs/grade_900.rst), so the late offsets are kept to
what fits under the 350 ps insertion limit with the build tolerance. In
run 28 the latest core_clk sink, a slot flip-flop, arrives at 332.2 ps.
