Release 1.5 timed at 9.0 ns
===========================

The routed databases of release 1.5 (closing build of 39103d5, runs/r32_closing_build.rst) were timed at the
9.0 ns grade before any change, through the project's own constraints with the period set in
constraints/grade.sdc (f8002f2), the 5% derate and the 0.3 / 0.05 ns uncertainties. Three sessions were run on
sign-off's exports of that build:

* the partition alone: ``signoff run signoff/rast_channel.toml --only timing`` with ``-D layout`` on the build's
  second ECO round, every port at 60% of the period outside (5.4 ns);
* the top alone on the partition's views: ``signoff run signoff/aflao_rast.toml --only timing``;
* the flat check across both levels (scripts/flat_timing.sh) in ``func``, ``bist`` and ``shift`` at the three
  corners, with ``FLAT_ENDPOINT_SLACK`` listing every endpoint under a limit, and scripts/endpoints.tcl for the
  partition alone.

At 10 ns the selection is every register-to-register path and absolute-delay port path under +1.0 ns and every
port path at 40% of the period under +0.6 ns. Timed at 9.0 ns, that selection is the set of failing endpoints,
so the classes below are the endpoints under 0 ns at 9.0 ns. The endpoints between 0 and +0.6 ns are listed as
well, because they are the next to bind once the design is rebuilt at the new period.

Results
-------

Only the slow corner fails. Hold is unchanged by the period.

.. list-table::
   :header-rows: 1

   * - session
     - setup, slow / typical / fast (ns)
     - failing endpoints (slow)
     - hold, slow / typical / fast (ns)
   * - partition alone, ``func`` and ``bist``
     - -0.222 / +1.108 / +1.847
     - 12 of 10,038
     - +0.317 / +0.186 / +0.101
   * - partition alone, BIST inputs split half and half (11e1ddf)
     - +0.123 / +1.350 / +2.004
     - 0
     - +0.317 / +0.186 / +0.101
   * - top alone on the views, ``func`` and ``bist``
     - -0.824 / +0.689 / +1.570
     - 63 of 4,353
     - +0.451 / +0.264 / +0.151
   * - flat, ``func`` and ``bist``
     - -0.829 / +0.654 / +1.544
     - 63
     - +0.319 / +0.186 / +0.101
   * - flat, ``shift`` (40 ns)
     - +10.091 / +14.042 / +16.301
     - 0
     - +0.319 / +0.186 / +0.101

The flat check's summary gave +4.822 ns of setup through the partition pins at the slow corner, which turned out
to be the reset's recovery path, since the check took the first path group's path (fixed in 942986f). Taken
over all groups, the worst setup into a partition was +3.400 ns, and no BIST register of a partition had an
endpoint under +2.5 ns (``FLAT_ENDPOINT_SLACK=2.5``, ``func``, slow). Insertion was 3.892 ns, skew 0.381 ns and
spine share 0.017 ns, as at 10 ns.

Failing classes
---------------

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst slack at 9.0 ns, slow
     - cause
   * - ``ro_ready`` into the readout registers (``ro_data``)
     - 63 (flat and top alone)
     - -0.829 flat, -0.824 top
     - five logic levels and a five-buffer enable tree after the pin's 0.95 ns of repeated wire
   * - BIST broadcast into the partition (``mbist_a_addr``, ``mbist_b_addr`` to ``bist_a_addr``, ``bist_b_addr``)
     - 12 (partition alone)
     - -0.222
     - the partition's 3.6 ns share holds three hold delay cells (about 2.0 ns at the slow corner)

No other class fails. The ``cmd_`` inputs, the ``ro_`` and ``cmd_ready`` outputs, ``acq*``, the clock gate
enables, the update loop, the spine and the partition's other pins all keep positive slack at 9.0 ns.

