Chinaberry-FHI interface
========================

This document specifies what is seen at the ports and registers of
``chinaberry_fhi``. A testbench can check the block from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - clk_core
     - in
     -
     - core clock, 81.92 MHz
   * - clk_eth
     - in
     -
     - PCS recovered clock, 78.125 MHz
   * - clk_reg
     - in
     -
     - register port clock, 20 MHz
   * - clk_scan
     - in
     -
     - scan clock, 25 MHz
   * - rst_core_n, rst_eth_n, rst_reg_n
     - in
     - asynchronous
     - resets of the three domains, active low
   * - rx_tdata[127:0], rx_tkeep[15:0], rx_tlast, rx_tvalid
     - in
     - clk_eth
     - line input, AXI4-Stream without tready
   * - tx_tdata[127:0], tx_tkeep[15:0], tx_tlast, tx_tvalid, tx_tuser[4:0]
     - out
     - clk_core
     - egress, AXI4-Stream
   * - tx_tready
     - in
     - clk_core
     - egress ready
   * - reg_req, reg_write, reg_addr[7:0], reg_wdata[31:0]
     - in
     - clk_reg
     - register request
   * - reg_ack, reg_rdata[31:0]
     - out
     - clk_reg
     - register acknowledge and read data
   * - sym_time[9:0]
     - in
     - clk_core
     - current slot (bits 9:4) and symbol (bits 3:0) within the radio frame
   * - test_mode, scan_en, test_occ_sel
     - in
     - static or clk_scan
     - test controls, 0 in functional operation
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - clk_scan
     - scan chains

Byte 0 of a beat is tdata[7:0] and is the first byte on the wire.

Line input
----------

A beat is taken at each clk_eth edge with rx_tvalid high. There is no
backpressure. Every beat but the last of a frame must have all 16 tkeep bits set,
and the last beat (rx_tlast high) keeps bytes 0 to k. A beat with tkeep all zero
is ignored, its tlast included. Frames from 1 byte upwards are accepted; the frame check sequence,
if the PCS passes it, is treated as data.

A frame is classified from its headers:

- EtherType 0xAEFE (after zero, one or two VLAN tags with TPID 0x8100 or 0x88A8)
  makes it an eCPRI frame. Its queue comes from the match table on the inner
  tag's VLAN ID and PCP (0 and 0 when untagged) and the eAxC. An eCPRI frame that
  matches no valid entry is dropped (UNMATCHED_DROPS).
- Any other EtherType sends the frame to the management queue (3).
- A frame that ends before the symbol byte (eCPRI) or before the second
  EtherType byte (other frames) is dropped (RUNT_DROPS).

An entry matches when it is valid and, for each of VLAN ID, PCP and eAxC, the
frame's value equals the entry's value on every bit set in the entry's mask. The
lowest matching index wins. The slot of an eCPRI frame is subframeId x
2^numerology + slotId, modulo 64, with the numerology in effect when the frame
is classified, and the symbol is the low four bits of symbolId, from the O-RAN
application header that follows the 8-byte eCPRI common header. Lateness is
judged with N of the numerology in effect at each check.

A classified frame is admitted when its queue's region has at least 128 free
lines and fewer than 64 frames are stored in the queue (a frame stays stored
until the read of its last beat from the buffer has been issued, and a beat's
read is issued at the earliest in the clk_core cycle after the transfer of the
beat four places before it); otherwise it is dropped whole (FULL_DROPS). A frame
takes one line per 16 bytes. Frames longer than 2,048 bytes are cut to 2,048
bytes and sent with the error flag (TRUNCATED).

Egress
------

Beats leave by the AXI4-Stream rules: tx_tvalid, once high, stays high with the
beat unchanged until a clk_core edge with tx_tready high. tx_tvalid can fall
between beats of a fragment while the frame is still arriving.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - tx_tuser[1:0]
     - queue of the frame, on every beat
   * - tx_tuser[2]
     - continued: this fragment resumes a pre-empted frame, on every beat of the
       fragment
   * - tx_tuser[3]
     - incomplete: more fragments of this frame follow, on the tlast beat of the
       fragment, 0 on other beats
   * - tx_tuser[4]
     - error: the frame was cut short, on the tlast beat of the frame's last
       fragment, 0 on other beats
   * - tx_tlast
     - ends every fragment
   * - tx_tkeep
     - all ones, except on the frame's last beat, which keeps bytes 0 to
       (length - 1) mod 16

