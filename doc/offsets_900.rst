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
empty table, and "with" is layout run 23, built with the table below. Run 23
also repairs the clock crossings with the tolerated ``cfg_clk`` skew, so its
netlist is not run 22's, and the difference between the two columns is not
exactly the offset. The what-if column is run 23 timed with every SRAM arc
scaled by 1.3391, the SS-to-TT delay ratio of the kit's own standard cells,
an estimate outside sign-off. The hold cost is the number of hold buffers at
FF that serve the row's paths in run 23, less the number in run 22
(``make offset-hold-cost``).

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
     - +71.4
     - +54.4
     - HOLD_TAG
   * - ``u_back.u_databuf.data*0*.u_data.u_macro/clk``
     - +40
     - Lookup return into the address of data macro 0
     - Its read through the crossbar had +184 ps (+132 ps in the what-if).
     - +60.7
     - +94.4
     - +77.4
     - HOLD_D0
   * - ``u_back.u_databuf.data*1*.u_data.u_macro/clk``
     - +40
     - Lookup return into the address of data macro 1
     - Its read through the crossbar had +176 ps (+124 ps in the what-if).
     - +61.0
     - +100.0
     - +83.0
     - HOLD_D1
   * - ``u_back.u_databuf.data*2*.u_data.u_macro/clk``
     - +35
     - Lookup return into the address of data macro 2
     - Its read through the crossbar had +163 ps (+110 ps in the what-if).
     - +52.8
     - +93.1
     - +76.1
     - HOLD_D2
   * - ``u_back.u_databuf.data*3*.u_data.u_macro/clk``
     - +30
     - Lookup return into the address of data macro 3
     - Its read through the crossbar had +144 ps (+92 ps in the what-if),
       the least of the four.
     - +50.1
     - +97.8
     - +80.9
     - HOLD_D3
   * - ``u_index.u_tag.u_macro/clk``
     - -60
     - Index tag read through the compare to the request queue
     - Tightest path out of an SRAM in the what-if (+11 ps). The address
       side has over +200 ps.
     - +62.8
     - +123.4
     - +71.3
     - HOLD_INDEX

Each data macro's offset is about half the gap between its address side and
its read side in the what-if of run 22, rounded to 5 ps, so that the two
sides end near each other when the SRAM arcs are slower than their typical
views. The offset step places one delay cell and then resizes the group's own
buffer, so a built offset can land up to 10 ps from its row, which the offset
check allows.

With the schedule, every SRAM group is at non-negative slack in the
what-if. The least is +54.4 ps, on the lookup return into the data tag
address, and the least on a read side is +67.7 ps, from data macro 3 through
the crossbar.

The ``core_clk`` nominal arrival stays near 290 ps on this grade (Speed
grade 900 MHz in the Porrima-SGE specification), so the late offsets are kept
to what fits under the 350 ps insertion limit with the build tolerance.
