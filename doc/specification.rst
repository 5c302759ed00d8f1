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
     - Eight ``sram_512x32`` wrappers as two banks of four 32-bit slices, with
       a clock gate for each macro port
   * - Descriptor store
     - ``descriptor_store``
     - One ``sram_256x32`` wrapper with a clock gate for each macro port, a
       ring of 64 descriptors per queue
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
1,024 lines. Line ``L`` is in bank ``L[9]`` at macro address ``L[8:0]``, and
slice ``S`` of the bank holds bytes ``4S`` to ``4S+3`` of the line. Each macro is
written on port 0 and read on port 1, so a write and a read can go to any lines
in the same cycle. Lines 0 to 511 are in bank 0 and lines 512 to 1,023 in
bank 1, so the lines of a frame stay in one bank unless its queue's region
spans line 512, and a run of writes or reads costs one closing edge of that
bank's port clocks (Macro port clocks). With the bank taken from line bit 0,
consecutive lines would alternate between the banks, and each port would be
clocked in about 74% of the cycles of a stream.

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

Each OCC ends in one clock-select cell (sky130_fd_sc_hd__a22o_4), which passes
the raw fast clock while the fast enable is 1 and clk_scan while the scan
select is 1. The scan select is test_mode and scan_en. The fast enable is the
output of an enable latch, which is open while the raw fast clock is low, with
the scan select taken off it. The latch takes 1 in functional mode and the
pulse enable in test mode. The fast clock therefore passes exactly one cell
between the port buffer and the trunk in func and in capture, and clk_scan one
cell in shift.

The scan select is taken off behind the latch (fast enable = latch output and
not scan select). The latch output changes only while the fast clock is low,
because the latch is closed while it is high, so every fast pulse is whole. The
scan select changes only while clk_scan is low (the tester's rule below), and at
those times the latch holds 0, because the counter is cleared while the
synchronized scan_en is 1 and has run out when scan_en rises again, so the fast
enable does not change then either. Neither side is cut by the other. The
latch's gate pin and the clock select's fast input share the port buffer's net,
so the enable's hold margin at the select is the latch's gate-to-output delay
and the AND gate behind it. Under the case analysis of each mode the scan
select is a constant, so every register sees one clock.

The arcs from the enables to the select's output are disabled, so that the
latch's arrival is not carried into the tree as a second arrival of the
clock. Each enable is instead timed against the clock beside it by a data
check at the select's pins: set up before the rising edge of that clock and
held past its falling edge. The timer takes a data check as zero-cycle, so a
multicycle setting moves setup to the rising edge after the enable's launch
and hold to the launching falling edge. Both timers warn while they read the
setting (STA-1551), because the data check has not yet made the pin an end
point, and apply it once they time: without it the sign-off's timer takes the
core select's fast enable at -7.67 ns of setup and +12.93 ns of hold on the
release 1.2 layout (placement parasitics), with it at +4.54 and +0.72 ns. The flow's constraints check both
enables, since test_mode and scan_en are free there. The func and capture
modes check the fast enable, and no sign-off mode checks the scan select,
which is a constant in each of them.

.. list-table:: Enable checks at the clock selects
   :header-rows: 1

   * - Enable
     - Clock
     - Launched by
     - Constraints
   * - B2, fast enable
     - raw fast clock at B1
     - enable latch, at the falling edge
     - flow, func, capture
   * - A2, scan select
     - clk_scan at A1
     - scan_en, after the falling edge of clk_scan
     - flow

The clock report gives each check's slack in every mode and corner, and the
OCC simulation watches both enables of each select at its pins.

The control registers run on the raw fast clock and are not scan flops. A
two-stage synchronizer samples scan_en. When its output falls, and
test_occ_sel selects this OCC (0 for the core OCC, 1 for the Ethernet OCC), a
two-bit counter is loaded with 2 and the pulse enable is the counter being
non-zero. The enable changes only after a rising edge of the fast clock and the
enable latch passes it during the low phase, so exactly two whole fast pulses
pass, and the clock then stays low until scan_en rises. The counter is cleared
while the synchronized scan_en is 1 and while test_mode is 0, so no pulse
passes in shift, and in functional mode the latch passes 1 instead.

The counter is loaded on the third fast edge after scan_en falls (two edges of
synchronizer and one of edge detection), so the first pulse rises 3 to 4 fast
periods after the fall and the second one period later. Both have ended within
5.5 fast periods at the OCC output (70.4 ns on clk_eth). At the register clock
pins the clock tree adds its insertion of at most 3.8 ns: the first pulse rises
3.2 to 4.6 fast periods after scan_en falls at the port, with the delay of
scan_en to the OCC's synchronizer, and the second ends within 77 ns at the slow
corner.

At every register clock pin each capture pulse is high, and the low phase
between the two pulses is low, for at least 40% of the fast clock's period
(4.88 ns on clk_core, 5.12 ns on clk_eth). A whole pulse is the source's half
period, changed only by the difference between the rise and fall delays of the
port buffer, the clock select and the tree, which the layout shows up to about
0.5 ns; a pulse cut by an enable switching inside a phase falls below the
limit. The sinks' own minimum pulse widths are far below it (1.64 ns for any
cell of the library and 0.98 ns for the SRAM macros at the slow corner).

The tester sets test_occ_sel while scan_en is 1 and holds it through the
capture, so each capture clocks one fast domain and the other receives no edge;
the two fast domains capture in separate windows. The tester changes scan_en
only while clk_scan is low, at most 10 ns after its fall. After scan_en falls it stays low for at least
200 ns, and the next rising edge of clk_scan comes no earlier, more than twice
the 77 ns that the second pulse needs; scan_en then stays high for at least one
clk_scan period before it falls again. The clock sources have a 50% duty cycle,
as the constraints' waveforms state. test_mode is raised before the first shift
with scan_en at 0, and the fast clocks stopped or the resets not yet released,
and it is held through the test; it falls only with scan_en at 0 and the fast
clocks stopped. A fast clock is stopped low, or runs at least one whole period
after test_mode rises and before scan_en first rises. Stopped high, it leaves
the enable latch closed on the 1 of functional mode, so the fast enable
follows scan_en while the clock is high, and the first fall of scan_en puts a
rising edge on that domain's tree even when the other domain is selected. No
timing check sees that case, because the fast clock is stopped; the OCC park
check shows it with the clock parked high and shows none with it parked low. Raised or lowered at an arbitrary phase of a running fast clock
it can clip one pulse, and with scan_en at 1 it can pass both clocks at once.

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

Each reset reaches its registers through a buffer tree that the flow builds
after global placement, before the placement's repair, and keeps from every
later repair. Its root is the output of the synchronizer's test mux, and the
synchronizer and the mux stand beside the root. A trunk of buf_16 cells runs
along a lane of the spine on met3 and met4 with double width and spacing, a
cell at most 600 um from the next. The reset pins are cut into regions of at
most 40 within 150 um, each under a buf_8 at its centre on the nearest trunk
cell; a trunk cell with more than 8 regions drives them through tap buffers.
A region whose loads stand in an opening beside a macro pin has its buffer in
that opening. The read ports' last-cycle registers at the columns' outer edges
still stand at their clock pin, just inside the macro, when the trees are
built, so their regions' buffers stand in the spine, 661 to 1,559 um away
(design review, row V14).

.. list-table::
   :header-rows: 1

   * - Reset
     - Lane (um from the middle of the spine)
     - Reset pins
     - Latest arrival after the synchronizer's clock pin, slow corner
   * - core
     - -40
     - 1,105
     - 3.565 ns (at most 5 ns)
   * - eth
     - -52
     - 12
     - 2.049 ns
   * - reg
     - -64
     - 40
     - 1.857 ns

The RTL is not changed, so the reset is not pipelined. In release 2.0 the
placement's repair built the core reset as a chain of slew buffers of fanout
one, which reached the last-cycle registers at the columns' outer edges
10.3 ns after the synchronizer's clock pin with the late derate (9.9 ns
without it), for 1.38 ns of recovery slack. ``make check-reset-report``
measures the trees on the final layout with extracted parasitics and fails if
the core reset arrives later than 5 ns or any recovery or removal check fails.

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

In each mode every register, latch and SRAM clock pin sees exactly one clock,
the one it gets in silicon:

