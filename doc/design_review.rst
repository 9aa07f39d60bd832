Aflao-RAST design review
========================

The architecture plan was reviewed before any design work, by readers who had only the Aflao-RAST
requirements and the plan, and who reported only faults they could show with a concrete case. They covered
ordinary operation, limits, errors and mode changes, and the area, pin, timing, clock and power budgets. A
second review of the amended plan added the cases S1 to S6. Every row below is fixed in the Aflao-RAST
specification unless it says otherwise.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Both ratios 2.0 with back-to-back triggers fill every bank cycle with updates, and the readout, at the
       lowest priority, never raised ``ro_valid``. At ratio 2.5 one partition took 5,120 cycles.
     - serious
     - A requested channel finishes its running sweep and takes no trigger until read. Readout uses every free
       bank cycle, and the next channel is requested while the current one is sent (holds changed by S1).
     - ``test=workload`` (``readout_cycles``), ``test=slow_timebase``
   * - R2
     - Ratio 2.0, trigger at sample 1, next trigger 512 samples later in the cycle of column 255: it was
       refused and the plane drew 1.0 column per cycle. Nonzero delays failed at every index.
     - serious
     - Views arm on sample positions and queue their starts. One cycle may end one sweep's last column and the
       next sweep's first.
     - ``test=arming``
   * - R3
     - Gain rewritten during a sweep reached columns 254 and 255 and the last zoom points. Gain and offset sent
       in two packets had a trigger between them.
     - serious
     - Shadow registers and a commit command. The switch of the active set was later moved to the drained
       point (S2, S4).
     - ``test=settings``
   * - R4
     - A write whose data word is lost takes the next header as data, and every later packet is misaligned
       until reset.
     - serious
     - ``cmd_last`` framing. Short, long and refused packets are dropped whole and set ``stat_cmd_error``.
     - ``test=commands``
   * - R5
     - ``mbist_mode`` changed during drawing broke the macro's rule on ``*_BIST_EN``. A readout in BIST
       returned BIST data as counts, and a reset in BIST ran a clear that the macro ignored.
     - serious
     - ``mbist_mode`` is taken only under reset and held. No trigger or command is taken in BIST, and no clear
       follows a BIST reset.
     - ``test=bist`` (entered from reset while streaming), ``test=reset`` (function after a BIST reset)
   * - R6
     - The overflow bit and the refusal of ratios below 2.0 reached no port, and the bench may not look
       inside.
     - serious
     - Ports ``stat_overflow[3:0]`` and ``stat_cmd_error``.
     - ``test=commands`` (refused ratio), ``stat_overflow`` checked in every run
   * - R7
     - At the slow corner ``B_DIN`` and ``B_BM`` need about 1.0 ns of hold and the addresses 0.9 ns, against
       about 0.45 ns of clock-to-output and wire (slack about -0.6 ns). A 0.25 ns macro clock advance used most
       of the partition's skew budget.
     - serious
     - No macro clock offset. One delay cell on every registered macro input, after the forwarding split.
     - signoff timing, partition run (hold at both corners), hold-buffer area script
   * - R8
     - BIST started in the first cycle after reset waited for the 1,024-cycle clear and took about 11,276
       cycles, against the limit in Aflao-RAST requirements, section Targets.
     - serious
     - No clear after a reset in BIST mode. ``mbist_cycles`` counts from ``mbist_start``.
     - ``test=bist`` (``mbist_cycles``) on RTL and netlists
   * - R9
     - With main and zoom in different words, and a view's same-bank points at least two cycles apart, two
       requests for one word never met. The merge was unreachable and its mutants could not be killed.
     - serious
     - A word holds four columns of one row in both planes, so main and zoom points in one word merge.
     - ``test=merge``
   * - R10
     - About eight beats are in flight between a stop decision in the top and the partition's read-and-clear,
       so back-pressure lost cleared pixels.
     - serious
     - A read-and-clear is issued only with room reserved for its beat. The link runs on credits (S3).
     - ``test=backpressure``
   * - R11
     - Main alone at 2.0 keeps banks 0 and 1 and banks 2 and 3 busy on alternate cycles, so a lockstep read
       never finds all four free.
     - minor
     - Each bank is read separately into a reassembly buffer. The plan's two slots per bank left a bubble after
       every word, so the buffer holds five (see the specification, section Readout).
     - ``test=slow_timebase`` (``readout_cycles`` with a slow view drawing), ``test=workload``
       (``readout_cycles``)
   * - R12
     - At ratio 3.0 port A reads a word at the edge where the operation three ahead writes it on port B, which
       the macro does not resolve.
     - minor
     - That read is suppressed and the forward supplies the word.
     - ``test=pipeline``
   * - R13
     - Gating an idle datapath could freeze the ``A_DOUT`` register that the collar compares in BIST.
     - minor
     - Bank pipeline registers are never gated.
     - ``test=bist``, ``test=bist_fault``
   * - R14
     - BIST read one address on both ports in one cycle, which the macro datasheet does not promise.
     - minor
     - Port B reads the neighbouring address of the element's order.
     - ``test=bist``
   * - R15
     - Partitions synchronizing the raw reset could leave reset in different cycles.
     - minor
     - Partitions take the top's synchronized reset through identical synchronizers.
     - ``test=reset``, four-state reset simulation
   * - R16
     - A trigger right after the clear ran with reset-value ratios, possibly 0.
     - minor
     - Drawing enable resets to off and both ratios to 2.0.
     - ``test=reset`` (triggers from power-up, and in the first cycle after reset)
   * - R17
     - The partition port rules contradicted each other for the static test inputs.
     - minor
     - ``test_mode``, ``scan_en`` and the held ``mbist_mode`` are static, unregistered ports.
     - signoff timing, partition run (all three modes)
   * - R18
     - Eight fixed chains per partition against a top of 1,000 flops give top chains of 500 or 334 against
       419, outside the 10% balance.
     - minor
     - The chain counts of both levels are chosen together after the first synthesis.
     - scan chain report, scan shift simulation
   * - R19
     - The west channel was about 90% full with the 140 acquisition nets, the reset and the clock trunk, and
       the first acquisition stage had no place.
     - minor
     - Three corridors at no more than about 70% of their Metal3 and Metal5 tracks, with the first stage where
       each meets the spine.
     - floorplan check in CI, signoff routing, top run
   * - R20
     - A minimum input delay of 0 on partition inputs left out cross-level skew and OCV, about -0.17 ns of flat
       hold on some 760 top-side nets at the slow corner.
     - minor
     - Partition inputs get about -0.5 ns of minimum input delay.
     - flat timing script (boundary hold)
   * - R21
     - The reason given for one clock net per macro was wrong, since every port B check relates to ``B_CLK``.
     - minor
     - The reason is the model's clock selection by ``*_BIST_EN`` and the output timing from the functional
       clock pins.
     - signoff timing, partition run (``bist`` mode)
   * - R22
     - The acquisition budget counts from the mean clock arrival, while the ADC capture block shares the clock
       pad. Wired straight from the pad, its data would switch near this block's capture edge, about 4.6 ns
       after the pad.
     - not changed
     - Budgets between blocks on one chip tree count from the mean arrival. The integration notes publish the
       mean insertion delay and require the ADC capture block and the display memory controller to be
       balanced to it.
     - signoff timing, top run (port budgets), Aflao-RAST integration notes, section Clock assumption
   * - R23
     - The zoom cannot magnify below two samples per column.
     - not changed
     - Two columns per cycle from four samples per cycle with no sample store need a ratio of at least 2.0.
       The limit is stated and smaller ratios are refused.
     - ``test=commands`` (ratio below 2.0)
   * - S1
     - Main ratio 64 makes sweeps of 4,096 cycles. With the hold raised one channel ahead, the last beat left
       at about 14,336 cycles against 8,192.
     - serious
     - All holds are raised at the start and apply only to views below ratio 16.0, whose queued starts are
       cancelled. Slower views keep drawing.
     - ``test=slow_timebase``
   * - S2
     - Gain A and offset A committed, channel held, gain B written: the trigger after the hold moved gain B
       with offset A into use.
     - serious
     - COMMIT copies the shadow set at once into a separate committed set.
     - ``test=settings``
   * - S3
     - With a registered ``rd_ready`` the partition replaced a cleared beat at each stall and sent the next
       one twice, while the beat count and ``ro_last`` stayed right.
     - serious
     - ``rd_ready`` is replaced by a credit pulse per free engine FIFO entry. Two 8-beat FIFOs cover the
       five-cycle round trip.
     - ``test=backpressure``
   * - S4
     - Main delay 0 and zoom delay 2,000: after a commit, main accepted the next trigger and switched the
       settings, and zoom's queued sweep was drawn with the new ratio and gain.
     - serious
     - After a commit neither view accepts a trigger until both are idle and drained, then both switch.
     - ``test=settings``
   * - S5
     - Zoom delay 1,024 at ratio 2.0 with triggers 512 samples apart: one pending slot refused every other
       trigger, so zoom drew one column per cycle on average while the per-sweep figure showed 2.0.
     - serious
     - A queue of four starts per view, which keeps full rate for delays up to 2,048 samples.
     - ``test=arming`` (delays longer than a sweep)
   * - S6
     - Port B wrote zeros only going up and ones only going down, so a port B write of 1 at ``x`` that sets
       ``x+1`` escaped.
     - serious
     - Port B does every March write from M1 on, and port A reads the next address after each write.
     - ``test=bist_fault`` (port B write coupling faults with the aggressor below and above its victim, the
       second found only by the descending elements)


