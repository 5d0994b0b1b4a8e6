Porrima-SGE interface
=====================

Porrima-SGE is the gather engine of the CXL memory-expansion controller. The
host reads 64-byte lines from remapped address windows. For each such read the
block fetches a line of 32-bit indices from an index vector in memory, forms
one element address per index, reads the memory lines that hold those
elements and returns the elements packed into one dense line. The idea is the
gather through an indirection vector described in "Impulse: Building a
Smarter Memory Controller", section 2. Here it is reduced to a fixed function
of eight window descriptors.

This document gives what you can see at the ports and registers of the block
`porrima`. It is written so that a testbench can check the block against it.
Internal structure, floorplan and clocking are in the Porrima-SGE
specification.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1.25 ns
     - Main domain, host ports, memory ports and all SRAMs. From the chip
       PLL.
   * - ``cfg_clk``
     - 2.5 ns
     - AXI4-Lite slave and window table. From the same PLL, divided outside
       the block, edge-aligned and synchronous 1:2 with ``core_clk``. Every
       rising edge of ``cfg_clk`` coincides with a rising edge of
       ``core_clk``.
   * - ``scan_clk``
     - 10 ns
     - Scan shift only. From the tester, asynchronous to the other two.

Every port is sampled and driven on the rising edge of its clock. In this
document "core edge" and "cfg edge" mean a rising edge of ``core_clk`` and
``cfg_clk``.

Ports
-----

The host ports are on the west edge, the memory ports on the east edge, and
the control port, clocks, resets and scan on the south edge. Every transfer
takes place at a rising edge at which both valid and ready are high.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 12 48

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``host_req_valid``
     - 1
     - in
     - core_clk
     - Host request present
   * - ``host_req_ready``
     - 1
     - out
     - core_clk
     - Block accepts a host request
   * - ``host_req_addr``
     - 46
     - in
     - core_clk
     - Byte address of the line read. Bits [5:0] are ignored.
   * - ``host_req_tag``
     - 10
     - in
     - core_clk
     - Host tag, returned with the response and not interpreted
   * - ``host_req_write``
     - 1
     - in
     - core_clk
     - Request is a write. Writes are refused with an error.
   * - ``host_resp_valid``
     - 1
     - out
     - core_clk
     - Host response present
   * - ``host_resp_ready``
     - 1
     - in
     - core_clk
     - Host accepts the response
   * - ``host_resp_data``
     - 512
     - out
     - core_clk
     - Dense line, or zero on an error
   * - ``host_resp_tag``
     - 10
     - out
     - core_clk
     - Tag of the request answered
   * - ``host_resp_error``
     - 1
     - out
     - core_clk
     - Request was a write or matched no enabled window
   * - ``mem_req_valid``
     - 1
     - out
     - core_clk
     - Memory read request present
   * - ``mem_req_ready``
     - 1
     - in
     - core_clk
     - Memory controller accepts the request
   * - ``mem_req_addr``
     - 40
     - out
     - core_clk
     - Line address (byte address bits [45:6]) to read
   * - ``mem_req_tag``
     - 8
     - out
     - core_clk
     - Read tag, see `Memory request tags`_
   * - ``mem_resp_valid``
     - 1
     - in
     - core_clk
     - Memory read data present
   * - ``mem_resp_ready``
     - 1
     - out
     - core_clk
     - Block accepts memory read data
   * - ``mem_resp_data``
     - 512
     - in
     - core_clk
     - Line data, byte i in bits [8i+7:8i]
   * - ``mem_resp_tag``
     - 8
     - in
     - core_clk
     - Tag of the read answered
   * - ``cfg_awvalid``, ``cfg_awready``
     - 1, 1
     - in, out
     - cfg_clk
     - AXI4-Lite write address handshake
   * - ``cfg_awaddr``
     - 12
     - in
     - cfg_clk
     - Register byte address
   * - ``cfg_wvalid``, ``cfg_wready``
     - 1, 1
     - in, out
     - cfg_clk
     - AXI4-Lite write data handshake
   * - ``cfg_wdata``
     - 32
     - in
     - cfg_clk
     - Write data
   * - ``cfg_wstrb``
     - 4
     - in
     - cfg_clk
     - Byte strobes, bit i enables wdata[8i+7:8i]
   * - ``cfg_bvalid``, ``cfg_bready``
     - 1, 1
     - out, in
     - cfg_clk
     - AXI4-Lite write response handshake
   * - ``cfg_bresp``
     - 2
     - out
     - cfg_clk
     - 2'b00 OKAY or 2'b10 SLVERR
   * - ``cfg_arvalid``, ``cfg_arready``
     - 1, 1
     - in, out
     - cfg_clk
     - AXI4-Lite read address handshake
   * - ``cfg_araddr``
     - 12
     - in
     - cfg_clk
     - Register byte address
   * - ``cfg_rvalid``, ``cfg_rready``
     - 1, 1
     - out, in
     - cfg_clk
     - AXI4-Lite read data handshake
   * - ``cfg_rdata``
     - 32
     - out
     - cfg_clk
     - Read data
   * - ``cfg_rresp``
     - 2
     - out
     - cfg_clk
     - 2'b00 OKAY or 2'b10 SLVERR
   * - ``core_clk``
     - 1
     - in
     - (clock)
     - 800 MHz core clock
   * - ``cfg_clk``
     - 1
     - in
     - (clock)
     - 400 MHz control clock
   * - ``scan_clk``
     - 1
     - in
     - (clock)
     - 100 MHz tester clock, scan shift only
   * - ``core_rst_n``
     - 1
     - in
     - core_clk
     - Core reset, active low, synchronized inside the block
   * - ``cfg_rst_n``
     - 1
     - in
     - cfg_clk
     - Control reset, active low, synchronized inside the block
   * - ``test_mode``
     - 1
     - in
     - (static)
     - 1 selects ``scan_clk`` for every clock of the block
   * - ``scan_en``
     - 1
     - in
     - (static)
     - 1 shifts the scan chains and enables every clock gate
   * - ``scan_in``
     - 16
     - in
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - scan_clk
     - Scan chain outputs