.. list-table::
   :header-rows: 1

   * - Registers
     - func
     - shift
     - capture
   * - behind the core OCC (``u_occ_core``)
     - clk_core
     - clk_scan
     - clk_core
   * - behind the Ethernet OCC (``u_occ_eth``)
     - clk_eth
     - clk_scan
     - clk_eth
   * - behind the test clock mux (``u_reg_clock_mux``)
     - clk_reg
     - clk_scan
     - clk_scan
   * - OCC control registers
     - raw clk_core or clk_eth
     - raw clk_core or clk_eth
     - raw clk_core or clk_eth

Case analysis on test_mode and scan_en selects the clock for the arrivals
only. The timer still traces its clock network through the deselected input of
each OCC clock select cell, which would give every register behind an OCC both
its fast clock and clk_scan in shift and capture. Each mode's constraints
therefore disable that input as well (``set_disable_timing``). The test clock
mux needs no such arc, because clk_reg is defined in func alone and clk_scan in
shift and capture alone. ``make check-clock-domains`` checks the table on the
layout.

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
64, with the numerology in effect when the frame is classified, and the symbol
is the low four bits of symbolId. Lateness is judged with N of the numerology in
effect at each check.

A frame is classified once the last byte that it needs has been parsed: the
symbol byte for an eCPRI frame (beat 1 untagged or with one tag, beat 2 with two
tags) and the EtherType for any other frame, and never before beat 1 of a frame
of two beats or more. The match table compares every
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
combinational from its registers in the decision cycle.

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
used in a cycle reflects sym_time as it was presented five cycles earlier, a
new window within five cycles of its write's execute cycle and a new numerology
within six. A frame whose
check has not yet returned waits; for a post to an idle queue this adds no
cycle, because the check of the post's own time is made in the post cycle. Each
of the two queues has one check per cycle, which the context's frame takes while
it has not started. Otherwise a prefetched descriptor is checked in the cycle in
which its read returns, on the read data, and then in every cycle that it waits
in the prefetch register. Behind a started frame its result is therefore known
from its first cycle there, and its move into the context never waits for a
check. Behind a frame that has not started, a late one included, it is checked
only once it is in the context. Each stage of the check carries the numerology
that came with the time it holds, so that a check uses one period throughout and
gives a result in every cycle, also in the cycles after a change of numerology.
A check that mixed two periods there could set a late flag on a frame that is
on time under both, and a late flag stays set. The check registers the key
as it comes and reduces it to one period in the result cycle, because the read
data arrives late in the cycle. The parser supplies, beside T, the number of
whole periods of 140 symbols in T, from which the post's check takes T mod N for
the numerology of its result cycle, so that this same-cycle check is exact for
every slot, symbol and numerology. With T = 14 x slot + symbol of the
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
the line's bit 9, and then the output register or the three-entry skid buffer.
tx_tready drives the load enable of the output register and the skid buffer
directly, because the low-PHY decides at each edge from tready at that edge.
The four credits cover the loop from issue to read register to output register
to the returned credit.

Register file
-------------

The register file runs one access at a time from the front end's held bus, in
three clk_core cycles: the copy, in which the address is decoded into
registers, the execute cycle, in which a write takes effect and a counter is
sampled for a read, and the read-out, in which the table, configuration and
status words are sampled into the read data registers with the acknowledge.

The writer and the scheduler register each counter pulse, and the register file
registers it once more, so a counter takes an event in the second clk_core cycle
after it, and a read whose execute cycle is that cycle returns the count before
it. The event of RX_FRAMES_q is the admission cycle, and that of TX_FRAMES_q the
cycle that issues the read of the frame's last beat.

A bounds write is the execute cycle of a write whose address is 0x04 to 0x07.
It is refused when ``queue_nonempty[q]`` is 1 in that cycle, which is the
writer's ``frame_count != 0`` of the addressed queue, the same term that STATUS
bit q reads. A refused write leaves base and limit as they were. Each queue has
a refusal flag (``bounds_refused[q]``, reset by rst_core_n) that every bounds
write to the queue loads with the refusal, so an accepted write clears it. The
flags read as STATUS bits 7:4. The access pipeline, its acknowledge and its
read data after a write are the same for both outcomes. Release 1.2 took every
bounds write, so a write while the queue held frames moved the region under
them, and they could then be sent with data from lines of the new region.

The writer raises frame_count at the end of the admission cycle and lowers it at
the end of the release cycle, the cycle after the scheduler issues the read of
a frame's last line (or drops a late frame), in which the writer takes the
lines back (Scheduler). A STATUS read takes its word one cycle after its
execute cycle, so it sees frame_count one cycle later than a write of the same
port timing. A write in the admission cycle therefore sees 0 and is accepted,
and one in the release cycle sees 1 and is refused. A frame that has not been
admitted is not counted, so a write while a frame for the queue is arriving is
accepted, and the host keeps to the interface's rule for that case
(Chinaberry-FHI interface, Where requests meet).

