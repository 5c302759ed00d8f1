Chinaberry-FHI specification
============================

Chinaberry-FHI is the receive packet interface between the 10GBASE-R PCS and the
low-PHY of the small-cell radio unit. It takes Ethernet frames from the PCS,
classifies them into four queues, stores them in a 16 KB packet buffer and sends
them to the low-PHY by strict priority. A lower-priority frame in flight is
pre-empted at a 64-byte boundary and resumed afterwards. U-plane frames that
miss their symbol deadline are dropped and counted. The block is hardened flat in
sky130hd as one level, ``chinaberry_fhi``, at a core clock of 81.92 MHz.

What is seen at the ports and registers is specified in the interface
specification (Chinaberry-FHI interface). This document gives the structure,
timing and physical plan behind it.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input FIFO
     - ``rx_async_fifo``
     - Input register on clk_eth, frame tracking and drop rules, 8-word
       asynchronous FIFO of 145-bit words to clk_core, overflow marker
   * - Parser
     - ``rx_parser``
     - Beat count, up to two VLAN tags, EtherType 0xAEFE, eCPRI common header,
       eAxC, O-RAN frame, subframe, slot and symbol
   * - Match table
     - ``match_table``
     - TABLE_DEPTH entries of valid, VLAN ID, PCP and eAxC with masks and a
       queue; the lowest matching index wins
   * - Writer
     - ``rx_writer``
     - Admission, circular region write line, descriptor post and write-back,
       drops, truncation and cut frames
   * - Packet buffer
     - ``packet_buffer``
     - Eight ``sram_512x32`` wrappers as two banks of four 32-bit slices
   * - Descriptor store
     - ``descriptor_store``
     - One ``sram_256x32`` wrapper, a ring of 64 descriptors per queue
   * - Scheduler
     - ``scheduler``
     - Head descriptors, deadline check and late drop, strict priority,
       pre-emption and resume, buffer read line
   * - Egress
     - ``tx_output``
     - Read data register and bank select, keep, last and user, skid buffer and
       output register under tx_tready
   * - Register port
     - ``reg_frontend``, ``reg_file``
     - Four-phase handshake from clk_reg, decode, table, bounds, deadline
       windows, numerology and counters
   * - Test and clocks
     - ``occ``, ``test_clock_mux``, ``reset_sync``
     - On-chip clock controllers, clk_reg test mux, reset synchronizers
   * - Cell wrappers
     - ``cell_clock_gate``, ``cell_clock_mux``, ``cell_sync``
     - sky130 clock gate with test enable, clock mux, synchronizer flops

A beat is 16 bytes and fills one line of the packet buffer, so the buffer holds
1,024 lines. Line ``L`` is in bank ``L[0]`` at macro address ``L[9:1]``, and
slice ``S`` of the bank holds bytes ``4S`` to ``4S+3`` of the line. Each macro is
written on port 0 and read on port 1, so a write and a read can go to any lines
in the same cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches its registers through
     - Registers
   * - clk_core
     - 12.207 ns (81.92 MHz)
     - core OCC (``u_occ_core``)
     - FIFO read side, parser, table, writer, buffer, scheduler, egress,
       register file
   * - clk_eth
     - 12.8 ns (78.125 MHz)
     - Ethernet OCC (``u_occ_eth``)
     - input register, FIFO write side
   * - clk_reg
     - 50 ns (20 MHz)
     - test clock mux (``u_reg_clock_mux``)
     - register port front end
   * - clk_scan
     - 40 ns (25 MHz)
     - both OCCs and the test clock mux
     - every register in shift, clk_reg registers in capture

clk_core, clk_eth and clk_reg are asynchronous to one another. The constraints
name each clock after its port and create no other clock.

On-chip clock controller
~~~~~~~~~~~~~~~~~~~~~~~~

Each OCC has two clock muxes and one clock gate. The first mux gives clk_scan
while scan_en is 1 and the output of the pulse gate while it is 0. The second
mux gives the functional clock when test_mode is 0 and the first mux's output
when it is 1. The pulse gate is a latch-based gate on the raw fast clock whose
test enable is tied low, so it is closed whenever the first mux switches away
from clk_scan.