In functional mode ``test_mode`` and ``scan_en`` must be held at 0, and
``scan_in`` is ignored. ``scan_out`` carries no meaning in functional mode.

Handshakes
----------

Every interface follows the same valid/ready rules.

* A transfer happens at a rising edge of the interface's clock at which
  valid and ready are both high.
* Once the sender raises valid, it must hold valid high and the payload
  stable until the transfer. The block obeys this on ``host_resp``,
  ``mem_req``, ``cfg_b`` and ``cfg_r``. The testbench must obey it on
  ``host_req``, ``mem_resp``, ``cfg_aw``, ``cfg_w`` and ``cfg_ar``.
* A sender must not wait for ready before raising valid. The block raises
  ``cfg_awready`` and ``cfg_wready`` only when ``cfg_awvalid`` and
  ``cfg_wvalid`` are both high, so a master that waits for
  ``cfg_awready`` before driving ``cfg_wvalid`` will hang.
* ``host_req_ready`` and ``mem_resp_ready`` do not depend on the valid
  input in the same cycle. ``host_resp_valid``, ``mem_req_valid`` and
  their payloads are driven from registers, with the valid outputs also
  gated by reset.
* The block holds ``host_req_ready`` low only while its request queue is
  full, and during a core reset and the reset walk after it. You must not
  rely on a particular queue depth.
* ``mem_resp_ready`` is high at all times except during a core reset and
  the reset walk that follows it. Outside these times memory data is always accepted.
* No port accepts a transfer while the logic behind it is in reset (see
  `Resets`_).

Control registers
-----------------

The registers sit on a 32-bit AXI4-Lite slave clocked by ``cfg_clk``. Byte
addresses are 12 bits wide. Address bits [1:0] are ignored. Every register
resets to the value given when ``cfg_rst_n`` is asserted, except STATUS and
WALKS, which show the state of the core domain.

Window descriptors
~~~~~~~~~~~~~~~~~~