The refusal rests on frame_count alone and does not compare the new limit with
the new base, which keeps the interface of release 1.3. A limit at or below the
base is accepted. The writer admits a frame only when the region has 128 free
lines, and the room margin that it registers from such bounds is negative (the
span's sign bit forces 0xF80 below the base, and the span 0 gives -127 at it),
so no frame is admitted and every frame for the queue is dropped as full.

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
   * - total, to the clk_core edge that loads tx_tvalid
     - 11 to 13
   * - transfer of the first beat with tx_tready high
     - +1, so 12 to 14, against 14

The FIFO output has an empty cycle about every 21.6 core cycles on a streaming
line, because clk_core is 4.9% faster than clk_eth; one such gap among beats 0
to 2 adds a cycle, so the worst case is 14 at the transfer. The figures hold for
frames that find every queue idle and whose beats up to the class beat come on
consecutive clk_eth edges. A class beat that comes later delays the frame by
as much.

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

The outline is 1,872 x 1,848 um (3.459 mm2, aspect 1.01) with a 5 um core
margin, drawn by coordinates. The eight buffer macros stand in two columns of
four rows, one row for each 32-bit slice from the south, with the logic spine
between the columns. Bank 0 stands in the west column mirrored (MY) and bank 1
in the east column upright (R0), so that the port 0 edge of every macro (addr0,
clk0, csb0 and web0 on met3) and the near ends of its data rows face the spine.
The first row of each column is flipped (bank 0 slice 0 R180, bank 1 slice 0
MX): its write data (din0, wmask0) then face the channel above it and its read
data (dout1) the band below it. Each column stands 5 um from the die edge, where
the port 1 address pins of a bank run along the edge to its four slices. Every
macro has a 10 um halo.

.. list-table::
   :header-rows: 1

   * - Span (south to north)
     - Bank 0
     - Bank 1
     - Nets of one column (macro pins, tx pins)
   * - south band
     - 42.1 um
     - 36.0 um
     - 32 read data of slice 0 and the port 1 address; in bank 0 also 26
       clock, reset, test and scan nets, in bank 1 the 36 tx pins of slice 0
       and the opening for slice 0's egress registers
   * - channel above slice 0
     - 28.2 um
     - 30.9 um
     - 76 write data of slices 0 and 1; in bank 1 also the 8 handshake pins
   * - channel above slice 1
     - 37.7 um
     - 39.7 um
     - 70 (read data of slice 1, write data of slice 2); in bank 1 also 36 tx pins
   * - channel above slice 2
     - 37.7 um
     - 37.0 um
     - 70; in bank 1 also 36 tx pins
   * - north band
     - 26.2 um
     - 28.2 um
     - 32 read data of slice 3; in bank 1 also 36 tx pins

A channel's height follows from its net count. After the router's reservations
(45% of met1, 10% of met3) a micron of channel height holds about 2.9
horizontal tracks, so 76 nets need 26 um and 106 need 37 um; in the channels
and bands, which hold no cells, global routing holds back only 10% of met1.
Every met3 pin of both macros lies 0.19 um above a 0.68 um step inside the
macro, so each row stands 0.15 um above a multiple of 0.68 um and every met3
pin meets a met3 track. The met4 pins are on a 0.68 um pitch against 0.92 um
met4 tracks, so at most 12 of the 107 of a buffer macro (11 of 108 on the
descriptor) can meet one; the rows take that best phase. The read data pins
(dout1) allow 27.6 fF, so their buffers stand in two rows beside the halo in
front of them (Channels and openings): with 20.7 and 10.6 um above slices 2
and 3 of bank 0 the buffers had to stand at the spine and 93 read-data pins
went over that limit.
The egress (152 tx pins) crosses bank 1 through its channels and bands: each
slice's data and byte enables leave through the span that takes the read data
of its row, one pin on every met3 track, and the egress registers stand at the
east side of the spine beside that span. The port 1 address and clock nets
of each bank (9 to 11) also cross its column in these spans. Bank 1 sets the
height: its four rows,
the spans above and the core margins need 1,848 um. The width is what the die
area goal leaves: 3.46 mm2 over 1,848 um allows 1,872 um, so the spine between
the columns is 485.8 um.

The descriptor macro (479.8 x 397.5 um upright) does not fit the spine upright,
so it is turned R270 and stands at the south end of the spine, 25 um above the
die edge, with 39.7 um to bank 0 and 48.4 um to bank 1. After the turn
its port 0 address, csb0 and web0 face north into the spine; din0, wmask0, clk0,
addr0[0] and addr1[7:4] face the west gap; dout1, clk1 and addr1[0] the east
gap; and addr1[3:1] and csb1 the 20 um band below it, which also carries the read
data of bank 0's first row to slice 0's egress. The west gap then carries
about 80 nets (the descriptor's write side, the symbol time and the clock,
reset, test and scan nets from the south-west corner) and the east gap about
110 (the register port and the descriptor's read side), against about 116 and
139 tracks. At the south end only the register port, the symbol
time, the descriptor's own pins and the clock, reset and scan nets from the
south-west corner pass it; at the north end the 146 line inputs would, and in
the middle about 250 nets between the two halves of the spine. The gaps beside
it, the band below it, a strip 30 um deep above it and the row channels carry
soft placement blockages, so the placer keeps cells out of them and the passing
wires fan out before they reach the cells.

Channels and openings
~~~~~~~~~~~~~~~~~~~~~

The channels, bands and gaps carry wires and hold no cells. Global routing
holds back only a pin-access share of their tracks (10% of met1, none of met2
and met4, 10% of met3), against 45%, 25%, 10% and 10% among the cells, so a
cell standing there would take tracks that the router counts as free. Their
placement rows are therefore removed, and only the openings below keep rows.
Global placement is blocked in every opening but the egress opening. The
legalizer finds rows in the others, and they take the cells that must stand
beside a macro pin or a port.

.. list-table::
   :header-rows: 1

   * - Opening (x0, y0, x1, y1 in um)
     - Cells
   * - 1240, 5, 1640, 41
     - egress of slice 0, beside its tx pins in bank 1's south band
   * - 1760, 5, 1867, 41
     - bank 1 slice 0's read port clock gate at the band's east end
   * - 5, 5, 693, 47
     - the OCCs, the port buffers of the south edge and the read data
       buffers of bank 0 slice 0 in bank 0's south band
   * - 5, 919, 545, 924.9; 5, 1373, 545, 1379.1; 5, 1827, 545, 1833.3
     - two rows beside the halo in front of the dout1 pins of bank 0 slices 1
       to 3 and their read port clocks: read data buffers, the port's clock
       gate, its enable and last-cycle register
   * - 5, 919, 150, 935.8; 5, 1373, 150, 1390; 5, 1827, 150, 1843
     - the whole height between the halos at the outer end of those
       channels, where the read port's clock pin is: the port's clock gate,
       its enable cell and last-cycle register
   * - 1318, 916, 1867, 922.1; 1318, 1373, 1867, 1379.1; 1318, 1825, 1867,
       1830.6; 1720, 916, 1867, 933; 1720, 1373, 1867, 1387.3; 1720, 1825,
       1867, 1843
     - the same for bank 1 slices 1 to 3
   * - 1158, 165, 1168, 370
     - the descriptor's read data buffers in the east gap, clear of the three
       met4 stripes at 1139 to 1153 um
   * - 1134, 5, 1169, 33
     - the register port's input buffers below the east gap

An opening's rows cost the channel tracks of their own (met1 rails and the
stripes' via stacks), and its cells use tracks for their pins. Global routing
holds back in each opening the channel share plus the rest of the cells'
share in proportion to the opening's cell density against the placement
target (0.60). The densities of the layout of release 2.1 are 0.73 in the
egress opening, 0.56 among the register port buffers and 0.08 to 0.20 in the
others, which then keep back 13% to 32% of the rest (routing stage log,
``route: opening``).

Global placement still leaves a few cells in a blocked area or over a macro,
mostly egress registers drawn towards their tx pins. Once it is done each such
cell moves to the nearest edge of the spine, except the cells of a macro
port's clock. A port gate at a column's outer edge takes its enable cell and
last-cycle register with it to the pin. Each output port's buffer stands
beside the register that drives it and drives the long wire to the pin, so no
repeater is left in a channel, and each net into a macro pin below the spine
(the first rows of both banks and the descriptor's west side, 138 nets) gets a
buf_8 beside its driver, kept from resizing, because the repair after global
routing otherwise stacked its slew buffers where the gaps meet the spine. A
net into several macros runs about 2 mm and gets a buf_16. The write mask,
shared by the first two rows of both banks and the descriptor (20 pins),
gets one buf_16 for each macro, all beside the driver, because a single
buffer left its pins at 1.80 ns of slew at the slow corner on the layout at
placement density 0.62 (run record Release 2.2). In
front of each channel mouth, over 80 um of the spine and 30 um above and below
the channel, global placement keeps the cell density under 30%, so that the
egress spreads along the spine's east edge rather than packing at the mouths.
The placement stage reports the cells in each blocked area outside the
openings and stops if any holds one, and the floorplan check counts them again
on the placed layout.

The antenna repair after global routing adds, besides diodes, gates with an
open output whose inputs load a long net, and it put some of them in the
nearly empty openings, up to 1 mm from their net. The wire out to one of them
gave a register's D pin 1.46 ns of slew. Each such gate farther than 50 um
from every other pin of its net therefore moves beside the nearest of them
before the electrical repair.

The gaps beside and below the descriptor lose their rows only after global
placement: the power grid's VDD rails and stripes of the spine reach the
straps through the rails of those rows, and with the rows removed before the
grid the spine's VDD was cut off and the met5 strap at y 463 um, with its edge
pins, was not drawn. A row piece that loses its taps when rows are removed
gets one at its start. The taps' checkerboard left a piece of 28 um in the
register port's opening with a single tap 27.6 um from its start, so the fill
stage, once every cell is placed and routed, puts a tap cell in the free site
nearest the middle of each opening row's end that stands farther than 14 um
from a tap of its own row. Taps carry no signal pin, so the routed wires stay,
and the layout before fill is unchanged.

The spine holds, from the north: the input FIFO under the line pins, the parser
and writer, the match table, the register file, the scheduler and the egress,
with the writer's hold registers and the egress registers beside the rows that
they serve. The register front end stands beside the register pins. Every pin
has the layer and shape that release 2.0 gave it, so that a top level wired to
that release takes this layout unchanged. The flow places them from a table
(``flow/pins.csv``) that ``scripts/pin_table.py`` generates from release 2.0's
final DEF, which ``make start`` rebuilds from its commit (fb57d9d) and checks
against the recorded sha256. Bank 1's rows stay where those pins put them.
Pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - rx_*
     - north
     - over the spine
   * - tx_*
     - east
     - slice 0 in the south band, slices 1 to 3 in the spans above rows 1 to 3
   * - reg_*
     - south
     - below the east gap beside the descriptor
   * - sym_*
     - south
     - below the west gap
   * - clocks, resets, test_mode, test_occ_sel, scan_en
     - south
     - x 20 to 180 um (south-west corner)
   * - scan_in, scan_out
     - south
     - x 200 to 400 um

Utilization, by the project's rule (standard-cell area without fill, decap or
taps over the core left by the macros and their halos), is 45.0% at placement
in release 2.1, spare cells included: 0.347 mm2 of cells over 0.772 mm2
(floorplan check). The outline meets the die area goal.

Three arrangements were compared at global routing with the clock tree in (run
record Floorplan: the logic spine). An egress gap of 110 um in bank 1's column
made the outline 1,838 x 1,882 um, left a 442 um spine with 22 um beside the
descriptor and overflowed by 6,728 tracks with -0.82 ns of setup slack. The
egress through the channels with the descriptor centred at the south end gave
5,081 tracks. Flipping the first row, which moves the write data of slice 0
above the descriptor, and keeping cells out of the gaps brought the overflow to
3,155 tracks at 1,872 x 1,848 um. Widening the spine by 40 um took the overflow
to 1,123 tracks but breaks the die area goal. The congestion map of that plan
put the rest in the east gap beside the descriptor (140 to 175 nets in 48 um),
the 5 um band under it, bank 0's first channel mouth and bank 1's channel above
slice 1, with the cell areas' reservations also held back in channels that hold
no cells. The channel reservations, the raised descriptor, the blocked strip
above it, slice 0's egress opening and the resized channels took global routing
of release 1.2 to 14 tracks over the adjusted capacity at single gcell edges,
which detailed routing cleared with no violation (run record Clock trees: OCC,
inverter trunks and the flow's own tree). Release 2.0 ended its first route
510 tracks over, release 2.1 its three routes 245, 334 and 268 tracks over,
and release 2.2 558, 395 and 365, in the gaps beside the descriptor and at
bank 1's channel between slices 1 and 2 (run record Release 2.2: closure that
holds when the placement moves). These figures are against the routing
stage's adjusted capacity. Between 402 and 406 nets must cross the line at
the descriptor's top edge on every layout tried, where the router's gcells
over the two gaps hold 308 vertical tracks (``make neck-cut``).

Power grid
----------

Signals route on met1 to met4 and met5 carries only power. The router reads
a run-time copy of the platform's technology LEF that adds the kit's minimum
hole areas on met3 to met5 (0.2, 0.2 and 0.14 um2), which the platform gives
on met1 and met2 only, because a route of the ECO stage left a 0.09 um2 hole
in met4 beside a port. The grid has met1
rails (0.48 um), met4 stripes over the standard cells and met5 straps over the
whole block, joined to each macro's met4 supply pins. On the turned descriptor,
whose supply bars run parallel to the straps, the strap offsets are chosen so
that a strap lies on one bar of each net. The block's supply pins are the met5
straps at the west and east edges.

Static drop is held to 3% of VDD per rail. The block takes at most a third of
that (18 mV) and leaves the rest to the chip's straps, bumps and package. The
grid is sized for the workload's power of 119 mW at 1.8 V (66 mA) measured on
the first layout (release 2.0 draws 91.7 mW), of which the nine macros take 45 mW at 5 mW each and the
standard cells 74 mW (41 mA). The cells stand in the part of the spine open to
them, about 0.48 x 1.34 mm, or 64 mA/mm2.

.. list-table::
   :header-rows: 1

   * - Conductor
     - Sheet resistance
     - Width, pitch (each net)
     - Worst drop
   * - met5 straps, fed at both edges
     - 0.0285 ohm/sq
     - 5 um every 27.2 um
     - 2.2 mV for the spine's 0.83 mA a strap at mid-die; 6.3 mV for the
       descriptor, whose supply bars meet one strap of each net
   * - met4 stripes, between straps 27.2 um apart
     - 0.047 ohm/sq
     - 1.6 um every 108.56 um
     - below 0.1 mV
   * - met1 rails, fed at the stripes
     - 0.125 ohm/sq
     - 0.48 um, each rail serving two rows
     - 0.13 mV at the spine's density, 0.7 mV at five times it

The straps take the drop. Because the turned descriptor draws its 2.8 mA a
net through the single strap that lies on each of its bars, the straps are 5 um
wide, which costs no signal track on met5; at 1.6 um that strap alone dropped
18 to 20 mV. The rails set the stripe pitch: a rail drops 7.9 mV x p^2 (p in
mm) between stripes at the mean density, so 0.15 mm keeps dense logic at five
times that density below 1 mV. The stripes stand every 108.56 um, four times
the first grid's pitch, for about 7 mV in all (0.4%) at the descriptor and less
elsewhere, against the 18 mV share. That returns three of every four stripe
pairs to signals, about 70 met4 tracks across the spine. The sign-off figure of
the grid is in the README.

Clock structure
---------------

Both OCCs and the clk_reg test mux stand at the south-west corner beside the
clock pins, and each clock pin drives one clkbuf_16 placed at the pin. From each
OCC a trunk of clkinv_16 cells runs east along bank 0's south band and up the
middle of the spine, on a non-default rule of double width and spacing,
horizontal legs on met3 and vertical legs on met4. The trunk cells are spaced
evenly over the whole path, at most 1 mm apart. The clk_core trunk ends in the
middle of its registers (a clock gate counting for the registers behind it) and
forks there once into four legs, one to the centre of each quarter of its
registers, where the leg's cell is the quarter's tap; an SRAM clock pin, with
the port gate in front of it, counts as a leaf group of 28 registers there.
The legs are 190 to 460 um long and the taps drive five to eight loads, so the taps arrive within 0.2 ns of each other.
The clk_eth trunk ends in one tap among the input FIFO's write registers at the
north end of the spine. Every path from
an OCC to a tap passes an even number of inverters: three trunk cells and the
leg's for clk_core, four trunk cells for clk_eth. The first trunk
cell stands at the clock select, so the select drives one short wire. clk_reg keeps a
clkbuf_16 trunk to one tap at the register front end, with the tree builder
below it.

The clk_core registers in bank 1's south band (the box x 1,134 to 1,867 um,
y 5 to 41 um, which holds the egress of slice 0 and bank 1 slice 0's read port
registers) take a band leg of their own, so that no clock wire reaches them
through the east gap. The read gates of bank 1 slice 0 and of the descriptor,
which stand in the box beside their clk1 pins, join the leg by name, because
the tree places a port gate beside its pin only below the tap, and each takes
its branch inverter in the band, halfway between the band's tap and the gate,
rather than in the spine (87 to 97 sinks in all on the three layouts of
release 2.3). Every other port gate keeps its branch from the spine. In the trunk's
split into quarters a port gate counts at its SRAM clock pin, since the
macro's origin lies up to 665 um from it. On release 2.3's netlist the read
gate of bank 1 slice 0, fed from the spine, routed 1,999 um round the east
gap (0.086 ns of lower tree against its 0.03 ns). Global routing is over capacity there on
every layout, and in release 2.1 the branch that fed the egress opening from
the south tap ran 973 um on the kept layout and 2,360 um on another, which
moved its registers by up to 0.3 ns. The leg starts at a clkbuf_4 beside the
clock select, which keeps its load off the trunk, and runs east along the
south lane under the descriptor on the trunk's rule: one clkinv_16 at the
select, one at the west end of the strip under the descriptor (x 678 um), one
at its east end (x 1,145 um) and the leg's tap at the centre of its sinks,
four inverters as on the trunk. The leg's sinks lie close together, so they
arrive about 0.65 ns before the others at the clock stage. Clock delay cells
(clkdlybuf4s50_2, s25_2 and s18_2, clkbuf_4) go in ahead of the tap, one at a
time, each the one that brings the mean arrival of the leg's sinks nearest to
0.2 ns after the mean of the other sinks, until they are within 0.05 ns of
it. The 0.2 ns makes up for the placement estimate, which puts the leg's sinks
0.24 to 0.29 ns later against the others than the routed tree does, and was
set from two runs of this work. At sign-off the leg's sinks arrive 0.004,
0.039 and 0.132 ns before the mean of the other sinks on the three layouts of
release 2.2. The loop stops once the leg is no more than 0.05 ns early; a
cell that overshot would stay, which the smallest step of about 0.095 ns
keeps from happening on these layouts. On the three
layouts of release 2.2 the leg took one or two delay cells (clkdlybuf4s18_2,
and a clkbuf_4 on two of them), and the trunk of its sinks, from the clock
select to the tap, was 1.733 to 1.839 ns at every layout, because cells, not
the routing, make most of it. On those of release 2.3 it takes one
clkdlybuf4s18_2, which leaves its sinks 0.252 to 0.271 ns after the others'
mean at the placement estimate.

Below each fast tap the flow builds the tree itself, from the sinks up.
Registers and latches are gathered into compact groups of at most 28 within
120 um, each under a leaf clkbuf_16 at its centre. A clock gate with more than five
registers is copied once for each group of at most five registers within 60 um;
each copy takes the same clock, enable and test enable, stands among its
registers and takes the place of a leaf buffer. A copy drives its registers with
no leaf buffer, so its group spans half a leaf's. Each SRAM clock pin is driven by
its port gate, which stands beside the pin (Macro port clocks). Leaf buffers and
clock gates are gathered under branch inverters (clkinv_16, at most 16 loads
within 200 um) at the centre of their loads, and branch inverters under upper
inverters (at most 5 loads); a tap drives at most 8 upper inverters. Where 5
loads an upper inverter would need more than 8, each takes one more load rather
than the tap getting two more levels of inverters, which would add about 0.5 ns
to all of its sinks. A branch more than 1.5 mm from its tap takes an upper
inverter of its own, so that its wire does not delay the branches that would
share the inverter. In release 2.0 that was the clk_eth reset synchronizer
beside its port at the south-west corner (clk_eth skew 0.645 ns with it
shared, 0.465 ns alone, run record Release 2.0: power on the workload); the
synchronizers now stand at the roots of their reset trees in the spine
(Resets). Each port
gate forms a branch of its own, whose inverter stands in the spine above the
descriptor and drives the wire to the gate, a long one for port 1 at the
column's outer edge. The tap drives the upper inverters, each at the centre of
its loads in the spine. An upper inverter whose loads lie outside the spine
above the descriptor, in a channel or in the band above a column's top row,
stands at the spine's edge at the height of its loads (10 um inside bank 0's
edge, 20 um inside bank 1's), so that the tap's own net stays short and its
other sinks do not wait for the wire out of the spine. On release 2.1's layout those inverters
stood in the channels' openings and the tap of the second quarter drove
1,334 um of wire; at the mouths the latest clk_core sink came 0.065 ns
earlier on the kept layout and 0.08 ns earlier at density 0.58. Every fast
register or SRAM pin below a tap of the fork therefore sees the port buffer,
the clock select, four trunk cells, two inverters and a leaf buffer or clock
gate (the port gate for an SRAM pin): nine cells. A sink of the band leg sees
the port buffer, the clock select, the leg's buffer, its four inverters, one
or two delay cells, two inverters and a leaf buffer or clock gate: eleven or
twelve. The tree
builder was left out below the fast taps because it added one to three levels
even below clock gates of 30 registers.

The cells and steps follow from the slow-corner Liberty (ss, 100 C, 1.60 V) and
about 0.2 fF of double-width trunk wire per um, settled over a chain of equal
stages (``scripts/clock_cells.py``). An inverter stage costs about half of a
clkbuf_16 stage into the same load, because the buffer is two stages. Among the
clock cells, whose rise and fall are balanced, clkinv_16 at 1 mm gives the
least delay per millimetre with a settled slew under 0.3 ns:

.. list-table::
   :header-rows: 1

   * - Trunk cell, step
     - Load per stage
     - Stage delay
     - Settled slew
     - Delay per mm
   * - clkbuf_16, 1,000 um
     - 0.207 pF
     - 0.556 ns
     - 0.332 ns
     - 0.556 ns
   * - clkinv_16, 600 um
     - 0.158 pF
     - 0.230 ns
     - 0.182 ns
     - 0.383 ns
   * - clkinv_16, 1,000 um
     - 0.238 pF
     - 0.329 ns
     - 0.261 ns
     - 0.329 ns

A clkinv_16 takes 0.038 pF at its input against 0.0075 pF for a clkbuf_16, so
the inverter levels of the tree keep their fanout low and the leaf level, with
28 register pins, uses the buffer. Into 0.05 pF at an input slew of 0.15 ns the
clock select takes 0.39 ns, the port buffer and a leaf clkbuf_16 0.30 ns, and a
clock gate 0.48 ns. A gate with five registers and its short wire is about
0.4 ns, close to a leaf buffer with 32.

Insertion is the arrival of the rising edge at a register or SRAM clock pin
behind the OCC, from the clock port, at the slow corner with max RC extraction
of the routed layout, judged with a late derate of 5% on cells and nets against
3.8 ns in func and capture. The robustness run (``make robustness``) judges
the kept layout and the same flow at placement densities 0.58 and 0.62
against 3.7 ns, so that the target holds with 0.1 ns to spare where the
placement moves. Skew is the latest minus the earliest arrival
without derates, against 0.7 ns on clk_core and 0.5 ns on clk_eth. The OCC's
control registers on the raw clock count for insertion only. The project's
clock report (``make check-clock-report``) prints each segment's share and
stage count for the earliest and the latest sink and for two named sinks, the
register of tx_tdata[0] (clk_core, on the band leg) and the first register of
rx_tdata[0] (clk_eth), and compares it with its budget, which is the same in
func and capture. It also lists every net of the fast trees that is routed
longer than 500 um, with its planned length, the half perimeter of its pins
from which the routing stage's hold on clock nets counts. The budgets of a
path through the fork add up to 3.7 ns without derates:

.. list-table::
   :header-rows: 1

   * - Segment
     - Runs from, to
     - Stages
     - Budget (raw, slow corner)
   * - port and OCC
     - clock port to the clock select's output
     - port buffer, clock select
     - 0.67 ns
   * - trunk
     - clock select's output to the tap's output
     - four trunk cells: three to the fork and the leg's, which is the tap
     - 1.66 ns
   * - band leg
     - clock select's output to the band leg's tap, in place of the trunk
     - the leg's buffer, four inverters and its delay cells
     - 1.90 ns
   * - tap spread
     - earliest to latest tap of the fork
     - one fork into legs of 190 to 460 um, taps of 5 to 8 loads
     - 0.20 ns
   * - upper tree
     - tap's output to the branch inverter's output
     - upper and branch inverter
     - 0.83 ns
   * - lower tree
     - branch inverter's output to the last stage's input
     - wire only
     - 0.03 ns
   * - leaf
     - last stage to the clock pin
     - one clkbuf_16 or clock gate
     - 0.51 ns

The port and OCC segment is the port buffer into the OCC (0.28 ns) and the clock
select into the first trunk cell (0.39 ns at 0.05 pF). A trunk stage at up to
1 mm costs 0.33 ns, the fork drives four legs and four taps (about 0.45 pF,
0.40 ns), and a tap drives up to eight upper inverters over its quarter (up to
0.5 pF, 0.45 ns). An upper inverter drives up to five branch inverters (about
0.35 pF, 0.4 ns), a branch inverter up to 16 leaf buffers or gates within
200 um (about 0.2 pF, 0.25 ns), each with the slew of the stage before, and the
leaf is a clkbuf_16 with 28 registers or a gate with five (0.40 to 0.45 ns).
The budgets follow the worst segments measured on the three layouts of release
2.2 (port and OCC 0.655 ns, trunk 1.637 ns, upper tree 0.819 ns, lower tree
0.014 ns, leaf 0.438 ns), and those of a path through the fork add up to
3.7 ns without derates. The band leg's trunk carries the delay that its short
upper tree lacks, so it has a budget of its own, and its tap is left out of
the spread. With the 5% late derate the fork's budgets come to 3.885 ns, so
a sink within every budget is not thereby within the 3.7 ns bar. No set of
budgets that adds up to 3.7 ns with the derate (3.524 ns raw) covers the
three layouts, whose worst segments come to 3.563 ns together because they
fall on different sinks and layouts. The bar itself is judged on every sink. The aim of 3.4 ns with the derate,
which would leave room for an ECO and the typical-only macro views, is not
reached: the latest clk_core sink of the release 2.0 layout is at 3.449 ns,
3.621 ns with the derate, 0.18 ns inside the target (3.504 and 3.679 ns on the
release 1.2 layout), with six stages before the tree at about 2.2 ns. The measured figures are in the README and
the run record Clock trees: OCC, inverter trunks and the flow's own tree. The
buffer read path (data half a period after the falling edge of the macro clock,
typical-only view) is timed with the macro clocks as built.

Macro port clocks
~~~~~~~~~~~~~~~~~

Each port of the nine macros is clocked through a clock gate of its own in the
wrapper (``cell_clock_gate``, sky130_fd_sc_hd__sdlclkp_4), 18 gates in all.
``u_write_gate`` drives clk0 of the write port 0 and ``u_read_gate`` clk1 of
the read port 1. The chip selects take no part in the gating (csb0 is the
inverted write select and csb1 the inverted read select). The gates are there
for the power on the workload. Release 1.3 drew 118.8 mW against the goal of
100 mW, 84.6 mW of it in the macros, whose views charge 13.8 pJ for every
clock edge at each port whether the port is selected or not.

A gate's enable is the port's select in this cycle or in the last one. The
macro samples csb at the rising edge of its clock and keeps the access open
while the clock stays low, so every selected edge must be followed by an edge
with csb high before the clock stops. With the select alone as the enable, the
last access of a run would stay open until the port's next selected edge. A
write left open would then meet a read of the same line on port 1, and the
descriptor macro's last write would stay open for tens of cycles. The
behavioural model of the macro does not show this, so the wrapper asserts that
a selected cycle has its gate enabled and that the cycle after it does too
(``a_write_open``, ``a_write_closed``, ``a_read_open``, ``a_read_closed``, off
during the core reset and while scan_en is 1). The sign-off's fault
``closing_edge_dropped`` makes the enable the select alone in the buffer
macros' wrapper, and the testbench must fail on it through these assertions.

The last-cycle registers (``write_last``, ``read_last``) are set asynchronously
by rst_core_sync_n. The gate therefore passes every edge while the core reset
is asserted and the first edge after its release. The enable is also known from
reset on, which the gate-level workload simulation needs, since the activity of
a gated macro clock comes from it.

The test enable is scan_en, as for the block's other clock gates. In shift
every clk_scan edge reaches the macros, as it did without the gates. In capture
each gate follows its enable. The last-cycle registers are scan flops, so the
tester loads them.

Each gate stands beside its macro's clock pin, in the place of the leaf buffer
that the pin had in release 1.3, and takes its clock from the same branch
inverter in the spine, which keeps its size when the tree is sized (Clock
power). The read gates of bank 1 slice 0 and of the descriptor, in bank 1's
south band, take theirs from the band leg instead (Clock structure). The far clk1 pins are clocked at up to 3.545 ns with the derate at the
slow corner (bank 0 slice 0), against 3.507 ns behind release 1.3's leaf
buffers. The tree stage finds the gates by their
connection, as the sdlclkp cells whose gated net drives exactly one SRAM clock
pin. A gate is a cell on the capture path from the OCC to its macro, and the
insertion judged in capture covers it.

The enable must set up at the gate's clock pin, one gate delay (about 0.3 ns at
the slow corner) ahead of the macro pin, so the select paths have that much less
time than csb has at the macro. The clk1 gates of the buffer macros stand at
the columns' outer edges beside the clk1 pins, and their enables run there
beside csb1. A later macro clock shortens the read path from the macro and
costs hold at the macro inputs. An earlier one takes setup from the macro
inputs (address, select and write data).