The control registers run on the raw fast clock and are not scan flops. A
two-stage synchronizer samples scan_en. When its output falls, and
test_occ_sel selects this OCC (0 for the core OCC, 1 for the Ethernet OCC), a
two-bit counter is loaded with 2 and the gate enable is the counter being
non-zero. The enable changes only after a rising edge of the fast clock and the
gate latch passes it during the low phase, so exactly two whole fast pulses pass,
and the clock then stays low until scan_en rises. The counter is cleared while
the synchronized scan_en is 1 and while test_mode is 0, so no pulse passes in
shift or in functional mode.

The counter is loaded on the third fast edge after scan_en falls (two edges of
synchronizer and one of edge detection), so the first pulse rises 3 to 4 fast
periods after the fall and the second one period later. Both have ended within
5.5 fast periods (70.4 ns on clk_eth). The tester changes scan_en only while
clk_scan is low, and waits at least 200 ns from the fall of scan_en to the next
rising edge of clk_scan.

Resets
~~~~~~

rst_core_n, rst_eth_n and rst_reg_n are asserted asynchronously and released
through a two-stage reset synchronizer (``reset_sync``) in their own domain. In
test mode each synchronizer is bypassed by its port. A reset of one domain
alone clears that domain. The domains learn of each other's reset through
level synchronizers and clear their side of each crossing with clocked logic,
so no register of a running domain is cleared asynchronously by another
domain's reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Seen by the other domains as
     - Minimum length
   * - rst_eth_n
     - input register, frame tracker, overflow state
     - ``eth_in_reset`` in clk_core: the FIFO read side stops, its read pointer
       is cleared, and the frame in progress is cut. The write pointer is cleared in clk_eth only after the read side has
       cleared (``read_side_clear`` synchronized back).
     - 10 clk_eth periods (128 ns)
   * - rst_core_n
     - queues, buffer state, table valid bits, registers, counters, egress
     - ``read_side_clear`` in clk_eth: the write pointer is held at zero and
       beats are dropped until the first frame that starts after the release.
       ``core_ready`` in clk_reg: the front end lowers its request level and
       starts no access.
     - 5 clk_reg periods (250 ns)
   * - rst_reg_n
     - front end request level and state
     - the request level falls; an access already in clk_core completes with the
       held bus and its acknowledge is discarded
     - 3 clk_reg periods (150 ns)

The minimum lengths follow from the handshakes that each reset must clear.
rst_eth_n must reach clk_core (three core edges at most), set
``read_side_clear`` (one edge) and return it to clk_eth (three Ethernet edges),
which clears the write pointer (one edge): 4 x 12.207 + 4 x 12.8 = 100 ns, so
128 ns leaves a quarter of that as margin. rst_core_n must reach clk_reg (three
clk_reg edges) and lower the request level there (one edge) before the core's
request synchronizer leaves reset: 4 x 50 = 200 ns, so 250 ns. rst_reg_n needs
two clk_reg edges to clear its synchronizer and one more for the first access,
so 150 ns. Every clock must run during each reset.

The Ethernet write pointer and the synchronizer of ``read_side_clear`` in
clk_eth have no asynchronous reset, because clearing them asynchronously would
move a pointer that the running core side still reads. They are cleared by the
clocked rule above, which runs during rst_eth_n as well.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks timed
   * - func
     - test_mode 0, scan_en 0
     - clk_core, clk_eth, clk_reg
   * - shift
     - test_mode 1, scan_en 1
     - clk_scan, and clk_core and clk_eth up to the OCC control registers
   * - capture
     - test_mode 1, scan_en 0
     - clk_core, clk_eth, clk_scan

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - clk_eth
     - clk_core
     - FIFO of 8 words of 145 bits (data, keep, last), Gray pointers through
       two-stage synchronizers, words read only behind the synchronized write
       pointer
   * - clk_core
     - clk_eth
     - FIFO read pointer (Gray); ``read_side_clear`` level
   * - clk_eth
     - clk_core
     - Ethernet reset level (``eth_in_reset``)
   * - clk_core
     - clk_reg
     - acknowledge level with read data held stable while it is high;
       ``core_ready`` level
   * - clk_reg
     - clk_core
     - request level with address, write flag and data held stable while it is
       high

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 12.2 ns,
below the shorter period at either end. A side that leaves reset waits until the
other side's level is idle before it starts a handshake.

Input FIFO
----------