There are eight windows. Window w (0 to 7) has its registers at 0x20 * w
plus the offsets below.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 8 10 44

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - HOST_START_LO
     - [31:0]
     - RW
     - 0
     - Window start, line address bits [31:0] (line = byte address >> 6)
   * - 0x04
     - HOST_START_HI
     - [7:0]
     - RW
     - 0
     - Window start, line address bits [39:32]. Bits [31:8] read 0.
   * - 0x08
     - LENGTH
     - [30:0]
     - RW
     - 0
     - Window length in dense lines, at most 2^30. Bit 31 reads 0.
   * - 0x0C
     - INDEX_BASE_LO
     - [31:0]
     - RW
     - 0
     - Index vector base, line address bits [31:0]
   * - 0x10
     - INDEX_BASE_HI
     - [7:0]
     - RW
     - 0
     - Index vector base, line address bits [39:32]. Bits [31:8] read 0.
   * - 0x14
     - DATA_BASE_LO
     - [31:2]
     - RW
     - 0
     - Data base, byte address bits [31:2]. Bits [1:0] read 0.
   * - 0x18
     - DATA_BASE_HI
     - [13:0]
     - RW
     - 0
     - Data base, byte address bits [45:32]. Bits [31:14] read 0.
   * - 0x1C
     - CONTROL
     - [1:0]
     - RW
     - 0
     - Bit 0 ENABLE. Bit 1 ELEM8 (0 for 4-byte elements, 1 for 8-byte
       elements). Bits [31:2] read 0.