Clock power
~~~~~~~~~~~

Release 1.3's 118.8 mW on the workload split into 84.6 mW of macros (45.0 mW
counted at 5 mW for each macro and 39.6 mW from their views) and 34.2 mW of
standard cells: 11.7 mW in the tree's inverters and buffers, 4.2 mW in the 1,336
clock gates, 10.1 mW in registers, 6.0 mW in buffers and 2.2 mW in logic (run
record Power split of release 1.3). The macro port clocks take most of the
macro part. Below the taps the tree and the gates are then sized from their
loads.

The tree stage first builds the tree as described above with every cell at its
full size. It then takes each clock gate, then each leaf buffer, then each
branch inverter and last each upper inverter, and gives it the smallest size of
its kind (sdlclkp 1, 2 or 4, clkbuf 2, 4, 8 or 16, clkinv 2, 4, 8 or 16) at
which every clock pin behind it, through the cells below it, keeps 0.18 ns of
slew at the slow corner with placement parasitics, and no sink behind it
arrives more than 0.05 ns later than before or later than its clock's latest
sink did. The 0.18 ns leaves room under the sign-off's 150 ps at the typical
corner, where slews run at about 0.7 times the slow corner's, and for the wire
that routing adds. The 0.05 ns holds the skew, because the placement estimate
puts the latest sinks a little later than the routed tree does. A cell with an
SRAM clock pin behind it keeps its size, so that the port gates and their
branch inverters stay as strong as the leaf buffers and inverters that the
macros were timed with. Their smaller siblings on a shared upper inverter
still move the macro pins a little earlier.

