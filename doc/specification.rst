Porrima-SGE specification
=========================

Porrima-SGE is the indirection-vector gather engine of the CXL
memory-expansion controller. A host read of a 64-byte line in one of eight
remapped windows becomes a gather. The block reads the line's indices from an
index vector in DRAM, forms one element address per index by a shift and an
add, reads the memory lines that hold the elements and returns them packed as
one dense line. The method is the gather through an indirection vector of
"Impulse: Building a Smarter Memory Controller", section 2, cut down to a
fixed function of eight descriptors with 4- or 8-byte elements, so that
address generation shifts and never multiplies.

The block is one flat ASAP7 block, ``porrima``, with eight SRAM macros. It
runs at 800 MHz and is signed off at SS, 0.63 V, 100 C with 5% OCV, and at FF
for hold. The controller carries four instances, one per DDR5 channel pair.
What you can see at the ports and registers, including the ordering rules,
is given in the Porrima-SGE interface. This document gives the structure
that implements it, the floorplan and the clock, reset, scan and power plans.
The 900 MHz grade of the block is given in Speed grade 900 MHz.

The design is planned, not built. Figures marked "planned" come from this
plan. Measured figures are added from the runs once they exist.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Contents
     - Planned cells
   * - Request front end
     - 16-entry request queue in flip-flops, window compare and select,
       descriptor snapshot
     - 4,500
   * - Control registers
     - AXI4-Lite slave, window table (eight descriptors in flip-flops),
       COMMAND, STATUS and WALKS, on ``cfg_clk``
     - 4,000
   * - Index stage
     - Index line buffer (two ``fakeram7_64x256``, tag ``fakeram7_64x28``),
       index line register, index miss fetch
     - 1,500
   * - Address generators
     - ``LANES`` lanes, each a 32-bit index select, a shift and a 46-bit add
     - 2,800
   * - Miss-merge table
     - 16 entries (line address, state), lane-to-entry and lane-to-lane
       compare, allocate, lookup scheduler
     - 15,000
   * - Data line buffer
     - Four ``fakeram_256x128``, tag ``fakeram7_256x34``, tag compare, fill
       write
     - 2,000
   * - Gather crossbar
     - 16 word positions, each a 16:1 select of 32-bit words from one
       512-bit line
     - 6,000
   * - Line assembly
     - Six in-order assembly slots (512-bit data, per-element entry, word
       offset and placed bit), response register
     - 13,000
   * - Memory port
     - Request arbiter (index and data misses), response register, fill
       demultiplexer
     - 2,000
   * - Clocking and reset
     - Clock muxes, clock gates, reset synchronizers, each behind a wrapper
     - 200

The planned total is about 51,000 cells at ``LANES`` = 8 before repair,
about 10,500 of them flip-flops. ``LANES`` may be set from 8 to 12 after the
first synthesis. Fewer than 8 lanes need more than two address cycles for a
line of sixteen 4-byte elements, which loses the throughput target. More
than 8 lanes gain nothing for 4-byte elements, because ceil(16 / LANES)
stays 2.

Every SRAM, clock gate, clock mux and reset synchronizer sits behind a
wrapper (``porrima_sram_*``, ``porrima_clock_gate``, ``porrima_clock_mux``,
``porrima_reset_sync``). The SRAMs are read through ``rd_out`` only in the
cycle after the read, because the simulation models leave it unknown after a
write or an idle cycle.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Buffer
     - Organization
     - Tag word
     - Set
   * - Index line
     - 64 lines, direct-mapped
     - {valid, window[2:0], IL[29:6]}
     - IL[5:0]
   * - Data line
     - 256 lines, direct-mapped
     - {spare, valid, line[39:8]}, spare written 0
     - line[7:0]

The index line IL is counted from the window's index base, which is why a
window enable starts a flush. The window length limit of 2^30 dense lines
matches the 24 bits of IL that the index tag keeps.

Pipeline
--------

A request flows from the queue through the window compare, the index stage
and the address generators to the merge table. The address generators issue
the request's elements as groups of up to ``LANES`` lanes. The merge table
assigns each lane's memory line to an entry, the lookup scheduler reads the
line from the data buffer, and the crossbar places the line's words into the
request's assembly slot. A complete slot is moved to the response register.

All-hit schedule for 4-byte elements in two memory lines, ``LANES`` = 8:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Request accepted into the queue
   * - 1
     - Window compare and descriptor snapshot, both from one state of the
       table
   * - 2
     - Dense and index line numbers, index tag and index data read
   * - 3
     - Index tag compare, index line registered
   * - 4, 5
     - Assembly slot taken, address generation, eight elements a cycle
   * - 5, 6
     - Merge compare and allocate for each group
   * - 6, 7
     - Data buffer read for line A, then line B
   * - 7, 8
     - Data tag compare, crossbar fed straight from the macro outputs, slot
       written on a hit
   * - 9
     - Slot complete, response register loaded
   * - 10
     - ``host_resp_valid``

