Porrima-SGE release 1.1.1
=========================

Release 1.1.1 of Porrima-SGE is commit ``c4c9d41``. It corrects the
documents and the build's stage records and changes nothing of the design:
the RTL, the constraints, the layout scripts and settings, the testbench and
both grades' layouts are release 1.1's. Every figure below comes from one
``make signoff`` of that commit, from a clean checkout placed beside the
locked limits. That run built both levels (layout runs 67 and 68), ran their
sign-off side by side (sign-off runs 18 and 19), then the project's own
checks, the hand-off checks of each level, the comparison of the two
abstracts and the four-state reset check, and ended with exit status
0 after 1 hour 26 minutes. The commits after the release commit change no
input of the build. They add the records and documents that report the run,
these notes among them.

Changes since release 1.1
-------------------------

* The interface, the specification and the integration notes state what the
  block does where they said otherwise or left it open:

  * the all-hit latency is 7 + n cycles for elements in n memory lines, 9
    cycles for two lines and at most 16 for up to nine lines;
  * the memory port holds two reads, so a waiting index read follows at
    most the two data reads already held;
  * ``cfg_awready`` and ``cfg_wready`` follow ``cfg_awvalid`` and
    ``cfg_wvalid`` in the same cycle, with an inside budget of 340 ps from
    pin to pin (295 ps in the 900 MHz grade); every other port is
    registered at the pin;
  * a write with all strobes 0 is answered OKAY only to a window register or
    COMMAND;
  * FLUSH_BUSY reads 1 during the reset walk, a flush request accepted up to
    the core edge at which the reset pin is sampled high is served by the
    reset walk, and with nothing in flight FLUSH_BUSY reads 0 from the 130th
    cfg edge after the request;
  * requests reach the window compare one at a time, in request order;
  * a register read returns the values held just before its cfg edge, and
    STATUS and WALKS show the core domain one core cycle before it;
  * ``host_req_ready`` is low only while the request queue is full and
    during a core reset and its reset walk.

* Each stage of the build is redone when any file or setting that its
  commands read changes, the level's core period and crossing margin among
  them, and when its command changes. Before, synthesis kept a netlist of
  the old period when only the period or the margin changed. The 800 MHz
  placement that gives the 900 MHz grade its pins now takes none of the
  settings given on make's command line.

A clean build runs every stage, so neither change moves a layout.

Both grades
-----------

Sign-off run 18 (``porrima``, layout run 67): SIGNOFF PASS (28 passed).
Setup +52.7 ps (func SS) and +3,821 ps (shift), hold +7.6 ps (FF), IR
2.64% on VDD and 2.78% on VSS and workload power 54.9 mW (estimates), DRC (0
violations, 47,600 markers in the rules that stock blocks break too) and
LVS pass.

Sign-off run 19 (``porrima_900``, layout run 68): SIGNOFF PASS (29 passed).
Setup +49.7 ps (func SS) and +3,817 ps (shift), hold +6.6 ps (shift, FF;
+7.2 ps in func), IR 1.77% on VDD and 1.47% on VSS and workload power 62.3
mW (estimates), DRC (0 violations, 67,774 markers) and LVS pass, pins and
outline held to the 800 MHz final DEF.

The project's checks gave, for the 800 / 900 MHz grades, 344.3 / 302.7 ps of
insertion and 56.7 / 64.3 ps of skew at SS, nominal arrival 315.7 / 273.8
ps, hold buffers 4.20 / 4.89% and SLVT 8.70 / 15.30%, every offset within
its row, and 16 chains shifted on each grade. The hand-off read-back gave
func setup +49.0 / +45.6 ps at SS and hold +9.4 / +8.5 ps at FF. The
abstracts compare equal, and the four-state reset check passed. Every one
of these figures is that of release 1.1's run (sign-off runs 16 and 17,
layout runs 65 and 66), and ``signoff --record`` wrote
``runs/signoff.csv`` again without a change.

Hand-off files
--------------

``make handoff`` wrote both grades' hand-offs again. Each of the 26 files
that the release 1.1 notes list, thirteen a grade, has the SHA-256 given
there. The hand-off also carries each grade's offset document, which those
notes do not list:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``offsets.rst`` (800 MHz)
     - ``c98f2c67037770b4f9cc34d20e3d9a890200bcccd4c7842f264b2d878653ee2d``,
       as in release 1.1
   * - ``offsets_900.rst`` (900 MHz)
     - ``4828ee44d8de6a1576cea8677de5846d20bca00cee986fec0ef9172911ae1140``,
       release 1.1's with one figure corrected in its text ("8 to 28 ps"
       for "9 to 28 ps")

Open and listed
---------------

The open items of release 1.1 stand as its notes give them: the 900 MHz
grade's nominal ``core_clk`` arrival (273.8 ps at SS against the aim of
about 250 ps, listed in ``signoff/pending``), ``cfg_clk`` arriving 25.0 ps
before ``core_clk`` on that grade, the surviving mutant, no typical-corner
view, no chip top that has read the views, the thin hold at FF on the 900
MHz grade, the non-default rule that sign-off checks at the LEF's spacing,
and the DRC deck's 69 of 345 windows. The estimates are those of release
1.1.

The stage records count the project's files and settings. The installed
tools, the ASAP7 kit and the sign-off command's own files other than its
constraint procedures are not among a stage's inputs, so a change of tool
or kit needs an empty build folder.
