Placement: functional timing and repair
=======================================

The first placement reported a worst slack of -4.72 ns on clk_reg. That path ran
from a scan lockup latch, clocked by the clk_eth tree, into the scan input of a
clk_reg reset synchronizer. The flow constraints leave test_mode and scan_en
free, so they timed the path between two functional clocks that never clock a
shift. The constraints now cut the paths that a functional clock launches
through a lockup latch. clk_scan still times them, as it does every shift path,
and the shift mode of sign-off times the chains with the tester's budget. No
other path is cut: crossings keep their bounds, and paths through the scan
inputs inside one tree stay timed.

Timing repair at placement was added as a stage of its own (``9_repair``):
setup repair on placement parasitics with the slow and fast corners loaded,
then detailed placement, so that ``8_place`` keeps the result of repair_design
alone. Slacks below are at the slow corner (ss, 100 C, 1.60 V) with 5% OCV on
cells and wires, 10% on the SRAMs, the clock uncertainty, scan flops and clock
gates, on ideal clocks.

====================  ==========================  ==========================
Path group            ``8_place`` WNS / TNS (ns)  ``9_repair`` WNS / TNS (ns)
====================  ==========================  ==========================
clk_core              -1.582 / -21.018 (79 ends)  +1.609 / 0
clk_eth               +4.833 / 0                  +5.075 / 0
clk_reg               +4.825 / 0                  +4.234 / 0
clk_scan              +5.125 / 0                  +4.534 / 0
bounded crossings     +6.604 / 0                  +5.494 / 0
recovery              +5.690 / 0                  +3.235 / 0
====================  ==========================  ==========================

The worst paths before repair ran from the FIFO read register into the parser
(``u_rx_fifo.beat_data[3]`` to ``u_parser.early_valid``, -1.58 ns), because the
FIFO is placed near the line pins at the north-west corner and the parser in the
east strip. After repair the worst clk_core paths are::

    u_match.match_valid -> u_writer.gen_queue[1].used_lines[9]   +1.61
    u_match.match_valid -> u_writer.gen_queue[1].used_lines[10]  +1.64
    u_reg_file.gen_counter[0].value[1] -> .value[31]             +1.65
    u_match.match_valid -> u_scheduler.ring_head[3][6]           +1.68

Repair resized 4,700 cells, added 28 buffers and rebuilt 123 cones of logic.
Some rebuilt cones moved a scan input from a flop's output to an equal net behind
an inverter pair, so the floorplan check now follows inverter pairs along a
chain and fails a chain that inverts.

Cells
-----

Both depths were synthesized from the same RTL, taken while the scheduler was
still being changed, and placed on the wide floorplan (run record Floorplan:
channels sized from the macro pins). Synthesis groups the cells by unit after
optimizing across the unit borders, so the flat names carry the instance path
and the totals equal those of plain flat synthesis. The nine SRAMs are not
counted. After placement, cells that the layout added (buffers, ties, lockup
latches) are counted with the unit that drives them. Logic cells are all cells
but buffers and ties. Taps are left out.

======================  ===============  ===============  ===============  ===============
Unit                    depth 32 synth   depth 32 placed  depth 48 synth   depth 48 placed
======================  ===============  ===============  ===============  ===============
input FIFO              2,418            2,701            2,411            2,940
parser                  423              679              428              501
match table             4,163            4,238            6,251            6,601
writer                  2,088            2,173            2,081            2,455
scheduler               2,615            2,701            2,587            2,685
egress                  1,236            1,462            1,235            1,554
register front end      163              202              163              195
register file           5,224            5,573            6,070            6,565
packet buffer           303              557              471              845
descriptor store        8                14               11               19
OCCs and clock mux      40               44               38               38
reset synchronizers     8                54               8                30
scan stitching          0                27               0                31
total cells             18,689           20,425           21,754           24,459
logic cells             18,679           18,694           21,744           22,749
registers               6,704            6,706            7,744            7,746
======================  ===============  ===============  ===============  ===============

The two registers added at placement are the lockup latches. A depth of 48 adds
2,100 cells to the match table and 850 to the register file. The planned
36,000 placed cells are not reached: at depth 48 the design places 24,459.

Reproduction
------------

::

    make place units BUILD=build/flow_depth32 PARAMETERS=TABLE_DEPTH=32
    make place units BUILD=build/flow_wide
    make report STAGE=8_place BUILD=build/flow_wide
    make report STAGE=9_repair BUILD=build/flow_wide

Not checked: hold (the clocks are ideal until the tree is built), and timing
after routing.