The limit is 16 cycles, so the floorplan may add registers on long wires, up
to six cycles in all. A slot is held from cycle 4 to cycle 9. Six slots
sustain a slot life of 12 cycles at one line every two cycles, so all six
added cycles may fall inside that span. The crossbar takes its input from
the macro outputs in the tag-compare cycle, with no register between them,
so that an early clock on the data macros serves a real path.

A new dense line can enter every max(ceil(E / LANES), n) cycles, with E the
elements per line and n the memory lines they lie in. The lookup scheduler
reads one line a cycle, and the crossbar places all elements of that line
in one cycle.

Unit interfaces
~~~~~~~~~~~~~~~

The RTL is split into a front part (queue, window compare, flush control,
index stage, address generators, control registers, memory port, clocking,
wrappers and top) and a back part (merge table, lookup scheduler, data line
buffer, crossbar, assembly slots, response register).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - Width
     - Meaning
   * - ``grp_valid``, ``grp_ready``
     - 1, 1
     - Group handshake, front to back, registered on the front side.
       ``grp_ready`` may be driven combinationally only from the back's
       own registers.
   * - ``grp_first``, ``grp_last``
     - 1, 1
     - First and last group of a request
   * - ``grp_tag``
     - 10
     - Host tag
   * - ``grp_error``
     - 1
     - Error request. It is one group with ``grp_first`` = ``grp_last`` =
       1 and no lane valid.
   * - ``grp_elem8``
     - 1
     - 8-byte elements
   * - ``grp_base``
     - 4
     - Element number of lane 0
   * - ``grp_lane_valid``
     - LANES
     - Lane carries an element
   * - ``grp_lane_line``
     - LANES x 40
     - Memory line of each lane's element
   * - ``grp_lane_word``
     - LANES x 4
     - Source word, addr[5:2], or {addr[5:3], 0} for 8-byte elements
   * - ``dat_req_valid``, ``dat_req_ready``, ``dat_req_line``,
       ``dat_req_entry``
     - 1, 1, 40, 4
     - Data read, back to memory port
   * - ``dat_fill_valid``, ``dat_fill_entry``, ``dat_fill_data``
     - 1, 4, 512
     - Data fill, memory port to back, always accepted
   * - ``idx_req_valid``, ``idx_req_ready``, ``idx_req_line``
     - 1, 1, 40
     - Index read, index stage to memory port
   * - ``idx_fill_valid``, ``idx_fill_data``
     - 1, 512
     - Index fill, memory port to index stage
   * - ``walk_active``, ``walk_set``
     - 1, 8
     - Tag walk, flush control to back
   * - ``back_idle``
     - 1
     - Back to flush control. No slot busy, no merge entry allocated, no
       data read outstanding and the response register empty.

The memory port drives ``mem_req_*`` from an output register and captures
``mem_resp_*`` in an input register before routing the data by tag bit 7. The
memory port holds up to two reads, the one presented and one behind it. When
an index read and a data read wait to enter at the same time, they enter in
turn, so a waiting index read follows at most the two data reads already
held.

Merge table
-----------

The merge table holds each memory line that an assembly slot still needs.
Each of its 16 entries holds {valid, line[39:0], outstanding}. The entry
number is the tag of the entry's data read.

Every stage works from the state of the table at the start of the cycle.
The rules below are the ones that the merge-table protocol models forced,
and the RTL must follow each of them.

Allocate
   Each cycle, every lane of the group in the merge stage is compared with
   all valid entries, outstanding ones included, and with the other lanes.
   A lane that matches an entry joins it. Each distinct unmatched line takes
   the lowest free entry. A group is accepted whole or not at all. It needs
   a free slot and as many free entries as it has distinct unmatched lines,
   and otherwise stalls. An entry freed by this cycle's compare can be
   allocated from the next cycle on.

Lookup
   One entry is looked up a cycle, for the oldest slot that waits on an
   entry whose read is not outstanding. The lookup reads the set's tag and
   data and carries no element mask. The scheduler may pick the entry whose
   compare runs in the same cycle, and the two cancellations below make
   that safe. When the oldest slot waits on several such entries, any one of
   them may be chosen.

Compare
   In the cycle after the lookup the data tag is compared. The elements
   served are chosen then, as the oldest slot's waiting elements on that
   entry in that cycle, and are marked as no longer waiting. That element
   mask travels with the data to the slot through any register that the
   floorplan adds on the crossbar path. The slot does not look up its
   elements by entry number when the data arrives, since the entry may have
   been freed and taken by another line by then.

Keep or free
   At a hit, and at a fill, the entry is kept when a slot other than the
   served one still has a waiting element on it, or when any valid lane of
   the group in the merge stage matches it in that cycle, and it is freed
   otherwise. The lane match counts even when that group stalls in the same
   cycle, so that the stall and the keep decision do not depend on each
   other. Without the lane term a lane could join an entry in the cycle in
   which it is freed, and then wait forever or receive another line's data.