The input register samples the line input at every clk_eth edge. A frame
tracker follows tlast and decides at each frame's first beat whether the frame
is accepted. A frame is accepted when ``read_side_clear`` is low and no
overflow marker is pending. The tracker comes out of rst_eth_n as if inside a
frame, so it drops beats up to and including the first tlast; the remainder of
a frame cut by the reset is never taken for a new frame. While
``read_side_clear`` is high the write pointer is held at zero, every beat is
dropped and the frame in progress is dropped to its end. Beats with tkeep all
zero are ignored.

When an accepted beat finds the FIFO full, the beat is dropped, the rest of the
frame is dropped, and an overflow marker (tkeep 0, tlast 1) is written into the
FIFO as soon as there is room. No beat is written while the marker is pending.
The FIFO cannot overflow while clk_core runs at its nominal rate, because the
core side reads a word in every cycle in which one is present.

The core side reads a word in each cycle in which the synchronized write pointer
differs from its read pointer and ``eth_in_reset`` is low, into the FIFO read
register. ``eth_in_reset`` comes from a two-stage synchronizer of the Ethernet
domain's reset level. While it is high (and while rst_core_n is active) the
``read_side_clear`` register is high, the read pointer is held at zero and
nothing is read. The write-pointer synchronizer is reset only by rst_core_n. It
keeps sampling the Ethernet write pointer, which the Ethernet side clears while
``read_side_clear`` is high, so it reads zero again before ``eth_in_reset``
falls whenever rst_eth_n lasts its minimum length.

Parser and match table
----------------------

The parser counts beats from each frame's start and extracts, in wire byte
order (byte 0 in tdata[7:0]):

.. list-table::
   :header-rows: 1

   * - Field
     - Untagged
     - One tag
     - Two tags
   * - TPID (0x8100 or 0x88A8) at byte 12, and at byte 16 after a first tag
     - none
     - 12
     - 12, 16
   * - EtherType
     - 12
     - 16
     - 20
   * - eAxC (ecpriRtcid/ecpriPcid, big-endian)
     - 18
     - 22
     - 26
   * - O-RAN subframe and slot (subframeId in bits 7:4 of the first byte,
       slotId in its bits 3:0 and bits 7:6 of the next byte)
     - 24
     - 28
     - 32
   * - O-RAN symbol (symbolId, bits 5:0)
     - 25
     - 29
     - 33

The inner tag, the one next to the EtherType, gives the VLAN ID and PCP; an
untagged frame has VLAN ID 0 and PCP 0. A third TPID is taken as the EtherType.
The slot within the radio frame is subframeId x 2^numerology + slotId, modulo
64, and the symbol is the low four bits of symbolId.

A frame is classified once the last byte that it needs has been parsed: the
symbol byte for an eCPRI frame (beat 1 untagged or with one tag, beat 2 with two
tags) and the EtherType for any other frame. The match table compares every
valid entry with the VLAN ID, PCP and eAxC under the entry's masks in one cycle
and gives the lowest matching index. An eCPRI frame that matches no entry is
dropped and counted; a non-eCPRI frame goes to the management queue without a
lookup; a frame that ends before it can be classified is a runt, dropped and
counted.

Writer
------

The writer holds the first beats of a frame until it is classified, then
decides admission in one cycle. A frame is admitted to queue q when the queue's
region has at least 128 free lines and its descriptor ring has a free slot;
otherwise it is dropped whole and counted. An admitted frame gets a descriptor
that is written to the descriptor store and passed to the scheduler in the same
cycle (the post), and its beats are written one line per cycle from the queue's
write line, which steps from the region's limit back to its base. When a frame
is admitted to a queue that holds no frame, its write line restarts at the
queue's base.

The descriptor word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - start line
   * - 20:10
     - length in bytes less one (1 to 2,048 bytes)
   * - 26:21
     - slot within the radio frame
   * - 30:27
     - symbol
   * - 31
     - error flag

The post writes the length field as 2,047 and the error flag as 0. At the frame's
last line the writer writes the word again with its length and error flag (the
write-back) and passes the same values to the scheduler in the same cycle. Until
its write-back a frame is open, and the writer publishes the queue, ring index
and number of written lines of the open frame. At most one frame is open.