Each queue's frames leave in the order in which they were admitted, and each
frame's bytes leave in order and unchanged. A frame with the error flag carries
the bytes received before the cut: for a frame longer than 2,048 bytes its first
2,048 bytes, and for a frame cut by rst_eth_n or a FIFO overflow its received
beats and then one filler beat with byte 0 zero and tkeep 0x0001.

Scheduling
~~~~~~~~~~

Queues are served by strict priority: C-plane (0), U-plane (1), low-priority
U-plane (2), management (3). A fragment that has started continues until its
frame ends or until a 64-byte boundary of the frame (after 4, 8, 12 ... beats)
at which a higher-priority queue has a frame ready; the fragment then ends with
tlast and tx_tuser[3], and the next beat is the higher queue's, unless that
frame turns late in that cycle. The next fragment is then chosen again, and it
can be the pre-empted frame's. The pre-empted frame resumes later with
tx_tuser[2] on every beat of its next fragment.

A frame is ready when it has a written beat that has not been sent. A frame that
is still arriving counts as ready for pre-emption only once its writer is 8 beats
ahead of the egress or its last beat is written; a frame that finds the egress
idle starts at once. When no fragment is in progress, the highest-priority
queue whose frame is received completely or 8 beats ahead of the egress starts,
or else the highest-priority ready queue. A queue does not start a fragment while a
higher-priority queue holds a frame that has been received completely and is
neither sent nor dropped, even while that frame's descriptor is still being
fetched or its deadline check is outstanding; the egress can then stay idle for
up to three cycles between frames of one to three beats.

A U-plane (1) or low-priority U-plane (2) frame that has not started is late
when d = (C - T) mod N satisfies window < d < N / 2, where T = 14 x slot + symbol
of the frame, C = 14 x slot + symbol of sym_time, N = 140 x 2^numerology and
window is the queue's deadline window. The check sees sym_time as it was five
clk_core cycles earlier, a new window within five cycles of its write's execute
cycle and a new numerology within six. A late frame is never sent; it is dropped
(LATE_DROPS) once it has been fully received. C-plane and management frames
are never dropped for lateness.

Latency and rate
~~~~~~~~~~~~~~~~

A frame that finds every queue idle, and whose beats up to beat 1 (beat 2 for
an eCPRI frame with two tags) come on consecutive clk_eth edges, leaves its
first beat at most 14 clk_core cycles after the clk_eth edge that took its first
beat, counted to the clk_core edge that transfers it with tx_tready high. While
a queue is backlogged with frames of four beats or more and tx_tready is high,
one beat leaves in every clk_core cycle. Both figures hold while CONFIG is
written. After a late drop the egress can stay idle for up to three cycles.

Register port
-------------

The host sets reg_addr, reg_write and reg_wdata and raises reg_req, and holds
all four until reg_ack. reg_ack is high for one clk_reg cycle, with reg_rdata
valid in that cycle (all zero after a write); reg_rdata is zero in every other
cycle. The host lowers reg_req in the cycle after it sees reg_ack, and keeps it
low for at least one clk_reg cycle before the next access. reg_ack comes five
or six clk_reg cycles after reg_req rises.

