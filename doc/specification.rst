Aflao-RAST specification
========================

Aflao-RAST is the display engine of a four-channel oscilloscope acquisition ASIC. Each channel delivers
four 8-bit samples per cycle (444 MS/s at the 111.1 MHz clock of the 9.0 ns grade) with a trigger marker. For every channel the
block draws two persistence planes, a main view and a zoom view, each 256 columns by 64 rows of 4-bit
saturating hit counts, and reads them out to the display memory controller on request. The block is built in
IHP SG13G2 as one top level, ``aflao_rast``, and one hardened partition, ``rast_channel``, which is placed four
times (``u_channel0`` to ``u_channel3``). Each partition holds its channel's planes in four
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` two-port SRAMs, sixteen in all.

The ports, registers and packet formats are specified in the Aflao-RAST interface specification.


Data flow
---------

The acquisition words enter on the west edge and pass two register stages of ``acq_input`` in the top before
they reach a partition. Inside the partition the stream feeds the window and phase control, which marks the
column boundaries of both views. The main view passes through the peak decimator and the zoom view through
the polyphase interpolator. Both give at most two points per cycle to the rasterizer, which turns each point
into a row and a memory location. The write arbiter sorts the points by bank and feeds four bank update
pipelines, one per SRAM, which read, increment and write back the addressed word.

Configuration packets and readout requests arrive on the 32-bit command link in the east and are decoded by
the ``command_decoder``. Register writes reach the partitions on their ``cfg_`` ports. A readout is sequenced
by the ``readout_engine``, which collects the beats of the four partitions and sends them on the 64-bit
``ro_`` link. The ``mbist_controller`` and ``test_control`` complete the top.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Module
     - Function
   * - ``aflao_rast``
     - ``acq_input``
     - two register stages per acquisition route
   * - ``aflao_rast``
     - ``command_decoder``
     - command packets, register writes, commit, readout requests, ``stat_cmd_error``
   * - ``aflao_rast``
     - ``readout_engine``
     - readout sequencing, trigger holds, credit FIFOs, ``ro_`` link
   * - ``aflao_rast``
     - ``mbist_controller``
     - March C- sequencer broadcast to all sixteen macros
   * - ``aflao_rast``
     - ``test_control``
     - static test ports, held ``mbist_mode``, reset synchronizer
   * - ``rast_channel``
     - ``channel_config``
     - shadow, committed and active register sets, commit and drain
   * - ``rast_channel``
     - ``window_control``
     - sample positions, phase accumulators, trigger acceptance, start queues
   * - ``rast_channel``
     - ``peak_decimator``
     - main view points
   * - ``rast_channel``
     - ``zoom_interpolator``
     - zoom view points, ``TAPS`` taps
   * - ``rast_channel``
     - ``rasterizer``
     - gain, offset, row, bank, word and nibble
   * - ``rast_channel``
     - ``write_arbiter``
     - per-bank merge, queue and issue
   * - ``rast_channel``
     - ``bank_pipeline`` (4)
     - read, modify, write on one SRAM
   * - ``rast_channel``
     - ``bank_sram`` (4)
     - wrapper of ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
   * - ``rast_channel``
     - ``bist_collar`` (4)
     - BIST pins and comparison for one macro
   * - ``rast_channel``
     - ``readout_buffer``
     - read-and-clear issue, reassembly, credit-controlled beat output

Both levels use ``reset_sync`` for their reset synchronizer and ``clock_gate`` around ``sg13g2_slgcp_1`` for
every clock gate. The interpolator size is set by the parameter ``TAPS`` (4 planned, 2 to 6 accepted), which is
fixed after the first synthesis at the value that brings the partition nearest 16,000 cells. That value is 2.
The first synthesis gave 25,660 logic cells at 4 taps and 22,076 at 2 taps, so the partition stays above the
estimate even at the smallest accepted size.

The four banks inside ``rast_channel`` are made by one generate loop, so bank ``B`` (0 to 3) has the
pipeline ``g_bank[B].u_pipeline``, the wrapper ``g_bank[B].u_sram`` with the macro ``u_macro`` inside it, and the
collar ``g_bank[B].u_collar``. The floorplan scripts find the macros by the bank index in these names. The macro
of bank 2 in channel 1 is therefore ``u_channel1/g_bank[2].u_sram/u_macro``.


Sample stream and positions
---------------------------

An acquisition word holds four unsigned samples. Sample ``i`` is in bits ``[8i+7:8i]`` and is earlier than
sample ``i+1``. Words arrive in every cycle. A trigger marker flags one sample of the word by its index.

Each partition numbers the samples with a free-running 32-bit position counter that advances by four per
cycle. Positions are compared by the sign of their 32-bit difference, so only relative positions matter. The
largest distance ever compared is a delay (below 65,536) plus five sweeps of at most 65,536 samples each,
which is far inside the 2^31 range of the comparison.


Command decoder
---------------

The ``command_decoder`` registers every word that it takes, and keeps the header fields and up to seven data
words of the packet. It judges the packet in the cycle after its ``cmd_last`` is taken, by the rules of the
interface specification. A good WRITE is issued as one register write per cycle on the ``cfg_`` ports of the
channels in the mask, and a good COMMIT as one write to address 7. A good READOUT sets the single pending
readout request, which the ``readout_engine`` accepts when it can start a readout. ``cmd_ready`` is low in the
cycle after every ``cmd_last`` and stays low until the last write of the packet is issued.

The decoder's first registers take ``cmd_data`` with no logic ahead of them and ``cmd_valid`` and ``cmd_last``
through one gate each, in the same cycle as in release 1.5. ``cmd_ready`` is a register, and the late
``cmd_valid`` and ``cmd_last`` meet the rest of its next value only in its last gate (``ready_update``, kept as
its own module in synthesis). These registers are placed at the east side of the spine.

Every dropped packet sets ``stat_cmd_error``, and a good CLEAR (opcode 4, ``count`` 0, header only) clears
it. A CLEAR is judged like a READOUT, but it issues no write and leaves the pending readout request alone, so
the flag is its only effect. The flag follows the packets in the order they end, and the last one decides its
value. ``stat_overflow`` is held in the partitions and is cleared only by reset.


Configuration sets
------------------

Each partition keeps three copies of its seven registers in ``channel_config``:

* the shadow set, written by register writes to addresses 0 to 6
* the committed set, loaded from the shadow set at once by a write to COMMIT (address 7)
* the active set, which every unit uses

A COMMIT also sets ``commit_pending``. While it is set, neither view accepts a trigger, and running and
queued sweeps complete with the old active set. The committed set is moved to the active set, and
``commit_pending`` cleared, once the channel has drained, that is, once both views have had no running or
queued sweep (``idle_all`` from ``window_control``) for 32 consecutive cycles (``drained_all``). The first
trigger accepted afterwards uses the new settings in both views.

The drain count of 32 cycles must exceed the latency from a column end in ``window_control`` to the
corresponding point leaving the rasterizer, so that no point of an old sweep is rasterized with new settings.
The RTL checks this with an assertion.

Register writes that arrive while a commit is pending change the shadow set only, and are applied by the next
COMMIT. A second COMMIT before the first has completed reloads the committed set from the shadow set, and the
active set then switches once, to the later values. After reset all three sets hold the reset values of the
register map, so drawing is disabled and both ratios are 2.0.

CONTROL holds two bits, ``enable`` and ``zoom_off``. Both are written together by a write to address 0 and
move through the three sets together. The three ``zoom_off`` registers (``shadow_zoom_off``,
``committed_zoom_off`` and ``active_zoom_off``) sit beside the settings structure of ``channel_config`` rather
than inside it, so that the bit indices of the shadow, committed and active sets, which the scan map, the
mutant proofs and the integration notes name, stay as they were before the bit was added. They share the
gated clocks of the CONTROL shadow register, the committed set and the active set. Release 1.4 added the bit
in metal to the routed release 1.3 partition, and from release 1.5 it is part of the RTL.

Because the switch waits until both views are idle, one active set serves two views that accept triggers
independently, and no sweep is ever drawn with a mix of old and new settings.


Window and phase control
------------------------

Sweeps and columns
~~~~~~~~~~~~~~~~~~

Each view (main or zoom) draws sweeps of 256 columns. With the active ratio ``R`` (samples per column,
U16.16, raw value ``Rr``) and the active delay ``D`` in samples, a trigger at sample position ``T`` gives the
start ``S = T + D``. Column ``c`` (0 to 255) covers the positions

``S + floor(c * Rr / 65536)`` to ``S + floor((c + 1) * Rr / 65536) - 1``

and the sweep ends at ``E = S + floor(256 * Rr / 65536)``, the first position after it. The phase
accumulator of each view holds ``c * Rr`` in 32 bits. The largest product, ``256 * 0x00FF_FFFF``, is
4,294,967,040, which fits, so the accumulator never wraps within a sweep.

Because ``R`` is at least 2.0, every column holds at least two samples. The ends of two consecutive columns
are at least two positions apart, so at most two columns of a view end in one four-sample word, possibly the
last column of one sweep and column 0 of the next.

Trigger acceptance
~~~~~~~~~~~~~~~~~~

Each view keeps, besides its running sweep, a queue of up to four pending starts, and ``last_end``, the end
``E`` of its newest sweep (running or queued). A trigger is accepted by a view when all of these hold:

* the active CONTROL enable is 1
* for the zoom view, the active CONTROL ``zoom_off`` is 0
* the partition is not in BIST mode
* ``commit_pending`` is 0
* the view is not held for a readout (see Readout)
* the view's queue holds fewer than four starts
* ``S`` is at or after ``last_end``, or the view has no sweep

The two views decide independently. Both judge a trigger in the same cycle, with the same commit state and
hold. A queued start begins when its position arrives, and since ``S`` is never before ``last_end``, the sweeps
of one view never overlap. A trigger is checked against the queue after every queued start at or before the
trigger's own sample has begun. A later start still counts as queued.

``zoom_off`` is meant for a display that hides the zoom window. Such a display needs no zoom plane, and its
readout must not carry stale zoom hits. The main view is not affected. Because the bit reaches the active set
only after both views have drained, no zoom sweep is cut short when it is set. The readout is unchanged, so the
zoom beats of such a channel carry what the zoom plane holds. The first readout after the switch carries the
zoom hits that no earlier readout took, and every later readout carries 0. A refused zoom trigger does not make
the zoom view busy, so it delays neither the drain of a COMMIT nor the first beat of a readout. A host that
writes CONTROL = 1 draws both views as in release 1.3.

Delay bound for full rate
~~~~~~~~~~~~~~~~~~~~~~~~~

At ratio 2.0 a sweep covers 512 samples. With triggers every 512 samples, ``T(i) = T(0) + 512 i``, the sweeps
of a view lie back to back (``E(i) = S(i+1)``), so every trigger meets the ``last_end`` rule and only the queue
can refuse it. When trigger ``i`` is checked, the start of trigger ``i - k`` lies at
``T(i) - 512 k + D``, and it is still queued when that position is after ``T(i)``, that is, when
``512 k < D``. For ``D <= 2,048`` this holds for ``k = 1, 2, 3`` at most, so at most three starts are queued
and trigger ``i`` is accepted. At ``D = 2,049`` the start of trigger ``i - 4`` falls after ``T(i)``, the queue
is full and every fifth trigger is refused. Both views therefore draw two columns per cycle, at any trigger
index, for delays up to 2,048 samples, and triggers are refused from 2,049 on. Larger delays are legal, but triggers are then refused while
the queue is full and the drawing rate falls.

Outputs to the rest of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each view ``window_control`` marks up to two column ends per cycle, with the column number. It also gives
``idle_all`` (no running or queued sweep in either view) and ``idle_held`` (no running or queued sweep in any
view whose active ratio is below 16.0). ``channel_config`` turns these into ``drained_all`` and
``drained_held`` after 32 consecutive idle cycles.


Peak decimator
--------------

The main view keeps one point per column. The value of column ``c`` is the largest of its samples when ``c`` is
even and the smallest when ``c`` is odd, so the trace alternates between the upper and the lower envelope of
the signal. A column can span up to 64 words (ratio below 256), and the decimator keeps a
running minimum and maximum across them.


Polyphase interpolator
----------------------

The zoom view places each column's point at its fractional sample position. For column ``c`` the position is
``x = c * Rr`` (U16.16, relative to ``S``). The base sample is ``n0 = S + (x >> 16)`` and the phase is
``p = (x >> 11) & 31``, one of 32 phases. With the first tap offset ``F = -floor((TAPS - 1) / 2)`` the point is

``y = clamp(floor((sum(k = 0 .. TAPS-1) h[p][k] * s[n0 + F + k] + 128) / 256), 0, 255)``

where ``s`` are the unsigned samples. For ``TAPS`` = 4 the taps are ``s[n0-1]`` to ``s[n0+2]``. The taps
reach up to two samples before ``S`` and up to three after the column start. These are the neighbouring
samples of the stream, so the interpolator keeps a short history and waits for one word after the column
start. At most two zoom points are produced per cycle, and the datapath therefore holds ``2 * TAPS``
multipliers.

Coefficients
~~~~~~~~~~~~

The coefficients are Lagrange weights on the nodes ``x(j) = F + j`` (``j`` = 0 to ``TAPS-1``) at ``t = p/32``,
scaled by 256 and rounded, in exact integer arithmetic:

* ``num = product over j != k of (p - 32 * x(j))``
* ``den = product over j != k of (x(k) - x(j))``, multiplied by ``32^(TAPS-1)``
* if ``den < 0``, both are negated
* ``h[p][k] = floor((512 * num + den) / (2 * den))``, with the floor toward minus infinity, in 64-bit integers

Every coefficient fits a signed 10-bit field for ``TAPS`` from 2 to 6 (the range is -40 to 256). The rows do
not all sum to 256 (255, 256 or 257 occur for four or more taps), so a flat input can move by one code, and the
clamp takes care of the overflow at full scale. The RTL builds the table with a constant function, and the
reference model computes the same table. For ``TAPS`` = 2 the rule gives linear interpolation between
``s[n0]`` and ``s[n0+1]``, with ``h[p][0] = 8 * (32 - p)`` and ``h[p][1] = 8 * p``. Check values for ``TAPS`` = 4:

.. list-table:: Coefficients for ``TAPS`` = 4
   :header-rows: 1

   * - ``p``
     - ``h[p][0]``
     - ``h[p][1]``
     - ``h[p][2]``
     - ``h[p][3]``
   * - 0
     - 0
     - 256
     - 0
     - 0
   * - 1
     - -3
     - 252
     - 8
     - -1
   * - 8
     - -14
     - 210
     - 70
     - -10
   * - 16
     - -16
     - 144
     - 144
     - -16
   * - 31
     - -1
     - 8
     - 252
     - -3

The zoom ratio is at least 2.0, the same limit as the main view. Drawing at most two columns per cycle from
four samples per cycle, with no sample store, cannot go below two samples per column. The zoom view magnifies
relative to the main view by the main ratio divided by the zoom ratio, and its finest scale is two samples
per column.


Rasterizer
----------

The rasterizer takes up to four points per cycle (two per view) and applies the active gain ``G`` (unsigned,
U8.8) and offset ``O`` (signed rows):

* ``a = value - 128`` (signed, 9 bits)
* ``q = floor(a * G / 1024)``, an arithmetic shift right by 10 of the 25-bit product
* ``r = q + O``
* ``row = clamp(r, 0, 63)``

With the reset values ``G = 256`` and ``O = 32`` the sample codes 0 to 255 map onto rows 0 to 63, four codes
per row. Each point then gets its memory location (see Plane and memory organisation). The rasterizer's
outputs are registered, one set per bank, with ``main_valid``, ``main_addr`` and ``main_nibble`` for the main
point and the same three for the zoom point, valid for one cycle.


Plane and memory organisation
-----------------------------

A point of plane ``P`` (0 main, 1 zoom) in column ``c`` and row ``r`` is stored at:

* bank ``c[1:0]``
* word address ``{r[5:0], c[7:4]}`` (10 bits)
* nibble ``{P, c[3:2]}``, bits ``[4n+3:4n]`` of the 32-bit word

A word holds the four columns of one row that share a bank and a 16-column group, in both planes. The four
banks hold exactly both planes, since 4 x 1,024 words x 32 bits = 131,072 bits = 2 planes x 256 x 64 x 4 bits.
A hit adds 1 to its nibble and saturates at 15.

Two consecutive columns of one view always fall in different banks. Since a view ends at most two columns per
cycle, each bank receives at most one main and one zoom point per cycle.


Write arbiter
-------------

The arbiter serves each bank separately and issues at most one operation per bank per cycle. The priority is:

1. the post-reset clear
2. drawing requests
3. read-and-clear operations from ``readout_buffer``

The requests of a bank are taken in age order: waiting requests first, then the new main request, then the
new zoom request. The oldest is issued, merged with the first later request on the same word whose mask does
not overlap its own. A main and a zoom request for one word, both new or one of them waiting, therefore merge
into one update with one nibble bit in each plane. Requests that are not issued wait, in age order. Merging
changes no count, since the merged nibbles are distinct.

Queue depth
~~~~~~~~~~~

A view's points reach one bank at least two cycles apart. Columns ``c`` and ``c + 4`` end at least
``floor(4R) >= 8`` positions apart, which is two words. The same holds across a sweep boundary, where column 252
and column 0 of the next sweep end at least ``floor(3R) + floor(R) >= 8`` positions apart. Both view pipelines
have a fixed latency, so the spacing survives to the arbiter.

Let ``a(t)`` be the drawing requests for one bank in cycle ``t`` and ``q(t)`` the number waiting after it.
Then ``a(t) + a(t+1) <= 2`` and ``q(t) = max(0, q(t-1) + a(t) - 1)``. If ``q(t) = 1`` then ``a(t) >= 1``,
because ``q(t-1) <= 1``, so ``a(t+1) <= 1`` and ``q(t+1) <= 1``. Starting from ``q = 0`` the queue therefore
never holds more than one request, and no request waits more than one cycle. The clear runs only while no
sweep can start, and read-and-clear operations use only the cycles that drawing leaves free, so neither
changes this bound. At ratio 2.0 on both views the demand is exactly one request per bank per cycle.

Each bank's queue has two entries, one more than the derived bound. An overflow sets the channel's sticky
``stat_overflow`` bit and fires an assertion. It never occurs in legal use.


Bank update pipeline
--------------------

Each bank's pipeline reads on port A and writes on port B. An operation is ``{addr[9:0], mask[7:0], kind}``,
where the kind is update, read-and-clear or clear. The fixed update loop takes one operation per cycle.

.. list-table:: Bank pipeline, operation issued at edge e0
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - e0
     - operation registered at the bank, next to the macro pins. It drives ``A_ADDR``, ``A_MEN`` and ``A_REN``.
       The read decision is made before this register
   * - e1
     - macro captures the port A read. The operation's address is compared with those of the three older
       results
   * - e2
     - ``A_DOUT`` registered at once, with no logic before the register. This register is never clock gated.
       The one-hot forward select is registered at the same edge
   * - e2 to e3
     - forward select, nibble select, saturating increment of the masked nibbles (or zero), into the write
       register
   * - e3
     - write register drives ``B_ADDR``, ``B_DIN``, ``B_MEN`` and ``B_WEN``. A read-and-clear registers the
       forwarded word for ``readout_buffer``
   * - e4
     - macro writes the word

Forwarding
~~~~~~~~~~

An operation reads at e1, while the three operations issued in the three cycles before it have not yet
written. They write at e1, e2 and e3. The pipeline keeps their results in the write register and two history
registers (``history1``, ``history2``). Between e2 and e3 the forward select takes the newest of these three
results whose address equals the operation's address, and the registered read data only when none does. The
address comparisons are made between e1 and e2 and registered as a one-hot select. ``history2`` therefore
needs no address of its own, because its match is the ``history1`` comparison of the cycle before. The loop
is the write or history register, a one-hot AND-OR of four words, eight 4-bit saturating incrementers and the
write register. It must close in one cycle at the slow corner in every mode.

Suppressed read
~~~~~~~~~~~~~~~

The operation issued three cycles earlier writes its word at the same edge (e1) at which the new operation
reads. The macro does not resolve a read and a write of one address at one edge, and the word it returns must
not be used. When the addresses are equal, the read is not issued (``A_MEN`` low at e0), and ``history2``
supplies the word. The incoming address is compared with the operation in its modify step (stage 2) before
the e0 register, so every macro input comes from a register.

Operation kinds
~~~~~~~~~~~~~~~

An update adds 1, saturating at 15, to each nibble whose mask bit is set. A read-and-clear sends the forwarded
word to ``readout_buffer`` and writes zero, so every hit is counted in exactly one readout. A clear writes zero
and issues no read. Idle slots write nothing and invalidate their history entry.

Port use
~~~~~~~~

In function port A only reads and port B only writes. ``A_WEN``, ``A_DIN`` and ``A_BM`` are tied to 0,
``B_REN`` to 0 and ``A_DLY`` and ``B_DLY`` to 1, as the macro requires. ``B_BM`` is tied to all ones, since
every write rewrites the whole word.


Readout
-------

A readout reads and clears all planes of all four channels. The beats leave in the order channels 0 to 3,
rows 0 to 63, 16-column groups 0 to 15, main beat before zoom beat, 2,048 beats per channel. One read of word
``{row, group}`` in each of the four banks gives both beats of a group, so a partition being read needs one
operation in every second cycle of each bank.

Holds
~~~~~

When a readout starts, the engine raises ``rd_hold`` on all four channels at once. In every view whose active
ratio is below 16.0, a held channel refuses triggers and cancels queued starts that have not begun. Running
sweeps finish. Views with a ratio of 16.0 or more keep drawing and accepting triggers. Such a view ends a
column every ``R/4 >= 4`` cycles and reaches a given bank every ``R >= 16`` cycles, so it takes at most 1/16 of
a bank's cycles. Its hits land in the current readout or in the next one, depending on whether they are
issued before or after the read-and-clear of their word, and each is counted once. A hit is in this readout
when the last sample that its point needs entered 64 cycles or more before the readout started, and in the next
when that sample enters after its word's main beat has left.

The hold on channel ``k`` is dropped when the last beat of channel ``k`` transfers on ``ro_data``. If another
readout is pending, it starts after ``ro_last`` and raises all holds again.

Sequencing and credits
~~~~~~~~~~~~~~~~~~~~~~

The engine requests channel 0 (``rd_req`` pulse) at the edge at which the readout starts. It registers the
first ``rd_valid`` of channel ``k`` and pulses ``rd_req`` of channel ``k+1`` at the next edge, two edges after
the partition raised that ``rd_valid``. A partition reads its planes once it has been requested and
``drained_held`` has been true in a cycle after the hold took effect. Requesting the next channel early lets it
drain and fill its buffers during the whole turn of the channel before it.

``readout_buffer`` issues read-and-clear operations for each bank separately into a reassembly buffer of
``SLOTS`` word slots per bank. A bank issues word ``w`` only while ``w`` is fewer than ``SLOTS`` words ahead of
the word being sent, so every read-and-clear has a slot for both of its beats and back-pressure on
``ro_ready`` never loses cleared data. A slot is freed when its zoom beat is sent. The words of each bank
return in issue order, so the slots are filled and emptied by one-hot pointers.

The partition sends a beat (``rd_valid`` for one cycle) only when it holds a credit. Each ``rd_credit`` pulse
is one credit. Credits are counted from the moment they arrive, also before the partition has started its
readout, because it waits for ``drained_held`` after ``rd_req``. The engine never has more than eight credits
out to one partition, and the partition counts up to 15 in a 4-bit counter, whose overflow fires an
assertion. To keep the send path short, the send decision is the AND of three registers: readout active, the
next beat's slots full, and a credit held. The last two are computed a cycle ahead.

The engine keeps two 8-beat FIFOs, one for even and one for odd channels. Credits for channel ``k`` are granted
from its request on, one per cycle, for free entries of FIFO ``k mod 2`` that no earlier credit has
reserved, until 2,048 have been granted. An entry freed in a cycle is granted in the same cycle. The output
side empties the FIFO of the channel whose beats are due, so the two FIFOs keep the channel order and the next
channel's beats wait in their own FIFO.

The output is a two-entry slice. ``ro_data``, ``ro_valid`` and ``ro_last`` come from registers, and a second
(skid) entry takes the beat fetched in a cycle in which ``ro_ready`` is low. The FIFO is read only while the
skid entry is empty, so ``ro_ready`` loads nothing but the two entries, the busy flag and the holds. A FIFO
entry is freed when its beat enters the slice. With ``ro_ready`` high this is the edge at which the beat
before it transfers.

``ro_ready`` arrives 5.5 ns into the cycle and crosses about 2.1 mm from the east edge, so it is never
registered on its own (the beat shown in the next cycle depends on it in this one) and never gates an enable
that then fans out. Each of the 76 registers that it controls (``ro_data``, ``ro_valid``, ``ro_last``, the drop
flags, the skid entry's valid flag, the busy flag and the four holds) takes two next values computed from
registers alone, one for ``ro_ready`` high and one for low, and ``ro_ready`` selects between them in a
multiplexer directly ahead of the register (``ready_select``, kept as its own module in synthesis). These
registers are placed at the east side of the spine, and ``ro_ready`` reaches the multiplexers through a buffer
tree. The cycle behaviour is that of release 1.5.

Reassembly depth
~~~~~~~~~~~~~~~~

A word granted to a bank in cycle ``g`` is registered at the bank at ``g+1`` (e0), leaves the pipeline at
``g+4`` (e3), and is in its slot, with the beat-ready register loaded, at ``g+5``. Its main beat can be sent in
cycle ``g+5``. A streaming channel sends a word every two cycles. When the zoom beat of word ``w`` is sent in
cycle ``t``, word ``w + SLOTS`` is granted at ``t+1`` at the earliest and can be sent from ``t+6``, while the
stream needs its main beat in cycle ``t + 2 SLOTS - 1``. The slack is therefore ``2 SLOTS - 7`` cycles:

.. list-table:: Slack per bank against ``SLOTS``
   :header-rows: 1

   * - ``SLOTS``
     - Slack (cycles)
     - Result
   * - 2
     - -3
     - a bubble after every word
   * - 4
     - 1
     - full rate with no drawing in the partition
   * - 5
     - 3
     - full rate with a grant delayed by up to three cycles

Views with a ratio of 16.0 or more keep drawing during the readout, and drawing goes before a read-and-clear.
Each such view reaches a bank at most once in 16 cycles, and a main and a zoom point for one bank take at
most two consecutive cycles, so a grant is delayed by at most two cycles. ``SLOTS`` is 5 for this reason.
At the start of a channel's turn, word 1 is granted one cycle after word 0, so it would have one cycle of slack
if the first beat left as soon as word 0 was in its slots. The first beat therefore waits until words 0 and 1
are both in the slots of all four banks, and every later word has the slack of the table. The
testbench streams 2,048 beats of a channel in 2,048 cycles with about 14% of the bank cycles taken by
drawing.

Credit FIFO depth
~~~~~~~~~~~~~~~~~

A FIFO entry freed at edge ``n`` is granted in the cycle before that edge, so the credit register pulses
``rd_credit`` from ``n``. The partition's input register takes the credit at ``n+1``, its credit register at
``n+2``, its output register presents the beat at ``n+3``, and the beat is written into the FIFO at ``n+4`` and
can enter the output slice at ``n+5``. The loop is five edges long, so five credits in circulation sustain one
beat per cycle. Eight entries leave three for a pipeline register on the spine route and for a partition that
waits a cycle for its slots.

Readout time
~~~~~~~~~~~~

A readout sends 4 x 64 x 16 x 2 = 8,192 beats. With ``ro_ready`` held high it takes exactly 8,192 cycles from
the first beat to the last, with no bubble, for these reasons:

* Within a channel, each bank needs one read-and-clear every second cycle. Views still drawing in that
  partition take at most 2/16 of a bank's cycles, and the five slots per bank absorb their priority (see
  Reassembly depth). The credit loop sustains one beat per cycle.
* A held view's running sweep has ``R < 16.0``, so it lasts less than 256 x 16 / 4 = 1,024 cycles. Every
  held view of every channel has therefore ended within 1,024 cycles of the readout start, and its channel
  can send within the 64 cycles of the first-beat bound (see Latency bounds) after that.
* Channel ``k`` (``k >= 1``) is due 2,048 k cycles after the first beat, and it was requested two edges after
  the first beat of channel ``k-1`` arrived. Channel 1 therefore has about 2,048 cycles to drain and to fill
  18 beats (ten in its reassembly buffer, eight in the engine FIFO), and it needs at most 1,088.

This is why the hold threshold is 16.0. A threshold of 32 would allow held sweeps up to 2,048 cycles, and
channel 1 could then miss its turn by the drain time.

Register writes and commits are accepted during a readout. A commit made while the channel is held completes
as soon as both views are drained.


Post-reset clear
----------------

After a reset with ``mbist_mode`` at 0, each partition writes zero to every word of its four banks through the
bank pipelines, all banks in parallel, one address per cycle, which takes 1,024 cycles. It then raises
``stat_ready``. The top raises ``cmd_ready`` only when all four partitions are ready, and because the four
leave reset in the same cycle they are ready in the same cycle. No trigger is accepted during the clear.

After a reset with ``mbist_mode`` at 1 there is no clear. The macros ignore their functional ports while
``*_BIST_EN`` is high, and the block leaves BIST only through another reset, which clears the planes.


Memory BIST
-----------

The controller runs March C- on all sixteen macros in parallel, with port A doing the expected reads at the
element's address ``a`` and port B, the functional write port, doing every write from M1 on. Port B also reads
the neighbouring address just passed in the element's order, so in every cycle the two ports touch different
addresses. Data backgrounds are all-zero and all-one words.

.. list-table:: March C- schedule
   :header-rows: 1
   :widths: 16 12 36 36

   * - Element
     - Cycles per address
     - Port A
     - Port B
   * - M0 up (w0)
     - 1
     - write 0 at ``a``
     - read ``a-1``, expect 0 (``a >= 1``)
   * - M1 up (r0, w1)
     - 2
     - Cycle 1: read ``a``, expect 0
     - Cycle 1: read ``a-1``, expect 1 (``a >= 1``). Cycle 2: write 1 at ``a``
   * - M2 up (r1, w0)
     - 2
     - Cycle 1: read ``a``, expect 1
     - Cycle 1: read ``a-1``, expect 0 (``a >= 1``). Cycle 2: write 0 at ``a``
   * - M3 down (r0, w1)
     - 2
     - Cycle 1: read ``a``, expect 0
     - Cycle 1: read ``a+1``, expect 1 (``a <= 1022``). Cycle 2: write 1 at ``a``
   * - M4 down (r1, w0)
     - 2
     - Cycle 1: read ``a``, expect 1
     - Cycle 1: read ``a+1``, expect 0 (``a <= 1022``). Cycle 2: write 0 at ``a``
   * - M5 (r0)
     - 1
     - read ``a``, expect 0
     - read ``a-1``, expect 0 (``a >= 1``)

Port B thus writes both values at every address in both directions, and each of its writes is followed by a
port A read of the next address in March order, so a coupling fault excited by a port B write is caught. Port B
also reads back both values at every address. The March ends with every word at zero.

The controller starts at the first edge at which it is out of reset, the held ``mbist_mode`` is 1 and
``mbist_start`` is high, and it starts only once per reset. It then waits four cycles before the first
operation, because the partitions leave reset two cycles after the top and an operation sent at once could
land in their reset. After the last operation it waits 16 cycles before it raises ``mbist_done``. The last read
reaches the fail bits six edges after its operation slot, so the drain has ten cycles of margin.

.. list-table:: BIST run time
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - reset synchronizer of the top, after ``rst_n`` and ``mbist_start`` are both high
     - 2
   * - start wait
     - 4
   * - operation slots, 1,024 + 4 x 2,048 + 1,024
     - 10,240
   * - drain
     - 16
   * - ``mbist_done`` register, seen at the next edge
     - 1
   * - ``mbist_cycles``
     - 10,263

The specification's limit is 11,000 cycles, counted as the bench figure ``mbist_cycles`` defined in the
interface specification, which leaves 737 cycles of margin. The testbench measures 10,263 (``test=bist``).
The top's reset synchronizer counts only when ``mbist_start`` is already high as ``rst_n`` rises: a run takes
10,263 cycles when ``mbist_start`` is high as ``rst_n`` rises, 10,262 when it rises one cycle later, and 10,261
when it rises later still.

The controller broadcasts a registered bus to the four partitions (see the interface specification). In each
partition the bus passes the partition's input register, and the collar of each bank registers it again next
to the macro's pin field and drives the BIST pins: ``*_BIST_ADDR``, ``*_BIST_MEN``, ``*_BIST_REN`` and
``*_BIST_WEN`` from the operation, every bit of ``*_BIST_DIN`` from the data bit, ``*_BIST_BM`` all ones, and ``*_BIST_EN`` from the held ``mbist_mode``. Two
cycles after driving a read, the collar compares the port A word, taken from the bank pipeline's ``A_DOUT``
register, and the port B word, taken from its own ``B_DOUT`` register, with the expected value repeated over
32 bits. A mismatch sets the collar's sticky fail bit. Nothing is added on the functional macro paths. The
macro's own BIST multiplexer is the only test logic there.

The partition reports its four fail bits. The top reports ``mbist_done``, ``mbist_fail`` with one bit per
partition and ``mbist_macro`` with the lowest-numbered failing bank of each partition.


Reset and modes
---------------

There is one clock and one reset domain. ``rst_n`` is asserted asynchronously and released through the top's
``reset_sync`` (two flops, bypassed when ``test_mode`` is 1). Each partition takes the top's synchronized reset
on its ``rst_n`` port and passes it through its own identical ``reset_sync``, so all four partitions leave
reset in the same cycle. A partition cannot be reset alone.

``mbist_mode`` is sampled into ``mbist_mode_held`` in ``test_control`` at every edge while the top's
synchronized reset is active, and held until the next reset. The partitions use the held copy, so a macro's
``*_BIST_EN`` changes only under reset, when every memory enable is 0. This meets the macro's rule that no
access may occur in the cycle before or after ``*_BIST_EN`` changes.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 16 16 32

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clock period
     - Use
   * - ``func``
     - 0
     - 0
     - 0
     - 9.0 ns
     - drawing and readout
   * - ``bist``
     - 0
     - 0
     - 1
     - 9.0 ns
     - memory BIST
   * - ``shift``
     - 1
     - 1
     - 0
     - 40 ns
     - scan shift

With the held ``mbist_mode`` at 1 the partitions ignore triggers and register writes and do no clear,
``cmd_ready`` stays low and only the BIST runs. Each SDC mode sets the
three static ports by case analysis.

No port accepts a transfer while the logic behind it is in reset or in the clear. After reset the block is idle
with drawing disabled, both ratios at 2.0, all status bits clear and no readout pending.


Latency bounds
--------------

Latencies between ports are not fixed, except for the bounds below, which the design guarantees and the
testbench may rely on. A trigger "enters" at the edge at which its acquisition word is sampled at the
``acqN`` ports. A command "ends" at the edge at which its word with ``cmd_last`` transfers, and a beat leaves
at the edge at which it transfers on ``ro``. Between the two sides of each window the outcome is free.

.. list-table:: Latency bounds
   :header-rows: 1
   :widths: 34 8 29 29

   * - Event at edge ``t``
     - Free window
     - Triggers entering before it
     - Triggers entering after it
   * - a COMMIT for channel N ends
     - ``t`` to ``t + 24``
     - handled without ``commit_pending``
     - handled with ``commit_pending`` set, so refused
   * - a READOUT ends and starts a readout at once
     - ``t - 1`` to ``t + 24``
     - not held
     - held
   * - the last beat of channel N leaves, with no readout pending
     - ``t - 3`` to ``t + 24``
     - held
     - not held
   * - the last beat of a readout leaves, with a readout pending
     - ``t - 3`` to ``t + 24``
     - not held on channels 0 to 2, held on channel 3
     - held
   * - with a commit pending, the later of the COMMIT's end and the entry of the last sample of the last old
       sweep of channel N
     - ``t`` to ``t + 64``
     - refused, if they enter after the first row's window
     - accepted under the usual rules, with the new settings

The last sample of a zoom sweep includes the taps after its last column start. Every sweep accepted before the
commit took hold counts as old. A queued start that a readout hold cancels counts as an old sweep whose last
sample enters at ``t + 24``, ``t`` being the edge at which that readout started. In the free window of the last row a trigger is either refused or handled with
the new settings, never with the old ones.

A queued start meets the hold of a readout in a window of its own, because ``window_control`` takes a sweep
start a few cycles behind the trigger decision for the same word. For a READOUT that ends at edge ``t`` and
starts a readout at once, and for the last beat of a readout that leaves at ``t`` with a readout pending, a
queued start of a view with a ratio below 16.0 begins, and its sweep is drawn in
full, when the sample at ``S`` enters before ``t - 8``. It is cancelled when that sample enters after
``t + 24``. In between, the sweep is either drawn in full or not at all.

Two more bounds hold. The first beat of a readout appears within 64 cycles after the later of the READOUT's
end and the entry of the last sample of every held view of channel 0. After a reset with ``mbist_mode`` at 0,
``cmd_ready`` rises within 1,100 cycles after ``rst_n`` rises (the clear of 1,024 cycles, both synchronizers
and the pipeline).

The windows start where they do because a COMMIT reaches the trigger decision in ``window_control`` as a
trigger entering at the same edge does, a READOUT's hold one edge sooner and the hold drop three edges
sooner.

Two timings of the command link are exact. After a READOUT or a CLEAR that ends at edge ``t``, no word is taken
at ``t + 1`` and ``cmd_ready`` is high again for ``t + 2``. ``stat_cmd_error`` takes the outcome of a packet
that ends at edge ``t`` at edge ``t + 1``, 1 for a dropped packet and 0 for a CLEAR. Other packets leave it as
it is.

A sample counts as dropped when a column of a sweep that has begun does not reach the planes. Refused
triggers, and queued starts cancelled by a hold, drop no sample.


Clocking
--------

The block has one clock, ``clk``, with a period of 9.0 ns (111.1 MHz) in ``func`` and ``bist`` and 40 ns in
``shift``, set once in constraints/grade.sdc. Release 1.5 and earlier ran at 10 ns. The period is set by the
SRAMs at the slow corner (1.08 V, 125 C), whose clock-to-output is up to 7.48 ns in the kit's view and about
7.83 ns with the derate, which leaves the capture register at the pins about 0.1 ns at 9.0 ns. Setup
uncertainty is 0.3 ns, hold uncertainty 0.05 ns, and timing uses a 5% OCV derate on extracted parasitics at the
slow and fast corners. There are no asynchronous domains. ``rst_n`` is asynchronous and is bounded by a
``set_max_delay`` of half the period into its synchronizer, and in ``shift`` into every reset pin.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the southwest corner, beside the ADC capture block that shares its pad. The top builds its
own trunk with wide spacing to a root buffer at the die centre, east along the south margin on Metal5 and north
up the spine on TopMetal1, about 3.6 mm from the corner pin. Four short balanced branches run from there to
the partition clock pins, and a tree to the spine's own registers. The spine tree is tapped so that its
registers see the same arrival as the partition registers. In every partition orientation the clock pin lies
near the die centre, and the farthest sink inside a partition is about 3.3 mm of Manhattan distance away.

.. list-table:: Clock budgets at the slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Insertion delay
     - Skew
   * - corner pin to any partition clock pin (top trunk and branches)
     - 2.3 ns
     - 0.1 ns between partition pins
   * - partition clock pin to any flop or macro clock pin
     - 2.3 ns
     - 0.35 ns inside a partition
   * - spine registers against partition registers
     -
     - 0.15 ns
   * - margin
     - 0.5 ns
     -
   * - total, the specification's limit
     - 5.1 ns
     - 0.6 ns

The spine tree is built over the spine alone. Registers that placement leaves in the corridor between the
partitions, east or west of the spine, are kept off the tree builder's input, because the builder spans one
H-tree over all of its sinks. After the tree is built they are hung, in groups of up to eight, on leaf buffers of
their own, each driven by the nearest buffer of the tree's last inner level, so that they see as many stages as
the spine's registers. Registers that the builder hangs on an inner-level buffer get a leaf buffer of their own,
as in the partition. The insertion delays and skews that result are given in the integration notes (Clock
assumption).

Inside the partition the ``clk`` port drives a 1.49 mm net to the roots of the register tree and of the macro
and gated branches, and the tree builder puts one repeater on it, which both roots share. Without it, the tree
stage's estimate of that net puts the two roots apart by about 0.28 ns at the fast corner, and hold repair then
adds delay cells for a skew that the extracted layout does not have.

Inside the partition the tree builder's tree is finished in three steps before timing repair: a buffer that
drives more than eight loads has them split behind buffers of its own master (the leaf master where they are
register clock pins), registers that hang on a buffer of an inner level get a leaf buffer of their own, and
each clock gate's registers are brought to within 0.05 ns of the ungated registers' mean arrival at the slow
corner, by a buffer ahead of an early gate or by moving a late gate's clock pin one buffer up the tree.

The macros are on the register tree with no offset. Each macro's four clock pins (``A_CLK``, ``A_BIST_CLK``,
``B_CLK``, ``B_BIST_CLK``) share one net. The macro model selects the BIST clock pins by ``*_BIST_EN``, and the
Liberty times ``A_DOUT`` and ``B_DOUT`` from the functional clock pins only, so one net keeps every mode timed.

Macro input hold
~~~~~~~~~~~~~~~~

The macro inputs need about 1.0 ns of hold at the slow corner on the data pins (``B_DIN``), 0.9 ns on the
addresses and about 0.4 ns at the fast corner, against about 0.45 ns of register clock-to-output and wire.
Every registered macro input therefore gets one delay cell (``sg13g2_dlygate4sd3_1`` or alike) on the macro
branch, after the split to the forwarding mux, so the update loop is not lengthened. Per macro these are 12
port A inputs (address, ``A_MEN``, ``A_REN``), 44 port B inputs (address, data, ``B_MEN``, ``B_WEN``) and 14
BIST inputs on each port (address, three enables, one data bit), 84 in all, or 1,344 cells over the sixteen
macros. At 16.3 um2 each they take about 22,000 um2, about 1.4% of the estimated 1.52 mm2 of cells
(four partitions at 0.32 mm2 and a top of 0.24 mm2), well under the 10% limit for hold buffers. Tied pins
need none.

Partition boundary
~~~~~~~~~~~~~~~~~~

Partition data inputs are registered at the partition edge and outputs come from registers. ``test_mode``,
``scan_en`` and the held ``mbist_mode`` are static and unregistered. Partition inputs have a minimum input
delay of about -0.5 ns, so that hold at the boundary, including cross-level skew and OCV, is closed inside the
partition. The partition budgets are written in its sign-off configuration and closed again with flat timing
on extracted parasitics over both levels, in every mode.


Floorplan
---------

Partition
~~~~~~~~~

The partition is a 3:2 rectangle, width to height, at 52% starting utilization with the macros included. With
the estimated 0.32 mm2 of standard cells the core area is

``(320,000 + 4 x 264,167) / 0.52 = 2,647,440 um2``

which gives a core of about 1,993 by 1,329 um (width ``sqrt(1.5 x area)``). The outline was sized from the
measured cell area at the first synthesis, snapped to the 0.48 um site and 3.78 um row grid, and frozen at a die
of 2,072.64 by 1,391.04 um.

In the master orientation the partition pins are on the east edge. The four macros (685.49 by 385.37 um, pins
on one long edge) sit in a 2 x 2 block flush with the west core edge, 1,371 um wide:

.. list-table:: Macro placement in the master orientation
   :header-rows: 1

   * - Bank
     - Position
     - Orientation
     - Pin field faces
   * - 0
     - north row, west
     - R0
     - south
   * - 1
     - north row, east
     - R0
     - south
   * - 2
     - south row, west
     - MX
     - north
   * - 3
     - south row, east
     - MX
     - north

The two rows are flush with the north and south core edges, so the four pin fields face a middle band of
1,375.92 - 2 x 385.37 = about 605 um in the frozen core (2,057.28 by 1,375.92 um, die 2,072.64 by
1,391.04 um). This band holds the bank pipelines, the BIST collars and the hold delay
cells right at the pins. The east region, about 620 um wide less the macro halos, holds the window control,
decimator, interpolator, rasterizer and arbiter next to the partition pins.

The partition has 197 pins, all on the east edge: the clock and reset (2), the sample stream (35), the
configuration port (36), ``rd_hold``, ``rd_req`` and ``rd_credit`` (3), the beat output (65), the BIST bus with
the held mode (28) and fail bits (4), the two static test inputs, 20 scan pins and two status bits. The edge
offers over 3,000 tracks on each horizontal layer, so the pin density is no constraint. The clock and sample
stream pins sit at the south end of the east edge, so that they are near the die centre in all four
orientations.

Top
~~~

The four partitions sit two by two around a vertical spine:

.. list-table:: Partition instances
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_channel1``
     - northwest
     - R0
   * - ``u_channel0``
     - southwest
     - MX
   * - ``u_channel3``
     - northeast
     - MY
   * - ``u_channel2``
     - southeast
     - R180

The spine runs the full height, 250 to 300 um wide, and holds all top logic and every partition connection.
At 275 um it offers about 0.77 mm2 for about 0.24 mm2 of top cells. The plain channels between the northwest
and southwest and between the northeast and southeast partitions are at most 50 um wide and hold repeaters
only. The west and east edge margins are about 40 um for pin escape routes, and the north and south margins
about 50 um as extra horizontal routing corridors. With the frozen partition die of 2,072.64 by 1,391.04 um, a
spine of 275 um and channels of 45.36 um (a whole number of rows), the die is
2 x 2,072.64 + 275 + 2 x 40 = 4,500.28 um wide and 2 x 1,391.04 + 45.36 + 2 x 50 = 2,927.44 um tall
(13,174,300 um2). The outline is fixed from RTL freeze on.

Pins and corridors
~~~~~~~~~~~~~~~~~~

The clock and reset are on the west edge at the southwest corner, and the acquisition ports on the west edge.
The command and readout ports are on the east edge, centred on the east channel. The scan, BIST and status
ports are on the south edge, under the spine. No pins are on the north edge.

The 140 acquisition nets (4 x 35) run from the west edge to the spine in three horizontal corridors, each
50 um wide with 119 tracks on each of Metal3 and Metal5 (0.42 um pitch):

* the north margin carries ``acq1`` (35 nets)
* the west channel carries ``acq2`` and ``acq3`` (70 nets) and ``rst_n``
* the south margin carries ``acq0`` (35 nets) and the clock trunk

The fullest corridor, the west channel, uses 71 of 238 tracks (30%), inside the limit of about 70% that keeps
room for repeaters and the partitions' edge keep-outs. The acquisition pins are ordered on the west edge to
match. The first ``acq_input`` stage of each route sits where its corridor meets the spine, and the second
stage beside the partition pins.

Power grid
~~~~~~~~~~

Partitions route signals on Metal1 to Metal5. Their grid uses Metal5 and TopMetal1 straps, with Metal5 crossing
each macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and the partition's own supply pins on
TopMetal1. The top routes signals up to TopMetal1 and carries power on TopMetal1 and TopMetal2. It joins each
partition from TopMetal2 with a macro grid over the partition's TopMetal1 pins.

The drops of the two levels add, because the top grid drops from the pads to the partition supply pins and
the partition grid from there to its cells and macros. The specification's 3% static IR limit per rail is
therefore split 1.5% for the partition and 1.5% for the top, and each level is signed off against its own
share.


Spare cells
~~~~~~~~~~~

Both levels carry islands of spare cells, so that a late logic fix can be made in metal alone. The fixes that
such a block is expected to need are small: a gate or two in a register's next-state logic, a changed decode of
a packet field, an extra status or control flop, an inverted or gated enable, and a buffer on a long net. Each
island therefore holds the mix below, every input tied low and every output open.

.. list-table:: Spare island mix
   :header-rows: 1
   :widths: 28 10 62

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``
     - 2
     - next-state and decode terms, gated enables
   * - ``sg13g2_nor2_1``
     - 2
     - next-state and decode terms, gated enables
   * - ``sg13g2_inv_1``
     - 2
     - inverted enables, polarity of a changed term
   * - ``sg13g2_a21oi_1``
     - 1
     - a set or clear term added to a register's input
   * - ``sg13g2_o21ai_1``
     - 1
     - the same in the other polarity
   * - ``sg13g2_mux2_1``
     - 1
     - load enable of an added flop, a changed field select
   * - ``sg13g2_xor2_1``
     - 1
     - a compare bit of a changed decode
   * - ``sg13g2_buf_4``
     - 1
     - a repeater on a long net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - an extra status or control flop, of the design's own kind
   * - ``sg13g2_tielo``
     - 4
     - ties for the 27 inputs, at most eight each (the Liberty fanout limit)

An island is 16 cells of 197.8 um2 on two adjacent rows, about 26 um long, with 2.4 nW of leakage at the typical
corner. The spare flop has its clock, data, scan and reset pins tied low, so it is held in reset and is no clock
sink. It stays off the scan chains, which keep their length and balance.

Every register of a level must lie within 150 um (Manhattan, centre to centre) of an island with the whole
mix, so that a fix wired on Metal2 to Metal4 stays far inside the 9.0 ns period. The islands are laid on a
checkerboard lattice whose pitch is the 150 um reach less 12 um, which the island's own size and
legalisation of the registers take up. A lattice point is used only where a register lies within that pitch,
and further islands are added beside any register still out of reach. An island is never placed within a macro
halo, a placement keep-out, 15 um of a macro's signal pin or a port (the pin fields), or on a fixed cell. At
one island for every 38,000 um2 of register area, the reach rather than a share of the cells sets the count,
which comes to about 2% of each level's cell area. The counts of each level and the islands' locations are
given in the integration guide.


Scan and clock gating
---------------------

Full scan with mux-D scan flops is inserted after synthesis. Chains stay inside their level and hold at most
500 flops each, and every chain in the design must be within 10% of the longest. The chain counts of both
levels are therefore chosen together from one target length ``L`` (at most 500), with ``ceil(F / L)`` chains for
the ``F`` flops of each level. A count fixed per level before synthesis can miss the balance. For example,
eight partition chains of 419 flops leave a top of 1,000 flops with chains of 500 or 334.

The first synthesis counted 4,715 partition flops (at ``TAPS`` = 2) and 1,898 top flops. With ``L`` = 475 the
partition gets ten chains of 470 to 471 flops and the top four chains of 474 to 475. The counts are fixed in
the RTL as ``SCAN_CHAINS_CHANNEL`` = 10 and ``SCAN_CHAINS_TOP`` = 4, 44 chains in all. The scan outputs are
tied low in the RTL and connected by scan insertion.

In ``shift`` the reset synchronizers are bypassed by ``test_mode``, so ``rst_n`` controls the flops directly.
The scan protocol therefore changes ``rst_n`` only while ``clk`` is stopped, at least half a shift period from
the last and the next rising edge of ``clk`` (Aflao-RAST integration notes, Reset and mode sequencing).
In scan capture (``test_mode`` at 1, ``scan_en`` at 0) the block works as in function, except that it leaves
reset in the cycle in which ``rst_n`` rises.
The macros are on no chain, and their contents are undefined after scan shift. A functional reset afterwards
clears them.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, with ``scan_en`` on the test
enable, so every gate is open during shift. The partition has four groups of gates:

* the configuration sets, one gate per shadow register and one each for the committed and the active set,
  opened by their write or load
* the datapath of the decimator, interpolator and rasterizer, closed once the channel has drained and opened
  again for 32 cycles by any trigger word, so the units see fresh samples before the first column
* the BIST input registers and the four collars, opened in BIST mode
* the readout buffer's word slots, one gate for the five slots of each bank (4 gates of 160 flops), opened
  in the cycles in which the bank returns a word

The slot registers have no reset. A returned word is written into the slot that the bank's slot pointer
selects, as without the gate, and a slot is read only once its full flag is set, so its value before the first
fill is never used.

The configuration and collar gates are also open while reset is asserted. Their registers are then reset
from any power-up state, even when reset is held from power-up and no falling edge reaches them. The bank
pipeline registers (read, write and history) are never gated, because the collars compare the ``A_DOUT``
register in BIST, when no functional operation runs.


Power
-----

Power is judged on the sustained workload (the testbench's ``workload`` run, 20,825 cycles at 111.1 MHz in
``func``, with ``+period_ns=9.0``) at the typical corner (1.20 V, 25 C) with extracted parasitics. The limit is
46.6 mW for ``rast_channel`` and 208.8 mW for the whole design, in which each partition copy counts at the
partition's own figure. Both are release 1.2's energy per cycle (0.420 and 1.880 nJ) at 111.1 MHz. The budgets
below share those limits out by unit. Each is release 1.5's budget at 10 ns scaled by 46.6 / 42.0 (the same
energy per cycle), to 0.01 mW, with the margin taking the rest. ``acq_input`` is the exception, since its earlier
budget did not hold the repeaters that the breakdown counts in it (below). The registers at the partition's own
level (the input registers of the sample, trigger, configuration and readout pins, the BIST input registers and
the wake-up counter) had no row before release 1.7: their row is release 1.5's figure of 0.350 mW scaled the
same way, and the margin gives up the 0.39 mW. Registers are counted with their clock pins, and the
clock network is the tree's buffers and gates.

.. list-table:: Power budget of ``rast_channel`` on the workload, typical corner
   :header-rows: 1
   :widths: 60 20

   * - Unit
     - Budget (mW)
   * - four SRAMs
     - 15.64
   * - clock network
     - 11.65
   * - ``window_control`` registers
     - 4.77
   * - four ``bank_pipeline`` registers
     - 5.55
   * - ``peak_decimator``, ``zoom_interpolator`` and ``rasterizer`` registers (gated datapath)
     - 3.55
   * - ``readout_buffer`` registers
     - 1.66
   * - ``write_arbiter`` registers
     - 0.89
   * - configuration, collars and reset synchronizer registers
     - 0.22
   * - input, BIST input and wake-up registers at the partition's own level
     - 0.39
   * - logic and hold delay cells
     - 2.11
   * - margin
     - 0.17
   * - total, the specification's limit
     - 46.6

.. list-table:: Power budget of the whole design on the workload, typical corner
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Budget (mW)
   * - four ``rast_channel`` copies
     - 186.40
   * - clock trunk and spine tree
     - 7.21
   * - ``readout_engine``
     - 6.99
   * - ``acq_input``
     - 2.72
   * - ``command_decoder``
     - 1.66
   * - ``mbist_controller``, ``test_control``, repeaters and port buffers
     - 2.55
   * - margin
     - 1.27
   * - total, the specification's limit
     - 208.8

Two rules of the implementation keep the clock network inside its budget. The readout slots sit behind the
gates listed under Scan and clock gating, since they load in under a tenth of the cycles. After the tree is
built, every clock buffer that drives register clock pins alone takes ``sg13g2_buf_4``, because the tree
builder gives every stage ``sg13g2_buf_16`` while a leaf drives at most eight registers close by. The bank
pipeline registers stay ungated (see above), and so do the window's start queues and the arbiter queues,
which take a shifted copy every cycle.

Each acquisition net carries a port buffer and the repeaters of the tree stage's long-wire repair. The power
breakdown puts a cell in the unit named by the first level of its instance name, so repeaters between a port
buffer and its first-stage register count in ``acq_input`` and those between the pin and the port buffer count
in the repeaters row. Where the placer leaves each port buffer therefore decides how the repeaters' power is
shared between the two rows. On the 140 nets the repeaters and port buffers drew 2.139 mW in releases 1.4 and
1.5, of which ``acq_input`` held 0.642 and 0.781 mW. Its budget is release 1.5's figure of 2.454 mW (registers
with their clock pins 1.665, repeaters 0.781, hold delay cells 0.008) scaled by 46.6 / 42.0, that is 2.72 mW,
and the margin gives up the 0.28 mW. ``make unit-power`` splits the unit by category on a sign-off run.

The SRAM figure comes from the macro's liberty, whose clock pin energy depends on ``when`` conditions over the
enable pins. ``A_MEN`` and ``A_REN`` are one net, as are ``B_MEN`` and ``B_WEN``, while the power analysis
weighs each pin as an independent signal. Counted with the shared nets as one signal, the four macros draw
about 10.4 mW more on the workload than the analysis gives. The budgets follow the analysis, which the limits
judge.

Model checking
--------------

The memory side is model-checked in Murphi with Rumur (``make model``, outside CI). Two models were run, one
of a bank cycle by cycle and one of the messages between the units of a readout. Both end with no error. A
``liveness`` property in Rumur means that a done state can be reached from every reachable state, which is
weaker than "always eventually".

.. list-table:: Model results (three threads)
   :header-rows: 1
   :widths: 22 16 16 14 32

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``bank_pipeline.m``
     - 2,854,265
     - 9,516,921
     - 75 to 105 s
     - no error, every cover reached
   * - ``readout_messages.m``
     - 1,499,131
     - 6,639,098
     - 100 to 107 s
     - no error

Bank pipeline
~~~~~~~~~~~~~

``bank_pipeline.m`` runs one bank cycle by cycle at two word addresses. It holds the e0 register with its
registered ``A_MEN`` decision, e1, e2 with the ``A_DOUT`` register and the one-hot forward select registered a
cycle early, the write register, ``history1``, ``history2``, the memory, and the arbiter's two-entry queue with
its merge. It covers clears, read-and-clear and the dropped read at distance three. A read at the edge of a
write to the same word returns undefined data, and any use of that data is an error. The model checks that:

* the forwarded word equals that of a reference applied in issue order
* every hit is counted once, in the plane, in the queue or read out
* the planes equal the reference whenever the pipeline is empty
* at most one request waits in the queue
* there is no deadlock and a requested readout completes

The covers reached are a merge, a dropped read at distance three, a forward from each of the three stages
and a read-and-clear of a forwarded word. The model keeps only the main and the zoom nibble of each word,
counts saturate at 2, it has one bank, and a slow view is modelled as a view that is not held.

Readout messages
~~~~~~~~~~~~~~~~

``readout_messages.m`` exchanges the messages between the rasterizer, the arbiter, the pipeline, the readout
buffer and the engine in any interleaving. An unexpected message is an error: read data without a reserved
slot or with no readout active, ``rd_req`` during a readout, a beat without a credit, out of order or while
the engine is idle, and a credit beyond the engine's buffer. It checks the hit count, that credits and beats
in flight stay within the engine's buffer, that the reassembly buffer is at most two words ahead, that the
held view's plane is empty when its readout ends, and that a requested readout completes. The model keeps
the depth of two words from the first plan. Its rules do not depend on the depth, which is five in the RTL
(see Reassembly depth).

The first version ran 30 minutes past 44 million states, so the model was cut down to hits on bank 0, a
one-deep pipeline queue, counts saturating at 1, three words and two credits.

Findings
~~~~~~~~

The models led to three decisions in the RTL:

* The ``A_MEN`` decision compares the incoming address with stage 2 before the e0 register, so every macro
  input comes from a register.
* The forward select is one-hot and registered.
* The merge rule is that the oldest candidate merges with the first later candidate on the same word whose
  mask does not overlap its own.

Each model was seen to fail on a seeded fault in a scratch copy, and each counterexample became a bench case.

.. list-table:: Seeded faults
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Counterexample
     - Bench case
   * - forward from ``history2`` instead of ``history1``
     - clear both words, a merged update of word 0, an idle cycle, a merged update of word 0 again. The update
       at distance 2 takes the data of the clear.
     - ``test=pipeline`` (same word at distances 0 to 3)
   * - the arbiter grants a read-and-clear while a hit waits
     - a main hit on word 0 waits, the readout passes it and all beats go out, and the hit lands after the
       readout
     - ``test=backpressure`` and ``test=slow_timebase`` (updates and read-and-clear on the same words)


RTL freeze
----------

The RTL is frozen at commit d485a6a. Both levels were routed and repaired on that RTL, and ``signoff`` ran
on each. The misses that these runs found called for no RTL change: each was addressed in the flow, the
constraints or the ECO stages, and those still open are listed in signoff/pending. A later RTL change needs a reason from a report, a review finding or a failing test, and
is recorded with that reason in the run records.

Release 1.1 added the CLEAR packet to the command decoder as a functional ECO on the routed release 1.0 top.
Release 1.2 is a full rebuild of both levels, and its RTL holds the CLEAR packet in rtl/command_decoder.sv.

Release 1.4 added CONTROL bit 1 (``zoom_off``) to ``channel_config`` and ``window_control`` as a metal-only ECO
on the routed release 1.3 partition. In release 1.5 the bit is part of the RTL of ``channel_config``,
``window_control`` and ``rast_channel``, and both levels are rebuilt from it. The partition's ports and the
top's RTL are unchanged. Every earlier release is rebuilt from its own commit (Aflao-RAST releases).

