Aflao-RAST integration notes
============================

Aflao-RAST is delivered as one hard block, ``aflao_rast``, of about 4.4 by 2.8 mm in IHP SG13G2, with the
four ``rast_channel`` partitions merged into its GDS. It takes the four acquisition streams from the ADC capture
block on its west edge, talks to the display memory controller on its east edge, and has its test and status
ports on its south edge. The clock enters at the southwest corner, beside the ADC capture block that shares the
clock pad. Its behaviour and ports are given in the Aflao-RAST specification and the Aflao-RAST interface
specification.


Clock assumption
----------------

Every port budget of this block counts from the mean clock arrival at the block's own registers, not from the
clock pin. The chip must therefore balance the clocks of the ADC capture block and of the display memory
controller to that arrival. If the chip wired the clock pad straight to the ADC capture block, its data would
switch around this block's capture edge, about one insertion delay after the pad, and the acquisition budget
would not hold.

The block's own tree is limited to 5.1 ns of insertion delay from the ``clk`` pin to any flop or macro clock
pin at the slow corner, with 0.6 ns of skew across both levels. The mean insertion delay that the chip must
match is published here for each corner once it has been measured on the routed block with extracted
parasitics.

.. list-table:: Mean clock insertion delay from the ``clk`` pin
   :header-rows: 1

   * - Corner
     - Mean insertion delay
     - Spread (min to max)
   * - slow (1.08 V, 125 C)
     - to be measured
     - to be measured
   * - typical (1.20 V, 25 C)
     - to be measured
     - to be measured
   * - fast (1.32 V, -40 C)
     - to be measured
     - to be measured


Port budgets
------------

The budgets below are the external share of each cycle, measured from the mean clock arrival. Minimum delays
are 0. Every input is assumed to be driven by ``sg13g2_buf_4``, and every output carries 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Modes
     - Period
     - Input delay
     - Output delay
   * - ``acq*``
     - ``func``, ``bist``
     - 10 ns
     - 4.5 ns
     -
   * - ``cmd_*``, ``ro_*``
     - ``func``, ``bist``
     - 10 ns
     - 5.5 ns
     - 5.5 ns
   * - all other ports
     - ``func``, ``bist``
     - 10 ns
     - 4.0 ns (40%)
     - 4.0 ns (40%)
   * - every port
     - ``shift``
     - 40 ns
     - 16 ns (40%)
     - 16 ns (40%)

The acquisition budget is short because the ADC capture block is adjacent. The command and readout budgets are
longer because the display memory controller is far away. ``rst_n`` has no budget. It may be asserted at
any time, and its release is synchronized inside the block.


Reset and mode sequencing
-------------------------

The block has one reset, ``rst_n``, asserted asynchronously and released through an internal synchronizer.
The static inputs ``test_mode``, ``scan_en`` and ``mbist_mode`` select the mode. ``mbist_mode`` is taken only
while the block is in reset, and it must be stable from the assertion of ``rst_n`` until three cycles after its
release.

Functional start-up:

1. Hold ``rst_n`` low with ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0.
2. Release ``rst_n``. The block clears its planes for about 1,024 cycles and then raises ``cmd_ready``.
3. Write the settings of each channel, set CONTROL enable, and send COMMIT. Drawing starts at the next trigger.

Memory BIST:

1. Hold ``rst_n`` low with ``mbist_mode`` at 1.
2. Release ``rst_n``, raise ``mbist_start`` and hold it high.
3. Wait for ``mbist_done``, at most 11,000 cycles, and read ``mbist_fail`` and ``mbist_macro``.
4. Return to function through a reset with ``mbist_mode`` at 0, which clears the planes again.

In BIST mode the block ignores the acquisition streams and does not take commands, so the ADC capture block
may keep streaming. After scan test the SRAM contents are undefined, and a functional reset must follow.


Scan
----

