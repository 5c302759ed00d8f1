Clock trees on the spine
========================

The clock report of the first spine layout (commit 35f5852) named the segments
of the latest clk_core sink, the clk1 pin of bank 0 slice 0 at the outer
corner of the flipped first row::

    clk_core tree in func: derated insertion 5.923 over 3.8 at
      u_buffer.u_bank0_slice0.u_macro/clk1, 5.641 without derate, of which
      port and OCC 1.056, trunk 2.256, tap tree 1.879, leaf 0.450

The timer's path showed why. The board's driver took 0.33 ns to charge 0.1 pF
of wire between the pin and the port buffer, which stood beside the OCC 40 um
away; the trunk had seven clkbuf_16 stages, because a buffer was placed every
800 um on each leg of the path separately, so the 3 um from the OCC to the lane
and each corner added a stage; and the tree builder put five levels below each
tap for about 3,190 sinks. Every stage costs 0.3 to 0.6 ns at the slow corner.

Fixes, each in the flow's clock stage:

* the port buffer stands at the pin (0.61 ns from the port to the OCC output
  in func, 1.05 ns before);
* trunk buffers are spaced evenly over the whole path, at most 1 mm apart, so
  the 1.9 mm to the fork takes three buffers and the leg one;
* leaf clusters of up to 32 sinks within 120 um (``CLOCK_TREE_ARGS``).

Without the cluster setting the insertion was 0.13 ns lower (4.73 ns) but the
core skew 0.65 ns, 50 ps inside its limit; with it the skew is 0.43 ns, so it
was kept. Copying clock gates in the tree builder (``-clone_clock_gates``)
changed nothing, since the flow already copies every gate whose registers
spread over more than 300 um.

=================================  ===========  ===========  ===========  ===========
Attempt                            clk_core     clk_core     clk_core     clk_eth
                                   func (ns)    capture      skew (ns)    func / capture
=================================  ===========  ===========  ===========  ===========
east strip, one tap a clock        7.49 / 7.86  7.96 / 8.36  0.80         5.58 / 6.18
second core trunk, gates at taps   6.11         6.70         1.98         4.34 / 4.94
spine, forked trunk, gate copies   5.64 / 5.92  6.24 / 6.55  0.70         4.87 / 5.47
even trunk spacing, port buffer    4.73 / 4.97  5.40 / 5.67  0.65         4.13 / 4.80
as above, leaf clusters (kept)     4.87 / 5.11  5.53 / 5.81  0.43         4.15 / 4.81
=================================  ===========  ===========  ===========  ===========

Insertion is the latest arrival at the slow corner, raw / with the 5% late
derate where both were measured; the clk_eth skew is 0.17 to 0.18 ns on the
spine. The first two rows are from the first layout (run records First full
pass and Clock trees: a second core trunk and gates at their taps).

The tap spread of the forked core trunk is 0.06 ns, so the two taps arrive
together as planned. The budget of 3.8 ns with the derate is still missed by
1.3 ns in func and 2.0 ns in capture; the Clock structure section of the
specification counts the stages that the kit's cells need and shows why it
cannot be met in capture with this OCC. The miss stays in ``signoff/pending``.

Reproduction::

    make final && make check-clock-report
    make build/t5/13_route.odb BUILD=build/t5 CLOCK_TREE_ARGS=
