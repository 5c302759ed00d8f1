Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan added the cases S1 to S5. Every row below changed the plan or
the specification; the last column names the bench run (``+test=NAME`` of the
top-level testbench) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A 2,048-byte frame stores length 2,048 in an 11-bit field, which reads
       back as 0, and the error flag has no bit.
     - serious
     - Length is stored less one, the slot field is 6 bits and the descriptor
       has an error flag.
     - lengths (2,047, 2,048, 2,049, 9,000 bytes, idle and backlogged)
   * - R2
     - A frame over 2,048 bytes writes its length back only at its own tlast,
       so a cut-through reader waits at line 128 and every lower queue waits
       behind it.
     - serious
     - Length and error flag are written back at the cut.
     - lengths (9,000 bytes over a lower-priority backlog, no idle cycle after
       the cut)
   * - R3
     - rst_eth_n clears the write pointer while the read side runs, so the core
       reads stale words and sends old frames.
     - serious
     - The core side learns of rst_eth_n through a synchronizer and clears its
       side with clocked logic; the Ethernet write pointer is cleared only after
       that (see S2).
     - resets (rst_eth_n in each cycle of a frame and with the FIFO idle, at the
       minimum length, from a random start)
   * - R4
     - The OCC's pulse gate took scan_en as test enable, so a fall of scan_en
       in the fast clock's high phase gave a clipped third pulse.
     - serious
     - The pulse gate's test enable is tied low.
     - occ (scan_en falling at every phase of each fast clock); the OCC bench
       ``tb/occ_tb.sv`` (pulse widths)
   * - R5
     - The OCC control registers were scan flops on the raw fast clock, with no
       clock in the shift mode's constraints.
     - serious
     - They are not scanned, and the shift mode times clk_core and clk_eth up
       to them.
     - occ; ``make check-scan-shift``; sign-off timing in shift
   * - R6
     - rst_reg_n between the core's synchronizer edges clears the held bus
       while the core performs the access.
     - serious
     - rst_reg_n clears only the request level and state; the held bus changes
       only when a new access starts with the acknowledge idle.
     - resets (rst_reg_n in each cycle of an access, then an access in the
       first cycle after release)
   * - R7
     - With two tags, a FIFO gap between beats 1 and 2 let the descriptor post
       with a stale slot and symbol.
     - serious
     - The descriptor posts once queue, slot and symbol are known; the latency
       table allows a cycle for it.
     - lengths (two-tag frames across every FIFO gap position); late
   * - R8
     - A pre-empting frame that is still arriving runs dry, so a backlogged
       lower queue sees 964 to 974 beats per 1,000 cycles.
     - serious
     - An open frame counts as firmly ready only 8 lines ahead of its reader or
       once complete; an idle egress still starts it at once.
     - workload (U-plane at line rate over a backlogged management queue)
   * - R9
     - tx_tready registered at the pin makes the output register load one
       cycle late.
     - serious
     - tx_tready drives the output register and skid buffer directly; the
       scheduler uses credits.
     - tready (random patterns, beat scoreboard, SVA on the port)
   * - R10
     - A length write-back reaches only the descriptor macro, so a head register
       that already holds the frame never learns its end; a same-cycle prefetch
       reads undefined data.
     - serious
     - Every write-back also goes to the scheduler, which updates any register
       holding that descriptor; reads in flight take forwarded values.
     - tready (tready low while frames queue, released around a write-back);
       ``make model`` (both protocol models)
   * - R11
     - A 2,000 x 2,100 um outline puts 36,000 cells at 23 to 31% utilization.
     - serious
     - The outline follows from macro packing with channels sized from the
       pins, about 1,890 x 1,910 um.
     - run record Floorplan: channels sized from the macro pins;
       ``scripts/check_floorplan.py`` (23.5% placed, listed as open)
   * - R12
     - The drain margin was derived from a 1,505-byte frame; 2,033 bytes is
       worse.
     - minor
     - Derived from 2,033 bytes: 999 beats per 1,000 cycles.
     - workload (2,033-byte frames)
   * - R13
     - The clk_core trunk ran east on met4, shared with the power stripes, and
       overran the 3.8 ns insertion budget.
     - minor
     - Horizontal legs on met3, vertical on met4, trunk placed by script.
     - ``make check-clock-report`` (7.4 ns in func, open); run record First
       full pass
   * - R14
     - Port 1 pins were placed only on the north and east edges of the macros,
       but addr1[8:7] and the descriptor's addr1[7:4] and clk0 are on the south.
     - minor
     - Pin sides corrected; the south channels count those wires.
     - run record Floorplan: channels sized from the macro pins (global route
       of four plans)
   * - R15
     - Register counts were low (FIFO and table).
     - minor
     - Size table corrected to about 7,100 registers.
     - run record Placement: functional timing and repair (cells by unit)
   * - S1
     - A write-back one cycle after the prefetch read of the same descriptor
       is lost: the read returns the old word and no register holds the
       descriptor yet.
     - serious
     - A read in flight takes a post or write-back of its word in its issue
       cycle and in its return cycle; a descriptor being loaded takes a
       write-back of the same edge.
     - tready (write-back at every offset from the prefetch); protocol models
   * - S2
     - An asynchronous clear from rst_eth_n of the core's FIFO read pointer and
       synchronizer lands inside the setup window of live core registers.
     - serious
     - The core side clears with clocked logic behind a synchronizer of the
       Ethernet reset; the Ethernet write pointer has no asynchronous reset and
       is cleared only after the core's clear is seen in clk_eth.
     - resets (rst_eth_n alone in mid-traffic, later frames checked)
   * - S3
     - The register port deadlocks when an access overlaps rst_core_n, and
       accepts a request while the core is in reset.
     - serious
     - rst_core_n reaches clk_reg through a synchronizer; the front end lowers
       its request and starts nothing while it is active, then restarts the
       host's access.
     - resets (access overlapping rst_core_n)
   * - S4
     - After rst_eth_n, the rest of the interrupted frame is delivered as a
       good management frame.
     - serious
     - The input side leaves rst_eth_n as if inside a frame and drops beats up
       to and including the first tlast.
     - resets (rst_eth_n at beat 40 of a long frame)
   * - S5
     - A frame cut by rst_eth_n after all its lines have left has no beat left
       to carry tlast and the error flag.
     - serious
     - The writer adds a filler line to every cut frame, counted in its length.
     - resets (cut after the reader caught up)

Review of the floorplan revision
--------------------------------