Miss
   On a tag miss the entry becomes outstanding and one data read is sent
   with the entry number as tag. Memory may answer in any cycle after the
   miss, in any order.

Cancel
   A compare is cancelled when its entry is already outstanding. This
   happens when the entry was looked up again in the cycle of its miss,
   before the outstanding bit was visible to the scheduler. Without the
   cancellation the compare would send a second read with the same tag,
   whose late response would land on the line that had taken the entry by
   then. A compare is also cancelled when its entry is no longer valid,
   because the compare in the previous cycle freed it. Without that, the
   compare would free the entry again, or read memory for it, after a new
   line has taken it. A cancelled compare places nothing, sends no read and
   frees nothing. An allocation that takes the entry in the same cycle goes
   ahead.

Fill
   A fill writes the data macros and the tag, and takes the lookup's place,
   because the SRAM has one port, so a fill cycle carries no lookup. In the
   next cycle the fill's compare forwards the data from a fill register to
   the oldest slot that waits on the entry, clears the outstanding bit, and
   keeps or frees the entry by the same rule as a hit. Other waiting slots
   look the line up again. If a conflicting fill has evicted it by then, the
   entry reads memory again. Forwarding to the oldest slot guarantees
   progress with a direct-mapped buffer.

The tag read, tag compare and allocate form a loop that is the block's
hardest timing path. It stays one cycle and is not pipelined, because the
keep-or-free result of one compare feeds the next allocate.

What the models check, their sizes and what they leave out are given in the
Merge-table protocol models document, with the counterexample sequences
that the testbench turns into directed tests.

Flush and tag walk
------------------

The flush keeps a fill that was requested before a flush from landing after
it, and a newly enabled window from being served from old index lines.

Request
   A flush command (COMMAND bit 0, or CONTROL with ENABLE going from 0 to 1)
   sets a one-cycle pulse flop ``flush_pulse`` in the cfg domain. Writes are
   at least two cfg cycles apart, so two pulses never touch.

Detect
   The core domain samples the pulse every core cycle into ``flush_seen``,
   in reset too. ``flush_pulse & ~flush_seen`` sets ``flush_pending``. A
   pulse seen during a core reset is therefore consumed there, and the reset
   walk serves it.

Hold
   The window compare is held while ``(flush_pulse & ~flush_seen) |
   flush_pending | draining | walking``. The ENABLE bit and the pulse change
   at the same cfg edge, and the first term holds the compare in that same
   cycle. A request is never matched against a newly enabled window before
   the hold is in place.

Drain
   Flush control waits until all requests past the window compare, all
   merge entries, all slots and the index read have finished, as shown by
   the units' idle outputs.

Walk
   The walk takes 256 cycles. In cycle s it writes a zero tag to data set s
   and to index set s[5:0]. The start of the walk clears ``flush_pending``,
   so a flush that arrives during the walk sets it again and gets another
   walk. The end of the walk adds one to WALKS and releases the hold.

A core reset ends with the same walk, the reset walk, before any port is
ready. A flush that is pending, or whose walk is running, when the core
reset begins, or that arrives during the reset, is served by the reset walk.
STATUS.FLUSH_BUSY is ``flush_pulse | flush_pending | draining | flush walk
running``, where a reset walk that serves a flush counts as a flush walk.
STATUS.WALK is 1 while either walk runs. Both read 0 while the core domain
is itself in reset, apart from the cfg-side pulse.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Serves
   * - ``core_clk``
     - 1.25 ns
     - Main domain, both data ports, all eight SRAMs
   * - ``cfg_clk``
     - 2.5 ns
     - AXI4-Lite slave and window table. Edge-aligned and synchronous 1:2
       with ``core_clk``.
   * - ``scan_clk``
     - 10 ns
     - Scan shift only, asynchronous to both

There are two modes. In ``func`` the block runs on ``core_clk`` and
``cfg_clk`` with ``test_mode`` = 0 and ``scan_en`` = 0. In ``shift`` it runs
on ``scan_clk`` alone with ``test_mode`` = 1 and ``scan_en`` = 1. Paths
between ``core_clk`` and ``cfg_clk`` are timed as synchronous paths, and the
two trees are balanced to the same insertion delay. A path from a cfg flop
to a core flop therefore has one core period.

Each clock port enters a clock mux that selects ``scan_clk`` when
``test_mode`` = 1, so each tree has its own mux. The mux is one
``AO22x2_ASAP7_75t_SL`` cell, whose functional term is enabled by an
``INVx1_ASAP7_75t_R`` on ``test_mode``. The SLVT flavour is used on the
clock because it is about 18 ps faster at SS than the RVT cell, and the
insertion delay has little room. The layout flow marks both cells
dont_touch, so every netlist has the same cell on each clock. The kit's
Verilog models are RVT only, so the simulations wrap the SLVT cell around
its RVT twin, which has the same function. Because
``test_mode`` is static while the clocks run, the cell can't glitch. Clock
gates are ``ICGx1_ASAP7_75t_R`` cells with SE tied to ``scan_en``, on the
request queue entries, descriptors, merge entries, assembly slots, index line
register, fill register and response register.

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Limit or plan
   * - ``core_clk`` insertion delay at SS
     - At most 350 ps, so that the four instances balance
   * - Nominal arrival
     - Planned near 250 ps
   * - Skew among flip-flops outside the schedule
     - At most 80 ps
   * - Scheduled offsets
     - Only on SRAM clock pins and merge-loop flip-flops, each within
       120 ps of nominal
   * - Late offsets
     - Within 350 ps less the latest nominal arrival, about 100 ps
   * - Port registers
     - No offset. Sign-off counts port budgets from the mean clock arrival
       and holds registers on port paths close to it.