A frame longer than 2,048 bytes is cut after its 128th line: that line is
written with the write-back of length 2,048 and the error flag, and the rest of
the frame is dropped and counted as truncated. A frame cut by an overflow marker
or by ``eth_in_reset`` gets one more line (the filler line, all bytes zero), its
length is 16 bytes per received line plus one, and its write-back carries the
error flag, so that the egress has a beat for tlast and the error flag. A cut
frame has at most 127 received lines, so the filler always fits in 128.

The length of a frame that ends normally is 16 bytes per line before the last,
plus the number of the highest kept byte of the last beat plus one.

A one-line frame is posted and written back in the same cycle; the descriptor
port then writes the final word, and the scheduler takes the post and the
write-back together. A frame cut before it is classified is counted as a runt,
and a frame cut after its 128th line as truncated. Management frames carry
whatever bytes lie at the eCPRI slot and symbol positions, which nothing uses.
The writer's outputs to the buffer, the descriptor store and the scheduler are
combinational from its registers in the decision cycle, and counter pulses
reach the register file one cycle after their event.

Descriptor store
----------------

Descriptor i of queue q is at word 64 q + i of the macro. The writer writes on
port 0, the scheduler reads on port 1. A read returns data in the cycle after
its address. A read of the word that is written in the same cycle returns
undefined data. A prefetch read is therefore not issued in a cycle in which a
write-back names its word; it waits one cycle. A read issued in the cycle of the
word's post keeps the posted start, slot and symbol. In the read's return cycle
the macro gives the old word, so a write-back of that cycle to the same word is
taken in place of the length and error flag read. A descriptor being loaded into
a context, from a post, from read data or from the prefetch register, takes a
write-back of the same edge likewise.

Scheduler
---------

For each queue the scheduler keeps a context (the frame at the head: start,
length, slot, symbol, error, next line, lines sent, open and started flags and
a late flag) and one prefetched descriptor behind it. A post to a queue whose
context and prefetch register are empty at the start of the cycle, and that has
no descriptor waiting in the store or being read, loads straight into the
context, so a frame reaches the arbiter in the cycle after its post. Otherwise
descriptors are prefetched from the store in ring order, one read per cycle over
all queues, the lowest-numbered queue first. A post to a queue whose context is
busy starts the read of its own word in the post cycle and keeps the posted
fields. These bypass rules come from the protocol models: a bypass decided
after the cycle's load, or taken while a read of the same queue is in flight,
sends frames out of order.

A context is ready to send a line when it has a line that is written and not yet
sent and it is not late. A frame that is still open is ready only when no other
queue is firmly ready and no fragment is in progress, or when the writer is at
least 8 lines ahead of its next line; a closed frame, or an open frame 8 lines
ahead, is firmly ready. The lead of 8 lines keeps a backlogged egress busy in
every cycle: over a 128-line frame the writer falls 5.9 lines behind a reader
that takes a line in each cycle (the line delivers 0.9514 beats per core cycle
for a 2,033-byte frame with 20 bytes of gap and preamble).

In each cycle with a credit, the scheduler issues one line. A fragment in
progress continues with its next line. When no fragment is in progress, the
highest-priority firmly ready queue starts one, or else the highest-priority
ready queue. Priority is C-plane (0), U-plane (1), low-priority U-plane (2),
management (3). Queues 0 to 2 each count their closed frames that are not yet
released, with a registered flag that the count is not zero; a queue starts no
fragment while a higher queue's flag is set. Without the flag, a lower queue
could start in the cycles in which a short frame's successor is still moving
from the store to the context, and keep the egress to its next 64-byte boundary. When the issued line completes a 64-byte block of its frame and
is not the frame's last line, and a higher-priority queue is firmly ready, the
line ends the fragment with tlast and the incomplete flag, and the higher queue
starts in the next cycle. The pre-empted frame keeps its context and resumes,
with the continued flag, when it is again the queue chosen.

Arbitration, the next read line and the SRAM read address are settled within
the issue cycle, from registered state, so a pre-emption takes effect on the
next beat and frames of four lines or more leave back to back with no idle
cycle.

