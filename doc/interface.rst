Aflao-RAST interface specification
==================================

Aflao-RAST connects to the ADC capture block on its west edge, to the display memory controller on its east
edge, and to chip test control on its south edge. All ports belong to the one clock ``clk``. Every valid/ready
link transfers a word at a rising edge at which both valid and ready are high. Behaviour behind the ports,
and the latency bounds that the testbench may rely on, are given in the Aflao-RAST specification.


Top-level ports
---------------

.. list-table:: ``aflao_rast`` ports
   :header-rows: 1
   :widths: 26 8 8 58

   * - Name
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock, 111.1 MHz (9.0 ns) in function and BIST, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through the synchronizer; in scan test it drives
       the registers directly and changes only while ``clk`` is stopped (integration notes, Reset and mode
       sequencing)
   * - ``acqN_data`` (N = 0 to 3)
     - in
     - 32
     - four unsigned 8-bit samples of channel N, sample ``i`` in bits ``[8i+7:8i]``, earliest in ``i`` = 0
   * - ``acqN_trig``
     - in
     - 1
     - a trigger in this word
   * - ``acqN_trig_pos``
     - in
     - 2
     - index of the trigger sample in the word, valid with ``acqN_trig``
   * - ``cmd_data``
     - in
     - 32
     - command word
   * - ``cmd_valid``
     - in
     - 1
     - command word valid
   * - ``cmd_last``
     - in
     - 1
     - last word of a packet, valid with ``cmd_valid``
   * - ``cmd_ready``
     - out
     - 1
     - the decoder takes a word
   * - ``ro_data``
     - out
     - 64
     - readout beat
   * - ``ro_valid``
     - out
     - 1
     - beat valid
   * - ``ro_last``
     - out
     - 1
     - last beat of a readout, valid with ``ro_valid``
   * - ``ro_ready``
     - in
     - 1
     - the receiver takes a beat
   * - ``test_mode``
     - in
     - 1
     - static, 1 in scan shift, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in each mode, 1 in scan shift, also opens every clock gate
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan chain outputs, tied low until scan insertion
   * - ``mbist_mode``
     - in
     - 1
     - static, selects BIST mode, sampled only while the block is in reset
   * - ``mbist_start``
     - in
     - 1
     - starts the BIST run, level sensitive
   * - ``mbist_done``
     - out
     - 1
     - BIST run finished, high until reset
   * - ``mbist_fail``
     - out
     - 4
     - bit N: a macro of partition N failed, valid with ``mbist_done``
   * - ``mbist_macro``
     - out
     - 8
     - bits ``[2N+1:2N]``: lowest-numbered failing bank of partition N (0 if none), valid with ``mbist_done``
   * - ``stat_overflow``
     - out
     - 4
     - bit N: sticky arbiter queue overflow in channel N
   * - ``stat_cmd_error``
     - out
     - 1
     - a command packet was dropped, cleared by a CLEAR packet

``SCAN_CHAINS`` is ``SCAN_CHAINS_TOP + 4 * SCAN_CHAINS_CHANNEL``. Bits ``[SCAN_CHAINS_TOP-1:0]`` are the top's
own chains, followed by the chains of channel 0, 1, 2 and 3 in that order, ``SCAN_CHAINS_CHANNEL`` bits each.
The counts are 4 for the top and 10 for each partition, 44 chains in all.

The static inputs take these values in the three modes:

.. list-table:: Static inputs by mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``bist``
     - 0
     - 0
     - 1
   * - ``shift``
     - 1
     - 1
     - 0


Acquisition
-----------

A word is taken from each ``acqN_`` group at every rising edge. There is no valid bit and no back-pressure. A
word carries at most one trigger, at sample ``acqN_trig_pos``. Samples and triggers are ignored during reset,
during the post-reset clear, in BIST mode, and whenever the channel's drawing enable is 0.


Command link
------------

The host sends packets on ``cmd_data``, ``cmd_valid``, ``cmd_last`` and ``cmd_ready``. A packet is a header
word followed by ``count`` data words and ends at the word with ``cmd_last`` at 1. A word transfers at the
clock edge at which ``cmd_valid`` and ``cmd_ready`` are both high. ``cmd_ready`` comes from a register, and the
inputs may arrive up to 5.5 ns after the clock at the 9.0 ns grade (integration notes, Port budgets).

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[31:28]``
     - opcode: 1 WRITE, 2 COMMIT, 3 READOUT, 4 CLEAR, all others refused
   * - ``[27:24]``
     - channel mask, bit N selects channel N
   * - ``[23:16]``
     - first register address
   * - ``[15:8]``
     - count of data words
   * - ``[7:0]``
     - reserved, ignored

