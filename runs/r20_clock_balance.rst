Partition clock tree balance
============================

The closing build of 78afaef (runs/r19_closing_build.rst) missed the flat timing check at the slow corner:
0.940 ns of skew across both levels against 0.6 ns, with 0.914 ns of it inside each partition copy, where
the specification's clock budget allows 0.35 ns (Clocking, Insertion delay and skew). This record traces the
spread to the partition's tree stage and gives the change and its first measurements.

Method
------

scripts/clock_arrivals.tcl writes, for every register and macro clock pin, its arrival and the cells above it;
scripts/clock_groups.py sums the table by the nearest clock gate above each sink. Each table below comes from
one such run in the ``func`` mode, slow Liberty (the flow platform's standard cells and the kit's SRAM view),
propagated clocks, partition clock pin driven as the mode's constraints give. Arrivals are from the partition's
clock pin. The parasitics are named in each table: placement estimates at the tree stage (the platform's clock
wire values, or Metal4's layer values), or the flow's own extraction of the routed base variant (6_final.spef).
The ungated group of these tables includes the SRAMs' clock pins. These are partition-only figures, not the
sign-off run's and not the flat check's.

Where the spread came from (78afaef)
------------------------------------

.. list-table:: Mean arrival of each gate's registers minus that of the ungated registers (ns), slow corner
   :header-rows: 1

   * - group (sinks)
     - tree stage, platform clock wires
     - tree stage, Metal4 clock wires
     - routed, flow extraction
   * - BIST gate (307)
     - +0.091
     - -0.151
     - -0.210 (earliest sink 1.669 ns)
   * - datapath gate (1,084)
     - +0.121
     - -0.082
     - -0.074
   * - bank 0 / 1 / 2 readout slots (160 each)
     - +0.13 / +0.04 / +0.16
     - -0.05 / -0.11 / -0.01
     - -0.08 / -0.10 / -0.04
   * - bank 3 readout slots (160)
     - +0.588
     - +0.431
     - +0.452 (latest sink 2.583 ns)
   * - all sinks, earliest to latest
     - 2.073 to 2.905
     - 1.831 to 2.650
     - 1.669 to 2.583 (0.914)

Three causes were read from the paths:

* Bank 3's readout slots. split_clock_fanout gave its split buffer the leaf master whatever it drove, and bank
  3's slot tree, unlike the other three, has a level of ``sg13g2_buf_16`` under the split: the ``sg13g2_buf_4``
  drove 0.130 pF in 0.347 ns. That bank's tree also has one more level than the others, and its gate is fed
  through four of the tree builder's delay buffers where bank 0's has two.
* Registers on branching buffers. Eight BIST registers hung directly on a level-3 buffer of the BIST tree,
  eight datapath registers on a level-5 buffer and twelve ungated registers on level-6 buffers, each one leaf
  stage (0.19 to 0.21 ns) ahead of their neighbours.
* Gated against ungated branches. The tree builder balances each gate's subtree against the ungated tree with
  its own estimate, before the split and the leaf sizing. The BIST registers ended 0.21 ns ahead.

The tree stage's estimate with the platform's clock wire values ranks the groups differently from the routed
extraction: the root buffer of the macro and gate tree, at the end of a long net from the partition's clock
pin, had its output at 0.908 ns on the estimate against 0.564 ns routed, while the ungated tree's delay chain
next to the pin moved by 0.06 ns. With Metal4's layer values for clock wires the estimate came within 0.06 ns of the routed offsets
for every group, so the balance below is judged on that estimate.

The change
----------

flow/common/clock_fanout.tcl, run in the tree stage's hook before timing repair (flow/common/post_cts.tcl),
on the partition only (``CLOCK_BALANCE_TOLERANCE`` in flow/rast_channel/backend.mk):

* a split buffer that drives buffers takes its driver's master; one that drives register clock pins alone
  keeps the leaf master;
* registers on a buffer that also drives the next level of the tree are moved behind a leaf buffer of their
  own, in groups of up to eight (23 buffers on this partition);
* each gate's registers are brought to the ungated registers' mean at the slow corner, on the Metal4
  estimate: a leaf buffer ahead of an early gate's clock pin, and a late gate's clock pin moved one buffer up
  the tree, until the offset is within 0.05 ns or half the last step. The platform's wire values are restored
  afterwards, so timing repair sees the same estimate as before.

The top has no clock gate and is left as built.

Development run (change on 78afaef, partition only)
----------------------------------------------------

The partition's tree stage ran again from the closing build's placement at 8 threads, then routing and the
finish stage. The balance left every gate within +0.08 / -0.07 ns of the ungated mean on the Metal4 estimate.

.. list-table:: Routed base variant, flow extraction, slow corner (ns)
   :header-rows: 1

   * - figure
     - 78afaef
     - with the change
   * - earliest sink
     - 1.669 (BIST register)
     - 1.871 (BIST register)
   * - latest sink
     - 2.583 (bank 3 readout slot)
     - 2.195 (SRAM clock pin)
   * - spread over all 4,740 sinks
     - 0.914
     - 0.324
   * - BIST / datapath / bank 3 slots, against the ungated mean
     - -0.210 / -0.074 / +0.452
     - -0.091 / +0.045 / +0.042
   * - hold buffers inserted at the tree stage
     - 1,813
     - 1,829

The held BIST mode in the flat check
------------------------------------

The closing build's setup miss (-0.618 ns) was not a clock tree miss. It starts at the top's held BIST mode
register (``u_test_control/mbist_mode_held``) and runs into the partition's ``mbist_mode`` pin, through two
hold delay cells there (1.27 ns), weak fanout buffers and the write arbiter, to ``sram_a_men``: 9.47 ns of
data path, with the capture register at the partition's mean arrival. Neither level times that path as a
one-cycle path: each partition's ``func`` and ``bist`` constraints hold ``mbist_mode`` by case analysis, and
the partition's flow gives it two cycles. The register loads the pin only while the block is in reset, and
the pin is stable from the assertion of ``rst_n`` until three cycles after its release (integration notes,
Reset and mode sequencing).

The top's ``func`` and ``bist`` constraints now hold the register's output at the mode's value (0 and 1),
with a guard that stops the constraints when the pattern matches no pin; the guard was seen to stop on a
copy whose pattern names no register. tests/cases/mode_proofs/held_mode proves, with test_mode at 0 and the
pin held at one value, that the register changes only at an edge in reset and equals the pin's value once
one edge has passed in reset (``make mode-proofs``: PASS; the variant with the pin left free: FAIL at step
1). The flat check, run again on 78afaef's sign-off netlists and extraction with these constraints, read a
setup WNS of +0.327 ns at the slow corner in ``func`` and ``bist`` (it had read -0.618), hold +0.276 ns, and
still failed on skew (0.940 ns), which the tree change above addresses.

The sign-off figures of both levels and the flat check come from the closing build that follows these changes
(runs/r21_closing_build.rst): the flat check's skew there is 0.396 ns at the slow corner, and its setup WNS +0.249 ns.