The clock enters on the south edge. A trunk on M6 and M7 under a non-default
rule carries it to the centre of the die, which keeps the nominal arrival
near 250 ps. Early offsets cost no insertion delay, so the schedule prefers
them. The candidates are an early data tag macro for the tag read, compare
and allocate loop, early data macros for the path from the macro outputs
through the crossbar to the slots, and late merge entries if the loop still
needs time. Offsets are chosen from the worst paths of the placed design.
Each goes into the offset table with its path and reason, and the table is
compared with the routed database.

On the routed design the paths into the data and data tag macros have less
setup slack than the paths out of them, so the schedule that was built
clocks those macros late and the index tag macro early, and takes none of
the three candidates (Porrima-SGE clock offsets). The nominal arrival came
out near 316 ps at SS, which leaves about 35 ps for late offsets.

Skew borrowed for a setup path comes back as hold at FF. The hold buffers
that fix it must stay under 10% of standard-cell area, and at 56%
utilization there is little room for them, so an offset is taken only where
its hold cost has been checked at FF.

Resets
------

Each reset pin passes a two-stage synchronizer of plain flip-flops in its own
domain. Every other flip-flop takes the synchronized reset synchronously, and
there is no asynchronous reset anywhere. ASAP7's scan flip-flop (SDFH, QN
output only) has no asynchronous reset. A synchronous assertion also clears
a domain at one edge, so the other domain never sees a half-cleared table.
Every ready and valid output of a domain is gated with its synchronized reset
(and, in the core domain, the reset walk), so no port completes a transfer
while the logic behind it is in reset. The exact edges are given in the
Porrima-SGE interface, Resets.

A core reset alone aborts all requests in flight, clears the queue, merge
table, slots and memory port, and then runs the reset walk. A cfg reset
alone clears the window table and the AXI4-Lite slave. Requests past the
window compare finish with their snapshot, which is taken in the same cycle
as the compare, so that a cfg reset between the two cannot leave a
request gathering from a cleared descriptor. The flush scheme above keeps
each flush seen once across a reset of either domain. Leaving shift mode
requires both resets.

Scan
----

Scan is full scan. Every flip-flop is a scan flip-flop, on 16 chains of near
equal length. These rules apply:

* A chain never crosses between the ``core_clk`` and ``cfg_clk`` trees.
* A chain never ends on a synchronizer's first stage.
* Flip-flops are swapped to scan flip-flops after the floorplan and stitched
  by location after global placement.
* Clock gates are transparent in shift through SE = ``scan_en``.

With about 10,500 flip-flops, about 1,350 of them in the cfg domain (eight
descriptors of 157 bits and the slave), the plan is 14 core chains of about
650 and two cfg chains of about 675. ``scan_in`` and ``scan_out`` are tied low
in the RTL until stitching.

Floorplan
---------

The outline was derived first from the planned cell count, then fixed from
the first synthesis of the whole design, and is frozen with the RTL at commit
3b0b48a: the die is 149.040 um wide and 223.560 um tall, with the core 2.16 um
inside it on every side.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Derivation
     - Area (um2)
   * - Scan flip-flops
     - 10,500 x 0.3645 (SDFHx1, 1.35 x 0.27 um)
     - 3,830
   * - Other cells
     - about 40,500 at a mean of 0.09
     - 3,650
   * - Standard cells, planned
     -
     - 7,500
   * - ``fakeram_256x128`` (4)
     - 4 x 16.72 x 84.0
     - 5,618
   * - ``fakeram7_64x256`` (2)
     - 2 x 33.25 x 46.8
     - 3,112
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 88
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 375
   * - Macros
     -
     - 9,193
   * - Core at 56% utilization
     - (7,500 + 9,193) / 0.56
     - 29,809

Utilization is counted as cell area plus macro area over core area. A core
of 29,809 um2 at 1 wide by 1.5 tall would be 141.0 um wide and 211.4 um
tall. The rows start 2.16 um inside the die on each side, so the die itself
is kept at 1 by 1.5 and sized so that the core inside it has the area
needed. For the planned cells that is a die of about 144.6 x 216.9 um.