After the first full pass the floorplan was redesigned with the logic spine
between the bank columns and the die area limited to 3.46 mm2. The plan's own
review of that revision gave the cases P1 to P4. A reviewer who had no part in
the revision then read only the requirements, the Floorplan and Power grid
sections of the specification and the macro views, and worked the geometry and
the budgets through; its findings are F1 to F10.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Bank 1's column fills the core height before the egress; 152 tx pins
       and their registers in a shared 40 um row channel put the column 26 to
       130 um over the core.
     - serious
     - An egress gap of 110 um in bank 1's column was built and lost the
       comparison (6,728 tracks of overflow); the egress leaves through bank
       1's spans instead, each sized from its net count (31.96 and 38.86 um).
     - run record Floorplan: the logic spine; check-floorplan in CI
   * - P2
     - The descriptor macro does not fit the spine upright, and turned it
       leaves little room for the nets that pass it.
     - serious
     - Turned R270 at the south end of the spine by coordinates, where only
       the register port, the symbol time, the south-west corner's nets and
       its own pins pass it.
     - run record Floorplan: the logic spine (global route with the tree,
       detailed route with no violation)
   * - P3
     - With core taps at both ends of the spine the trunk paths differ by
       0.67 to 0.79 ns, against a 0.7 ns skew limit.
     - serious
     - The core trunk runs to the middle of its sinks and forks into two legs
       of equal length; the spread of the tap arrivals is a segment of the
       clock report.
     - make check-clock-report (tap spread, func and capture, slow corner)
   * - P4
     - The trunk to the far taps is 2.35 to 2.7 mm, 0.99 to 1.22 ns, so the
       insertion estimate is 3.19 to 3.75 ns with OCV against 3.8 ns.
     - medium
     - Insertion budget per segment in the specification, and each segment
       measured with and without the late derate. The spine's trees missed
       it; the clock rebuild after release 1.0 (review rows C1 to C10) meets
       it.
     - make check-clock-report (segment shares, derated insertion)
   * - F1
     - The turned descriptor's supply bars run parallel to the met5 straps,
       so one 1.6 um strap of each net feeds it: 1.39 mA over 737 um of strap
       gives 18 to 20 mV, over the block's 18 mV share.
     - serious
     - The met5 straps are 5 um wide, which brings that drop to about 6 mV.
     - sign-off ir; the figure in the README
   * - F2
     - The west gap beside the descriptor carries the register port, the
       south-west corner's nets and the descriptor's write pins, about 145
       nets against about 143 tracks.
     - medium
     - The register pins moved under the east gap and the symbol time under
       the west gap, and the descriptor 4 um west, so the gaps carry about 80
       and 110 nets in 40.15 and 48.15 um.
     - global route congestion (run record); check-floorplan (pin spans)
   * - F3
     - The utilization figure could not be reproduced from the stated areas,
       and the placer sees a smaller area than the rule's.
     - medium
     - The rule is stated with its keep-outs clipped to the core and counted
       once, and the density over the area open to cells is given beside it.
     - check-floorplan (prints the figure)
   * - F4
     - The current density of the spine was taken over its whole area,
       although the descriptor takes about 500 um of its height.
     - medium
     - The grid derivation uses the area open to cells (64 mA/mm2).
     - sign-off ir
   * - F5
     - The spine width was given as 497.8 um.
     - minor
     - Corrected to 485.8 um between the columns, which stand 5 um inside the
       core on both sides (the finding's 495.8 um left those bands out).
     - check-floorplan (column places)
   * - F6
     - Several descriptor pins face other sides than stated after R270
       (clk0, addr0[0] and addr1[4:7] face west, addr1[0] east), and the port
       1 address nets of the buffer macros were not in the span counts.
     - minor
     - The pin sides are listed after orientation and those nets counted.
     - detailed route with no violation
   * - F7
     - Bank 0's south band of 20.9 um carries 32 read nets and the 26 clock,
       reset, test and scan nets from the south-west corner.
     - minor
     - Bank 0 stands one row step higher, with a 27.8 um south band.
     - check-floorplan (channel heights); global route congestion
   * - F8
     - The met1 rail drop was computed for one row, while each rail serves
       two rows.
     - minor
     - Coefficient corrected to 7.9 mV x p^2; the stripe pitch stands.
     - sign-off ir
   * - F9
     - A row step of 6.9 um does not keep the macros' met3 pins on the met3
       track grid.
     - minor
     - Fixed after release 1.0: each row stands 0.15 um above a multiple of
       0.68 um, which puts every met3 pin of both macros on a track; the met4
       pins take the best phase that their 0.68 um pitch allows on 0.92 um
       tracks (12 of 107 on track).
     - the macro stage's track check; sign-off routing and drc
   * - F10
     - The tx pin counts of the spans added up to 153.
     - minor
     - Corrected to 36 in the south band of bank 1.
     - check-floorplan (tx pins by span)

Review of the clock path revision
---------------------------------

The clock path was rebuilt after release 1.0 to meet the insertion target: one
clock-select cell in each OCC, inverter trunks and the flow's own tree below
the taps. A reviewer who had no part in it read only the requirements and the
Clocks, On-chip clock controller and Clock structure sections of the
specification, worked the cases through them with the kit's Liberty and cell
models (phase sweeps of an OCC model at the slow and fast corners, chain delays
in the timer) and reported the faults C1 to C10. Normal capture gave exactly
two whole pulses at every phase it swept, and the inverter count is even on
every path.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - No rule kept scan_en low until both pulses were done. With clk_scan
       held low, scan_en rising 38 to 68 ns after its fall cut a pulse inside
       its phase, and falling again inside the window passed three or four
       pulses.
     - serious
     - The test protocol now keeps scan_en low for at least 200 ns after it
       falls and high for one clk_scan period before it falls again.
     - specification, On-chip clock controller; occ sweep (protocol kept)
   * - C2
     - "The fast enable is the latch output with the scan select taken off
       it" could be read with the gate ahead of or behind the latch; ahead of
       it, the fast clock is not constant in shift and reaches every
       register.
     - serious
     - The gate stands behind the latch, as the RTL has it, and the text says
       so; the latch holds 0 whenever the scan select changes.
     - check-clock-domains (one clock a register in each mode)
   * - C3
     - The timer in sign-off (OpenSTA) infers no clock gating check at an
       a22o cell, so the fast enable and the scan select are not timed
       against their clocks there.
     - serious
     - Corrected for release 1.2 (row E2). The first answer held that the
       flow's timer inferred the four gating checks; with the enable arcs
       disabled, neither timer had any check there. Each enable is now timed
       by a data check against the clock beside it, set up before its rising
       edge and held past its falling edge: both enables in the flow's
       constraints, the fast enable in func and capture, where the scan
       select is a constant. Slack on the release 1.2 layout: see row E2.
     - check-clock-report (enable checks); sign-off slack; check-occ-gate
       (slow and fast SDF, enable watch)
   * - C4
     - scan_en is a constant in every sign-off mode, so its edges against
       clk_scan are timed nowhere in sign-off.
     - moderate
     - The flow's constraints leave scan_en free and time it from the falling
       edge of clk_scan, so the flow repairs it; sign-off's modes keep the
       case analysis. Listed as a weakness, and closed in release 2.4 (row
       N3).
     - flow timing (constraints for the flow)
   * - C5
     - The 40% phase limit passes a pulse clipped by less than 1.2 ns, and the
       clock sources' duty cycle was not stated.
     - moderate
     - The sources' 50% duty cycle is stated. The OCC sweep bench is locked
       for this revision, so its limit stands; its runs give every phase to
       the picosecond and a clipped pulse would show below the source half
       period.
     - check-occ-gate, check-occ-rtl (shortest phases printed)
   * - C6
     - The budgets did not match the cell figures of the plan (port buffer and
       select 0.69 ns against 0.65), left the tap spread out of the sum, and
       set no limit for light groups, whose arrival is up to 0.56 ns early.
     - moderate
     - Budgets restated from the measured segments with the tap spread inside
       the trunk; skew is judged on the whole tree against its limit.
     - check-clock-report (segments, skew)
   * - C7
     - With the trunk cells spaced from the path's start, the first cell could
       stand a full step from the select, which would then drive 0.24 pF and
       add 0.86 ns.
     - moderate
     - The first trunk cell stands at the clock select, as the flow places it,
       and the text says so.
     - check-clock-report (port and OCC segment)
   * - C8
     - "Six trunk cells" is wrong for clk_eth, which has four.
     - minor
     - Corrected.
     - specification
   * - C9
     - "3.3 to 5.2 fast periods" to the first pulse cannot be derived; with
       3.8 ns of insertion it is 3.3 to 4.3.
     - minor
     - Corrected from the OCC simulation on the routed netlist: 3.2 to 4.6
       periods with the delay of scan_en to the synchronizer, the second
       pulse ending within 77 ns (76.2 ns on clk_eth at the slow corner).
     - specification
   * - C10
     - Raising test_mode with the fast clocks running and scan_en at 1 passes
       both clocks at once and clips pulses, and no rule covered leaving test.
     - minor
     - test_mode rises and falls only with scan_en at 0 and the fast clocks
       stopped (or the resets held before the first shift).
     - specification, On-chip clock controller

Changes for release 1.2
-----------------------

Release 1.2 adds spare cells and the enable checks at the OCC clock selects,
and renames one register array so that the sign-off's RTL comparison pairs it
by name. The block's function is unchanged. Rows E1 and E2 come from the
sign-off's reports. A reviewer who had no part in this work then read only the
requirements and the Spare cells and On-chip clock controller sections of the
specification, worked concrete cases through them on the routed layout with
the kit's Liberty and technology LEF (fixes made with the nearest cluster's
spares, a spare flop on a leaf, a spare stitched into a chain, the antenna
rule on long ECO wires, the enable checks at every phase of test_mode and
scan_en) and reported the faults E3 to E10. The cluster contents, their ties
and open outputs, the spare flops on the leaves, a stitch within one tree and
the enable checks where the section places them were found as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The RTL comparison flattens the scheduler's unpacked closed-line count
       array with queue 0 at the top, while synthesis names the bits by queue
       and bit, so the comparison paired them by their values in its random
       runs. Those runs never set bits 5 and 6, so queue 0's found no partner
       and closed_held[0] did not compare, and the counts and flags had been
       listed as retimed although synthesis keeps them.
     - minor
     - The counts are a packed array, numbered alike by synthesis and the
       comparison, and the retimed entry is removed. Synthesis gives the same
       netlist once the bit names are mapped (21,955 cells, 7,826 registers).
     - sign-off rtl (7,849 of 7,849 registers proved, none left to the random
       runs); ``make equivalence``
   * - E2
     - Review row C3 held that the flow's timer inferred gating checks at the
       clock selects. Since the enable arcs were disabled, the only paths to
       A2 and B2 were the 12.2 ns bound from test_mode, so no static check
       covered the fast enable in capture or the scan select.
     - serious
     - Data checks of each enable against the clock beside it, in the flow's
       constraints and in func and capture (Specification, On-chip clock
       controller); row C3 is corrected. On the release 1.2 layout the fast
       enable has setup +4.55 / +4.91 ns (core / Ethernet select) at the slow
       corner and hold +0.19 / +0.18 ns at the fast corner, and the scan
       select, in the flow's constraints, setup +1.95 ns and hold +2.09 ns.
     - check-clock-report (enable checks); sign-off slack; check-occ-gate
       (enable watch)
   * - E3
     - The reach of 100 um and the 140 um pitch were derived as straight-line
       distance, but wire is Manhattan: the centre of a grid square is 140 um
       of wire from its corners, and counted as wire 588 registers, not 43,
       are farther than 100 um from every cluster. Most fixes made with the
       nearest cluster have a net of 104 to 250 um.
     - moderate
     - The section states the reach as 100 um in a straight line and 140 um
       of wire, and gives both counts. The worst slew of those nets is
       0.91 ns at the slow corner with the spare gates as drivers, against
       1.5 ns, so the pitch stands and no fix needs a buffer.
     - specification, Spare cells (the review's nets on the routed layout)
   * - E4
     - A cluster holds one sdfrtp_1 and one xor2_1, but 93 of the 128 count
       bits of the writer and scheduler have a reset, so a field bit with a
       count bit, or with an egress flag, needs two reset flops, and a count
       bit with a comparator term needs two xor2_1. The count fix also named
       a flop without reset and ignored counts that count down.
     - moderate
     - The fix table takes sdfrtp_1 for a count bit and the mux2_1 for a
       borrow, and the section says which pairs take their second flop or
       gate from the next cluster, one pitch away. A mix of two sdfrtp_1 and
       two xor2_1 (16 cells) was laid out and gave 12 tracks of overflow and
       3.61 ns of derated insertion, but one detoured net broke the 1.5 ns
       slew limit (1.55 ns, and 2.22 ns at a 30% repair margin), so it is not
       in this release.
     - specification, Spare cells; run record Release 1.2 changes
   * - E5
     - The egress flag fix carried one flag from one cluster's buf_8 to the
       four slices: 1.9 mm of wire, over the antenna ratio on met3 and met4
       into flop inputs (4,806 against 3,313), and a met3 branch that reaches
       its driver only through met4 is over 400 at 184 um. The mix has no
       diode.
     - moderate
     - A flag is made in the cluster nearest each slice, and an ECO wire that
       reaches its driver only through a higher layer climbs within about
       40 um of met3, or 90 um of met1 and met2, of its gate.
     - specification, Spare cells; integration notes, Spare cells and
       metal-only fixes
   * - E6
     - A spare flop on the clk_eth tree stitched between two clk_core flops of
       a chain misses hold in shift by 0.09 ns at the fast corner, because the
       trees' arrivals differ by 0.36 ns and the mix has no lockup latch.
     - moderate
     - A spare flop is stitched only between flops of its own clock tree
       (hold +0.20 ns at the fast corner), or left out of the chains.
     - specification, Spare cells; integration notes, Spare cells and
       metal-only fixes
   * - E7
     - A fast clock stopped high when test_mode rises leaves the enable latch
       holding the 1 of functional mode; the fast enable then follows scan_en
       while the clock is high, and the first fall of scan_en puts a rising
       edge on that domain even when the other one is selected. No check
       covers it, since the clock is stopped and clk_scan and the fast clocks
       are exclusive in the flow's constraints.
     - serious
     - The test protocol stops each fast clock low, or runs it one whole
       period after test_mode rises and before scan_en first rises.
       ``checks/occ_park_tb.sv`` runs the OCC with the clock parked low (no
       stray edge) and parked high, its bad case (one stray edge).
     - check-occ-park; specification, On-chip clock controller; integration
       notes, Test
   * - E8
     - The multicycle settings in ``occ_enables.sdc`` draw the warning "not a
       valid endpoint" (STA-1551), so the review took them as matching
       nothing and the timer's default as already right.
     - minor
     - Not a fault of the design: with the settings removed, the sign-off's
       timer takes the fast enable at -7.67 ns of setup and +12.93 ns of hold
       on the same layout, with them at +4.54 and +0.72 ns. The section now
       names the warning, and the views' read-back lets exactly it through.
     - check-clock-report (enable checks); sign-off slack
   * - E9
     - The section gave 23 leaf buffers for the spare flops; the layout has 26.
     - minor
     - Corrected from the final layout.
     - specification, Spare cells
   * - E10
     - The two clusters of the egress opening stand 201.8 um apart, against
       "200 um at most" along a strip.
     - minor
     - The section says about 200 um; the opening's registers all lie within
       about 100 um of one of them.
     - specification, Spare cells

Release 1.3: bounds writes checked
----------------------------------

The change was reviewed twice. Before the RTL patch, a reviewer with only the
requirements and the plan worked the first version through (row B1). After the
first layout of the change, a reviewer who had no part in it read the
requirements, the specification's section on release 1.3 and the gate file, and
worked each case of the tests through the gates and the netlists (rows B2 to
B4).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The first version also refused a limit below the base, with a 10-bit
       borrow chain of one xor2_1 and one mux2_1 a bit. A cluster holds one of
       each, so the chain runs through ten clusters 100 to 135 um apart, each
       mux2_1 into 100 um of wire falls in 0.8 to 0.9 ns at the slow corner,
       and the path comes to 11.6 to 14.6 ns against 11.84 ns.
     - serious
     - The comparison is dropped. The writer already admits no frame to a
       region whose limit is at or below its base, so such a write is
       accepted, and the specification states that the queue then drops every
       frame as full. The refusal rests on STATUS bit q alone.
     - the path check of release 1.3 (setup of the change's paths in func,
       capture and shift); bounds (limit below and equal to the base)
   * - B2
     - The first gate mapping drove ``eco_load_2`` from spare_5.nor2_1 to the
       flag of queue 2 in spare_7, two pitches away: 292.6 um of wire, 66.1 fF
       against the cell's 50.4 fF and 1.90 ns of slew at the slow corner, and
       the load path of limit[2] fell from +4.73 to +0.855 ns.
     - serious
     - Flags 1 and 2 stand one cluster east of their write terms, so that no
       spare gate drives two pitches of wire. Sign-off's electrical check
       passes, with 1.40 ns of slew on ``eco_load_2``.
     - sign-off electrical; the path check of release 1.3
   * - B3
     - At the reviewed commit the bench of release 1.3 was release 1.2's,
       whose model accepts every bounds write, so the refusal was proved equal
       to the patched RTL but never simulated, and a fault that drops it would
       pass.
     - minor
     - The testbench patch models the refusal and the flags and adds the run
       ``bounds``. The faults that drop the refusal or stick a flag are
       sign-off faults of the configuration of release 1.3.
     - bounds; sign-off faults
   * - B4
     - The four flags all stand in chain 1, which grows from 977 to 981 flops,
       while the documents still gave 976 to 978 flops a chain. The tester's
       chain table and shift count follow the longest chain.
     - minor
     - The chain lengths of release 1.3 are given in the specification and
       the integration notes.
     - check-scan-shift on the layout of release 1.3

The second reviewer also worked through, and found as the documents state: the
polarity of every net that the ECO stage binds by its structure (the inverted
write strobe, the four address terms, the STATUS select and the four
queue-empty nets, each over its whole register fan-in); the gates' functions
over random inputs against the patched RTL; no path from an address term to a
bounds register but through the moved input of its hold gate; no flag in the
read data of a write or of another address, because the read data registers
load only in the read's last step; the cases of admission and release cycles,
a limit at or below the base, and writes to other addresses; the flags' resets
on the core reset tree; the stitches between flops of one leaf, with shift hold
of at least 0.22 ns and the flags' own feedback at least 0.30 ns at the fast
corner; and no cell added, removed or resized.

Release 2.0: power on the workload
----------------------------------

The plan for release 2.0 was reviewed before the RTL by a reviewer who had only
the requirements and the plan (rows S1 to S4, with the plan's fixes). The
change was then read by a second reviewer who had no part in it: the wrapper,
the banking and the tree script's handling of the port gates, against rows S1
to S4, with a frame through the buffer, a core reset in mid-frame, and shift
and capture worked through (rows R1 to R7). Figures are those of the
sign-off of the layout that release 2.0 keeps.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The macro samples csb at its rising edge and holds the access open
       while its clock is low. A gate enabled by the select alone stops the
       clock low after each access, so the last access stays open until the
       port's next selected edge. With lines banked by bit 0, line 0 written
       to bank 0 at edge E is still open at E+1 while bank 0's port 1 reads
       it, and the descriptor macro's last write stays open for tens of
       cycles. The behavioural model cannot show it.
     - serious
     - Each gate is enabled by the select in this cycle or the last one and
       is on while the core reset is asserted, so every access is closed by
       an edge with csb high. Lines are banked by line bit 9. Power on the
       workload is 91.7 mW.
     - wrapper assertions ``a_write_closed`` and ``a_read_closed``; sign-off
       fault ``closing_edge_dropped`` (the select alone as enable) fails the
       bench through them; the bench on the RTL and gate-level simulation of
       both netlists; sign-off power
   * - S2
     - Smaller clock gates and leaf buffers raise clock pin slew, and the
       sign-off's bar is 150 ps at the typical corner, reached at 148 ps in
       release 1.3 behind a register file gate.
     - minor
     - A cell below the taps is made smaller only where every clock pin
       behind it keeps 0.18 ns at the slow corner with placement parasitics.
       The worst clock pin slew is 128.4 ps at the typical corner
       (``u_tx.g_skid[2].entry_word[8]``), and at the slow corner 0.212 ns at
       a register against 1.5 ns and 0.135 ns at a macro pin against 0.5 ns.
     - sign-off clocks; the clock report's slew table
   * - S3
     - A clk1 gate at a column's outer edge takes the leaf buffer's place.
       The gate's delay against the leaf buffer's, and the enable that must
       reach the far gate beside csb1, were still to be measured.
     - minor
     - The gate takes the leaf buffer's place on the same branch inverter,
       which keeps its size. The far clk1 pins are clocked at up to 3.545 ns
       with the late derate at the slow corner (bank 0 slice 0; 3.507 ns in
       release 1.3), in func and in capture. The enables of the buffer
       macros' clk1 gates set up with 2.144 ns to spare at the slow corner,
       the descriptor's with 2.059 ns.
     - clock report insertion at the far clk1 pins in func and capture;
       sign-off slack at the gates' GATE pins
   * - S4
     - An earlier capture clock at a macro gives hold more room and takes
       setup from the address, select and write data. A later one, to be
       expected from an added cell, costs hold at the macro inputs and
       shortens the read path.
     - minor
     - Text corrected in the plan. Hold at the macro inputs at the fast corner
       is at least 0.335 ns (descriptor din0, 0.286 ns in release 1.3) and
       0.588 ns at the buffer macros (0.570 ns). Setup at the slow corner of
       port 1's address is 2.720 ns at the buffer macros (3.189 ns) and
       2.227 ns at the descriptor (1.788 ns), of csb1 3.246 and 3.583 ns
       (3.185 and 3.283 ns).
     - sign-off slack in func and capture at every corner
   * - R1
     - A first version moved each gate's enable cell and last-cycle register
       into the spine, level with the gate's place after global placement,
       before the tree stage put the gate beside its pin. Bank 0 slice 0's
       read gate went from (81, 730) to (38, 33) um, 700 um from its enable
       cells, and only 9 of the 18 gates kept their enable cells within 25 um
       of their own height.
     - minor
     - The move was dropped. The enable cells stay where global placement
       puts them, beside their gates.
     - sign-off slack at the GATE pins
   * - R2
     - With that move the enable of bank 0 slice 1's read gate came from an
       or2_4 in the spine over 669 um of wire and set up with 0.28 ns to spare
       at global route, against 2.45 ns with the cells beside the gate.
     - minor
     - As R1.
     - sign-off slack at the GATE pins (2.144 ns)
   * - R3
     - The tests named for rows S2 and S3, the clock report and a full
       sign-off, had not been run on a layout of release 2.0.
     - minor
     - Both were run on the layout that release 2.0 keeps.
     - the clock report; the release sign-off
   * - R4
     - In capture, an access that the shifted state opens at the last shift
       edge (write_bank[0] at 1, so csb0 low) stays open through both capture
       pulses when the pattern loads 0 into its last-cycle register and the
       captured logic does not select the port, since the gate's enable is 0
       at both pulses. Port 1 may read the same address meanwhile. In release
       1.3 the first pulse closed it.
     - minor
     - The integration notes state the pattern rule: a pattern that observes
       the macros' read data loads 1 into the 18 last-cycle registers, so
       that the first capture pulse closes whatever the last shift edge
       opened. The gates keep scan_en as their test enable, as the block's
       other gates do.
     - ``make check-capture-macros`` from release 2.1: the routed netlist
       with SDF at the slow and fast corners, passing on the rule's loads and
       failing on a load that breaks it. In release 2.0 nothing simulated it.
   * - R5
     - The sizing pass keeps the port gates and the inverters above them, but
       shrinks their siblings on a shared upper inverter, so the
       descriptor's clk1 is clocked at 3.366 ns with the late derate at the
       slow corner against 3.437 ns in release 1.3. The flow's comment said
       that the pins keep their arrival.
     - none
     - An earlier macro clock is the safe side here: the read path gains and
       hold at the inputs improves (row S4). The comment and the specification
       say what is kept.
     - sign-off slack at the macro pins
   * - R6
     - The enable-cell move could have taken a shared select cell into the
       spine.
     - none
     - The netlist's shared bank selects come from logic gates, which the
       move did not take; the move was dropped in any case (R1).
     -
   * - R7
     - The tree script could take a register-file gate of one register, or a
       gate whose clock is not on a tap, for a port gate.
     - none
     - A port gate is a gated net with exactly one load on a macro, and only
       the taps' loads are visited. The tree stage reports 18 SRAM pins
       behind port gates (10, 4, 0 and 4 under the four core taps).
     - the tree stage's report

The second reviewer also worked through, and found as the documents state: a
frame written into one bank, closed by the edge after its last line; a read of
a line in the cycle after its write; back-to-back frames of queues in
different banks, each bank closed by its own last-cycle register; the
descriptor's post, write-back and prefetch read, each closed in the next cycle;
a core reset asserted in either clock phase, with no glitch on the gated clock
because the latch is shut while the clock is high, and the enable known from
reset on; the recovery of the last-cycle registers (2.362 ns in func, 6.440 ns
in capture at the slow corner, removal 1.499 ns at the fast corner); shift,
where scan_en holds every gate open; and the change from shift to capture,
where scan_en moves only while the clock is low.

Release 2.1: a pin-compatible layout revision
---------------------------------------------

The plan for release 2.1 was reviewed before the layout work by a reviewer who
had the requirements, the plan and release 2.0's project (rows L1 to L8, with
the plan's fixes). The change was then read by a second reviewer who had no
part in it: the floorplan and placement changes, the pin table and the frozen
start, the reset trees, the capture simulation and the ECO stage, against rows
L1 to L8, with a tx pin followed from its register to the edge, a spare fix
beside a far register, and shift and capture at a macro port worked through
(rows V1 to V11, on an earlier layout). A third reviewer, also with no part in
the change, read the flow that makes the kept layout and worked through the
same three cases on it (rows V12 to V20). Figures are those of the layout that
release 2.1 keeps unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Release 2.0's tx pins fill each of bank 1's channel spans to within
       about 1 um of both macro edges, so with the pins frozen bank 1's rows
       cannot move to widen its crowded channels.
     - serious
     - Bank 1's rows stay where the pins put them (40.95, 488.39, 944.67 and
       1,398.23 um). The fix is on the spine's side: cells that global
       placement leaves in a channel go back to the spine's edge, each output
       port's buffer stands beside its register, and the density in front of
       each channel mouth is capped at 30%. The upper mouths then hold 143 and
       139 cells against 269 and 336, but global routing still ends over the
       adjusted capacity there and in the gaps beside the descriptor, so the
       row stays open.
     - the floorplan check, which holds bank 1's rows to release 2.0's; the
       overflow of every global route (run record Release 2.1)
   * - L2
     - The router holds back only a pin-access share of a channel's tracks,
       so cells in a channel use tracks that global routing counts as free,
       and zero overflow can hide the congestion it is meant to catch.
     - serious
     - The channels, bands and gaps lose their rows, except openings for the
       cells that must stand beside a macro pin or a port; each opening is
       charged the cells' share in proportion to its cell density, and the
       specification lists the openings (Floorplan, Channels and openings).
       Small spare clusters stand in the openings beside the read ports,
       where the last-cycle registers are, and nowhere else in a column.
     - the placement stage's count of cells per channel (0, and the stage
       stops otherwise); the floorplan check on the placed layout, seen to
       reject a spare cell moved into a channel
   * - L3
     - A frozen check whose start is built from the committed pin table
       compares the table with itself.
     - serious
     - The start is release 2.0's final DEF rebuilt from commit fb57d9d by
       ``make start``, which checks its sha256 (c62c9cb2eb1a...) on every
       ``make signoff``; the table is only the flow's input. The supply pins,
       which the frozen check leaves out, are compared at the die edges by
       ``make check-supply-pins``.
     - sign-off frozen check (ports, pins, pin_order, outline: 4 of 4);
       ``check-supply-pins``, seen to fail on a layout with one met5 strap
       and its edge pins removed
   * - L4
     - A post-route stage that takes functional gate files would let a reused
       spare pass.
     - serious
     - The ECO stage repairs timing and electrical violations only, keeps the
       spares from repair, and reads no gate file. Metal-only functional
       changes stay release 1.3's method at its commit.
     - the ECO stage's report of what it changed
   * - L5
     - A monitor that judges at the end of the capture window fails a pattern
       that follows the rule and opens a port at the second pulse, and passes
       the bad load.
     - serious
     - The monitor judges at each capture pulse; one rule pattern opens five
       ports at the second pulse and passes.
     - ``make check-capture-macros``, slow and fast corners, failing on the
       bad load with its three expected faults
   * - L6
     - Spare sites that miss far registers, and added clusters that take the
       spares past 3%.
     - minor
     - Small clusters of 9 cells go where the registers out of reach stand.
       The kept layout has 52 clusters (42 on the grid, 10 small), 678 cells
       or 2.41%, and no register farther than 100 um.
     - the spare table and the spare check, which counts registers farther
       than 100 um (seen to fail on a register moved away) and the share
   * - L7
     - Zero overflow asked only of the first route and the repair's, while
       the antenna and electrical repairs and the ECO stage route again.
     - minor
     - Every global route reports its overflow. The routing stage's three
       routes end 245, 334 and 268 tracks over the adjusted capacity and the
       ECO stage's with none, so the row stays open. 397 nets must cross the
       line at the descriptor's top edge, where the router's gcells over the
       two gaps hold 308 vertical tracks and the die-edge strips 65 more, so
       no placement of this netlist on this floorplan meets the row. Driving
       the 64 write-data bits that both banks' first rows share across once
       is the one change that the count does not rule out, and it was not
       tried. The row stands in ``signoff/pending`` as ``route-overflow``.
     - route logs of each stage (``route: ... overflow``, ``eco: global
       route``); ``make neck-cut``
   * - L8
     - A perturbed placement with poor skew standing beside a kept layout.
     - minor
     - ``make perturbed`` runs the kept flow at placement density targets
       0.58 and 0.62 and fails on overflow or the clock report. Both
       perturbed layouts end global routing with overflow (961 and 268 tracks
       at the first route) and the one at 0.62 misses the clock report's
       upper-tree budget (0.924 ns against 0.9), so the row is open and the
       kept layout fails its test. They carry 402 and 406 nets across the
       descriptor's top edge against the same 308 tracks, the cause of row
       L7. The row stands in ``signoff/pending`` as ``perturbed``.
     - clock report and overflow of the two perturbed runs; ``make
       neck-cut`` on each
   * - V1
     - With the rows of the gaps beside and below the descriptor removed
       before the power grid was built, the spine's VDD rails and stripes
       there lost their straps, and the met5 strap at y 463 um lost its edge
       pins.
     - serious
     - The gap rows stay until global placement is done and are removed
       after it, so the grid is built over whole rows.
     - sign-off power grid check; ``make check-supply-pins``
   * - V2
     - The strips in front of the channels, between the halos, were charged
       a channel's pin-access share while cells stand in them.
     - serious
     - Those strips count as spine and are charged the cells' share; only the
       halos count as free of cells.
     - route logs of the routing stage (held-back share per opening)
   * - V3
     - The egress packed in front of bank 1's channel mouths (269 and 336
       cells in release 2.0), where the tx nets enter the channels.
     - serious
     - The density in front of each mouth is capped at 30% during global
       placement. The upper mouths hold 143 (69 egress) and 139 (78) cells,
       against 269 (179) and 336 (199), and the overflow moved to the gaps.
     - the mouth cell counts of the run record
   * - V4
     - The repair stacked slew buffers of the nets into macro pins below the
       spine where the gaps meet the spine, which overflowed there and left a
       din0 pin at 1.56 ns.
     - serious
     - Each net into a macro pin below the spine gets a kept buf_8 beside its
       driver (138 nets), a buf_16 where the net reaches several macros. The
       gap tops still overflow.
     - sign-off electrical check; the overflow of every global route
   * - V5
     - A reset branch whose loads stand in an opening got its buffer in the
       spine, 1.1 mm from them.
     - minor
     - A reset region inside an opening gets its branch buffer there.
     - ``make check-reset-report``
   * - V6
     - The enable cells of the read ports' clock gates stood up to 890 um
       from their gate.
     - minor
     - Where the port's clock pin is at a column's outer edge, the enable
       cell and the last-cycle register that feeds it move to the gate after
       global placement. Gates inside the spine's width keep their place.
     - sign-off setup and hold of the gate enables
   * - V7
     - Small spare clusters stand in the openings, which row L2 keeps for
       cells that must stand beside a macro pin.
     - none
     - Kept: the read ports' last-cycle registers stand in those openings,
       and the nearest spine is 700 um away, so only a cluster there reaches
       them.
     - the spare check
   * - V8
     - The frozen check leaves the supply pins out, so a lost supply pin at
       the die edge would pass sign-off.
     - serious
     - The supply shapes at the west and east edges are compared with
       release 2.0's.
     - ``make check-supply-pins``, seen to fail on a layout with one met5
       strap and its edge pins removed
   * - V9
     - The specification, integration notes and review still described
       release 2.0's channels, spares and resets.
     - minor
     - The documents describe release 2.1.
     -
   * - V10
     - The start's sha256 was checked only when ``make start`` built it, so a
       start edited in the build folder would pass.
     - minor
     - ``make signoff`` checks the start's sha256 before each run and
       refuses a final DEF equal to release 2.0's.
     - ``make signoff``
   * - V11
     - No perturbed placement had been run (row L8).
     - minor
     - ``make perturbed`` runs the flow at two placement densities. Both
       fail (row L8).
     - clock report and overflow of the two perturbed runs
   * - V12
     - The handshake outputs tx_tvalid, tx_tlast and tx_tuser[0] to [4],
       whose pins lie in the channel above bank 1 slice 0, run from the
       spine into the channel above slice 1, through a repeater that the
       placement's repair put in that channel's opening (load_slew943 at
       1832.2, 916.6 um for tx_tvalid), and 420 um down the die edge on
       met4. Release 2.0 had the same detour.
     - serious
     - Open. Holding those nets to their length made the first global route
       939 tracks; keeping the repair off them with a buf_8 at the port
       buffer removed the repeater, but the router still took the channel
       above slice 1 (the wire reaches y 943.7 um) and the first route
       overflowed 812 tracks. Neither was kept. Timing of the outputs is met
       at sign-off.
     - sign-off output timing; the route of the nets in the final DEF
   * - V13
     - The openings hold cells that touch no macro pin or port: upper clock
       inverters (clk_core_branch_1_1_6 at 1318.4, 919.4 um, which drives
       branch inverters in the spine), a clk_eth trunk cell in the register
       port's opening, a scan lockup latch and repair buffers. Global routing
       charges each opening by its density when it starts, so the cells that
       later stages add there are not charged.
     - serious
     - Open. ``scripts/opening_cells.py`` counts them on the final layout
       (run record Release 2.1). Keeping the upper inverters inside the
       spine's width was tried in one run together with two other changes,
       whose first route overflowed 812 tracks, and was not kept for want of
       a run of its own.
     - ``scripts/opening_cells.py`` on the final DEF
   * - V14
     - Row V5's fix does not reach the last-cycle registers of the read ports
       at the columns' outer edges: the placement moves them to the clock
       pin's centre, just inside the macro, before the reset stage, which
       then puts their reset buffer in the spine, 661 to 1,559 um away.
     - minor
     - Open. Moving them into the nearest opening instead gave each its
       buffer there, and the reset tap that drives seven such buffers 700 to
       1,500 um away then had 1.68 ns of slew, which no repair may mend on
       a reset tree. The core reset still arrives within 5 ns.
     - ``make check-reset-report``
   * - V15
     - The detailed router adds gates with an open output against antenna
       faults, and one (antload33) stands 862 um from its net.
     - minor
     - Open. The return of such gates runs only after the antenna repair of
       global routing and in the ECO stage. The ECO stage finds no slew or
       load violation on those nets.
     - the ECO stage's electrical report
   * - V16
     - ``make perturbed`` fails on any overflow, which the kept layout itself
       has, and the flow's comment said that global routing leaves under 20
       tracks.
     - minor
     - The comment gives the figures. The perturbed runs fail as they must
       while the overflow remains, and their figures are in the run record.
     - ``make perturbed``
   * - V17
     - The specification gave release 2.0's far registers as 49 of 7,836,
       the count of scan flops, where the spare rule counts every flip-flop:
       59 of 7,846.
     - minor
     - Both figures are given.
     - ``scripts/spare_cells.py`` on release 2.0's DEF
   * - V18
     - The supply pin check's bad case dropped a line of its own table, so it
       showed only that two different files differ.
     - minor
     - The bad case removes one met5 strap with its edge pins from the final
       DEF, and the whole comparison must then fail.
     - ``make check-supply-pins``
   * - V19
     - Pins and the frozen start.
     - none
     - All 409 signal pins of the final DEF equal the pin table and release
       2.0's DEF in layer, shape and orientation, the start's sha256 is the
       recorded one, bank 1's rows are at 40.95, 488.39, 944.67 and
       1,398.23 um, and no cell stands in a channel or band outside an
       opening.
     -
   * - V20
     - The capture check's bad load.
     - none
     - At both corners it fails on exactly its three listed faults, and the
       rule loads pass; one opens five ports at the second pulse.
     - ``make check-capture-macros``

