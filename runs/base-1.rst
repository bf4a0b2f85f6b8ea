base-1: release 1.1's function laid out afresh
==============================================

The register port change of release 1.1 and its ``reset_port`` test were
folded into ``rtl/`` and ``tb/`` (commit 275917c), and the whole flow ran
from synthesis to the GDS with the settings of release 1.0. No power change
was made. This run is the baseline of the power recovery of release 1.2.

Timing and clocks come from the sign-off command (``--only
slack,clocks,electrical``, all three passing), power from ``make
power-final`` (slow corner, extracted parasitics, activity of the bench runs
on the final netlist) and ``make power-breakdown``, and the skew's sinks from
``make clock-domains``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run eco-1)
     - base-1
   * - setup, ``func``, slow
     - +0.372 ns
     - +0.461 ns
   * - hold, fast
     - +0.043 ns
     - +0.054 ns
   * - clock slew
     - 140 ps
     - 66.9 ps
   * - clock skew (sign-off)
     - 0.340 ns
     - 0.278 ns
   * - cells (with tree, repair and scan buffers)
     - 39,878
     - 39,489
   * - full load, standard cells
     - 22.768 mW
     - 23.366 mW
   * - partial load
     - 14.691 mW (0.645)
     - 14.941 mW (0.639)
   * - idle
     - 0.663 mW (0.029)
     - 0.700 mW (0.030)

The fresh layout gains 89 ps of setup and loses the slew and skew of the ECO's
synchronizer, but it draws 0.60 mW more at full load than release 1.1. Its
clock tree takes 4.61 mW where release 1.1's took 4.10, so the difference is
mostly in the tree that the new placement gave, not in the function.

The skew of 0.278 ns comes from the depth of gating. In the project's report
(0.259 ns on the flow's own extraction) the earliest register is
``u_correlator.reported[1]``, one gate below the root, and the latest
``u_channelizer.u_polyphase.g_row[0].g_branch[14].sample[11]``, behind the
channelizer's step gate and a word gate. One-gate domains arrive at about
1.77 to 1.80 ns and two-gate domains at about 1.85 ns, and the polyphase word
domains, whose leaf nets have edges of about 170 ps, at 1.94 ns.

Power by kind, standard cells, slow corner (mW):

.. list-table::
   :header-rows: 1

   * - load
     - clock tree
     - registers
     - logic
     - total
   * - full
     - 4.610
     - 10.262
     - 8.495
     - 23.366
   * - partial
     - 3.096
     - 5.920
     - 5.925
     - 14.941
   * - idle
     - 0.560
     - 0.116
     - 0.023
     - 0.700

Power by unit (mW, slow corner, standard cells, the clock tree below each
unit's gates counted in the unit, SRAMs left out):

.. list-table::
   :header-rows: 1

   * - unit
     - full
     - partial
     - idle
   * - ``u_channelizer.u_polyphase``
     - 4.517
     - 4.297
     - 0.008
   * - ``u_channelizer.u_fft``
     - 3.992
     - 3.800
     - 0.005
   * - ``u_channelizer.u_reorder``
     - 1.622
     - 0.595
     - 0.002
   * - ``u_channelizer``, other cells
     - 0.749
     - 0.514
     - 0.052
   * - ``g_lane[0]``, ``[1]``, ``[2]``
     - 3.057, 2.674, 2.522
     - 0.041, 0.035, 2.526
     - 0.007 each
   * - ``u_buffers``
     - 2.021
     - 1.260
     - 0.011
   * - ``u_pass_control`` and its table
     - 0.880
     - 0.671
     - 0.074
   * - clock tree serving several units
     - 0.853
     - 0.833
     - 0.430
   * - the rest (arbiter, correlator, port, queue, repair buffers)
     - 0.480
     - 0.370
     - 0.094

Not run on this layout: the whole sign-off, DRC, LVS, IR drop, the hand-off
views. It was a measurement, and release 1.2's own run covers them.