Findings of verification
------------------------

The random bench run and the simulations from random power-up states found two more cases after the RTL was
written. Both are fixed, and the testbench keeps a case for each.

.. list-table:: Findings of verification
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A queued start one cycle before a READOUT was cancelled by the RTL and drawn by the reference model.
       The plan gave no window for queued starts, because the sweep start is taken a few cycles behind the
       trigger decision.
     - minor
     - The specification gives queued starts a free window, from 8 cycles before to 24 cycles after the
       READOUT's ``cmd_last``. The testbench keeps stimulus out of it.
     - ``test=random`` (queued starts near a READOUT)
   * - V2
     - A reset held low from power-up has no falling edge, so it reaches the asynchronous-reset registers
       only with a clock edge. The gated configuration and collar registers got none, and the active set kept
       random ratios and enable.
     - minor
     - The configuration and collar clock gates are also open while reset is asserted.
     - ``test=reset`` (triggers from power-up), every run from random, zero and one power-up states


Review of the release 1.2 power change
--------------------------------------

The power change of release 1.2 adds clock gates and changes the clock tree, so it was reviewed the same
way, by a reader who had only the requirements, the specification and the change. The first round read the
change as first proposed: one gate per readout slot in the partition, one per readout FIFO entry and per
command data word at the top, and the tree builder told to use ``sg13g2_buf_4`` for its leaf clusters. The
second round read the change as built: one gate per bank's readout slots, no gate at the top, and the leaves
sized after the tree is built.