Addresses count 32-bit words. Unmapped addresses read as zero and ignore
writes. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x43424648
     - block identifier
   * - 0x01
     - CONFIG
     - RW
     - 0
     - [1:0] numerology (0 to 2; 3 acts as 2)
   * - 0x02
     - STATUS
     - RO
     -
     - [3:0] queue q holds at least one frame; [7:4] the last write to
       BOUNDS_q was refused (bit 4 + q); [8] the line input is in reset
   * - 0x04 + q
     - BOUNDS_q
     - RW
     - base 256 q, limit 256 q + 255
     - [9:0] base line, [25:16] limit line of queue q's region; a write is
       refused while queue q holds a frame
   * - 0x08
     - DEADLINE_U
     - RW
     - 14
     - [7:0] deadline window of queue 1, in symbols
   * - 0x09
     - DEADLINE_LPU
     - RW
     - 14
     - [7:0] deadline window of queue 2, in symbols
   * - 0x10 + q
     - RX_FRAMES_q
     - counter
     - 0
     - frames admitted to queue q
   * - 0x14 + q
     - TX_FRAMES_q
     - counter
     - 0
     - frames of queue q whose last beat has been issued to the egress
   * - 0x18 + q
     - FULL_DROPS_q
     - counter
     - 0
     - frames for queue q dropped for lack of lines or descriptors
   * - 0x1C
     - LATE_DROPS_U
     - counter
     - 0
     - late frames of queue 1 dropped
   * - 0x1D
     - LATE_DROPS_LPU
     - counter
     - 0
     - late frames of queue 2 dropped
   * - 0x1E
     - UNMATCHED_DROPS
     - counter
     - 0
     - eCPRI frames that matched no entry
   * - 0x1F
     - RUNT_DROPS
     - counter
     - 0
     - frames that ended before classification
   * - 0x20
     - TRUNCATED
     - counter
     - 0
     - admitted frames cut at 2,048 bytes
   * - 0x21
     - OVERFLOWS
     - counter
     - 0
     - input FIFO overflows (overflow markers)
   * - 0x22
     - CUT_FRAMES
     - counter
     - 0
     - stored frames cut by an overflow or by rst_eth_n
   * - 0x23
     - PREEMPTIONS
     - counter
     - 0
     - fragments ended with the incomplete flag
   * - 0x40 + 4 i
     - ENTRY_i_VLAN
     - RW
     - undefined
     - [11:0] VLAN ID, [27:16] VLAN ID mask
   * - 0x41 + 4 i
     - ENTRY_i_CTRL
     - RW
     - valid 0, other fields undefined
     - [2:0] PCP, [6:4] PCP mask, [17:16] queue, [31] valid
   * - 0x42 + 4 i
     - ENTRY_i_EAXC
     - RW
     - undefined
     - [15:0] eAxC, [31:16] eAxC mask

Entries i run from 0 to TABLE_DEPTH - 1 (48 in this build); addresses of entries
beyond the table, and 0x43 + 4 i, are unmapped. Counters are 32 bits and wrap. A
write to a counter clears it.

No counter counts the frames that the line input drops whole: frames dropped
after rst_eth_n or rst_core_n, frames dropped behind an overflow marker, and
frames still in the input FIFO when rst_eth_n clears it.

Bounds writes
~~~~~~~~~~~~~

A write to BOUNDS_q takes effect in one clk_core cycle, its execute cycle. It is
refused when queue q holds a frame in that cycle, that is, when STATUS bit q
would read 1. A refused write leaves BOUNDS_q as it was and sets STATUS bit
4 + q. An accepted write loads base and limit and clears STATUS bit 4 + q. The
bit is also cleared by rst_core_n. Reads of STATUS and writes to other
addresses, BOUNDS of other queues included, leave it. A refused write is
acknowledged like any other write, with reg_rdata zero, and the port's timing
is the same for both outcomes.

A queue holds a frame from the clk_core cycle after the one in which the frame
is admitted up to and including the cycle in which its last frame is released.
The release cycle is the cycle after the one in which the read of the frame's
last beat is issued to the buffer (or, for a late frame, in which it is
dropped), and in it the block takes the frame's lines back. A write in the
admission cycle therefore finds the queue empty and is accepted, and a write in
the release cycle finds it holding the frame and is refused.

A read of STATUS samples bit q one clk_core cycle after its own execute cycle,
together with the acknowledge, while counters are sampled in the execute cycle.
A counter takes an event in the second clk_core cycle after it, and a read
whose execute cycle is that cycle returns the count before it. The event of
RX_FRAMES_q is the admission cycle, and that of TX_FRAMES_q the cycle that
issues the read of the frame's last beat. Measured at the ports, an RX_FRAMES_q
read sees a frame three clk_core edges after a STATUS read sees bit q rise, and
a TX_FRAMES_q read or clear sees it two edges after a STATUS read sees bit q
fall.
A STATUS read and a bounds write issued with the same timing at the port
therefore see the queue one cycle apart: the write is refused exactly when a
STATUS read whose request reached the core one clk_core cycle earlier would
read bit q as 1. A frame that is arriving for queue q and not
yet admitted does not make the queue hold a frame, so the host still changes
bounds only while no frame for the queue is arriving (see Where requests meet).

A limit below or equal to the base is accepted. Such a region never has 128 free
lines, so every frame for the queue is then dropped as full (FULL_DROPS) until
the bounds are written again.