The 40-bit window start is {HOST_START_HI[7:0], HOST_START_LO}. The 40-bit
index base is {INDEX_BASE_HI[7:0], INDEX_BASE_LO}. The 46-bit data base is
{DATA_BASE_HI[13:0], DATA_BASE_LO[31:2], 2'b00}.

The data base is aligned to the element size, so that an element never
straddles a 32-bit word or a line. Bits [1:0] of DATA_BASE_LO are not
stored. Bit 2 is stored as written, but while ELEM8 is 1 it reads 0 and is
used as 0. If you clear ELEM8 again, bit 2 reads back as it was written.

A write to LENGTH first merges the enabled bytes into the stored value. If
the merged 32-bit value is above 2^30 (0x4000_0000), 0x4000_0000 is stored
instead. A LENGTH of 0 matches no request.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 8 12 50

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x100
     - COMMAND
     - [0]
     - WO
     - 0
     - Writing 1 to bit 0 requests a flush. Reads return 0.
   * - 0x104
     - STATUS
     - [1:0]
     - RO
     - see text
     - Bit 0 FLUSH_BUSY, bit 1 WALK. Bits [31:2] read 0.
   * - 0x108
     - WALKS
     - [15:0]
     - RO
     - see text
     - Number of tag walks completed since the last core reset, the reset
       walk included. Wraps at 2^16. Bits [31:16] read 0.

FLUSH_BUSY is 1 from the cfg edge at which a flush request is accepted
until the walk that serves it ends, which may be the reset walk after a
core reset. While the core domain is itself in reset, FLUSH_BUSY reads 1
only in the cfg cycle after a flush request is accepted. A flush request is a write of 1 to
COMMAND bit 0, or a write to CONTROL that takes ENABLE from 0 to 1. WALK is
1 while a tag walk runs, either the walk after a core reset or a flush walk.

WALKS reads 0 while the core domain is in reset and 1 once the reset walk
has ended. Each later walk adds one. Several flush requests that arrive
before their walk starts are served by one walk, so WALKS can rise by less
than the number of requests.

Bus rules
~~~~~~~~~

* The slave takes one write at a time. The write address and write data are
  accepted together at one cfg edge, with ``cfg_awready`` and
  ``cfg_wready`` high together. This happens only when ``cfg_awvalid`` and
  ``cfg_wvalid`` are both high and no write response is pending. The write
  response must be taken before the next write is accepted.
* The slave takes one read at a time. ``cfg_arready`` is high only when no
  read data is pending.
* Writes and reads are independent of each other. When a read and a write
  to the same register are accepted at the same cfg edge, the read returns
  the value held before the write.
* A write takes effect at the cfg edge at which it is accepted. A read
  returns the values held just before the cfg edge at which its address is
  accepted, so a write or flush request accepted at that same edge is not
  yet seen. STATUS and WALKS show the core domain's state in the core cycle
  before that edge.
* Byte strobes apply to every writable register. A byte whose strobe is 0
  keeps its stored value. COMMAND bit 0 takes effect only when
  ``cfg_wstrb[0]`` is 1. A write with all strobes 0 to a window register or
  COMMAND is answered OKAY and changes nothing.

The slave answers SLVERR (2'b10) in these cases, and OKAY (2'b00) in every
other case.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Effect
   * - Read or write of an address outside 0x000 to 0x10B
     - Write has no effect. Read data is 0.
   * - Write to STATUS or WALKS
     - Write has no effect.

Function
--------

Window match
~~~~~~~~~~~~

The request's line is host_req_addr[45:6]. Window w matches when its ENABLE
bit is 1 and ((line - start) mod 2^40) < LENGTH. When several enabled
windows match, the lowest-numbered one serves the request. The window
compare and the copy of the descriptor that the request uses are taken from
one state of the window table, at one core edge. Requests reach the window
compare one at a time, in request order.

Dense line and index line
~~~~~~~~~~~~~~~~~~~~~~~~~

The dense line number is L = (line - start) mod 2^40, which is below 2^30.
A dense line holds E elements, with E = 16 for 4-byte elements and E = 8
for 8-byte elements.

The relative index line is IL = L for 4-byte elements and IL = L >> 1 for
8-byte elements. The block reads memory line (index base + IL) mod 2^40.
Index word j of that line is bytes 4j to 4j+3, little endian, which is
bits [32j+31:32j] of the line. Indices are 32-bit unsigned.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Element size
     - Index word of element k
     - Element address
   * - 4 bytes (ELEM8 = 0)
     - k, for k = 0 to 15
     - (data base + (index << 2)) mod 2^46
   * - 8 bytes (ELEM8 = 1)
     - 8 * (L & 1) + k, for k = 0 to 7
     - (data base + (index << 3)) mod 2^46

The element's memory line is address[45:6]. Within that line a 4-byte
element is line bits [32w+31:32w] with w = address[5:2], and an 8-byte
element is line bits [64v+63:64v] with v = address[5:3].

Response data
~~~~~~~~~~~~~

A 4-byte element k is returned in host_resp_data[32k+31:32k]. An 8-byte
element k is returned in host_resp_data[64k+63:64k]. Several elements may
come from one memory line, and one element may be used more than once when
indices repeat. ``host_resp_error`` is 0 and ``host_resp_tag`` is the
request's tag.

Errors
~~~~~~

A write (``host_req_write`` = 1), whatever its address, and a read that
matches no enabled window cause no memory traffic. Their response carries
``host_resp_error`` = 1, zero data and the request's tag, and takes its
place in the response order like any other. There are no other errors.
Memory responses carry no error.

Response order
~~~~~~~~~~~~~~

Host responses return in request order. Tags are not interpreted, so the
host may reuse a tag while a request with it is outstanding. Memory
responses may return in any order.

If the memory answers all reads and the host eventually raises
``host_resp_ready``, each accepted request gets its response, outside a
core reset.

Memory request tags
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - mem_req_tag
     - Read
     - Rule
   * - 8'h80
     - Index line
     - At most one index read is outstanding.
   * - 8'b0000_eeee
     - Data line
     - eeee is the merge-table entry (0 to 15). Up to 16 data reads are
       outstanding, each with its own tag and its own line address.

The memory must answer each read once, with the tag of the request.
``mem_req_addr`` is a line address, so the line's bytes are at (address <<
6) to (address << 6) + 63. A response whose tag names no outstanding read
breaks this contract and its outcome is undefined. The host fabric and the
memory controller share ``core_rst_n`` with the block, so no memory
response may cross a core reset.

The memory port holds up to two reads, the one presented and one behind
it. When an index read and a data read wait to enter at the same time, they
enter in turn, so a waiting index read follows at most the two data reads
already held. Apart from that, the order of memory reads is free.

Performance
-----------

The latency of a request is counted from the core edge at which its
request transfer takes place (cycle 0) to the core edge after which
``host_resp_valid`` first presents its response. A request whose index line
and data lines are all in the buffers has a latency of 7 + n cycles, where
n is the number of memory lines that hold its elements, when nothing else
contends for the pipeline and ``host_resp_ready`` is high. That is 9 cycles
for two lines, and at most 16 for n up to 9.