The die is derived from the synthesized netlist by scripts/die_size.tcl. It
adds to the netlist's cell area the growth from the scan swap, the port
buffers, the ``scan_en`` buffer tree, 5% for sizing in placement, and the
taps and endcaps, and rounds the width to whole sites. The flow's settings
hold the result.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measured after the first full synthesis
     - Value
     - Run
   * - Standard-cell area
     - 7,083 um2 (flat netlist)
     - First synthesis, runs table
   * - Cell count
     - 46,141 cells, 10,648 flip-flops
     - First synthesis, runs table
   * - Die and core outline
     - die 149.040 x 223.560 um, core 2.160 to 146.880 by 2.160 to 221.400 um
     - Frozen with the RTL (commit 3b0b48a)

Regions
~~~~~~~

Every macro has its pins on M4 along its west edge in R0, with the clock and
address pins at the north end and ``rd_out`` at the south end. Macros keep
that edge vertical (R0, MY, MX or R180). The macros obstruct M1 to M4, so
M5 to M7 route over them. Pin faces that meet share a channel of at least
12 um. Every macro has a 2 um keep-out on all sides, and macros stay at least
10 um inside the core on the west and east, so that the port registers sit
at the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - South band
     - Data line buffer against the south edge as two facing pairs, with the
       crossbar in the two 12 um channels. Data tag macro on the band's
       north edge above D0, beside the merge table.
   * - North band
     - Index line buffer against the north edge, I0 and I1 facing across a
       channel that holds the index tag macro, with the index line register
       below them
   * - West edge
     - Host request pins and request queue in the north half, host response
       pins and response register in the south half
   * - East edge
     - Memory pins above the south band, memory response and fill registers
       at the edge
   * - South edge, west part
     - AXI4-Lite slave, clock, reset and scan pins, clock entry
   * - Centre
     - Window table and compare toward the west, address generators, merge
       table, lookup scheduler, assembly slots

A request flows from the north half of the west edge through the index
stage in the north band, down through the address generators to the merge
table. Lines come out of the south band through the crossbar to the slots
and to the response register on the south half of the west edge. The data
buffer, its tag macro and the merge loop sit nearest the clock entry, where
the early offsets that the schedule wants are cheapest. Fills come from the
middle of the east edge, north to the index buffer and south to the data
buffer.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Macro
     - Type
     - Orient
     - Placement
   * - D0
     - ``fakeram_256x128``
     - MY
     - South band, west of the first channel, pins east
   * - D1
     - ``fakeram_256x128``
     - R0
     - East of the first channel, pins west, back to back with D2
   * - D2
     - ``fakeram_256x128``
     - MY
     - West of the second channel, pins east
   * - D3
     - ``fakeram_256x128``
     - R0
     - East of the second channel, pins west, 10 um from the core's east
       side
   * - TD
     - ``fakeram7_256x34``
     - MX
     - 4 um above D0, pins west toward the merge loop, clock and address
       pins at its south end near the clock entry
   * - I0
     - ``fakeram7_64x256``
     - R180
     - North band, west of the channel, pins east, clock and address pins
       at the south end toward the index stage
   * - TI
     - ``fakeram7_64x28``
     - MX
     - In the channel, pins west, 12 um from the pin face of I0
   * - I1
     - ``fakeram7_64x256``
     - MX
     - East of the channel, pins west, clock and address pins at the south
       end

The data band is 4 x 16.72 + 2 x 12 + 4 = 94.9 um wide, with D1 and D2 back
to back across two keep-outs, and ends 10 um from the core's east side. Its
macros stand on the core's south side and are 84 um tall, so TD starts at
about 90 um. The index channel is 2 x 12 + 14.63 = 38.6 um wide, so that TI
has a 12 um pin channel on each side. The index band is 2 x 33.25 + 38.6 =
105.1 um wide, centred, and its macros stand against the core's north side.
That leaves about 82 um of rows between the data band and the index band,
with TD in their west part, for the window compare, address generators,
merge table and slots. The
floorplan script finds the macros by their type and computes these
positions from the core it is given.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Edge
     - Pins
     - Layer
     - Span
   * - West
     - 584
     - M4
     - Host request (59) in the north half, host response (525) in the
       south half
   * - East
     - 572
     - M4
     - Memory request (50) and response (522), above the data band
   * - South
     - 145
     - M5
     - West of the data band: AXI4-Lite (106), clocks (3), resets (2),
       test (2), scan (32)
   * - North
     - 0
     -
     - Index buffer stands against it

Pins keep at least 0.144 um apart, three M4 tracks. The 525 host response
pins need about 76 um at that spacing, within the south half of the west
edge.

Power
-----