``ro_ready`` to ``u_readout_engine/ro_data[24]`` (flat, ``func``, slow; clock tree lines left out)::

     5.500    9.200 v input external delay
     0.106    9.306 v ro_ready (in)
     0.204    9.510 v wire4534/X (sg13g2_buf_8)
     0.208    9.746 v wire4533/X (sg13g2_buf_8)
     0.229   10.028 v wire4532/X (sg13g2_buf_8)
     0.188   10.249 v input1930/X (sg13g2_buf_1)
     0.231   10.481 ^ u_readout_engine/_5023_/Y (sg13g2_nor2b_1)
     0.223   10.705 v u_readout_engine/_5025_/Y (sg13g2_inv_1)
     0.155   10.861 ^ u_readout_engine/_9245_/Y (sg13g2_o21ai_1)
     0.250   11.112 ^ u_readout_engine/fanout2163/X (sg13g2_buf_8)
     0.265   11.382 ^ u_readout_engine/fanout2149/X (sg13g2_buf_4)
     0.279   11.666 ^ u_readout_engine/fanout2145/X (sg13g2_buf_2)
     0.235   11.904 ^ u_readout_engine/fanout2144/X (sg13g2_buf_2)
     0.239   12.144 ^ u_readout_engine/fanout2143/X (sg13g2_buf_2)
     0.125   12.272 v u_readout_engine/_9522_/Y (sg13g2_nor3_1)
     0.205   12.478 v u_readout_engine/_9523_/X (sg13g2_a21o_1)
             12.478   data arrival time
             12.284 ^ u_readout_engine/ro_data[24]$_DFFE_PP_/CLK
    -0.300   11.984   clock uncertainty
    -0.335   11.649   library setup time
             -0.829   slack (VIOLATED)

The input delay counts from the mean clock arrival (3.700 ns at the reference register), and the ``ro_data``
registers are clocked at 3.284 ns, so 0.42 ns of the 3.5 ns after the input delay goes to the spine's own skew.
The enable ``!ro_valid || ro_ready`` is formed before the fanout tree, so ``ro_ready`` passes every level of it.

``mbist_b_addr[1]`` to ``bist_b_addr[1]`` (partition alone, ``func``, slow)::

     5.400    7.484 v input external delay
     0.091    7.576 v mbist_b_addr[1] (in)
     0.661    8.237 v hold9143/X (sg13g2_dlygate4sd3_1)
     0.645    8.882 v hold7872/X (sg13g2_dlygate4sd3_1)
     0.181    9.063 v wire7370/X (sg13g2_buf_4)
     0.704    9.766 v hold7873/X (sg13g2_dlygate4sd3_1)
     0.188    9.955 v wire7369/X (sg13g2_buf_8)
     0.227   10.182 v wire7368/X (sg13g2_buf_8)
     0.178   10.360 v input4647/X (sg13g2_buf_1)
             10.360   data arrival time
             10.777 ^ bist_b_addr[1]$_DFF_P_/CLK (through the BIST clock gate)
    -0.300   10.477   clock uncertainty
    -0.338   10.138   library setup time
             -0.222   slack (VIOLATED)

Endpoints between 0 and +0.6 ns
-------------------------------

From the flat check in ``func`` at the slow corner (``FLAT_ENDPOINT_SLACK=0.6``), each class once for the four
partitions:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst slack (ns)
   * - ``cmd_valid`` to ``cmd_ready`` (five gates from the pin, through the shared ``take`` term)
     - 1
     - +0.070
   * - ``A_DOUT`` to ``read_data`` in each bank
     - 512
     - +0.122
   * - ``ro_ready`` to ``ro_valid``, ``rd_hold``, ``busy``, ``out_drop``, ``ro_last``
     - 11
     - +0.159 to +0.464
   * - ``B_DOUT`` to the BIST collar's ``b_read_data``
     - 512
     - +0.252
   * - ``cmd_valid`` to ``word_last``
     - 1
     - +0.275
   * - ``window_word`` to ``queue_start`` and ``zoom_phase_found``
     - 92
     - +0.328
   * - ``scan_in`` to scan data pins, timed in ``func`` at 40% of the period
     - 8
     - +0.379

The ``A_DOUT`` path at +0.122 ns is the macro's read: 7.826 ns from ``A_CLK`` to ``A_DOUT[4]`` with the 5%
derate (7.45 ns in the kit's slow view), 0.322 ns of register setup and 0.3 ns of uncertainty, with the macro's
clock (2.264 ns, behind nine delay buffers) 0.47 ns after the capture register's. It stays as specified, with the
register at the pins, because it passes.

What follows
------------

* ``ro_ready``: the registers that it controls take both next values from registers alone, and ``ro_ready``
  selects between them in one multiplexer ahead of each (4969707). The command link's ``cmd_ready`` gets the same
  treatment for ``cmd_valid`` and ``cmd_last``, with no register added.
* BIST broadcast: its inputs are split half and half (11e1ddf). The same release 1.5 partition then passes at
  9.0 ns with +0.123 ns, limited by the ``A_DOUT`` capture, so no register stage is added.

Not checked here: the update loop and the write path into ``B_DIN`` were not read path by path, since neither has
an endpoint under +0.6 ns.
