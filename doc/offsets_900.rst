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
empty table, and "with" is layout run 34, built with the table below. Run 34
also repairs the clock crossings with the tolerated ``cfg_clk`` skew and has
the grade's own grid and tree, so its netlist is not run 22's, and the
difference between the two columns is not exactly the offset. The what-if
column is run 34 timed with every SRAM arc scaled by 1.3391, the SS-to-TT
delay ratio of the kit's own standard cells, an estimate outside sign-off.
The hold cost is the number of hold buffers at FF that serve the row's paths
in run 34, less the number in run 22 (``make offset-hold-cost``), so it is
negative where run 34 needed fewer.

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
     - Tightest path out of an SRAM in the what-if (+11 ps in run 22). The
       address side has over +180 ps.
     - +62.8
     - +73.5
     - +21.4
     - none
   * - ``u_back.u_databuf.u_tag.u_macro/clk``
     - +19
     - Lookup return into the data tag macro's address
     - Tightest SRAM path. The tag read side had +128 ps (+76 ps in the
       what-if). What its buffer reaches without a delay cell.
     - +43.9
     - +47.2
     - +30.2
     - none
   * - ``u_back.u_databuf.data*0*.u_data.u_macro/clk``
     - +20
     - Lookup return into the address of data macro 0
     - Its read through the crossbar had +154 ps (+102 ps in the what-if).
       What its buffer reaches without a delay cell.
     - +60.7
     - +66.1
     - +49.1
     - 23 buffers fewer, 1.73 um2 less
   * - ``u_back.u_databuf.data*1*.u_data.u_macro/clk``
     - +35
     - Lookup return into the address of data macro 1
     - Its read through the crossbar had +118 ps (+66 ps in the what-if).
       What its buffer reaches without a delay cell.
     - +61.0
     - +81.8
     - +64.9
     - 12 buffers, 0.76 um2
   * - ``u_back.u_databuf.data*2*.u_data.u_macro/clk``
     - +30
     - Lookup return into the address of data macro 2
     - Its read through the crossbar had +115 ps (+62 ps in the what-if).
       What its buffer reaches without a delay cell.
     - +52.8
     - +99.3
     - +82.4
     - 28 buffers, 2.16 um2
   * - ``u_back.u_databuf.data*3*.u_data.u_macro/clk``
     - +30
     - Lookup return into the address of data macro 3
     - Its read through the crossbar had +118 ps (+66 ps in the what-if).
       What its buffer reaches without a delay cell.
     - +50.1
     - +100.8
     - +83.8
     - 19 buffers, 1.64 um2

The data macros and the data tag hang on the tree beside the leaf buffers,
so each already arrives 19 to 32 ps after the nominal arrival at the tree
stage. A delay cell added there routes later than the tree stage's estimate:
in runs 24, 27 and 31 such cells landed 6 to 16 ps late, outside the 10 ps
that the offset check allows. Each row but the index tag's is therefore
what its macro's own buffer reaches without a delay cell, and the offset
step only trims that buffer's size and threshold voltage. Routed, the data
macros then land 2 to 6 ps after the tree stage's estimate and the data
tag about 10 ps before it, relative to the nominal arrival; in run 34 every
pin is within 7.8 ps of its row. The address side of every data macro keeps
over +66 ps at SS.

With the schedule, every SRAM group is at non-negative slack in the
what-if. The least is +21.4 ps, on the index tag read, and the least on an
address side is +30.2 ps, into the data tag.

The ``core_clk`` nominal arrival is near 296 ps on this grade, about 46 ps
over the plan's aim (runs/grade_900.rst), so the late offsets are kept to
what fits under the 350 ps insertion limit with the build tolerance. In
run 34 the latest core_clk sink, the clock pin of data macro 1, arrives
at 333.7 ps, and the latest flip-flop at 322.6 ps.