The deadline check applies to queues 1 and 2. It is pipelined, so the late flag
used in a cycle reflects sym_time as it was presented five cycles earlier, and a
change of numerology or window takes effect within five cycles. A frame whose
check has not yet returned waits; for a post to an idle queue this adds no
cycle, because the check of the post's own time is made in the post cycle. The
parser supplies, beside T, the whole periods that T holds (T less T mod N), so
that this same-cycle check is exact for every slot and symbol value. With T = 14 x slot + symbol of the
frame, C = 14 x slot + symbol of sym_time and N = 140 x 2^numerology, the frame
is late when d = (C - T) mod N satisfies window < d < N / 2, with the queue's
deadline window in symbols. A frame that has not started is checked in every
cycle that it is at the head. A late frame is never started; it is dropped and
counted once it is closed, and its lines and ring slot are freed. A started frame
is never dropped.

When the last line of a frame is issued, or a late frame is dropped, the
scheduler frees the frame's lines and ring slot (the release) and the writer
takes them back in the next cycle. There is at most one release per cycle, so a
late drop waits for a cycle in which no issued line ends a frame; the protocol
model loses a release without this rule. A late flag, once set, stays set. A line is freed only after its read has been
issued, and the writer can write it at the earliest one cycle later, after the
read.

Egress
------

The scheduler tracks the egress by credits: four at reset, one taken at each
issued line and one returned for each beat accepted at the port, from a
registered copy of tx_tvalid and tx_tready. The read data reaches the read
register of ``tx_output`` one cycle after the issue, with the bank selected by
the line's bit 0, and then the output register or the three-entry skid buffer.
tx_tready drives the load enable of the output register and the skid buffer
directly, because the low-PHY decides at each edge from tready at that edge.
The four credits cover the loop from issue to read register to output register
to the returned credit.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles after the first beat's clk_eth edge
   * - FIFO write, pointer synchronization, FIFO read register
     - 4 to 5
   * - beats 0 and 1 parsed
     - +2
   * - table match and priority encode, beat 2 parsed for two tags
     - +1
   * - beat 0 written, descriptor posted and passed to the scheduler
     - +1
   * - arbitration and read address
     - +1
   * - SRAM read (data after the falling edge), read register
     - +1
   * - output register, tx_tvalid
     - +1
   * - total
     - 11 to 13, against 14

The FIFO output has an empty cycle about every 21.6 core cycles on a streaming
line, because clk_core is 4.9% faster than clk_eth; one such gap among beats 0
to 2 adds a cycle, so the worst case is 13. The latency is measured from the
clk_eth edge that takes the first beat to the clk_core edge at which the first
beat leaves, for frames that find every queue idle.

Throughput
----------

A 2,033-byte frame is 128 beats in 128.3 clk_eth periods of line time (with 20
bytes of gap and preamble), which is 0.9514 beats per core cycle. A 5% drain
margin therefore needs 0.9514 x 1.05 = 0.9989 beats per core cycle. The egress
leaves one beat in each core cycle while a queue is backlogged and tx_tready is
high, which the workload run measures as at least 999 beats per 1,000 cycles
over a backlogged window of at least 10,000 cycles.

Floorplan
---------

The outline is 1,990 x 2,085 um (aspect 1.05) with a 5 um core margin. The
eight buffer macros stand in two columns, bank 0 to the west and bank 1 to the
east, and four rows, one for each 32-bit slice from the south. The descriptor
macro is turned R90 in the east strip beside the top buffer row, with its read
data pins facing bank 1. Every macro has a 10 um halo.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Carries
   * - west of bank 0
     - 45 um
     - clk_eth trunk, scan pins, write bus of bank 0
   * - between the columns
     - 60 um
     - write bus down to both banks
   * - between the rows
     - 75 um
     - the row's read data east, about 195 macro-pin nets
   * - beside the descriptor
     - 70 um
     - descriptor read data and address
   * - north band
     - about 150 um
     - input FIFO and parser under the line pins

The row channel follows from its pins: about 195 nets of two macros cross each
inner row channel, and global routing of 45 um channels overflowed by 20,192
tracks, while 75 um channels with soft blockages routed with 55. The east strip
below the descriptor holds the scheduler, the egress under the tx pins and the
register file under the south pins. The SRAM rows sit with their top edges
0.8 um above a multiple of 6.9 um, so that their pins meet free tracks.

Utilization, by the project's rule (standard-cell area without fill, decap or
taps over the core left by the macros and their halos), is 23.5% at placement
and 27.3% routed, against the 45% start target. The nine macros with halos
cover 2.66 mm2, and 21,754 cells after synthesis place as 0.34 mm2, so 45%
would need a core of 3.41 mm2, smaller than the first plan of 1,890 x 1,910 um
whose channels did not route. The design is below the planned size: 24,459
placed cells before the clock tree against the estimate of 36,000, with
TABLE_DEPTH at its largest accepted value of 48.