Rows V12 to V20 come from a third reading, of the flow of the kept layout, in
which a tx pin, a spare fix and a read port were followed through the final
layout. tx_tdata[40] runs from its register in the spine (1132.1, 884.0 um)
through its port buffer 31 um away and 707 um of met1 above slice 1's top edge
to its pin, with no cell in the channel, where release 2.0 had two buffers on
the path. The read port's last-cycle register of bank 1 slice 2, 666 um from
any cluster in release 2.0, stands 11.9 um from cluster spare_49 of 9 cells,
all fixed and tied off, whose nor2_1 and inv_2 make a one-gate fix of the
port's enable. At bank 1 slice 1's read port the rule pattern loads the
last-cycle register 1, so the first capture pulse closes the access that the
last shift edge opened, and the second passes no edge; the bad load leaves the
write of bank 0 slice 0 open at both pulses, which is the fault it is meant to
show.

Release 2.2: closure that holds when the placement moves
-----------------------------------------------------------

Before release 2.2 a pin plan that would move slice 0's egress and part of
the south edge's ports above the line at the descriptor's top edge was
reviewed and withdrawn (rows N1 to N6), and the plan of release 2.2 was
reviewed before the layout work (rows Q1 to Q8). A reviewer who had no part
in the change then read the tree's change, the robustness run and the ECO
stage's margin against those rows, and its findings follow them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N1
     - The pin plan moved slice 0's egress into the spine with its tx pins
       above the line. Both banks' first row is flipped, so its dout1 pins
       lie on the macros' south edge at y 41 to 48 um, below a spine that is
       the descriptor there. The read capture and the bank mux would stand
       above the line, and 64 read-data nets would cross it in place of the
       29 tx nets.
     - serious
     - None inside the plan: slice 0's egress stays in the south band's
       opening beside its tx pins, so those nets stay below the line.
     - ``make neck-cut`` on release 2.1's kept layout
   * - N2
     - The plan's bar of 90% of the tracks counted 373 tracks, the router's
       308 over the gaps and 65 raw tracks in the die-edge strips. Against
       the router's 308 the plan's best case of 279 nets is 90.6% and the
       perturbed layouts 92% and 94%. With rows N1 and N3 only the scan data
       and the three resets can move, 22 of 397 nets, which leaves 375, or
       122% of 308.
     - serious
     - None inside the plan.
     - ``make neck-cut``
   * - N3
     - Driving the 64 write-data bits that both banks' first rows share
       across the line once sends each down one gap to the strip under the
       descriptor and up the other, adding 64 vertical wires to each gap's
       lower half. At y 300 um the east gap holds 122 met2 and met4 wires
       against 157 raw tracks and would hold about 172, and each bit grows
       by 1.2 to 1.4 mm against 1.5 ns of slew at the din0 pins, where a 2 mm
       net already reached 1.599 ns.
     - serious
     - Dropped.
     - wire count at mid-height of each gap in the final DEF
   * - N4
     - A frozen check that keeps only ports and outline cannot fail while
       the RTL is locked and the die unchanged, and the north and south
       buses of release 2.1 are not in bit order, so a script that orders
       each bus by bit would move pins that the plan keeps, unseen.
     - serious
     - Had the plan stood: keep pins and pin order, with exceptions that
       name exactly the moved groups. Release 2.2 moves no pin.
     - sign-off frozen check
   * - N5
     - Zero overflow is judged against the capacity that the flow's own
       adjustments set (layer shares, channel share, opening weights); a
       change of that model alone took release 2.0's first route from 510
       to 191 tracks. The ECO stage's incremental routes take none of those
       adjustments, so their zero is on raw capacity and cannot fail.
     - serious
     - Each overflow figure names its capacity model: the routing stage's
       adjusted capacity, or the raw capacity of the ECO stage's routes,
       which are not compared with the routing stage's. ``make robustness``
       prints them apart.
     - the route logs of each stage; ``make robustness``
   * - N6
     - The moves take at most 51 nets: scan_en, test_mode and test_occ_sel
       feed the OCCs at the south-west corner, so moving them adds
       crossings. Raising the descriptor by more than about 24 um puts bank
       rows' csb0, clk0 and web0 pins (y 528 to 541 um) below the line, and
       the floorplan check fixes bank 1's rows, the scan pins' edge and the
       handshake's channel, so the moves would fail it. The neck cut read the
       gaps' capacity only from the gcells that the congestion report lists,
       so it could give no figure on a layout whose row is under capacity.
     - minor
     - Recorded. The neck cut now reads capacity and usage of every gcell of
       the row from the router's grid, and stops on a missing or short grid.
     - ``make neck-cut``, ``make neck-cut-bad``
   * - Q1
     - No check held the 3.7 ns bar: the clock report's limit is 3.8 ns, so
       the layout at density 0.58, at 3.758 ns, read as within limits. The
       segment budgets added up to 3.85 ns, so every segment could pass
       while the bar was missed.
     - serious
     - The robustness run judges 3.7 ns on all three layouts, and ``make
       signoff`` keeps the requirements' 3.8 ns. The budgets of a path
       through the fork now add up to 3.7 ns without derates. With the
       derate they add up to 3.885 ns, and no set that adds up to 3.524 ns
       raw covers the three layouts (specification, Clock structure), so the
       bar is judged on every sink and not through the budgets.
     - the robustness run's clock reports
   * - Q2
     - ``make perturbed`` built only the filled database, while the
       sign-off reads the final DEF and GDS and empties its own folder, so a
       run on a perturbed layout without its own layout and folder judged
       the kept DEF again and erased the kept run's report. It also failed on
       any overflow, which the neck makes true on every layout.
     - serious
     - ``make robustness`` builds each layout's DEF and GDS, runs the
       sign-off on each into ``build/robustness/NAME``, checks that the DEF,
       GDS and netlist that the run read are that layout's, and prints
       overflow without failing on it.
     - the robustness run's three sign-off reports; ``make robustness-bad``
   * - Q3
     - The swing was routed clock wire: the branch into the egress opening
       crossed the east gap, over capacity on every layout, and its routed
       length moved insertion by up to 0.3 ns (973 um on the kept layout,
       2,360 um on another).
     - serious
     - The registers of bank 1's south band take a band leg from the OCC
       along the south lane under the descriptor, with delay cells that
       balance them at the clock stage, so no clock wire reaches them
       through the east gap (the two SRAM read gates there keep theirs, row
       T1); the leg routes 1,394 to 1,400 um on the three layouts. Upper
       inverters of loads outside the spine stand at its edge. The clock report
       lists every tree net over 500 um with its planned length, and the
       segments of two named sinks.
     - the robustness run's clock reports
   * - Q4
     - Judging the perturbed layouts by timing, routing, DRC, LVS and
       antennas alone left out placement legality and taps, the grid and IR
       drop, the frozen check and equivalence, although an earlier layout of
       release 2.1 failed taps and the ECO stage changes cells on every
       layout.
     - serious
     - Every check of the logic, timing, layout and decks groups runs on
       each layout.
     - the robustness run's three sign-off reports
   * - Q5
     - The flow's repair kept 0.1 ns of hold, the ECO stage 0.05 ns, and the
       stage's extraction read 0.083 ns where the sign-off read 0.075 ns, so
       the stage changed nothing for hold. Margins at macro pins rest on the
       typical view.
     - minor
     - The ECO stage's hold margin is 0.12 ns, above 0.1 ns by more than
       that gap. A margin at a macro pin is stated as an estimate.
     - sign-off hold at the fast corner
   * - Q6
     - "Setup at least release 2.1's" had no flow margin aiming at it, and
       layouts of the same RTL moved setup by 0.28 ns.
     - minor
     - Dropped: setup is met in every mode and corner on each layout, with
       its figure recorded.
     - sign-off slack on the three layouts
   * - Q7
     - The clock report printed segments only for the earliest and the
       latest sink, which differ between layouts, so the swing could not be
       traced to a segment.
     - minor
     - Two named sinks, tx_tdata[0]'s register and rx_tdata[0]'s first
       register, are printed and judged on every layout.
     - clock report
   * - Q8
     - The plan said that the perturbed layouts were judged at global
       routing alone; they went through detailed routing, the ECO stage and
       fill, and their clock figures came from that DEF.
     - minor
     - Text corrected.
     -
   * - T1
     - Port gates of the SRAM read ports in bank 1's south band stay off the
       band leg: bank 1 slice 0's read gate (1,843.7, 24.5 um) hangs on a
       branch from the spine that routes 1,251, 1,255 and 1,233 um on the
       three layouts, 76 to 470 um of it in the east gap, and the
       descriptor's read gate a 534 um net, 466 um of it in the gap. The read
       data of bank 1 slice 0 that feeds the egress is launched from that
       clock.
     - minor
     - Open. The statement that no clock wire reaches the band through the
       east gap now holds for its registers and is qualified in the
       specification; setup on the paths from that macro is +2.832, +1.387
       and +1.111 ns at the slow corner. Moving the port gates onto the leg
       changes the macros' clock timing and was not tried in this release.
     - the clock report's long nets on the three layouts
   * - T2
     - The band leg's balance: the loop stops once the leg is no more than
       0.05 ns early, so a leg up to 0.05 ns early or any amount late stops
       it, and a cell is kept even if it widens the gap. At sign-off the
       leg's sinks arrive 0.004, 0.039 and 0.132 ns before the other sinks'
       mean on the three layouts, where the placement estimate put them 0.2 ns
       after; the estimate's bias is 0.24 to 0.29 ns.
     - minor
     - Open in the code, which every layout of this release ran; the
       specification gives the measured outcome. The smallest cell step
       (about 0.095 ns) is under twice the tolerance, so no layout tried
       overshoots.
     - ``clock:`` lines of the clock stage's log; clock report
   * - T3
     - The clock report printed the fork's trunk budget (1.66 ns) on the rows
       of band sinks that it judged against the band budget (1.90 ns).
     - minor
     - The row prints the budget that it was judged against.
     - clock report
   * - T4
     - A band sink's budgets add up to 3.94 ns, and no bad case showed the
       band budget failing.
     - minor
     - The specification states that only the fork's budgets add up to
       3.7 ns. ``make check-clock-report-band-bad`` sets the band budget
       under the band sinks' trunk and must fail on exactly those rows.
     - ``make check-clock-report-bad``
   * - T5
     - The stamps hold the content of files only, so a build folder made at
       another density or thread count would be judged as the one asked
       for.
     - minor
     - Fixed. ``$(BUILD)/parameters`` holds the density and the thread
       count beside the top parameters, and the synthesis stamp and every
       layout stage's stamp read it, so a build folder reused at other
       settings is synthesized and laid out again. ``make`` builds at 8
       threads unless told otherwise, the count of the recorded runs, and
       the SRAM budget stops on a build at other settings.
     - stamps of each build
   * - T6
     - The status check passed a check that was not applicable whatever its
       note, and its bad cases never showed the check of an expected check
       that is missing.
     - minor
     - Every expected check must pass. ``make robustness-bad`` also rejects
       a report with an expected check taken out and one with a check made
       not applicable.
     - ``make robustness-bad``
   * - T7
     - Since the sign-off reads the run-time SRAM abstracts, they are inputs
       of each run, which the identity check did not compare.
     - minor
     - The check compares them too.
     - ``make robustness``
   * - T8
     - The run-time abstracts give every SRAM input 0.06 um2 of gate area
       with no stated basis, and the sign-off now agrees with the flow's
       repair by construction. Nets that reach only macro pins are judged
       (559 on the kept layout, none before); nets that reach macro pins and
       cells read lower ratios (444 at density 0.58).
     - minor
     - The basis is stated: each of those pins reaches the D input of the
       macro's input flop, an nfet of 1 um and a pfet of 3 um at 0.15 um,
       0.6 um2 of gate (the kit's SPICE netlist of the macro), ten times the
       area given.
     - sign-off antenna check on the three layouts
   * - T9
     - The run record said the ECO stage ends with no slew violator on every
       layout; at density 0.62 one pin stays between its limit of 1.2 ns and
       the sign-off's 1.5 ns, unnamed in its report, and the kept layout's
       stage also added one antenna buffer (antbuf5419, buf_6).
     - minor
     - Text corrected.
     -
   * - T10
     - The mouth rule moves every upper inverter outside the spine and above
       the descriptor, not only those of channels: clk_core_branch_3_1_7
       (1,157.8, 1,808.8 um) drives 743 um to loads in the band above bank 1
       slice 3.
     - minor
     - Text corrected to the rule as built.
     - clock report's long nets

Rows T1 to T10 come from the review of the change. It also followed, and
found as the documents state: the egress branch from the clock select to the
register of tx_tdata[0] on the three layouts (the leg's nets 583, 459 and
328 um on the kept layout, none of the band's 65 to 69 nets in the east gap,
four inverters and two tree levels on both the fork's and the leg's paths);
the inputs of the sign-off run at density 0.58 (DEF, GDS, netlist and SRAM
abstracts equal to that build's files, release 2.0's DEF as the frozen start,
23 of 23 checks passed); sign-off hold at the fast corner of at least
0.140 ns in every mode on each layout, and 0.399, 0.386 and 0.446 ns at the
worst SRAM pin, an estimate on the typical view; the arithmetic of the
budgets; and the clock report's long nets and named sinks against the DEF.

Rows L8 and V13 of release 2.1 change with this release. The perturbed
layouts now pass every check of the logic, timing, layout and decks groups
and the clock report at 3.7 ns, and their global-route overflow is row L7's.
The upper inverters no longer stand in the openings; a clk_eth trunk cell, a
lockup latch, the band's delay cells and repair buffers still do.

Release 2.3: the SRAM timing budget
-----------------------------------

The plan of release 2.3 was reviewed before the work (rows M1 to M6). Rows
M7 to M12 were found while the constraints, the budget and the layout were
made, and a reviewer who had no part in the change then read the budget
table against the timing reports and the constraint change against the
timer's rules (rows U1 on).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A budget and a timed path for every port stops at the first macro,
       because both wrappers leave dout0 open and tie web0 and wmask0, so no
       path starts at a dout0.
     - serious
     - The budget lists the arcs that each port uses (clk0 with addr0, csb0
       and din0; clk1 with addr1, csb1 and dout1), names dout0 as open and
       web0 and wmask0 as tied, checks in the layout that dout0 drives
       nothing and that web0 and wmask0 are held by tie cells, and stops
       when a listed pin has no timed path.
     - ``make sram-budget`` on the kept layout
   * - M2
     - The constraints derated the macros with ``-cell_delay`` only, so setup,
       hold and pulse width at the macro pins were timed raw while the
       integration notes called them derated. A budget of raw value plus
       slack also misstates the read arc: with r 0.529 ns and S 1.167 ns it
       allows 1.696 ns, but a view of 1.65 ns timed at 1.10 needs 1.815 ns
       against 1.749 ns of room.
     - serious
     - The constraints derate the check arcs too (setup by 1.10, hold by
       0.90) and set the pulse width at 1.10 times the view's. The read
       bound is (1.10 r + S) / k and each check's (check as timed + slack) /
       k, for k kept and k = 1.00.
     - ``make sram-budget``; the sign-off's timing after the change
   * - M3
     - The older macro's SS and FF views are its TT view scaled by 1.10 and
       0.90 with checks unchanged and the TT header, so they confirm the
       derate only because they were made from it.
     - serious
     - The integration notes state that the kit gives no independent
       process or check sensitivity. No factor is drawn from it.
     - ``make sram-corner-views``
   * - M4
     - The older macro's 100 C view gives read data 13.2 times the 25 C
       view (5.92 to 7.83 ns). Used as a basis it fails every read port.
     - serious
     - Every view is screened (scaled copy, header, bounds from the cells'
       own corners), and 100 C is listed as not covered.
     - ``make sram-corner-views`` and its bad cases
   * - M5
     - With the stamp fix, a budget run at the Makefile's default of four
       threads lays the block out again and reports a layout that was never
       released.
     - serious
     - The budget target builds nothing, runs at the release's eight
       threads, and stops unless the final DEF's sha256 is the release's and
       the build's parameters are the release's.
     - ``make sram-budget-bad`` (release 2.0's DEF, missing parasitics)
   * - M6
     - The views' tables end at 0.04 ns of input slew, while clock pins see
       up to 0.247 ns and input pins up to 1.257 ns at the slow corner on
       the released layout, and a new clock-pin load moves the port gate's
       edge.
     - minor
     - Each figure is printed with its pin's slew and load and the load on
       its port gate, with the slews beyond the views' index marked.
     - the budget table
   * - M7
     - The sign-off's sdc check reads the early check derate of 0.90 as
       help ("the derate helps, by 10%") in all three modes, because it
       takes a check factor under 1 as easing the check. The timer applies
       it to hold checks only, and every hold value of both views is
       -0.056 ns, so it raises each requirement by 5.6 ps. A factor of 1.10,
       which the check would take, would lower each one.
     - serious
     - None in the constraints. The three items stand in ``signoff/pending``
       as a tool row, and ``make check-sram-hold`` stands in for them: it
       fails unless every hold value of the views is negative. The
       sign-off's verdict is therefore SIGNOFF OPEN, and ``signoff run
       --release`` fails on the row.
     - ``make signoff``; ``make check-sram-hold-bad``
   * - M8
     - The sign-off's own pulse-width check reads the views' width arcs and
       not the constraints' minimum pulse width, and the timer's own
       pulse-width report is empty for these clocks, so the derated width is
       judged by no check of the sign-off.
     - minor
     - ``make sram-budget`` judges each macro clock pin's shortest phase
       against 1.10 times the view's width and stops on a shortfall.
     - ``make sram-budget``
   * - M9
     - Synthesis reads the derated constraints, so the netlist changed and
       with it the placement. On the first layout of the new netlist the
       read gate of bank 1 slice 0, fed from a spine branch, routed 1,999 um
       round the east gap against 1,222 um planned, and the lower tree of
       the latest clk_core sink took 0.086 ns against its budget of
       0.03 ns, which failed the robustness run's clock report (review row
       T1 of release 2.2).
     - serious
     - The read gates of bank 1 slice 0 and of the descriptor join the band
       leg, with their branch inverters in the band.
     - robustness run of release 2.3
   * - M10
     - In the trunk's split into quarters a port gate counted at its
       macro's origin, up to 665 um from the clock pin that it drives (bank
       1 slice 0's clk1 at 1,833 um against the origin at 1,179 um).
     - minor
     - A port gate counts at its SRAM clock pin.
     - robustness run of release 2.3
   * - M11
     - With the band's SRAM branch inverter beside the descriptor's read
       gate, the inverter took the small opening at the descriptor's east
       edge, the row's tap went in 19.3 um from the gate, and the sign-off's
       tap check failed on the kept layout.
     - serious
     - The band's SRAM branch inverters stand halfway between the band tap
       and their gates.
     - robustness run of release 2.3
   * - M12
     - The robustness run failed every layout on the tool row of M7, since
       a pending row excused nothing there.
     - minor
     - A miss under a tool row is printed and not judged, and any other
       pending row still fails.
     - ``make robustness-bad`` (design-miss and tool-row cases)
   * - M13
     - At placement density 0.62 the detailed router's antenna gate
       antload13 stood at (1,153.7, 905.8) um, 350 um from the other pins
       of its net, and the net's 2,049 um wire gave din0[21] of bank 1
       slice 1 1.58 ns of slew at sign-off (1.574 ns at din0[23] of bank 1
       slice 0), against 1.5 ns; the ECO stage's own extraction kept them
       under 1.5 ns. The gates' return also measured a macro pin at the
       macro's origin. Review row V15 of release 2.1.
     - serious
     - In each round the ECO stage moves an antenna gate on a net over the
       slew or load limit, farther than 50 um from its net, beside the
       nearest pin, at the pin's own place, and routes that net again.
       Moving every far gate (26 to 31 a layout) overflowed the incremental
       global route by 3 to 8 tracks on all three layouts. Once the gate
       was back, the two din0 nets still routed 2,040 um, so each net over
       the limit is also routed again held to 1.5 times its half perimeter
       and 40 um (610 and 605 um for those two), after which the stage's
       first round left no slew violator at its 1.2 ns margin.
     - robustness run of release 2.3
   * - M14
     - The platform's technology LEF gives the router a minimum hole area
       on met1 and met2 only. The ECO stage's route of the port net
       tx_tdata[73] left a 0.3 x 0.3 um hole in met4 at (1,871.0,
       1,390.6) um, and the sign-off's DRC failed rule m4.7 (0.2 um2) on
       the kept layout.
     - serious
     - The flow's technology LEF is a run-time copy with the kit's minimum
       hole areas on met3, met4 and met5 (rules m3.7, m4.7, m5.7).
     - robustness run of release 2.3
   * - M15
     - The ECO stage counted every congestion marker of an incremental
       route as overflow, and the router also marks full edges: after the
       first round on the kept layout one edge in the east gap read a
       capacity of 2 and a usage of 2 (the router's own summary: over the
       adjusted capacity by 1, with free tracks), and the stage stopped.
     - minor
     - An edge counts when its usage is over its capacity, as the
       specification's raw-capacity rule says; full edges are printed, and
       a marker that cannot be read stops the stage.
     - robustness run of release 2.3
   * - M16
     - The spare stage counted the reach from each cluster's point, but
       legalization spread a cluster in bank 1's crowded south band by
       about 35 um. On the kept layout five egress registers stood up to
       117 um from every cluster (u_tx.beat_word[1]), which ``make
       check-spares`` fails, while the stage reported none.
     - serious
     - The stage measures from each cluster's middle as legalized, gives
       registers beyond 95 um of every placed cluster a small cluster of
       their own, and stops on a register farther than 100 um.
     - ``make check-spares`` in ``make signoff``; the stage on the three
       layouts of the robustness run
   * - U1
     - A SPEF with a net missing on a macro path passed: the session only
       checked the nets at macro pins. Without net4288 (load_slew4478/X, on
       bank 1 slice 0's worst read path) the timer warned of one net without
       parasitics, the table passed, and the read bound at dout1[3] went
       from 1.971 to 2.884 ns.
     - serious
     - Any timed net without parasitics stops the target.
     - ``make sram-budget-bad`` (a SPEF without one net of the register
       file)
   * - U2
     - The sessions ran in the place-and-route tool, whose delay
       calculation differed from the sign-off's timer by up to 22.3 ps on an
       edge (a2bb2o_1 ``_2612_``) and 4.2 ps at a macro pin (bank 0 slice 0
       addr0[6]), in places optimistic by 1.4 ps.
     - minor
     - The sessions run in OpenROAD, the sign-off's timer, and each
       session's worst slack is compared with the sign-off's within 1 ps.
       All 466 input pins then agree with the sign-off's slacks to 1 fs.
     - ``make sram-budget``; ``make sram-budget-bad`` (a sign-off figure
       2 ps off)
   * - U3
     - The integration notes included ``doc/sram_budget.rst`` and cited
       ``runs/sram_budget.txt``, which did not exist.
     - minor
     - Both are written by ``make sram-budget-doc`` from the recorded
       run's table.
     - the documents of this release
   * - U4
     - "Every clock pin and most data pins see more than 0.04 ns" is false
       at the fast corner, where 12 of 18 clock pins fall in 0.037 to
       0.040 ns, and clock pins at the slow corner rise in 0.113 to
       0.283 ns, not "about 0.18 ns".
     - minor
     - The documents give the slews as the table shows them, marked where
       they pass the views' index.
     - the budget table
   * - U5
     - The hold bound with the derate kept used k = 0.90, which is looser
       than k = 1 and binds only a positive hold value, for which 0.90 is
       not pessimistic.
     - minor
     - Hold bounds are given for k = 1.10 and 1.00.
     - the budget table
   * - U6
     - The sign-off report hashes func.sdc, capture.sdc and shift.sdc but
       not the files that they source, so a budget could read other
       constraints than the sign-off did (a sign-off folder made before the
       derate read the same func.sdc hash).
     - minor
     - Each session writes its constraints and compares them with the
       sign-off's written constraints of that mode and corner, byte for
       byte.
     - ``make sram-budget-bad`` (constraints without the check derate)
   * - U7
     - The bad cases covered two of the target's stops.
     - minor
     - Cases for other build parameters, a SPEF without a net, constraints
       that differ, a sign-off figure that differs and defective figures.
       The pulse-width and tie checks still have no bad case.
     - ``make sram-budget-bad``
   * - U8
     - The minimum period had no budget row.
     - minor
     - A row for each macro clock pin, p' <= T / k.
     - the budget table

Rows U1 to U8 come from the review of the budget. It also followed, and
found as the documents state: the table against its own timing reports for
bank 1 slice 0's read port, bank 0 slice 3's write port and the descriptor
macro in func at both corners (startpoints and endpoints the same, the read
delay to 2 fs, the checks at 0.1133 and -0.0504 ns, the view's values by
hand at the pins' loads); hand recomputation of a latest read bound (bank 1
slice 0 dout1[3], (0.4442 + 1.7242) / 1.1 = 1.971 ns), a hold bound
(descriptor din0[0], (-0.0504 + 0.3774) / 0.9 = 0.363 ns, now given for
k = 1.10 and 1.00) and a setup bound; the timer's rules for each check and
the negative earliest-read bound; and that shift is never tighter than func
or capture at a macro pin. The review read the layout of the first tree
change (sha256 b73875dd9d50...); the figures of the release come from its
final layout.

Release 2.4: held late flags, the prefetch check and scan_en in shift
---------------------------------------------------------------------

Rows N1 to N4 are the faults that release 2.4 mends. A review of the RTL and
constraint changes, made before the layout of the release, read the new
scheduler and deadline check against the specification in a harness of its
own (random traffic with fixed and moving sym_time on both versions, and
directed cases for a held prefetch read and a numerology change), retimed
the new result path on a routed layout, and ran the crossings check with
the old and the new constraints (rows N5 to N7). Row N8 came from the first
layout of the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N1
     - A late flag did not stay set. Each returned check reloaded the
       context's and the prefetch register's flag, so a U-plane frame found
       late at the head was sent whole once a later check found it on time:
       sym_time moving from d = 69 to d = 70 = N / 2 for N = 140, or the
       window widened from 1 to 30 with d = 10. LATE_DROPS stayed 0.
     - serious
     - A result only sets a flag, in the context, in the prefetch register
       (cleared when a descriptor is filled) and across the move. A post's
       flag counts only where its check is known.
     - late run of the bench (held late flags, queues 1 and 2, both cases)
   * - N2
     - The check of a prefetched descriptor started in the cycle after it
       was registered, so after a four-line frame a prefetch read held one
       cycle for the write-back of its word left the check outstanding at
       the move, and the egress idled one cycle.
     - moderate
     - The descriptor is also checked in the cycle that its read returns,
       on the read data, when the context's frame has started. The check
       registers the key raw and reduces it in the result cycle, because
       the read data arrives late.
     - tready run of the bench (four-beat backlog, 40 rounds over 20 clock
       phases)
   * - N3
     - scan_en was a constant in every sign-off mode (row C4), so its paths
       to the scan enables and clock gate test enables were timed only by
       the flow's constraints, before detailed routing and the ECO.
     - moderate
     - Shift times scan_en from the falling edge of clk_scan, at most 10 ns
       after it, and holds the OCCs' own pins at their shift values. The
       budget stands in the integration notes (Port budgets, Test).
     - sign-off timing, shift mode
   * - N4
     - The reason of the test_occ_sel exceptions said that it is set before
       the clocks start, while the tester changes it between captures.
     - minor
     - The reason now states that it changes only while scan_en is 1, when
       each OCC holds its pulse counter at 0, and is read on the third or
       fourth fast edge after scan_en falls.
     - reading of the OCC's RTL
   * - N5
     - With scan_en free in shift, the crossings check searched shift as a
       functional mode and failed 1,415 crossings of the functional inputs
       into clk_scan flops and of test_occ_sel into the pulse counters.
     - serious
     - A crossing row of scheme other for the functional inputs, which no
       scan flop selects while scan_en is 1, and a static row for
       test_occ_sel in shift, with the reason of row N4.
     - sign-off crossings
   * - N6
     - With held flags, a check in the three cycles after a numerology
       change compares a key reduced in the new period with a window built
       in the old one, and a frame on time under both numerologies (C =
       210, T = 215, window 20, numerology 0 to 1) was found late and
       dropped.
     - minor
     - No check result and no post check in the three cycles after a
       numerology change; frames wait. Replaced in release 2.5 (rows P1
       and P2).
     - late run of the bench (numerology change)
   * - N7
     - Comments of the shift constraints and the clock report, row C4 and
       one sentence of the specification's Scheduler section said more
       than holds: a descriptor behind a context that has not started is
       checked only once it is in the context.
     - minor
     - Reworded. After a late drop the next frame waits for its check, up
       to three idle cycles, which the interface states.
     - documents
   * - N8
     - The open router's antenna check, which sign-off runs, failed net3009
       at bank 0 slice 1's csb1 (ratio 4983 against 400). The net reaches
       the macro's met3 pin from below, and the check charged 186 um of met3
       elsewhere on the net to the macro's 0.06 um2 of gate alone. The
       place-and-route tool's check gave 147 and passed it.
     - serious
     - An antenna stage after the ECO lists the nets that the open check
       fails, routes them again on met1 and met2, and fails unless the open
       check then passes.
     - sign-off antenna; the flow's antenna stage

The review found the rest as the documents state: no stale or mismatched
result sets a held flag (the harness asserted in every cycle that a fill
never meets a valid prefetch, a move or a bypass, that the context and the
prefetch register never share an index and that each late result belongs
to the descriptor checked the cycle before), a started frame is never
dropped and a late one only once closed, the held read and a write-back of
the same word give the right key, and the new result path meets timing
(+1.725 ns from the staged key to queue 1's flag on the first layout). It
did not run the project's bench, gate-level simulation, the clock report
or equivalence.

Release 2.5: a deadline check valid in every cycle
--------------------------------------------------

Release 2.4's mend of row N6 withheld every result and every post check for
three cycles after a numerology change, and with it broke two figures that
release 2.3 met (rows P1 and P2). Release 2.5 replaces that hold. A review of
the new deadline check, made before its sign-off, drove the check alone in a
harness of its own and compared every result with the rule (rows P3 and P4
record what it and the testbench found besides).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A backlog of four-beat frames of queue 1 or 2, on time under every
       numerology, lost one or two cycles between two frames when CONFIG
       changed the numerology while it left: a successor checked in the
       cycles after the change moved into the context with no result.
       64 beats took 65 or 66 cycles.
     - moderate
     - Each stage of the check carries the numerology that came with the
       time it holds, so a check uses one period throughout and gives a
       result in every cycle. Row N6's hold is removed.
     - tready run of the testbench (72 rounds of sixteen four-beat frames,
       queues 1 and 2, every ordered pair of numerologies)
   * - P2
     - A frame posted to idle queues in the cycles after a numerology
       change waited for its head check and left its first beat 15 or 16
       cycles after the clk_eth edge that took its first beat, against 14.
       The interface and the specification stated this as an exception.
     - moderate
     - The parser passes the whole periods of 140 symbols in T, from which
       the post's check takes T mod N for the numerology of its result
       cycle, so every post is checked in its own cycle. The exception is
       removed from the interface, the specification and the testbench.
     - late run of the testbench (500 posts next to a numerology change,
       the numerology sweep at 20 shifts)
   * - P3
     - The testbench's model applies a new numerology at the write's
       acknowledge, while the block can apply it from the request on. A
       frame late under the old numerology and on time under the new one,
       classified between the two and sent before the acknowledge, would
       be reported as sent although it should have been dropped.
     - minor
     - None in the testbench: no committed test writes CONFIG with such a
       frame in flight, since every numerology test uses frames on time
       under both. A scratch random run of 7,000 such posts hit it only in
       this way.
     - none
   * - P4
     - The numerology now reaches the result cycle through four registers,
       as sym_time does, where release 2.4 applied part of it at once.
     - minor
     - None needed: sym_time reaches the late flag five cycles after it is
       presented, and a new numerology in the sixth cycle from its write's
       execute cycle, within the six cycles that the interface gives.
     - review harness

The review's harness drove sym_time, the numerology, both windows, posts and
head checks at random, with numerology and window changes as often as every
cycle, slots 56 to 63, symbols 14 and 15 and windows around N / 2. Every
late result and post flag matched the rule taken with the sym_time and
numerology of four cycles before the result cycle and the window of two
cycles before, over 2 million random checks on each of four seeds and an
exhaustive sweep of 102.7 million (C, T) pairs. Reducing the key with the
numerology one stage early made it fail 81,000 checks. It also checked the
parser's whole periods against floor(T / 140) for every slot, symbol and
numerology, and read the scheduler's flag updates around moves, fills and
bypasses without finding a lost or misdirected result. It did not run
synthesis, the layout or the sign-off.