.. list-table:: Packets
   :header-rows: 1
   :widths: 14 36 50

   * - Opcode
     - Effect
     - Refused when
   * - WRITE
     - the data words are written to registers ``addr`` to ``addr + count - 1`` of every channel in the mask,
       the first data word to ``addr``
     - ``count`` is 0, ``addr + count`` is above 7, the mask is 0, or a ratio register gets a value outside
       ``0x0002_0000`` to ``0x00FF_FFFF``
   * - COMMIT
     - a write to COMMIT in every channel in the mask
     - ``count`` is not 0, or the mask is 0
   * - READOUT
     - requests a readout of all planes, the mask is ignored
     - ``count`` is not 0
   * - CLEAR
     - clears ``stat_cmd_error``, the mask is ignored
     - ``count`` is not 0

A packet must hold exactly ``1 + count`` words. A short packet (``cmd_last`` early), a long one (words past the
count are taken and discarded until ``cmd_last``), a refused opcode and a refused value all have the same
outcome. The whole packet is dropped at its ``cmd_last`` and ``stat_cmd_error`` is set. Nothing of a dropped
packet takes effect, and the next word is taken as a header. A good packet takes effect after its
``cmd_last``, and packets take effect in the order they arrive. For COMMIT, READOUT and CLEAR the header is the
only word and carries ``cmd_last``, and the address field is ignored.

A CLEAR issues no register write and no commit, and it does not change a running readout or a pending
readout request. Because packets take effect in order, ``stat_cmd_error`` after a run of packets is set by the
last one to end:

.. list-table:: ``stat_cmd_error`` after a run of packets
   :header-rows: 1
   :widths: 75 25

   * - Packets, in the order they end
     - ``stat_cmd_error``
   * - a dropped packet, then a CLEAR
     - 0
   * - a CLEAR, then a dropped packet
     - 1
   * - a CLEAR offered in the first cycle after reset, with no packet before it
     - 0
   * - a CLEAR with ``count`` not 0, of any length
     - 1
   * - a CLEAR with ``count`` 0 and more than one word
     - 1
   * - a header-only packet with opcode 0 or 5 to 15
     - 1
   * - a CLEAR offered in BIST mode
     - 0, not taken

The decoder holds a whole packet, at most eight words, before it acts on it, and ``cmd_ready`` may be low while
it issues the writes. ``cmd_ready`` is low during reset, during the post-reset clear and always in BIST mode.
It is high during a readout, so register writes, commits and readout requests are taken while a readout runs.


Registers
---------

Each channel has the registers below. Bits above a register's width are ignored on write. Registers cannot be
read back. A write goes to the channel's shadow set, and COMMIT moves the shadow set to the units as described
in the specification, section Configuration sets.

.. list-table:: Register map (per channel)
   :header-rows: 1
   :widths: 7 14 17 16 46

   * - Addr
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - CONTROL
     - ``[0]`` enable
     - 0
     - drawing enable
   * -
     -
     - ``[1]`` zoom_off
     - 0
     - the zoom view takes no trigger (release 1.4 on)
   * - 1
     - MAIN_RATIO
     - ``[31:0]`` U16.16
     - ``0x0002_0000`` (2.0)
     - samples per column of the main view, legal ``2.0 <= R < 256.0``
   * - 2
     - ZOOM_RATIO
     - ``[31:0]`` U16.16
     - ``0x0002_0000`` (2.0)
     - samples per column of the zoom view, same range
   * - 3
     - MAIN_DELAY
     - ``[15:0]`` unsigned
     - 0
     - samples from the trigger to the main sweep start
   * - 4
     - ZOOM_DELAY
     - ``[15:0]`` unsigned
     - 0
     - samples from the trigger to the zoom sweep start
   * - 5
     - GAIN
     - ``[15:0]`` U8.8
     - ``0x0100`` (1.0)
     - vertical gain
   * - 6
     - OFFSET
     - ``[15:0]`` signed
     - 32
     - vertical offset in rows
   * - 7
     - COMMIT
     - write only, data ignored
     -
     - copies the shadow set to the committed set and starts the switch

