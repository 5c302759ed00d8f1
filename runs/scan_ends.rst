Scan chain ends and sign-off of the current RTL
================================================

The four-state check found scan_out[6:5] and scan_out[3:0] unknown in
functional mode on the final netlist. Stitching ordered the flops by clock tree
and by row, and each chain simply ended on its last flop, which was often a data
register without a reset (``u_tx.beat_word[56]`` and others). With scan_en low
such a flop drives its scan output with an unknown value until a frame has
passed through it.

Chain ends
----------

Each chain now ends on the nearest flop of its last clock tree that has a reset
(a RESET_B or SET_B pin), and never on the first stage of a synchronizer. The
flop is moved to the end of its own chain, so the lengths stay at 976 to 978. A
chain that holds no such flop takes the nearest one of the same tree from a
neighbouring chain in exchange for its last flop.

The first sign-off run with this change failed the port skew of clk_scan in
shift::

    fail port_skew/shift/ss_100C_1v60/clk_scan: 1.6176 ns (at most 1.2),
      u_rx_fifo.gen_pointer_sync[3].u_read_pointer_sync.sync_stage2$_DFF_PP0_/CLK
      at 5.044, mean 6.661; 1 of 16 port registers over

Chain 6 ran from the core tree into the clk_eth tree, so its new end was a
clk_eth flop. In shift the clk_eth tree arrives about 1.7 ns before the core
tree, which sets the mean of the scan ports. Putting the clk_eth flops first in
that chain only moved the fault to its scan input (``u_reset_eth.u_sync.sync_stage1``
at 5.61 ns against a mean of 7.35). The clk_eth tree holds 1,329 flops, more
than one chain, so some chain always starts or ends on it if the trees follow
each other around the chains.

The two chains that hold clk_eth flops therefore deal out their flops again,
tree by tree. Each now runs from the core tree through the clk_eth tree to the
clk_reg tree, starts on a core flop and ends on a register-port flop with a
reset. This costs two more lockup latches (four in all). The trees whose flops
must lie inside chains are listed in ``SCAN_EARLY_TREES`` in the flow settings.

The same first run also failed the clk_eth port skew in func by 2 ps (0.5017 ns
at ``u_rx_fifo.input_keep[1]``). No change was aimed at it, and the next two
layouts passed at 0.459 and 0.455 ns. The margin depends on the tree and stays
thin until the clock trees are reworked (run record Clock trees: a second core
trunk and gates at their taps).

Results
-------

Synthesis was not repeated, because the RTL that the 19:41 netlist was built
from is the present one. The layout was rebuilt from the floorplan with the
flow settings of the first full pass and the scan change.

==============================  ================  ================
Figure                          Fourth pass       This run
==============================  ================  ================
sign-off                        PASS, 29 checks   PASS, 29 checks
setup slack, all modes          +0.780 ns         +0.642 ns
hold slack, all modes           +0.110 ns         +0.104 ns
cell area                       0.393 mm2         0.391 mm2
wire length                     2.29 m            2.31 m
power                           117 mW            119 mW
lockup latches                  2                 4
scan_out unknown after reset    6 of 8            none
==============================  ================  ================

The figures were recorded in ``runs/signoff.csv``. The project's own checks on
the signed-off layout:

=======================  ======================================================
Check                    Result
=======================  ======================================================
scan shift               passed, chains of 976, 977 and 978 flops as traced
four-state, RTL          passed, 1,385 samples, none unknown
four-state, netlist      passed, 1,385 samples, none unknown, 7 beats out
clock report             failed, the known budget miss (below)
floorplan                open, utilization 23.6% against 40% (pending)
=======================  ======================================================

The clock report gives 7.49 ns of insertion on clk_core in func (7.96 ns in
capture) against 3.8 ns, with 0.80 ns of skew against 0.7, and 5.58 ns on
clk_eth (6.18 ns in capture) with 0.66 ns of skew against 0.5. The latest sinks
are ``u_writer.gen_hold[2].entry_bits[121]`` and
``u_rx_fifo.gen_word[4].word_bits[121]``.

Reproduction
------------

::

    make final THREADS=8
    make signoff THREADS=8 SIGNOFF_OPTIONS=--record

``make signoff`` exits with 1 as long as the clock report fails, although the
sign-off itself passes. The same files, built again into another folder, gave a
final DEF equal to the signed-off one byte for byte. Not checked here: the chain
order against test patterns, and capture.
