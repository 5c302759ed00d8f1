Surviving mutants: the lead flag and the read-pointer synchronizer
===================================================================

The sign-off mutant check caught 28 of the 30 mutants of the full draw and
all 20 of the control draw. Two survived::

    survivor 21 (all): rtl/scheduler.sv:352: bit 3 of a constant inverted in
      'lead >= 8'd9', in the logic of u_scheduler.lead_eight
    survivor 29 (all): rtl/cell_sync.sv:17:
      u_rx_fifo.gen_pointer_sync[1].u_read_pointer_sync.sync_stage1 inverted

The first is answered by a proof that it changes nothing at the scheduler's
ports, the second by an exact check of where an overflow cuts a frame.

Read-pointer synchronizer
-------------------------

The mutant inverts bit 1 of the read pointer on its way to clk_eth. Flipping a
Gray bit moves the binary pointer by up to three, so the Ethernet side sees the
FIFO full at five or seven words, or not at eight at all, in which case it
overwrites unread words until it sees full at eleven. Which of these happens
depends on the read pointer modulo 4. At the nominal core clock the FIFO never
holds that many words, so nothing changes. The overflow run slowed clk_core to
20 ns and accepted the filler beat after any number of received beats, so a cut
one or three beats early passed.

The specification gives the FIFO eight words and drops the beat that finds it
full. The overflow run now ends with a phase in which clk_core runs at 400 ns
while each frame arrives. A word written at a clk_eth edge is read only at the
third core edge after it and seen on the line side two clk_eth edges later, so
no read of a frame's words can reach the line side before its ninth beat (102 ns
after the first). Each frame must therefore leave with exactly its first eight
beats and then the filler beat with the error flag, and a frame of eight beats
must leave whole. The frames have 8, 9, 13, 9, 16, 10, 8 and 24 beats, so the
cut frames start with the read pointer at every position modulo 4. OVERFLOWS
and CUT_FRAMES must read exactly 6 afterwards.