Address 7 is reached only by a COMMIT packet, because a WRITE with ``addr + count`` above 7 is refused.


Readout link
------------

A readout sends 8,192 beats on ``ro_data``, ``ro_valid``, ``ro_ready`` and ``ro_last``. Beat ``b`` (0 to 8,191)
belongs to:

* channel ``b[12:11]``
* row ``b[10:5]``
* 16-column group ``g = b[4:1]``
* plane ``b[0]``, main (0) before zoom (1)

Bits ``[4i+3:4i]`` (``i`` = 0 to 15) carry the count of column ``16g + i``, a value from 0 to 15. ``ro_last``
is high on beat 8,191 only. Every beat's counts are cleared in the planes as the beat is read, so every hit
appears in exactly one readout. Once ``ro_valid`` is high it stays high, and ``ro_data`` and ``ro_last`` stay
stable, until the beat transfers. ``ro_ready`` may change freely and may stay low for any time without loss.
Between readouts ``ro_valid`` is low. ``ro_data``, ``ro_valid`` and ``ro_last`` come from registers, and
``ro_ready`` acts in the cycle in which it is high, so a beat transfers at every edge with both high and the
link carries one beat per cycle. ``ro_ready`` may arrive up to 5.5 ns after the clock at the 9.0 ns grade.


Status
------

.. list-table:: Status outputs
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Meaning
   * - ``cmd_ready``
     - low in reset, during the post-reset clear, in BIST mode, and while the decoder issues a packet
   * - ``stat_cmd_error``
     - set when a packet is dropped, cleared by a CLEAR packet and by reset
   * - ``stat_overflow[N]``
     - set when an arbiter queue of channel N overflows, cleared only by reset, never set in legal use
   * - ``mbist_done``
     - set when the BIST run ends, cleared only by reset
   * - ``mbist_fail[N]``
     - a macro of partition N failed, valid while ``mbist_done`` is high, 0 otherwise
   * - ``mbist_macro[2N+1:2N]``
     - the lowest-numbered failing bank of partition N, 0 if none, valid while ``mbist_done`` is high

The macro of bank ``B`` in partition ``N`` is ``u_channelN/g_bank[B].u_sram/u_macro``.

``stat_overflow`` is held in the partitions, and CLEAR has no effect on it. Only reset clears it.


Memory BIST
-----------

BIST mode is entered by a reset with ``mbist_mode`` at 1. ``mbist_mode`` must be stable from the assertion of
``rst_n`` until three cycles after its release. In BIST mode ``cmd_ready`` stays low, and acquisition words are
ignored.

``mbist_start`` is level sensitive. The run starts at the first rising edge at which the controller is out of
reset and ``mbist_start`` is high, and it runs once per reset. The host raises ``mbist_start`` in any cycle
after ``rst_n`` rises and holds it until ``mbist_done`` is high. A pulse that ends while the block is still in
reset is lost. ``mbist_start`` is ignored in function mode. The bench figure ``mbist_cycles`` counts the cycles
from the first edge at which both ``rst_n`` and ``mbist_start`` are high to the first edge at which
``mbist_done`` is high. It is 10,263 cycles when ``mbist_start`` is high as ``rst_n`` rises, 10,262 when it
rises one cycle later, and 10,261 when it rises later still. The specification's limit is 11,000.

Functional use after BIST needs a reset with ``mbist_mode`` at 0, which runs the post-reset clear.


Partition ports
---------------

All pins of ``rast_channel`` are on its spine-facing edge. Data inputs are registered at the partition edge and
outputs come from registers. ``test_mode``, ``scan_en`` and ``mbist_mode`` are static and unregistered.