A leaf whose registers all arrive more than 0.5 ns before their clock's latest
sink, such as the lone last-cycle register of a write port beside its tap, then
takes a clock delay cell in its place: the first of clkbuf_1 and clkdlybuf4s15,
s18, s25 and s50 (each size 1) that brings its registers within 0.5 ns of the
latest sink, or else the slowest that keeps them ahead of it, with the cell's
own delay within 0.45 ns and its registers' slew within 0.18 ns. On the layout
of release 2.1 this changes 11 leaves (4 to clkdlybuf4s18_1, 7 to
clkdlybuf4s15_1). The same flow without it left a write port's last-cycle
register at 2.797 ns against a latest sink at 3.508 ns at the slow corner, a
skew of 0.711 ns; with it, clk_core's sinks arrive from 2.969 to 3.508 ns, a
skew of 0.539 ns (clock report). On the kept layout of release 2.2 it changes
22 leaves (3 to clkdlybuf4s18_1, 19 to clkdlybuf4s15_1).

The routing stages hold each clock net to 1.5 times the half perimeter of its
pins plus 40 um, so that clock nets route first and give way last in crowded
gcells. On an earlier layout the branch into bank 1's south band was routed
round the crowded east gap, through the channel between slices 1 and 2 and
down the east edge, and its egress registers arrived at 3.801 ns.

