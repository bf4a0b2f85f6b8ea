readback-1: hand-off views read back in a two-copy top
======================================================

We read the hand-off views back the way the chip will use them, to see that
they describe the layout they were written from. ``make views THREADS=4``
and ``make readback THREADS=4`` ran on commit bbbfc41 with the read-back
scripts not yet committed. The flow's inputs are those of run clean-1 (only a
comment changed since), and the final layout came from the shared build of
that commit: final DEF sha256 ``80315b29...``, netlist ``3ca2eebc...``,
abstract LEF ``26a846ef...``, slow Liberty ``97c07e46...``. A rebuild of the
whole flow in the same checkout gave the same final DEF and netlist, byte for
byte.

What was run
------------

The block's own side reads the final DEF with one corner's kit libraries and
that corner's extracted SPEF, under the constraints the timing models were
written from (``func`` mode, without the input drivers, 5% derate). The top
reads only the technology LEF, the cell LEF, the abstract LEF and the three
Liberty views, with a Verilog top of two copies placed side by side, 100 um
apart. Both sides then set every port delay to 0 against its own clock port
and the uncertainty to 0, so that the worst slack of a port group gives a
bare time: setup is the period less the setup slack, hold is the negated
hold slack, and the clock-to-output times are the period less the setup
slack and the hold slack. Both sides are timed once as written and once with
the constraints' driver (``sg13g2_buf_4``) on every input. Each comparison
allows 20 ps.

Pins and keep-out
-----------------

All 223 pins of the abstract (221 signal pins, ``VDD`` and ``VSS``) have the
same direction, layers and rectangles as in the final DEF, to the nanometre,
and the outline is the same (1,557.6 x 1,247.4 um). Both copies placed with
all 221 signal pins connected.

::

    pins: 223 in the abstract, 223 in the final DEF, 0 differ
      east Metal3: 95 pins: chn_i[*] chn_index[*] chn_q[*] chn_valid rpt_data[*] rpt_ready rpt_valid
      inside TopMetal1: 2 pins: VDD VSS
      south Metal2: 83 pins: cfg_ack cfg_addr[*] cfg_rdata[*] cfg_req cfg_wdata[*] cfg_write
      west Metal3: 43 pins: clk_cfg clk_core rst_cfg_n rst_core_n scan_en scan_in[*] scan_mode scan_out[*] smp_i[*] smp_q[*] smp_valid
    keep-out 1233.76 923.62 1557.6 1247.4 um: 0 shapes of the abstract in it

In the first read-back the abstract's obstructions were the block's own
shapes on each layer, not a full cover (93% of the outline on Metal1, 91% on
Metal2 and Metal3, 78% on Metal4, 76% on Metal5 and 53% on TopMetal1,
measured once from the LEF outside ``make readback``). A chip router could
then have run wires through the gaps. The abstract now blocks each of Metal1
to TopMetal1 over the whole L shape, and ``make readback`` on it gave the
same pins, keep-out and timing result.

Port timing at the slow corner
------------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - time (ns)
     - Liberty
     - block
     - difference
     - Liberty, with drivers
     - block, with drivers
     - difference
   * - ``smp_*``
     - setup to ``clk_core``
     - -0.039
     - -0.039
     - 0.000
     - -0.065
     - -0.064
     - -0.001
   * - ``smp_*``
     - hold to ``clk_core``
     - 1.336
     - 1.336
     - 0.000
     - 1.365
     - 1.364
     - +0.001
   * - ``rpt_ready``
     - setup to ``clk_core``
     - 0.564
     - 0.564
     - 0.000
     - 0.545
     - 0.546
     - -0.001
   * - ``rpt_ready``
     - hold to ``clk_core``
     - 1.253
     - 1.253
     - 0.000
     - 1.286
     - 1.285
     - +0.001
   * - ``cfg_*`` inputs
     - setup to ``clk_cfg``
     - 0.204
     - 0.204
     - 0.000
     - 0.382
     - 0.369
     - +0.013
   * - ``cfg_*`` inputs
     - hold to ``clk_cfg``
     - 0.638
     - 0.638
     - 0.000
     - 0.639
     - 0.640
     - 0.000
   * - ``chn_*``
     - ``clk_core`` to output, latest
     - 3.169
     - 3.167
     - +0.002
     - 3.221
     - 3.219
     - +0.003
   * - ``chn_*``
     - ``clk_core`` to output, earliest
     - 2.305
     - 2.305
     - 0.000
     - 2.352
     - 2.352
     - 0.000
   * - ``rpt_valid``, ``rpt_data``
     - ``clk_core`` to output, latest
     - 2.777
     - 2.775
     - +0.002
     - 2.830
     - 2.827
     - +0.003
   * - ``rpt_valid``, ``rpt_data``
     - ``clk_core`` to output, earliest
     - 2.201
     - 2.201
     - 0.000
     - 2.248
     - 2.248
     - 0.000
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg`` to output, latest
     - 3.502
     - 3.501
     - +0.001
     - 3.570
     - 3.568
     - +0.002
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg`` to output, earliest
     - 1.527
     - 1.527
     - 0.000
     - 1.589
     - 1.588
     - +0.001