.. list-table:: ``rast_channel`` ports
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized reset, synchronized again inside
   * - ``smp_data``
     - in
     - 32
     - acquisition word, format of ``acqN_data``
   * - ``smp_trig``
     - in
     - 1
     - trigger in this word
   * - ``smp_trig_pos``
     - in
     - 2
     - trigger sample index
   * - ``cfg_we``
     - in
     - 1
     - register write, one cycle per write
   * - ``cfg_addr``
     - in
     - 3
     - register address, 7 is COMMIT
   * - ``cfg_wdata``
     - in
     - 32
     - register data
   * - ``rd_hold``
     - in
     - 1
     - level, hold for a readout
   * - ``rd_req``
     - in
     - 1
     - one-cycle pulse, read this channel's planes
   * - ``rd_credit``
     - in
     - 1
     - one-cycle pulse, one credit for one beat
   * - ``rd_data``
     - out
     - 64
     - beat, same format as ``ro_data``
   * - ``rd_valid``
     - out
     - 1
     - one-cycle pulse, a beat is on ``rd_data``
   * - ``mbist_mode``
     - in
     - 1
     - the held ``mbist_mode``, drives every ``*_BIST_EN``
   * - ``mbist_a_op``
     - in
     - 2
     - port A operation: 0 idle, 1 read, 2 write, 3 idle
   * - ``mbist_a_addr``
     - in
     - 10
     - port A address
   * - ``mbist_b_op``
     - in
     - 2
     - port B operation, same code
   * - ``mbist_b_addr``
     - in
     - 10
     - port B address
   * - ``mbist_data``
     - in
     - 1
     - write value, repeated over the 32 bits
   * - ``mbist_a_exp``
     - in
     - 1
     - expected value of the port A read, repeated over 32 bits
   * - ``mbist_b_exp``
     - in
     - 1
     - expected value of the port B read, repeated over 32 bits
   * - ``mbist_fail``
     - out
     - 4
     - bit B: sticky fail of bank B
   * - ``test_mode``
     - in
     - 1
     - static
   * - ``scan_en``
     - in
     - 1
     - static
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs, tied low until scan insertion
   * - ``stat_overflow``
     - out
     - 1
     - sticky arbiter queue overflow
   * - ``stat_ready``
     - out
     - 1
     - post-reset clear finished

Inside the partition a trigger sampled on ``smp_trig`` at edge ``e`` is judged with ``rd_hold`` as sampled at
edge ``e + 2``, and is refused for a COMMIT write sampled on ``cfg_we`` at edge ``e + 1`` or earlier until the
switch. The switch, the cancel of queued starts and the first beat keep the windows of the specification's
Latency bounds, counted from the edge at which ``cfg_we``, ``rd_hold``, ``rd_req`` or the first ``rd_credit`` is
sampled and from the entry of samples at ``smp_data``.

Readout protocol
~~~~~~~~~~~~~~~~

``rd_hold`` is raised by the engine on all four partitions when a readout starts and dropped for channel N when
its last beat transfers on ``ro``. ``rd_req`` is pulsed once per readout for each channel, for channel 0 at the
start and for channel ``k+1`` two edges after the first ``rd_valid`` of channel ``k``. After ``rd_req`` the
partition sends its 2,048 beats in the readout order, one per ``rd_valid`` pulse, and it sends a beat only while
it holds a credit. The partition counts up to 15 credits, including credits that arrive before it starts to
send. The engine never grants more than eight outstanding credits to a partition, and never before its
``rd_req``. There is no ready signal, and a beat is transferred in the cycle ``rd_valid`` is high.

BIST bus
~~~~~~~~

The top broadcasts the ``mbist_`` bus from registers to all four partitions, one operation per port and
cycle. Each collar compares the read data two cycles after it drives the read. The partition's
``mbist_fail`` bits are sticky until reset. The top reduces them to ``mbist_fail[N]`` (OR of the four bits of
partition N) and ``mbist_macro[2N+1:2N]`` (index of the lowest set bit).


Where requests meet
-------------------