Gates of one or two registers and gates whose enables are nearly always on were
judged from the workload's activity. No gate's enable is on in more than 74%
of the cycles. Of the gates that drive one or two registers, 18 are the port
gates, which stay, and 60 are copies of the egress's gates (``u_tx``), with
0.2 mW together. Removing one trades its clock pin for the
clock pins of its registers at every cycle and a hold mux for each, so the 60
could save at most that 0.2 mW and were left as they are.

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

SRAM views
----------

The nine macros are timed from the memory generator's typical view (1.8 V,
25 C) at every corner, because the kit holds no slow or fast view of them. The
constraints derate the macros by 10% (1.10 late, 0.90 early) against 5% on
cells and nets, on their delays and on their checks. The timer applies a
factor to a check by the side of the path that it ends: the late factor to a
setup check and the early factor to a hold check, whatever the sign of the
check's value. It applies no derate to a pulse-width arc, so the constraints
set each macro clock pin's minimum pulse width to the late factor times the
view's value. The minimum period is not derated.

.. list-table::
   :header-rows: 1

   * - Arc or check
     - View
     - Factor
     - Timed
   * - clk1 to dout1, after the falling edge (buffer, descriptor)
     - 0.383 to 0.529 ns, 0.339 to 0.484 ns
     - 1.10 on setup paths, 0.90 on hold paths
     - 0.421 to 0.582 ns, 0.373 to 0.532 ns late
   * - setup of addr, csb, din, web and wmask to the rising edge
     - 0.103 ns
     - 1.10
     - 0.1133 ns
   * - hold of the same pins
     - -0.056 ns
     - 0.90
     - -0.0504 ns
   * - minimum pulse width, high and low, clk0 and clk1 (buffer, descriptor)
     - 0.978 ns, 0.8955 ns
     - 1.10, set on the pins
     - 1.0758 ns, 0.985 ns
   * - minimum period (buffer, descriptor)
     - 1.956 ns, 1.791 ns
     - none
     - 1.956 ns, 1.791 ns

Every hold value of both views is -0.056 ns, so the early factor raises each
hold requirement by 5.6 ps. A view with a positive hold value would need a
factor above 1 there, and the constraints would have to change with it
(``make check-sram-hold`` fails on such a view). The sign-off's sdc check
reads any check factor under 1 as help and fails the early one in every
mode, which ``signoff/pending`` lists as a tool row. The sign-off's own
pulse-width check reads the view's arc and not the constraints' minimum, so
the derated pulse width is judged by ``make sram-budget`` alone.