With requests offered back to back and ``host_resp_ready`` held high, the
block returns one dense line every max(ceil(E / LANES), n) cycles on
average, where n is the number of memory lines that hold the line's
elements and ``LANES`` is the lane count (planned 8). With 4-byte elements
in two lines each this is one line every two cycles. This rate also holds
when consecutive dense lines share a memory line (dense line j in lines j
and j + 1). The rate is required for 4-byte elements. For 8-byte elements
the same formula is planned but not required.

Resets
------

Each reset pin passes a two-stage synchronizer in its own domain. Both
assertion and release are synchronous, so a domain clears at one edge.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Event
     - Core reset (``core_rst_n``)
     - Control reset (``cfg_rst_n``)
   * - Pin sampled low at edge k
     - Synchronized reset is 1 after core edge k+1
     - Synchronized reset is 1 after cfg edge k+1
   * - Outputs gated low from just after edge k+1
     - ``host_req_ready``, ``host_resp_valid``, ``mem_req_valid``,
       ``mem_resp_ready``
     - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
       ``cfg_rvalid``
   * - State cleared at edge k+2
     - Request queue, pipeline, merge table, assembly slots, memory port,
       flush state, WALKS
     - Window table, AXI4-Lite slave, flush request pulse
   * - Pin sampled high at edge j
     - Synchronized reset is 0 after core edge j+1. The reset walk then
       runs for 256 cycles.
     - Synchronized reset is 0 after cfg edge j+1
   * - Outputs free again
     - After the reset walk, just after a core edge from j+257 to j+260.
       The first transfer can take place at core edge j+258.
     - After cfg edge j+1. The first transfer can take place at cfg edge
       j+2.

Hold a reset pin low for at least two edges of its own clock, with that
clock running and ``test_mode`` = 0. Payload outputs are not gated and may
change during reset, so you should judge them only with their valid.

A reset acts through the clock that ``test_mode`` selects, because each
synchronizer is clocked by its tree. Functional operation must start from
a reset taken with ``test_mode`` = 0 and the functional clocks running. In
test capture (``test_mode`` = 1, ``scan_en`` = 0) both trees run on
``scan_clk``, so a reset there must be held for at least two ``scan_clk``
edges, and the block then behaves as above with ``scan_clk`` as both
clocks. A reset taken with ``test_mode`` = 1 and ``scan_clk`` stopped has no
effect.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset aborts all requests in flight, and their responses are not
sent. It clears the request queue, the merge table, the assembly slots and
the memory port. After release the reset walk invalidates all lines of
both buffers, and STATUS.WALK reads 1 while it runs. At its end WALKS reads
1 and ``host_req_ready`` and ``mem_resp_ready`` rise. The window table and
the AXI4-Lite slave are not touched, so enabled windows stay enabled and a
transaction in progress on the control port completes normally.

A flush request that has not yet been served when the core reset begins,
or that arrives during the core reset, is served by the reset walk. It
causes no further walk, and FLUSH_BUSY reads 1 during the reset walk. A
flush request accepted at a cfg edge up to core edge j is served by the
reset walk, and a later one by a walk after it.
While the core domain is in reset and before its walk starts, STATUS reads
0, apart from the cfg cycle after a flush request is accepted, and WALKS
reads 0.

Control reset alone
~~~~~~~~~~~~~~~~~~~

A control reset clears the window table and the AXI4-Lite slave. A
transaction in progress is dropped without a response, and the master must
be reset with it. A write accepted before the reset took effect at its
edge. A flush request accepted before the reset is not lost, because the
core domain has already seen it, and its walk runs as usual.

Requests that passed the window compare before the window table was
cleared finish with their copy of the descriptor. Requests that reach the
window compare afterwards match no window and return errors, until you
enable a window again. The core pipeline, buffers and WALKS are not
touched.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The first transfer after a reset is handled like any other. A host request
presented with ``host_req_valid`` already high when ``host_req_ready``
first rises is accepted at the next core edge and served normally. An AXI
write or read presented when the control reset releases is accepted at cfg
edge j+2 and takes effect there.

Leaving scan shift
~~~~~~~~~~~~~~~~~~