Release 1.2 accepted every bounds write, and its STATUS bits 7:4 read zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table entry is written in the cycle in which a frame is matched against
       it
     - The frame is matched against the entry as it was before the write. The
       entry's three words are written separately, so the host clears valid
       before changing an entry that may match traffic.
   * - A counter is read in the cycle in which it increments
     - The read returns the value before the increment; the increment is kept.
   * - A counter is written in the cycle in which it increments
     - The counter reads 1 afterwards: the clear and then the increment.
   * - Queue bounds are written while the queue holds a frame
     - The write is refused and STATUS bit 4 + q is set (see Bounds writes).
       The stored frames are sent unchanged.
   * - Queue bounds are written while a frame for the queue is arriving and not
       yet admitted, or in the cycle in which it is admitted
     - The write is accepted. The new bounds take effect at once for the write
       and read lines that step past a limit, and the queue's free-line count is
       computed from the new size. That frame may then be sent with data from
       lines of the new region, which is not defined. The counts and the order
       of frames stay correct. The host changes bounds only while STATUS shows
       the queue empty and no frame for it is arriving; the next admitted frame
       then starts at the new base.
   * - Queue bounds are written in the cycle in which the queue's last frame is
       released
     - The write is refused, since the queue still holds that frame.
   * - Two or more queues become ready at one 64-byte boundary
     - The highest-priority queue whose frame is received completely or 8
       beats ahead is served, or else the highest-priority ready queue; the
       others wait in priority order.
   * - A queue becomes ready at a boundary of its own frame in progress
     - Only a higher-priority queue pre-empts; equal priority never does.
   * - A frame's length write-back and a prefetch of its descriptor meet (same
       cycle, or the read issued one cycle before)
     - The frame is sent with the written-back length and error flag.
   * - The deadline of a frame passes while it waits behind higher queues
     - The frame is dropped if it has not started; a started frame is completed.
   * - A register access in the first cycle after rst_reg_n ends
     - reg_req is taken and the access completes normally, after any access
       left in the core by the reset has finished.
   * - A register access in the first cycle after rst_core_n ends
     - The access waits until the core side is out of reset and then completes;
       registers read their reset values.
   * - A register access while rst_core_n is active
     - From the fourth clk_reg edge after rst_core_n falls, reg_ack stays low
       until the release; an acknowledge already crossing when the reset falls
       may still arrive. reg_req is held by the host and the access completes
       after the release.
   * - A beat in the first two clk_eth cycles after rst_eth_n ends
     - The beat is dropped, tlast included, because the input side is still held
       by its reset synchronizer.
   * - A beat from the third clk_eth cycle after rst_eth_n ends
     - The beat is dropped, as is every beat up to and including the first beat
       with rx_tlast, because the block cannot tell a frame start from the middle
       of a frame. A frame that starts right after the release is therefore lost,
       and so is the frame after it if the first tlast fell in the first two
       cycles. A frame that starts within the first six clk_eth cycles after the
       release may be dropped whole, because the input FIFO holds its write pointer
       until the core side has seen the release.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect at the ports
     - Minimum length
   * - rst_core_n
     - tx_tvalid low; stored frames, counters, table valid bits, registers and
       the refusal bits of STATUS cleared; line input beats dropped until the first frame that starts after
       the release (a frame that starts within 150 ns of the release may be
       dropped whole); no register acknowledge
     - 250 ns
   * - rst_eth_n
     - line input beats dropped up to and including the first tlast taken from
       the third clk_eth cycle after the release; a frame in progress is cut and sent with the error flag
       (CUT_FRAMES) if it was already admitted
     - 128 ns
   * - rst_reg_n
     - reg_ack low; a register access in progress is abandoned, and a write
       already passed to the core completes
     - 150 ns

After rst_core_n the block accepts traffic once every reset is released; no
configuration is needed for the management queue, and the table is empty, so
every eCPRI frame is dropped as unmatched until entries are written.

Test
----

In functional operation test_mode, scan_en and test_occ_sel are 0. In test mode
(test_mode 1) scan_en 1 shifts the eight chains on clk_scan from scan_in to
scan_out. When scan_en falls, the OCC that test_occ_sel selects (0 for clk_core,
1 for clk_eth) gives its domain exactly two pulses of its functional clock; the
clk_reg registers take clk_scan. The tester changes scan_en only while clk_scan
is low and waits at least 200 ns after its fall before the next rising edge of
clk_scan.