The grid uses M1 and M2 rails along the rows, M5 and M6 straps, and M7 straps
as the block's supply pins, with no metal above M7. The macros have their
supply on M4 and connect through the M5 straps that cross them. Routing uses
M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Direction
     - Pitch (um)
     - Role
   * - M1, M2
     - Horizontal
     - 0.54
     - Rails along the rows
   * - M5
     - Vertical
     - 5.4
     - Straps, and the connection to the macros' M4 supply
   * - M6
     - Horizontal
     - 5.4
     - Straps
   * - M7
     - Vertical
     - 10.8
     - Straps, the block's supply pins

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Load
     - Power (planned)
     - Where
   * - ``fakeram_256x128`` (4)
     - 4 mW each, 16 mW
     - South band
   * - ``fakeram7_256x34``
     - 2 mW
     - South band
   * - ``fakeram7_64x256`` (2)
     - 4 mW each, 8 mW
     - North band
   * - ``fakeram7_64x28``
     - 2 mW
     - North band
   * - Macros in all
     - 28 mW, 18 mW of it in the south band
     -
   * - Standard cells
     - from the workload run's activity, not yet measured
     -

Static IR drop must stay within 3% of the supply on each rail, VDD and VSS
apart, which is 18.9 mV at 0.63 V. It is analysed with feed points where the
block's M7 straps cross the chip's M8 rails, taken as one VDD and one VSS rail
every 20 um, not along the whole length of the straps. The chip's own drop
above M7 adds to the block's, so this 3% is the block's share of the chip
budget. With a VDD and VSS pair of M7 straps every 10.8 um there are about 13
pairs across the die and ten or eleven feed points on each strap. The
pitches are kept or tightened once the IR analysis of the routed database
has run, and the south band, which draws most of the macro power, is checked
first.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Inside, input path
     - Inside, output path
   * - ``host_*``
     - core_clk
     - 500 ps
     - 550 ps
     - 720 ps
     - 670 ps
   * - ``mem_*``
     - core_clk
     - 650 ps
     - 600 ps
     - 570 ps
     - 620 ps
   * - ``cfg_*``
     - cfg_clk
     - 1,100 ps
     - 1,000 ps
     - 1,340 ps
     - 1,440 ps
   * - ``cfg_awvalid``, ``cfg_wvalid`` to ``cfg_awready``, ``cfg_wready``
     - cfg_clk
     - 1,100 ps
     - 1,000 ps
     - 340 ps from input pin to output pin: the period less both port delays
       and the setup uncertainty
     - the same path
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 3,000 ps
     - 3,000 ps
     - 6,940 ps
     - 6,940 ps

The inside budget is the period less the port delay and the setup
uncertainty. The delays are maxima, and the minimum delays are 0. Port
delays count from the mean clock arrival at the block's registers, so
insertion delay neither adds to nor takes from these budgets. Every input
is driven by ``BUFx4_ASAP7_75t_R``. Outputs carry 3 fF, and memory outputs
10 fF, because the memory controller sits across the channel. Every port is
registered at the pin, except ``cfg_awready`` and ``cfg_wready``, which
follow ``cfg_awvalid`` and ``cfg_wvalid`` in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.25 ns
     - 30 ps
     - 10 ps
   * - ``cfg_clk``
     - 2.5 ns
     - 60 ps
     - 10 ps
   * - ``scan_clk``
     - 10 ns
     - 60 ps
     - 10 ps

Setup is signed off at SS, 0.63 V, 100 C with OCV, and hold at SS and FF.
The reset pins are synchronized in the block and carry a bound to the first
synchronizer stage instead of a hold check. The block is flat, so it is
timed as one netlist with its extracted parasitics, and timing across a
hierarchy does not apply to it.

Other targets
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - Hold buffers
     - Under 10% of standard-cell area
   * - SLVT cells
     - At most 32% of cells, LVT and RVT free
   * - Starting utilization
     - 56%
   * - Outline
     - Rectangle 1 wide by 1.5 tall, fixed at RTL freeze
   * - All-hit latency
     - At most 16 core cycles for elements in up to nine lines (7 + n for n
       lines)
   * - All-hit rate, 4-byte elements in two lines
     - One line every two cycles

Utilization, aspect ratio, insertion delay, skew and scheduled offsets, the
hold-buffer share, the SLVT share, the scan-shift simulation through every
chain and the four-state reset simulation are measured by the project's own
scripts. Everything else is judged by ``signoff``. Which tool runs each step
of the flow is listed in tools/README.rst.

Speed grade 900 MHz
-------------------

The block has a second speed grade, ``porrima_900``, which runs ``core_clk``
at 900 MHz. Controllers for DDR5-7200 run their memory-side logic at
900 MHz, where those for DDR5-6400 run it at 800 MHz. The grade is built from
the same RTL as the 800 MHz grade and does the same thing. It has the same
outline and the same signal and supply pin shapes, so that either grade can
be placed in one chip floorplan. It is signed off as a level of its own,
``porrima_900``, against its own locked limits, and that sign-off holds its
pins and outline to the final layout of the 800 MHz grade.

The figures of this section are planned. As built, at its end, gives the
measured ones.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the same in both grades:

* The RTL and its function, ``LANES`` = 8, and the names of the clocks,
  modes and ports.
* The outline of 149.040 by 223.560 um, the signal pins and the M7 supply
  straps.
* The uncertainties, the derates (5% OCV, and 10% on the typical-only SRAM
  views) and the corners.