.. list-table:: Findings on the power change
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The top hands its gated nets to the tree builder by name. Names from generate loops carry escaped
       brackets, which a Tcl list wraps in braces, and the tree builder stops with CTS-0056.
     - serious
     - The top's gates were dropped from the change (P2). The clock trunk script is unchanged.
     - the top's clock tree stage in ``make``
   * - P2
     - At the top the tree builder put the gates on a branch of their own and could not balance it against
       the spine tap: gated flops arrived 0.33 to 0.43 ns after the ungated ones in a reduced case, beyond the
       0.15 ns budget between spine and partition registers, and 64 ungated-to-gated scan links failed hold at
       the fast corner in shift.
     - serious
     - No clock gate at the top. The whole design's power goal holds without them (specification, Power).
     - ``make checks`` (flat clock insertion and skew, flat hold in every mode), top sign-off run
   * - P3
     - With the tree builder's own leaf choice, gated nets of 32 and 64 sinks got ``sg13g2_buf_16`` leaves of
       four sinks each, so the stated reason did not describe the result.
     - minor
     - Leaves are sized after the tree is built, gated subtrees included (``size_clock_leaves``).
     - clock tree stage log, runs/r17_power_changes.rst
   * - P4
     - ``assign slot_data[b] = words;`` assigns a whole array to one row of a two-index array. Icarus and
       Yosys's own Verilog reader refuse it; Verilator and the slang reader accept it.
     - serious
     - One assignment per slot.
     - ``make four-state`` (Icarus) on the RTL
   * - P5
     - The leaf sizing skipped block loads, so a buffer driving a macro clock pin and registers would be sized
       down, slowing the macro's clock by 19 ps with a slew of 71 ps in a reduced case.
     - minor
     - A macro or partition load keeps the buffer's master, like a clock gate load.
     - clock tree stage log
   * - P6
     - The leaves' smaller input load speeds up their parents by an amount that depends on how many leaves
       each drives, so branches move apart by up to about 90 ps at the slow corner; the script's comment said
       the balance holds.
     - minor
     - Comment corrected. The timing repair after the tree works on the sized tree, and the arrival spread of
       each unit is recorded at the tree stage.
     - runs/r17_power_changes.rst, ``make checks`` (flat skew)