Scan shift leaves the flip-flops in an arbitrary state. To return to
functional mode, set ``scan_en`` = 0 and ``test_mode`` = 0, start
``core_clk`` and ``cfg_clk``, and then assert both ``core_rst_n`` and
``cfg_rst_n`` for at least two edges of their clocks. You may release the
two in either order. Functional traffic may start once the reset walk has
ended.

Flushes
-------

The buffers are not coherent with memory. After you change an index vector
or gathered data in memory, make sure the change has reached memory and
then write 1 to COMMAND bit 0. Enabling a window also requests a flush,
because index lines are tagged relative to their window.

A flush holds all requests that have not yet passed the window compare.
It waits until all requests past the compare have been answered and all
memory reads have returned, and then walks both tag macros for 256 cycles.
The held requests then pass again. Host requests are still accepted into
the queue while it has room, and responses keep their order.

To wait for a flush, poll STATUS until FLUSH_BUSY reads 0. With nothing in
flight, FLUSH_BUSY reads 0 from the 130th cfg edge after the flush request
is accepted. A flush
requested while a walk runs is served by another walk after it, so WALKS can
change before your flush is served. A core reset in the meantime serves the
flush with its reset walk.

Where requests meet
-------------------

The table gives the outcome, or states that the order is free, wherever two
requests meet on one address or one resource.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome
   * - Lanes on one line
     - Elements of one request that lie in one memory line share one merge
       entry and cause at most one memory read for that line. Elements of
       other requests in the same line join that entry while it is held
       and cause no further read, unless a conflicting fill evicts the line
       (see two lines in one set).
   * - A line in flight
     - A request whose element lies in a line that is already being read
       joins that read. Two data reads for one line address are not
       outstanding at the same time.
   * - Several requests on one line
     - Each request receives the line's data. They are served in request
       order, the oldest first. Between two flushes, and with memory
       unchanged, all of them see the same data for the line.
   * - One index line for two requests
     - With 8-byte elements, dense lines 2m and 2m+1 use one index line.
       The index stage serves one request at a time and stalls on a miss,
       so the second request finds the line in the buffer unless another
       fill has replaced it in between.
   * - Two lines in one set
     - The data buffer is direct-mapped on line[7:0] and the index buffer
       on IL[5:0]. A later fill replaces the earlier line. A request that
       still needs the evicted line reads it again. Data stays correct and
       all requests complete, only more memory reads are seen. Repeated
       reads of one line are allowed in this case.
   * - Fill against lookup
     - A memory fill takes priority over a buffer lookup in the same cycle.
       The order is free to you and only latency changes.
   * - Flush against traffic
     - A request that passed the window compare before the flush took hold
       may see memory data from before or after the flush. Every request
       whose transfer takes place after ``cfg_bvalid`` of the flush write
       has risen is served from memory read after the walk, so it sees the
       new data.
   * - Overlapping windows
     - The lowest-numbered enabled window serves the request.
   * - A newly enabled window
     - The ENABLE bit and its flush request reach the core domain in the
       same cycle. A request is never matched against a newly enabled
       window before the flush holds the window compare, so the first
       request that the window serves is served after the walk, from
       index lines read under the new descriptor.
   * - Writes to an enabled window
     - A write to a field of an enabled window takes effect at its cfg
       edge. Requests that reach the window compare after that use the new
       value, and earlier ones keep their copy. A descriptor spread over
       several registers is not updated atomically, so a request can see a
       mix of old and new fields. Index lines read under an old index base
       stay in the buffer until a flush. You should disable the window,
       write its fields and enable it again, which flushes.
   * - Disabling a window
     - No flush is started. Requests past the window compare finish with
       their copy of the descriptor, and later ones return errors.
   * - Window table write or control reset against the compare
     - A request's window compare and descriptor copy come from one state
       of the table, either wholly before or wholly after the cfg edge.
   * - Read and write of one register
     - The read returns the value held before the write.
   * - Repeated flush requests
     - A request that arrives before its walk starts shares that walk. A
       request that arrives while a walk runs gets another walk after it.
   * - Host tags
     - Tags are echoed and not checked, so equal tags in flight are
       allowed.