Every slack through a macro is therefore an estimate. ``make sram-budget``
gives, for each macro and each arc that the design uses, the value that a new
view may have and still pass on the released layout, from the sign-off's
extracted parasitics and constraints in func and capture at the slow and
fast corners (integration notes, SRAM views). The arcs are clk0 with addr0,
csb0 and din0 on the write port and clk1 with addr1, csb1 and dout1 on the
read port. dout0 is open, and web0 and wmask0 are tied, so they carry no
budget. With the view's read delay r, the derate d in the constraints and
the slack S of the worst path from a dout1 pin, a new value r' passes while
k r' <= d r + S, where k is the derate in use with the new view. The budget
is given for k = 1.10, the derate kept, and k = 1.00, the derate dropped
once views at the corners exist. The earliest read data, setup, pulse width
and minimum period take the same form with their own factors, and hold with
1.10, since a new hold value binds only where it is positive. Each figure comes with
the slew and load at its pin, because the views' slew index ends at 0.04 ns
while the macro pins see more (clock pins 0.084 to 0.247 ns at the slow
corner on the released layout), and a new view's tables must be read at
those conditions.

The kit also holds seven views of an older 32x256 macro of the same
generator. ``make sram-corner-views`` reads them against its typical view
(report SRAM corner views). Each is the typical view times one factor,
with setup and hold unchanged and the typical view's header, and the 100 C
view is 13.2 times slower than the 25 C one, so none is a basis for a corner
factor and the derate stays 1.10 and 0.90.

Scan
----

Every register but the OCC control registers is a scan flop, the last-cycle
registers of the macro port clocks included. They form eight chains of nearly
equal length (979 to 980 flops; 976 to 978 on the release 1.2 layout), stitched by
location after the first global placement and ordered by clock domain, with a
lockup latch (sky130_fd_sc_hd__dlxtn_1) where a chain passes from one tree to
another. In shift every tree runs on clk_scan,
and the clk_eth and clk_reg trees arrive before the core tree, so the stitching
puts their flops inside the chains where it can, near the mean arrival that the
scan port budgets count from. Chains 6 and 7 still start or end on a clk_reg
flop; the scan ports' registers lie within 0.37 ns of their mean arrival in
shift, against the 1.2 ns that sign-off allows. No chain ends
on a synchronizer's first stage, and every chain ends on a flop with a reset, so
scan_out is known after reset in functional mode. The functional clock gates
and the macro port gates take scan_en on their test enable, and scan_en has
its own buffer tree. The tester changes scan_en at most 10 ns after a falling
edge of clk_scan, and the shift mode times it from that edge to every scan
enable and test enable against the next rising edge.

Spare cells
-----------

The layout holds clusters of spare cells, so that a functional fix found after
sign-off can be made in the metal and via layers alone. Every cluster has the
same mix of cells and a tie cell of its own. Its cells are placed, powered and
tied off, and they stand outside the scan chains until a fix connects them.

The fixes that this block is most likely to need are small changes in the
units that hold its configuration and its counts. Each takes the cells below:

.. list-table::
   :header-rows: 1

   * - Fix
     - Unit
     - Cells
   * - a register field bit with its write enable and read-back
     - register file (``reg_file``)
     - sdfrtp_1, mux2_1 for the load, nand2_1 and nor2_1 for the address
       term, a21oi_1 into the read multiplexer, inv_2: 6
   * - an address decode term corrected or added
     - register file
     - nand2_1, nor2_1, o21ai_1, inv_2: 3 to 4
   * - one more bit of a count
     - writer (``rx_writer``) or scheduler (``scheduler``)
     - sdfrtp_1 (93 of the 128 count bits there have a reset; sdfxtp_1 for
       the others), xor2_1 for the sum, nand2_1 and inv_2 for the carry: 4
   * - a comparator term of a bound or a deadline corrected or added
     - writer or scheduler
     - xor2_1, nor2_1 or nand2_1, a21oi_1 or o21ai_1: 3
   * - a flag of the egress set, cleared or moved
     - egress (``tx_output``)
     - sdfrtp_1, o21ai_1 for set and clear, inv_2, and buf_8 where the flag
       has many loads: 3 to 4 in the cluster nearest each slice

A cluster takes the largest of these fixes together with a decode or
comparator term beside it. It therefore holds two flops, one with a reset and
one without, two each of inv_2, nand2_1 and nor2_1, and one each of a21oi_1,
o21ai_1, mux2_1, xor2_1 and buf_8, with one conb_1 tie cell: 14 cells and
128.9 um2. Two fixes that each need a flop with a reset (a field bit with a
count bit or with an egress flag), and a count bit with a comparator term,
which need two xor2_1, take the second flop or gate from the next cluster, one
pitch away. A count that also counts down (frame_count, used_lines,
closed_count) takes the mux2_1 for the borrow. A flag for the four egress
slices is made in the cluster nearest each slice: carried from one cluster it
would be a net of 1.9 mm, which buf_8 drives (0.78 ns of slew at the slow
corner) but which breaks the antenna ratio on met3 and met4 into flop inputs. The flops are the scan
types of the design (sky130_fd_sc_hd__sdfxtp_1 and sdfrtp_1), so that a fix can
stitch a used flop into a chain.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Reach
     - 100 um in a straight line, 140 um of wire
     - the new nets of a fix stay local and need no buffer
   * - Pitch of the grid over the spine
     - 140 um
     - no point of a square grid lies farther than the pitch over the square
       root of two (99 um) from a grid point in a straight line, and the
       centre of a square is one pitch of wire from its corners
   * - Spacing along a strip
     - about 200 um
     - twice the reach, since a strip is thin
   * - Registers within reach of a kept point
     - 4 or more
     - a point without a register group nearby takes no cluster
   * - Clearance
     - 20 um
     - from the trunk lanes and from the mouths of the spans between macro
       rows and of the gaps beside the descriptor
   * - Depth of a mouth
     - 150 um into a column, or into the spine above a gap
     - where global routing is tightest

The grid covers the spine between the halos and above the descriptor's 30 um
strip (465.7 x 1,306.5 um) in four columns and ten rows, and the opening for
slice 0's egress in bank 1's south band (627 x 36 um) in one line of points
200 um apart. The row channels and the other bands take no grid cluster. The
trunk lanes are those of the clock structure: the spine lane at the middle
between the columns and the south lane 4 um above the core's south edge, each
16 um wide for the three clocks. The gaps beside the descriptor carry about 80
and 110 nets into the spine, and their mouths reach 150 um above the
descriptor's strip. Every grid point is moved to the nearest place where its
cluster keeps clear of them, and kept where at least four registers stand
within 100 um.

Registers that no grid cluster reaches get a small cluster of their own: one
each of inv_2, nand2_1, nor2_1, a21oi_1, mux2_1, buf_8, sdfxtp_1 and sdfrtp_1
with a conb_1, 9 cells in one row of 60 um, which fits the two-row openings
beside the macro pins. Small clusters keep 30 um off the mouths and 4 um off
the trunk lanes, and may stand in the openings for cells by pins. The flow
places them one at a time where most of the registers still out of reach
stand together, until every register is within 100 um. The registers counted
are every flip-flop of the design, the OCCs' own included. On the layout of
release 2.1 this gives 42 grid clusters and 10 small ones, 678 cells, 2.41%
of the 28,134 standard cells of the final layout, and every one of the 7,846
registers stands within 100 um of a cluster, the farthest (u_tx.tx_tdata[55])
89 um away (the spare table in the integration notes).
Counted so, release 2.0 left 59 of 7,846 registers farther away (49 of its
7,836 scan flops in its own record): egress registers in bank
1's channels, sym_time registers in the west gap, the reset synchronizers
beside their ports and the last-cycle registers of the read ports at the
columns' outer edges. The nets of the listed fixes made from the nearest
clusters are 85 to 250 um long, and with the spare gates as drivers their slew
stays at or below 0.91 ns at the slow corner, against the limit of 1.5 ns, so
none needs a buffer.

Every input of a cluster is tied by its own conb_1, so that a fix detaches only
pins within the cluster. The tie cell is padded by one site on each side like
every conb_1 of the design, which keeps the kit's npc.2 rule.

.. list-table::
   :header-rows: 1

   * - Pins
     - Net
   * - D, SCD and SCE of both flops, every gate input
     - the tie cell's LO
   * - RESET_B of sdfrtp_1
     - the tie cell's HI
   * - CLK of both flops
     - the root of the clock of the registers around the cluster, before the
       tree is built
   * - every output
     - none