Signals route on met1 to met4 and met5 carries only power. The grid has met1
rails, met4 stripes over the standard cells and met5 straps over the whole
block, joined to each macro's met4 supply pins; on the turned descriptor, whose
supply bars run parallel to the straps, the strap offsets are chosen so that a
strap lies on one bar of each net. The block's supply pins are the met5 straps
at the west and east edges. Static IR drop is held to 3% per rail with each
macro at 5 mW.

Clock structure
---------------

Both OCCs and the clk_reg test mux are placed at the south-west corner beside
the clock pins. From each root a trunk of clkbuf_16 cells is placed by script
along fixed lanes, horizontal legs on met3 and vertical legs on met4: clk_core
along the south channel and up the middle of the east strip, clk_eth along the
west channel and the north band, clk_reg along the south channel. The tree
builder builds below each tap and below every clock gate, with a skew limit of
0.3 ns and a slew aim of 0.19 ns at the slow corner. The SRAM clock pins are
leaves of the clk_core register tree.

The insertion delay budget is 3.8 ns at the slow corner: about 1.0 ns for the
port buffer and the OCC's gate and mux, 1.7 to 2.0 ns of trunk, and 0.3 to
0.55 ns of leaf buffers. The built trees miss it: the latest clk_core registers
(the writer's hold registers behind their clock gates, which feed all eight
buffer macros and spread over the whole buffer area) see 7.49 ns in func and
7.96 ns in capture at the slow corner, clk_eth reaches 5.58 and 6.18 ns, and the
skew is 0.80 ns on clk_core and 0.66 ns on clk_eth. Each tree stage costs 0.3
to 0.6 ns at the slow corner, and the trunks need six and seven stages to their
taps. Timing closes with these
trees, but the figures fail the targets that the low-PHY and the PCS set.

Ports and budgets
-----------------

Port budgets count from the mean clock arrival at the port registers. The
board is taken as a sky130_fd_sc_hd__buf_4 driver and a 10 fF load on every
port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - rx_*
     - func, capture
     - clk_eth
     - 0.0, 5.1 ns
     -
   * - tx_tready
     - func, capture
     - clk_core
     - 0.0, 6.1 ns
     -
   * - tx_* outputs
     - func, capture
     - clk_core
     -
     - 0.0, 5.5 ns
   * - sym_time
     - func, capture
     - clk_core
     - 0.0, 4.9 ns
     -
   * - reg_*
     - func
     - clk_reg
     - 0.0, 20 ns
     - 0.0, 20 ns
   * - scan_in
     - shift
     - clk_scan
     - 1.0, 10 ns
     -
   * - scan_out
     - shift
     - clk_scan
     -
     - 0.0, 10 ns

Ports with no budget in a mode (scan data outside shift, data ports in shift,
the register port in capture) carry nothing there and are bounded by a 12.2 ns
maximum delay. The minimum input delay of 1.0 ns on scan_in is the tester's
hold, which sign-off found needed at the fast corner.

Scan
----

Every register but the OCC control registers is a scan flop, in eight chains of
976 to 978 flops, stitched by location after the first global placement and
ordered by clock domain, with a lockup latch (sky130_fd_sc_hd__dlxtn_1) where a
chain passes from one tree to another (four in all). No chain ends on a
synchronizer's first stage, and every chain ends on a flop with a reset, so
scan_out is known after reset in functional mode. The functional clock gates take scan_en on their test enable, and scan_en
has its own buffer tree. In shift, scan_en settles long before the first
clk_scan edge: the tester raises it with clk_scan low and the shift mode times
it against the 40 ns scan period.

RTL freeze
----------

The RTL is frozen at commit 5338067. Its synthesis gives 21,948 cells
(7,824 registers), and its routed layout 0.391 mm2 of standard cells in 28,798
placed cells. The outline is fixed at 1,990 x 2,085 um (core 1,979.84 x
2,072.64 um, aspect 1.05), the smallest packing of the nine macros whose
channels route; 45% starting utilization is not reached with this cell area,
as the Floorplan section derives. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit.