Both rounds also worked through cases that showed no fault: scan shift and capture (the test enable opens
every gate, and the flop count is unchanged), reset mid-readout and power-up with reset held (a slot is read
only once its full flag is set), BIST mode (no return, so the gates stay shut), the first cycle after
``return_valid`` rises and the cycle after it falls (loads land on the same edges as before; the enable is a
register output), back-pressure and back-to-back readouts. In the first round the old and new forms of the three units ran
side by side in Icarus with random traffic and resets (300,000 to 400,000 cycles each), and in the second
round the final readout buffer against the old one over 30 random runs; no output or slot word differed.


Cases of the zoom_off change
----------------------------

CONTROL bit 1, ``zoom_off``, was added in release 1.4 as a metal-only ECO on the routed release 1.3 partition,
and is folded into the RTL in release 1.5 with the same registers and logic. The bit is held in the shadow,
committed and active sets like ``enable``, and while it is set in the active set the zoom view takes no
trigger. The cases below follow the bit through commits, readouts, mode changes and resets. Z8 and Z10 are
limits of what the testbench can see, and every other case shows no fault. The four ``zoom_off`` tests run
from their own reset behind one of the release 1.3 tests, because the bench is limited to twelve runs. The
covering tests ran on the release 1.4 RTL, and the release 1.5 closing build ran them again on the folded
RTL and on the routed netlists of both levels (runs/r32_closing_build.rst).

.. list-table:: Cases of the zoom_off change
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - Z1
     - A COMMIT sets ``zoom_off`` while zoom sweeps run in the channel, with triggers every 512 samples.
     - none
     - ``commit_pending`` refuses triggers in both views, and the running sweeps end with the old active set.
       The bit reaches the active set after the drain, so no zoom sweep is cut short. The next readout carries
       the zoom hits drawn before the switch, and the one after it carries 0.
     - ``test=settings,zoom_off_commit`` (channels 1 and 2)
   * - Z2
     - A COMMIT sets ``zoom_off`` while a zoom start is queued 2,000 samples ahead of its trigger.
     - none
     - The switch waits for the queued sweep, which is drawn whole with the old set. A CONTROL write of 1 while
       the COMMIT waits stays in the shadow set, so the next trigger is taken by the main view alone.
     - ``test=settings,zoom_off_commit`` (channel 3)
   * - Z3
     - A COMMIT clears ``zoom_off`` while the main view draws.
     - none
     - The main view drains as for any COMMIT, and the zoom view takes the first trigger after the switch.
     - ``test=settings,zoom_off_commit``
   * - Z4
     - A readout holds the channels while ``zoom_off`` is set, and a COMMIT sets the bit in a held channel.
     - none
     - A refused zoom trigger leaves the zoom view idle, so ``idle_held`` and the first beat depend on the main
       view alone. The held COMMIT switches at the drain as before, and the readout after it carries no zoom
       hits for that channel.
     - ``test=arming,zoom_off_sustained`` (readouts during drawing with the bit set in two channels),
       ``test=settings,zoom_off_commit`` (channel 0)
   * - Z5
     - The bit is set and the block is reset into BIST mode while drawing.
     - none
     - The reset clears all three ``zoom_off`` registers. BIST mode takes no register write and no trigger, so
       the bit has no effect there, and the BIST path has no new logic.
     - ``test=reset,zoom_off_reset``, ``test=bist``
   * - Z6
     - A reset arrives during a readout, with the bit set in every channel and a CONTROL write in flight.
     - none
     - The packet is dropped and the three sets return to their reset values, so nothing of the old bit
       remains after reset.
     - ``test=reset,zoom_off_reset``
   * - Z7
     - A write and a COMMIT are offered in the first cycle after reset ends, setting the bit in two channels and
       clearing it in two, with a trigger in the same cycle.
     - none
     - The packets wait for ``cmd_ready`` at the end of the clear. The trigger is refused because drawing is
       off, and the sets then take the written values.
     - ``test=reset,zoom_off_reset``
   * - Z8
     - The reset value of ``zoom_off`` cannot be seen on its own. ``enable`` shares CONTROL and is also 0 after
       reset, and any write that sets ``enable`` also writes ``zoom_off``.
     - minor
     - Not changed. A lost reset on any of the three registers changes no output, so no bench case can catch
       it.
     - none
   * - Z9
     - CONTROL is written as ``0xFFFF_FFFF``, ``0xFFFF_FFFD``, 2 and 3.
     - none
     - Bits above 1 are ignored. Only ``0xFFFF_FFFD`` leaves the zoom view drawing, and only 2 disables both
       views.
     - ``test=merge,zoom_off_control``
   * - Z10
     - ``zoom_off`` taken from ``committed_zoom_off`` instead of ``active_zoom_off`` gives the same outputs.
       The two differ only while ``commit_pending`` is set, and then neither view takes a trigger.
     - minor
     - Not changed. The active register keeps the bit in step with the rest of the active set, as the
       specification describes it.
     - none