The outcome below holds for every place where two requests can meet on one address or resource. Where an order
decides the outcome at the ports, the cycle windows are the latency bounds of the Aflao-RAST specification, and
inside such a window the order is free.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - main and zoom points on one word in one cycle
     - merged into one update. Both counts rise by 1, each saturating at 15, exactly as two separate updates.
   * - main and zoom points on one bank, different words
     - one waits a cycle. The order is free and no point is lost.
   * - two points of one view on one word, a few cycles apart
     - both count. The bank pipeline forwards the newer word, so the result equals sequential updates.
   * - more than 15 hits on one pixel between readouts
     - the count stays at 15.
   * - readout and update on one word
     - the operation issued first takes effect first, and drawing is issued before a read-and-clear in the same
       cycle. Every hit of a held view made before its channel's hold is in this readout. A hit of a view with
       a ratio of 16.0 or more lands in this readout or the next. The order is free, and each hit is reported
       exactly once, so the sum over consecutive readouts is exact.
   * - read and write on one word at one edge of a bank
     - the read is suppressed and the word forwarded. Nothing is visible at the ports.
   * - COMMIT against a trigger
     - the trigger is handled with or without the pending commit according to the latency bounds.
   * - trigger while a commit is pending
     - refused in both views. Running and queued sweeps finish with the old settings.
   * - WRITE after a COMMIT, before the switch
     - changes the shadow set only. The pending switch uses the values of the COMMIT.
   * - second COMMIT before the first switch
     - the committed set is reloaded, and the switch happens once, to the later values.
   * - trigger accepted by one view while the other holds a queued start
     - the two views decide independently. Settings change only after both are idle.
   * - READOUT against a trigger
     - the trigger is held or not according to the latency bounds.
   * - READOUT against a queued start
     - the start begins or is cancelled according to the latency bounds. Its sweep is drawn in full or not
       at all.
   * - READOUT during a readout
     - remembered as one pending request, and further requests merge into it. The pending readout starts after
       the current one's ``ro_last`` transfers. A READOUT that ends at the edge at which ``ro_last`` transfers is
       a request of its own, so a pending readout is then followed by one more.
   * - WRITE or COMMIT during a readout
     - accepted. A commit completes once both views of the channel are idle and drained.
   * - CLEAR during a readout, or with a readout request pending
     - accepted. The readout and the pending request go on unchanged.
   * - CLEAR between a WRITE and its COMMIT
     - accepted. The shadow and committed sets are unchanged, and the COMMIT applies the WRITE as usual.
   * - CLEAR and a dropped packet in a row
     - ``stat_cmd_error`` ends at 0 if the CLEAR ends last, and at 1 if the dropped packet does.
   * - trigger on a held channel
     - refused, and queued starts that have not begun are cancelled, in views with a ratio below 16.0. Views
       with a ratio of 16.0 or more accept it.
   * - ``ro_ready`` low during a readout
     - the readout pauses with no loss. Held channels stay held.
   * - trigger during reset, the post-reset clear or BIST mode
     - ignored.
   * - command word during reset, the post-reset clear or BIST mode
     - not taken, since ``cmd_ready`` is low.
   * - ``mbist_mode`` changed outside reset
     - no effect until the next reset.
   * - ``mbist_start`` in function mode, or after the run
     - ignored.
   * - reset during a command packet
     - the packet is discarded and has no effect.
   * - reset during a readout
     - ``ro_valid`` falls at once. The remaining beats and any pending request are lost, and the post-reset
       clear empties the planes.
   * - reset during a BIST run
     - the run is abandoned. ``mbist_done``, ``mbist_fail`` and ``mbist_macro`` fall to 0.
   * - reset during drawing
     - every sweep and queued start is lost, and the settings return to their reset values.


First cycle after reset
-----------------------

Reset is a single domain. While ``rst_n`` is low every output is at its reset value, so ``cmd_ready``,
``ro_valid``, ``ro_last``, ``mbist_done`` and all status bits are 0. When ``rst_n`` rises the ports behave as
follows from the first cycle on:

.. list-table:: Ports after reset
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behaviour
   * - ``cmd_*``
     - ``cmd_ready`` stays low through the post-reset clear and rises within the bound of the specification. A
       word offered in the first cycle waits and is taken when ``cmd_ready`` rises. In BIST mode it never
       rises.
   * - ``acqN_*``
     - words are ignored until drawing is enabled and committed, so a trigger in the first cycle draws nothing.
   * - ``ro_*``
     - ``ro_valid`` stays low until a readout is requested. ``ro_ready`` has no effect.
   * - ``mbist_start``
     - taken at the first edge at which the controller is out of reset, if held high and in BIST mode.


Release notes
-------------
Release 1.0 has no CLEAR packet. It refuses opcode 4 like opcodes 0 and 5 to 15, so a header-only packet with
opcode 4 is dropped and sets ``stat_cmd_error``, which then falls only at reset. Release 1.1 added CLEAR as a
change to the routed release 1.0 top. From release 1.2 on it is part of the RTL.

Release 1.4 added CONTROL bit 1, ``zoom_off``, as a metal-only change to the routed release 1.3 partition.
From release 1.5 on it is part of the RTL, with the same behaviour and register map. Releases up to 1.3
ignore the bit. A host that writes CONTROL = 1 sees the same behaviour in every release.