The block uses full scan with mux-D flops. In scan shift ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at
25 MHz. ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` controls the flops directly during test,
and ``scan_en`` opens every clock gate. The SRAMs are on no chain.

``scan_in`` and ``scan_out`` are on the south edge under the spine and are 44 bits wide. The top's four chains
come first in the port vectors, followed by the ten chains of each of channel 0 to 3. Each chain stays inside
its level, holds at most 500 flops, and is within 10% of the longest chain in the block.


Memory BIST use
---------------

BIST runs March C- on both ports of all sixteen SRAMs in parallel. A run takes 10,263 cycles from the first
edge at which ``rst_n`` and ``mbist_start`` are both high to ``mbist_done``.
``mbist_fail[N]`` names the failing partition and ``mbist_macro[2N+1:2N]`` the lowest-numbered failing bank in
it. ``mbist_done`` and the results stay until the next reset. The run is started once per reset. Nothing is
added on the functional SRAM paths beyond each macro's own BIST multiplexer.


Hand-off views
--------------

``make`` builds every view from a clean checkout.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 18 24 58

   * - View
     - Level
     - Contents
   * - GDS
     - ``aflao_rast``
     - the top with the four partition layouts merged
   * - LEF
     - ``aflao_rast``, ``rast_channel``
     - abstracts with pins, obstructions and supply pins
   * - Liberty
     - ``aflao_rast``, ``rast_channel``
     - timing models at the slow, typical and fast corners
   * - netlist
     - ``aflao_rast``, ``rast_channel``
     - routed Verilog netlists with scan and clock trees
   * - SPEF
     - ``aflao_rast``, ``rast_channel``
     - extracted parasitics at the slow and fast corners
   * - SDC
     - ``aflao_rast``, ``rast_channel``
     - constraints for ``func``, ``bist`` and ``shift``, with the port budgets above

Figures that rest on an abstract or a typical-only SRAM model are marked as estimates where they are reported.


Pin order
---------

The pin order of each level is written from its routed database into ``build/handoff/aflao_rast.pins`` and
``build/handoff/rast_channel.pins``. Each signal pin has one line with its edge, name, layer, the centre of its
shape (x and y in um), its width along the edge in um and its direction. The lines run north, east, south and
west, west to east on the north and south edges and south to north on the east and west edges. The supply pins
are stripes over the core rather than edge pins, so they are given with their layer and number of stripes
only. Exact pin positions are taken from these files, because they can move with each build.

.. list-table:: ``aflao_rast`` pins by edge
   :header-rows: 1
   :widths: 10 34 46 10

   * - Edge
     - Place
     - Ports
     - Pins
   * - west
     - southwest corner
     - ``clk``, ``rst_n``
     - 2
   * - west
     - south margin, under ``u_channel0``
     - ``acq0_data``, ``acq0_trig``, ``acq0_trig_pos``
     - 35
   * - west
     - west channel, between ``u_channel0`` and ``u_channel1``
     - ``acq2_*``, ``acq3_*``
     - 70
   * - west
     - north margin, above ``u_channel1``
     - ``acq1_data``, ``acq1_trig``, ``acq1_trig_pos``
     - 35
   * - east
     - centred on the east channel
     - ``cmd_*``, ``ro_*``
     - 102
   * - south
     - under the spine
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``mbist_*``, ``stat_overflow``,
       ``stat_cmd_error``
     - 110
   * - north
     - none
     -
     - 0

Inside each group the pin placer sets the order, and bits of one bus are not kept in sequence (the
``scan_in`` and ``scan_out`` bits are interleaved, for example).

Every pin of ``rast_channel`` is on the east edge of its own layout, in five groups from south to north.

.. list-table:: ``rast_channel`` pins, south to north on its own east edge
   :header-rows: 1
   :widths: 24 66 10

   * - Group
     - Ports
     - Pins
   * - clock, reset and samples
     - ``clk``, ``rst_n``, ``smp_trig``, ``smp_trig_pos``, ``smp_data``
     - 37
   * - test and scan
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``stat_ready``, ``stat_overflow``
     - 24
   * - BIST
     - ``mbist_*``
     - 32
   * - readout
     - ``rd_*``
     - 68
   * - configuration
     - ``cfg_*``
     - 36

The top's file also gives each partition instance with its orientation, origin and outline. A pin at (x, y)
in the partition's own file lies at the following place in the top, where (X, Y) is the instance origin.
Every copy has its pin edge facing the spine. The groups run north to south in ``u_channel0`` and
``u_channel2``, and ``u_channel2`` and ``u_channel3`` have their pins on the west side of their outline.

.. list-table:: Partition pins in the top
   :header-rows: 1

   * - Instance
     - Orientation
     - Pin position in the top
   * - ``u_channel1``
     - R0
     - (X + x, Y + y)
   * - ``u_channel0``
     - MX
     - (X + x, Y - y)
   * - ``u_channel3``
     - MY
     - (X - x, Y + y)
   * - ``u_channel2``
     - R180
     - (X - x, Y - y)


Macro, BIST and scan map
------------------------

Each SRAM is tested by the collar of its own bank. Its BIST result appears as one bit of ``mbist_fail`` and,
when it is the lowest failing bank of its partition, as the code in ``mbist_macro``. A failing bank 0 and a
fault-free partition both give the code 0, and ``mbist_fail[N]`` tells them apart.

The map below is generated from the routed netlists of both levels and the traced scan chains, and the fail
bit and ``mbist_macro`` field of each macro are traced in the netlists from its collar's fail register to the
top's ports. The chain columns give the partition chains that hold the registers of the collar and of the bank
pipeline, followed by the top chains through that partition copy.

.. include:: macro_map.inc