The worst ``smp_*`` setup path ends at the enable of the channelizer's sample
clock gate (``smp_valid``), whose clock comes late, so the setup time is
slightly negative. The typical and fast Liberty views agree as closely. The
largest difference at either corner is +0.011 ns, again the setup time of the
``cfg_*`` inputs with drivers, where the Liberty is the more pessimistic.
Both copies gave the same figures at every corner.

::

    PASS readback: pins, keep-out and port timing of the views agree with the final layout

What did not match at first
---------------------------

The first read-back set no derate in the top, on the view that the model
carries the block's own. The setup and hold times matched, but every
clock-to-output time came out 5% off:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` or ``clk_cfg`` to output, slow
     - top without derate
     - top with the block's derate
     - block
   * - ``chn_*``, latest / earliest
     - 3.018 / 2.426
     - 3.169 / 2.305
     - 3.167 / 2.305
   * - ``rpt_valid``, ``rpt_data``, latest / earliest
     - 2.645 / 2.316
     - 2.777 / 2.201
     - 2.775 / 2.201
   * - ``cfg_ack``, ``cfg_rdata``, latest / earliest
     - 3.335 / 1.607
     - 3.502 / 1.527
     - 3.501 / 1.527

The timing models carry the derate in their setup and hold checks but not in
their clock-to-output arcs, which the timer derates as cell delays. The
chip must therefore apply the block's 5% cell derate to its copies, and the
read-back now takes the derate lines from the block's constraints. This is
stated in *Integration notes*, section Views.

Seen to fail
------------

``make readback-bad`` copies the views with ``chn_valid`` moved from Metal3 to
Metal4 in the abstract and the first setup value of ``rpt_ready`` raised by
0.1 ns in the slow Liberty, and the read-back fails on both:

::

    FAIL pin chn_valid: abstract OUTPUT {{Metal4 1556880 634100 1557600 634300}}, final DEF OUTPUT {{Metal3 1556880 634100 1557600 634300}}
    FAIL rpt_ready at slow, without drivers: the Liberty differs from the block by +0.100 ns
    FAIL readback: 2 differences between the views and the final layout

Not checked
-----------

The views were read into the router and its timer only, not into another
tool. The GDS, SPEF, netlist and SDC views were not read back. The Liberty
views are of ``func`` mode, so ``shift`` timing, the scan ports and the reset
ports are not compared, nor are the minimum pulse width, minimum period and
clock insertion arcs. The block's side is the flow's own timing with the
flow's extracted SPEF, not a sign-off run.

Routing to the pins
-------------------

``make pin-access`` (``flow/pin_access.tcl``) checks that a chip router can
reach the signal pins although the abstract blocks Metal1 to TopMetal1 over
the whole outline. A test top places one copy of the block with a 201.6 um
margin on each side and routes 62 nets from its die edge to 20 west, 18 east
and 20 south pins, one of them between neighbouring block pins on each edge
(0.84 um apart on Metal3, 0.96 um on Metal2). A second top takes all 221
signal pins out. Both route completely with 0 router violations, and every
wire enters on the pin layer and ends inside the 0.72 um pin shape.
OpenROAD's own detailed router, run once by hand on the same tops, also
ended with 0 violations and no pin without an access point.
``make pin-access-bad`` moves ``clk_cfg`` 10 um inside the blockage, and
global routing then overflows at that pin, as it must.

.. list-table::
   :header-rows: 1

   * - top
     - nets routed
     - block pins reached
     - router violations
   * - 58 ports and 4 neighbour nets
     - 62 of 62
     - 66 of 66
     - 0
   * - every signal pin
     - 221 of 221
     - 221 of 221
     - 0

No DRC ran on a merged top GDS, the test tops have no power grid, and
crossing the block on TopMetal2 was not routed.