With the mutant (``make -f tb/mutants.mk catch-read-sync-mutant``, which inverts
the synchronizer's input bit in a copy of the FIFO) the run fails::

    BENCH FAIL frame 27 beat 5: tkeep 0001, expected ffff
    BENCH FAIL frame 33 (128 bytes): error flag 1, expected 0
    BENCH FAIL overflow at a stopped read side: frame of 24 beats left 7 beats
      and the filler, expected 8 and the filler
    BENCH FAIL overflow at a stopped read side: OVERFLOWS reads 7, expected 6

The sign-off run after the change caught mutant 29 with the overflow run::

    PASS  mutants      2 of 2 items passed, 488 s
            note: survivor 21 (all): rtl/scheduler.sv:352: bit 3 of a constant
              inverted in 'lead >= 8'd9', in the logic of u_scheduler.lead_eight

Lead flag after an issue
------------------------

The scheduler registers, for each context, whether the writer is at least 8
lines ahead of the next line to send. In a cycle that issues a line of the
context the flag is computed from the lead before the issue, against 9. The
mutant compares against 1, so a frame that is still arriving counts as firmly
ready in the cycle after each of its lines is issued.

Firm readiness of a queue is read in two places only: to choose a queue when no
fragment is in progress, and to pre-empt a lower queue's fragment at a 64-byte
boundary. In the cycle after queue q issues a line, either q's fragment goes on,
and then arbitration takes q and pre-emption looks only at higher queues, or the
fragment has ended. It ends at the frame's last line, which needs a closed
frame that is firmly ready anyway, or by pre-emption from a higher queue p. A
queue that pre-empts holds a closed frame, because at most one frame is open
and q's is. That frame was posted before q's frame, so it has held q back from
starting any fragment since, and pre-emption of an open frame does not happen.
No port changes.

The sign-off's own proof (a minute on the whole block) did not decide this, and
a miter of the scheduler against a mutated copy under the writer's rules did not
converge with PDR in four minutes. The proof that is kept
(``make -f tb/mutants.mk prove-lead-mutant``) works on one copy of the
scheduler. A copy made in the build folder takes the fragment
``tb/scheduler_lead_shadow.svh``, which keeps the mutant's flag beside the real
one and computes the choice and the pre-emption that the mutant would make with
it. As long as these agree, every other register of the mutant equals the real
one, because only the choice and the pre-emption read the flag. The harness
``tb/scheduler_lead_equiv.sv`` assumes the writer's rules and asserts that the
two never disagree. The rules are those that the scheduler's own assertions
state about its inputs:

- a frame is posted only while none is open, and stays open with its queue and
  index until its write-back, adding at most one line per cycle
- the write-back names the frame posted in its cycle or else the open one, and
  its length field holds the lines written
- descriptors are posted in ring order, with fewer than 64 frames of a queue
  posted and not released
- the writer is cleared by the same reset

The deadline check is cut out, so its results are free in every cycle. The
start is all zeros with reset in the first cycle, and reset may return in any
later cycle. Ten invariants per queue carry the induction: the frames posted
and not released lie in ring order from the context, the open frame is the
last posted, a context is open exactly when it holds the open frame, each
queue's count of closed frames equals its frames that are posted, not released
and not open, the fragment queue is one-hot, and the mutant's flag is set alone
only in the cycle after an issue of its own queue, whose fragment then goes on.

=========================================  ====================  =========
Run                                        Result                Time
=========================================  ====================  =========
prove (k-induction, depth 3)               PASS                  8 s
reach (cover of the mutant's flag alone)   reached in step 3     1 s
idle lead against 1 instead of 8           difference in step 4  1 s
=========================================  ====================  =========

The last row is ``make -f tb/mutants.mk prove-lead-mutant-bad``, the harness
with its invariants left out on a change that the ports do show.

Results
-------

==========================================  ==========  ==========
Figure                                      Before      After
==========================================  ==========  ==========
mutants caught, full draw                   28 of 30    29 of 30
mutants caught, control draw                20 of 20    20 of 20
bench runs                                  11          11
bench run time, all runs                    12.8 s      12.2 s
overflow run                                0.19 s      0.26 s
==========================================  ==========  ==========

Mutant 21 stays a survivor in the sign-off count, since the draw and the design
are unchanged and the sign-off's own proof still does not decide it.

Not checked
-----------

The proof is at the scheduler's ports under the writer's rules. That the writer
keeps these rules is checked by the scheduler's assertions in every bench run
and is not proved. The shadow fragment repeats the scheduler's lead and
arbitration logic by hand, with the mutant's constant, so it must be read
against the RTL when either changes. Registers without a reset start at zero in
the proof. The mutant of the read-pointer synchronizer in the make target
inverts the synchronizer's input and not its first stage, which differs only in
the clk_eth cycles of a reset.

After the OCC rework
--------------------

The OCC no longer uses the clock mux wrapper, so the draw, which is taken from
each expression's own text, moved one mutant into the register clock mux: clk_scan
stuck at 1 at its A1 pin (mutant 19 of the run of the reworked RTL), which
stops the clk_reg registers in test mode. The bench runs in functional mode and
does not see it; the draw also kept the lead-flag survivor (now 23). The
sign-off then counts 28 of 30 caught in the full draw and 20 of 20 in the
control draw.

The testbench is locked for the rework, so the new test stands in a file of
its own: ``checks/reg_clock_tb.sv`` drives the register clock mux with clk_reg
and clk_scan and compares its output with the selected clock at every
nanosecond, 500 ns in functional mode, 500 ns in test mode and 500 ns back.
``make catch-reg-clock-mutant`` runs it on the RTL (0 of 1,499 samples off the
selected clock) and on a copy of the mux wrapper with the mutant applied (240
off), and fails unless the first passes and the second fails. The sign-off
still counts the mutant as a survivor, because its bench is unchanged.