The twelve release 1.3 runs, with the release 1.3 testbench and model, also pass on the release 1.4 RTL. None
of them sets CONTROL bit 1.


Release 1.5 library change
--------------------------

Release 1.5 changes the standard-cell Liberty that the flow and sign-off read. The finding below is the reason
for it.

.. list-table:: Finding on the standard-cell library
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Up to release 1.4 the flow and sign-off read the flow platform's standard-cell Liberty, revision 0.1.3,
       while the flat check read the PDK's revision 0.1.4. The top's sign-off and the flat check then
       differed at the partition pins partly by library alone, up to 0.201 ns on setup and 0.072 ns on hold at
       the slow corner (runs/r28_boundary_split.rst), and the margin on partition arcs had to cover it.
     - minor
     - Every stage reads the PDK's revision 0.1.4: synthesis, placement, the clock tree, routing, the ECO
       rounds, the views, sign-off, the power scripts and the flat check (integration notes, Standard-cell
       Liberty).
     - release 1.5 closing build, runs/r31_liberty_rebuild.rst and runs/r32_closing_build.rst


Release 1.6 speed grade
-----------------------

Release 1.6 retargets the design to 9.0 ns in ``func`` and ``bist``. The plan for it was reviewed in the same
way, and the findings below shaped the RTL changes, which are justified path by path by release 1.5 timed at
9.0 ns (runs/r33_grade_9ns.rst).

.. list-table:: Findings on the 9.0 ns grade
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R24
     - ``ro_ready`` registered on its own cannot control outputs driven from registers. The link shows beat A
       in cycle t, and the outputs of t + 1 cannot depend on whether A was taken, so A is shown twice or lost,
       or the link sends a beat every second cycle (16,384 cycles for a readout). A skid buffer's enables use
       ``ro_ready`` in the same cycle too.
     - serious
     - ``ro_ready`` is not registered alone. The registers that it controls sit at the east side of the spine,
       and it selects between two register-only next values directly ahead of each (``ready_select``),
       through a buffer tree.
     - the flat check's ``ro_ready`` paths at 9.0 ns, and the locked testbench's ``readout_cycles`` (8,192)
       on RTL and on the routed netlists (runs/r35_closing_build.rst)
   * - R25
     - Keeping the cycle of each transfer at the ports does not keep the function. With a register added on
       the command path, a commit that gave a trigger at cycle c the new gain gives it the old one, and a
       readout step freed a cycle later refuses a trigger that release 1.5 accepted.
     - serious
     - No register stage is added on the command or readout path. The changes restructure the logic ahead of
       the same registers, so every command, trigger and readout step acts in the same cycle.
     - the locked testbench (planes compared with the model) on RTL after each RTL change (4969707) and on the
       routed netlists; the equivalence proofs of the two changed modules against release 1.5
       (``make rtl-equiv``)
   * - R26
     - An added BIST register stage moves ``mbist_done``, a port with no handshake.
     - minor
     - The BIST broadcast is the one allowed exception, held by the 11,000-cycle goal. It was not needed: the
       partition's BIST inputs were split half and half instead (11e1ddf), and ``mbist_done`` keeps its cycle.
     - ``bench_mbist_cycles`` (10,263)
   * - R27
     - A selection threshold of 0.83 ns at 10 ns was the worst violation, not a threshold.
     - minor
     - Paths were selected under +1.0 ns at 10 ns for full-cycle and absolute-delay port paths and under
       +0.6 ns for ports at 40% of the period, which at 9.0 ns is every failing endpoint.
     - runs/r33_grade_9ns.rst
   * - R28
     - The macro's write setup was given as about 1.0 ns, which is its hold. At the slow corner ``B_DIN`` setup
       is -0.92 to -0.34 ns and hold up to 1.03 ns, and the write register into ``B_DIN`` has its own cycle.
     - minor
     - The write path and the update loop are separate rows of the timing plan, with the Liberty's figures.
     - the partition's sign-off at 9.0 ns (runs/r35_closing_build.rst)