The flops hang on the clock tree. Each cluster takes the clock that most
registers within its reach use (the output of an OCC's clock select for clk_core
or clk_eth, or of the clk_reg test mux), and the tree takes its flops as
register sinks. A fix that uses a spare flop then leaves the tree as it was
built and timed. A flop with its clock tied off would need a new branch from a
leaf drawn in metal, with a delay that the tree was never balanced for, a
changed load on that leaf and a new clock report.

The spare flops weigh nothing when the trunk's sinks are split into parts, and
they join the tree only after the leaves of the design's own registers are
formed, so the taps, the register leaves, the branch and the upper inverters
stay as they would be without spares. A spare flop within half a leaf's span
(60 um) of a leaf buffer joins that leaf. The others stand where the registers
sit behind clock gates, far from any leaf buffer, and are gathered into leaves
of their own (clkbuf_16, at most 28 flops within 120 um), each driven by the
nearest branch inverter. Counted as registers, the spare flops moved the taps
and added an upper inverter to the south tap, and clk_core insertion rose to
3.665 ns (3.848 ns with the derate) with 0.770 ns of skew. Hung on the nearest
register leaf however far, 38 of them saw up to 302 ps of clock slew at the
typical corner, against the 150 ps that sign-off allows.

The cost is 84 more clock sinks (72 on clk_core and 12 on clk_eth, 1.1% of the
fast sinks), 26 leaf buffers for them, and the clock power of 84 idle flops.
A leaf that takes spare flops arrives up to 23 ps later than without them, and
insertion and skew of the trees are unchanged.

A cluster is placed once, in a stage of its own between timing repair and the
clock tree (``9_spares``). Only its cells move in legalization, with every other
cell locked and the keep-outs blocked, and they are then fixed. The reach is
then measured from each cluster's middle as legalized, and a register beyond
95 um of every placed cluster gets a small cluster of its own, after which
the stage stops on any register farther than 100 um. In bank 1's crowded
south band legalization had spread a cluster by 35 um and left egress
registers up to 117 um from every cluster on release 2.3's kept layout, while
the count at the clusters' points read none. The gates, the
tie cells and the tie nets are marked so that repair and buffering leave them.
The flops are not marked, because the tree builder cannot reconnect the clock
pin of a marked cell, but they are fixed and lie on no timing path, so repair
leaves them too. ``make spare-table`` checks the final layout for this: every
cluster holds its mix unresized and fixed, its inputs are on its own tie nets,
its outputs are open and its flops reach a clock root.

The spare flops stand outside the scan chains, with SCE low, and the scan check
counts the flops named ``spare_*`` apart from the chains. A fix that uses one
either stitches it into a chain or leaves it out, where it keeps that name.
It is stitched only between two flops on its own clock tree, where hold in
shift keeps +0.20 ns at the fast corner. Between flops of another tree the
trees' arrivals differ by up to 0.36 ns in shift, and without a lockup latch
in the mix hold then fails (-0.09 ns at the fast corner). A wire of a fix that
reaches its driver only through a higher layer climbs to the top layer within
about 40 um of met3, or 90 um of met1 and met2, of the gate it drives, since
the mix holds no diode.

Releases
--------

Release 1.2 (commit b1f7548) took every bounds write. Release 1.3 (commit
b15d207) is release 1.2 with the bounds-write refusal and its STATUS flags
made in metal from the spare cells, and its record is the run record
Release 1.3: the bounds-write change in metal. Release 2.0 is a new
implementation, with RTL, synthesis and layout made afresh, which holds the
refusal in its RTL and adds the macro port clock gates and the banking by line
bit 9. Release 2.1 (commit d1f862a) is a new layout of release 2.0's RTL with
release 2.0's pins and outline: channels without cells, reset trees, spare
clusters within reach of every register and a post-route ECO stage, with the
capture through the macros simulated (run record Release 2.1: a
pin-compatible layout). Release 2.2 is a new layout of the same RTL with
release 2.1's pins, whose closure holds when the placement moves: the band
leg of the clock tree, channel upper inverters at the mouths, a buffer for
each macro on the write mask, the ECO stage's hold margin of 0.12 ns, and
the robustness run over three placement densities (run record Release 2.2:
closure that holds when the placement moves).

Post-route ECO
--------------

The flow's last stage before fill times the detailed-routed database with
extracted parasitics (the kit's max rules at the slow corner, min at the
fast) in func, shift and capture, and repairs what falls short: setup slack
under 0.05 ns, hold slack under 0.12 ns, and slew or load over their limits,
with slew held to 1.2 ns, 20% under the sign-off's 1.5 ns, because on a net
into a macro pin that routing took 2 mm round the crowded east gap the
sign-off's extraction gave 1.599 ns where this stage's gave 1.32 ns. Setup
and hold are repaired by sizing and inserted buffers, with no pin swaps,
cloned gates or removed buffers. A pin over its slew or load limit, a port's
included, has the driver of its net sized up, kept drivers too, to the first
larger size of its kind that lowers the count of violators, because the general electrical repair resized
neighbouring drivers down on two layouts and left pins over 1.5 ns that had
been under it. The stage keeps the spare cells from repair, moves only the new
and resized cells, and routes again only the nets whose pins changed. In each
round an antenna gate (an added cell whose output is open) on a net over the
slew or load limit, the detailed router's included, that stands farther than
50 um from the other pins of its net moves beside the nearest one, and its
net is routed again, because at placement density 0.62 one such gate of the detailed router
stood 350 um from its net and the 2,049 um wire out to it gave a din0 pin
1.58 ns of slew at sign-off. Moving every far gate instead (26 to 31 on a
layout) overflowed the stage's incremental global route on all three
layouts. A macro's pin counts at its own place there, not at the macro's
origin. Each net over the slew or load limit is also routed again, held
like a clock net to 1.5 times the half perimeter of its pins and 40 um, since
at the same density two din0 nets of bank 1 had routed 2,040 um round the
crowded channels with no antenna gate on them. Each
incremental route must end with no overflow of the raw track capacity
(no gcell edge with a usage over its capacity; full edges are printed), and
detailed routing with no violation or antenna fault, or the stage stops. The
routing stage's shares held back for pin access are not applied there,
because the routing stage's own routes end over that adjusted capacity (run
record Release 2.1), so this test is the weaker one. What three rounds leave short of the stage's
margins is judged against the sign-off's own limits, no negative slack and
1.5 ns of slew, and the stage stops if any is broken. It writes what it changed, or that it
changed nothing. A metal-only functional change is not made here: that stays
release 1.3's method at its commit.

An antenna stage follows the ECO. The open router's antenna check, which is
the sign-off's, reads an SRAM input pin reached from below on met3 otherwise
than the place-and-route tool's: it charges the met3 elsewhere on the net to
the macro pin's 0.06 um2 of gate alone. The stage runs that check on the
ECO's layout, routes each net that it fails again on met1 and met2, and stops
unless the check then passes.

The hold margin is the sign-off's aim of 0.1 ns at the fast corner plus the
gap between this stage's extraction and the sign-off's, which read 0.083 and
0.075 ns on the same layout of release 2.1, with room to spare. With the
earlier 0.05 ns the stage changed nothing for hold, since the placement's
repair already kept 0.1 ns there. Hold at an SRAM pin is an estimate, because
the fast corner uses the macros' typical view.

RTL freeze
----------

The RTL is frozen at commit 5338067. Its synthesis gives 21,948 cells
(7,824 registers). Two changes followed, each with its reason and review rows:
the OCC's clock select for release 1.1 (commit 22616e7), and the scheduler's
closed-line counts as a packed array for release 1.2 (commit 5668d03), which
changes names alone, so that the sign-off's RTL comparison pairs them. Release
1.2 synthesizes to 21,946 cells (7,826 registers). Release 2.0 synthesizes
to 22,028 cells (7,848 registers) and is placed at 27,865 cells, and the layout
figures of this specification are those of its layout unless they name
another. Release 2.0 makes three more
changes. The bounds-write refusal and its flags (Register file) bring the
interface of release 1.3 into the RTL. The macro port clock gates (Macro port
clocks) and the banking by line bit 9 (Data flow) lower the power on the
workload, which was over its goal in release 1.3. The redesigned floorplan
fixes the outline at 1,872 x 1,848 um (3.459 mm2, core 1,861.6 x 1,836.0 um, aspect 1.01), the die area goal
of 3.46 mm2 that 45% starting utilization gives; the release 1.0 layout placed 0.338 mm2 of
standard cells at 43.6% by the project's rule. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.