* The targets of Clock tree and Other targets, except the starting
  utilization, and the testbench's latency and rate goals.
* The IR limit of 3% on each rail and the feed points at one VDD and one VSS
  M8 rail every 20 um.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Item
     - 800 MHz grade
     - 900 MHz grade
   * - ``core_clk`` period
     - 1,250 ps
     - 1,111 ps
   * - ``cfg_clk`` period
     - 2,500 ps, edge-aligned, synchronous 1:2
     - 2,222 ps, edge-aligned, synchronous 1:2
   * - ``scan_clk`` period
     - 10,000 ps
     - 10,000 ps
   * - Port budgets
     - Timing budgets
     - The same share of the period, in the table below
   * - SRAM power for IR
     - 28 mW
     - 31.5 mW
   * - Starting utilization
     - 56% within 1%, held by the floorplan check
     - Follows from the fixed outline, and is reported
   * - Clock tree and schedule
     - Nominal arrival near 316 ps, three offsets
     - Built for this grade, nominal arrival at most 250 ps
   * - Offset table
     - ``signoff/offsets.csv``
     - ``signoff/offsets_900.csv``, with a clock offsets document of its own
   * - M5 and M6 straps and vias
     - As in Power
     - Denser or wider on both rails

Port budgets
~~~~~~~~~~~~

The host fabric and the memory controller are built for the same speed
grade as the block, so every port keeps the share of the period that it has
in the 800 MHz grade. The constraints of both grades compute each budget from
one setting, the core period in whole ps (``CORE_PERIOD``), with ``cfg_clk``
at twice it. A budget is (share x period + 99) / 100 in integer ps, which
rounds up, so that the block is never timed against less than its share. The
800 MHz values come out unchanged. The inside budget is the period less the
budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 16 14 14

   * - Ports
     - Clock
     - Share
     - 800 MHz (ps)
     - 900 MHz exact (ps)
     - 900 MHz constraint (ps)
     - 900 MHz inside (ps)
   * - ``host_*`` in
     - core_clk
     - 40%
     - 500
     - 444.4
     - 445
     - 636
   * - ``host_*`` out
     - core_clk
     - 44%
     - 550
     - 488.84
     - 489
     - 592
   * - ``mem_*`` in
     - core_clk
     - 52%
     - 650
     - 577.72
     - 578
     - 503
   * - ``mem_*`` out
     - core_clk
     - 48%
     - 600
     - 533.28
     - 534
     - 547
   * - ``cfg_*`` in
     - cfg_clk
     - 44%
     - 1,100
     - 977.68
     - 978
     - 1,184
   * - ``cfg_*`` out
     - cfg_clk
     - 40%
     - 1,000
     - 888.8
     - 889
     - 1,273
   * - ``cfg_awvalid``, ``cfg_wvalid`` to ``cfg_awready``, ``cfg_wready``
     - cfg_clk
     - 44% in, 40% out
     - 1,100 in, 1,000 out
     - 977.68 in, 888.8 out
     - 978 in, 889 out
     - 295, the period less both budgets and the setup uncertainty

In functional mode the idle scan ports carry half a core period, 556 ps
(625 ps at 800 MHz). In shift mode every port keeps 3,000 ps against
``scan_clk``. Each reset input is bounded by one period of its own clock,
1,111 ps for ``core_rst_n`` and 2,222 ps for ``cfg_rst_n``. Minimum delays,
drive and loads are those of Timing budgets.

Power for IR
~~~~~~~~~~~~

The IR analysis scales the SRAM power of Power by 900/800.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Load
     - Power (planned)
     - Where
   * - ``fakeram_256x128`` (4)
     - 4.5 mW each, 18 mW
     - South band
   * - ``fakeram7_256x34``
     - 2.25 mW
     - South band
   * - ``fakeram7_64x256`` (2)
     - 4.5 mW each, 9 mW
     - North band
   * - ``fakeram7_64x28``
     - 2.25 mW
     - North band
   * - Macros in all
     - 31.5 mW, 20.25 mW of it in the south band
     -

Scaled the same way, the 800 MHz grade's drop of 2.64% on VDD and 2.78% on
VSS becomes about 2.97% and 3.13%, which leaves VDD just under its limit
and VSS over it. The M7 straps are the block's supply pins and must not change, so
the M5 and M6 straps are made denser or wider on both rails, with more vias
between the layers. The south band is checked first, as in the
800 MHz grade.

Expected misses
~~~~~~~~~~~~~~~

