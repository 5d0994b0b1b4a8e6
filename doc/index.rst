Porrima-SGE
===========

Porrima-SGE is the indirection-vector gather engine of the CXL
memory-expansion controller, built as the flat ASAP7 block ``porrima`` with
eight SRAM macros, in an 800 MHz and a 900 MHz grade. A host read of a line in a remapped window
returns a dense line gathered from memory through an index vector.

.. toctree::
   :maxdepth: 1

   interface
   specification
   protocol
   integration
   offsets
   offsets_900
   design_review
   release_notes
   release_notes_1_1
   release_notes_1_1_1

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - Interface
     - Ports, handshakes, registers, function, resets and ordering rules.
       The testbench is written from it.
   * - Specification
     - Units, pipeline, merge table, flush, clocks, resets, scan,
       floorplan, power and timing budgets
   * - Merge-table protocol models
     - The merge-table models, what they check and the decisions they
       forced
   * - Integration notes
     - What the chip team needs to place, clock, power and time the block,
       and the hand-off views
   * - Clock offsets
     - The scheduled clock offsets, the path each one serves and the
       candidates not taken
   * - Clock offsets, 900 MHz grade
     - The 900 MHz grade's clock offsets, with their slacks and hold cost
   * - Design review
     - Findings of the plan's review, their fixes and the tests that cover
       them
   * - Release notes
     - What release 1.0 contains, its hand-off files and figures, and what
       stays open
   * - Release notes 1.1
     - The 900 MHz grade, the hand-off constraints by corner, both grades'
       hand-off files and figures, and what stays open
   * - Release notes 1.1.1
     - Corrected documents and build stage records, the release run's
       figures and the hand-off files, release 1.1's unchanged