At 900 MHz every path bounded by one core period loses 139 ps. The table
takes that from the path groups of the 800 MHz grade's layout run 19, at SS.
Paths that start or end at an SRAM pin are estimates, as in that grade.
The ports lose less, because their budgets shrink with the period.

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Path
     - Group
     - 800 MHz (ps)
     - 900 MHz (ps)
   * - Whole block
     - all
     - +48.6
     - -90
   * - Window table, ``cfg_clk`` to ``core_clk``
     - h.cfg_to_core
     - +48.6
     - -90
   * - Index line register to the address generators
     - d.line
     - +60.8
     - -78
   * - Into the merge table
     - f.in
     - +80.9
     - -58
   * - Out of the merge table
     - f.out
     - +69.0
     - -70
   * - Lookup return into the data tag address
     - c.address
     - +69.0
     - -70
   * - Lookup return into the D0 address
     - e.fakeram_256x128.address
     - +97.5
     - -41
   * - Lookup return into the D1, D2 and D3 addresses
     - e.fakeram_256x128.address
     - +117.9, +123.7, +131.1
     - -21, -15, -8
   * - Data tag read side
     - c.read
     - +253.3
     - +114
   * - Data macros through the crossbar
     - a
     - +251.3
     - +112
   * - Ports, with the budgets above
     - g
     - +148.2 to +196.6
     - +9 to +125

The window-table path must also keep 25 ps for the skew that the block
tolerates between ``cfg_clk`` and ``core_clk`` at the pins, so it misses by
115 ps against that. The tolerance is the same +-25 ps as in the 800 MHz
grade, so that one chip clock plan serves both grades, and the paths
between the two clocks keep 25 ps of setup at SS and of hold at FF.

Closure
~~~~~~~

The misses are closed by these means, in this order:

1. Logic speed. Synthesis runs for 1,111 ps, and repair swaps cells to SLVT
   before it upsizes them. The merge-table paths are met this way, because
   a late offset on a merge entry that feeds the tag address adds to the
   tag macro's own offset, one for one.
2. A shorter tree. The nominal arrival is brought to at most 250 ps, so that
   the late offsets fit under the 350 ps insertion limit. The ``cfg_clk``
   tree is balanced to it.
3. The clock schedule. The data tag macro is clocked late, and each data
   macro gets a late offset of its own, sized by its own address path. The
   crossbar side, at about +112 ps, pays for it. Merge entries that feed the tag address
   carry no late offset.
4. Hold at FF behind the late offsets, with buffers on the short inputs of
   the address and write data muxes, under 10% of standard-cell area.
5. The power grid, as given in Power for IR above.

The lookup return into the tag address needs the tag macro clocked about
90 ps late, or about 97 ps once the delay cells carry OCV. At a nominal
arrival of 250 ps that puts the tag macro at 347 ps. At FF the same offset is about 45 ps, which takes the hold
slack into the tag address from +24.8 ps to about -20 ps, and the late data
macros take hold into the write data to about -5 ps on up to 512 pins.

Utilization follows from the outline, which is fixed for both grades. The
800 MHz grade started at 56.45%, and synthesis at 1,111 ps and sizing can
take the 900 MHz grade past 57%. Its floorplan check therefore checks the
outline, the pins, the keep-outs, the layers and the scan chains, and
reports the utilization without holding it to 56%. The hold-buffer and SLVT
limits of Other targets bound the growth.

As built
~~~~~~~~

Layout run 66, the grade's build in the release 1.1 sign-off (its final
DEF, netlist, parasitics and GDS are layout run 63's), closed differently
from the plan. Synthesis against the 1,111 ps period built the window-table
crossing, the index adder and the merge-table paths with fewer levels, and
no group missed setup after the first route (+31.8 ps at SS in layout run
22). The means that the grade needed were the hold of the core to cfg
crossing, a small clock schedule, a stronger clock tree and the grid.

* The tree was shortened from 296.4 ps of nominal arrival (layout run 34)
  to 273.8 ps, with BUFx12f for its root and inner stages and a
  non-default rule on every level, about 24 ps over the aim. Twenty-one
  tree runs on the grade's own netlist (gate copies, the tree builder's
  settings, the root buffer, stronger tree cells) reached 272.2 ps at best;
  the distance from the corner clock pin and the 10,672 flip-flops behind
  211 clock gates hold it there (Porrima-SGE runs, Clock tree of the
  900 MHz grade on its own netlist). The late offsets are small (+24 ps on
  the data tag macro, +8 to +32 ps on the data macros, each balancing its
  macro's inputs against its read side), and the latest sink arrives at
  302.7 ps, under the 350 ps limit.
* The index tag macro is clocked 60 ps early, as in the 800 MHz grade. No
  merge entry carries an offset.
* The crossings are repaired with 25 ps more uncertainty in the flow, and
  keep at least +35.7 ps of hold at FF and +75.7 ps of setup at SS. The
  ``cfg_clk`` flip-flops arrive 25.0 ps before the ``core_clk`` flip-flops
  on average at SS, within the skew limit.
* The M5 and M6 straps are at 2.7 um, half the 800 MHz pitch, on both
  rails, with the M6 straps 0.192 um lower than the 800 MHz grade's so that
  each lies inside the core, and the M7 straps are unchanged.
* The SLVT share is 15.30% of cells and the hold buffers take 4.89% of
  standard-cell area. The starting utilization is 56.42%.

The runs are recorded in ``runs/grade_900.rst``, and the offsets in the
Porrima-SGE clock offsets, 900 MHz grade.
