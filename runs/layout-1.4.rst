layout-1.4: the register port band at its cause, spare cells and the tree
=========================================================================

Release 1.4 keeps release 1.3's RTL and lays it out afresh, so every trial
ran the flow from synthesis at four threads, then ``make spef`` and
``signoff run signoff/acq.toml --only slack,clocks,electrical``, and most
then the power check. Each trial is one change against the one before it.

Band and keep-out
-----------------

Release 1.3 left the band's density cap (a partial placement blockage) in
place through detailed placement, which took it as closed and moved every
cell out of the band. In L1 the cap is destroyed once global placement has
spread the cells, and the keep-out's blockage is widened by 10 um on its
open sides while they spread. The band then keeps its cells: 260 cells
lie in it after detailed placement, against none in release 1.3, and the
port buffers stand at their pins without the relocation after the tree. No
cell centre lies in the keep-out after global placement (release 1.3's
``place.def`` had inverter ``_47594_`` 7.29 um inside). The router left 0
violations and 0 antenna faults. Repair's slew margin went back from 30% to
15%, and the sign-off ``electrical`` check passed all 19 items with it in
L1 and in every later trial, so the 880 um net that needed 30% is gone with
the eviction that made it.

The cost is idle power. The port's cells in the band take a clock branch
into that corner, and idle rose from 0.534 mW (release 1.3) to 0.657 mW,
2.94% of full load, close to the target of 3%. Run power-2 had measured
about 0.1 mW for the same placement.

Hold
----

L1 read hold +0.035 ns at the fast corner, into ``A_ADDR[4]`` of sample
buffer 1 from ``u_buffers.write_addr[4]``, under release 1.0's +0.043 ns.
Repair meets hold with a margin of 0.1 ns on the global routes, and the
flow's own extraction read +0.048 ns and sign-off +0.035 ns on that path.
A margin of 0.15 ns (L2) left +0.101 ns but took 1,199 hold buffers against
285, so the flow keeps 0.13 ns.

Spares and the clock tree
-------------------------

The spare clusters (L3) are fixed before global placement, so the placement
and the tree move. Setup stayed above +0.417 ns, but the skew rose from
0.215 to 0.245 ns and idle from 2.94% to 3.05%. The tree builder reported
0.169 ns of skew for a bound of 0.15 ns and expected routing to add 0.074
ns, and the clock report read 0.137 ns on the placement estimate at the
tree and 0.215 ns on the global routes, where the long branches came out
early. Four trials aimed at the skew:

- L4, a bound of 0.1 ns: the builder reached 0.135 ns, sign-off 0.255 ns.
- L5, the clock wire estimate from Metal3 to Metal5, which carry most of
  the routed clock wire (67 mm on Metal5, 41 mm on Metal4, 37 mm on Metal3
  and 30 mm on Metal2): the builder and repair gave the same layout as L3,
  so they do not take that estimate, and the change was dropped.
- L6, a bound of 0.05 ns: the builder reached 0.109 ns and sign-off 0.197
  ns, but the insertion delay rose by 0.17 ns, and full load rose to 23.84
  mW and idle to 3.4%.
- L7, the layout tool's own tree repair after repair on the global routes:
  the estimate on the global routes fell from 0.264 to 0.206 ns, but after
  detailed routing sign-off read 0.442 ns, setup +0.305 ns and clock slew
  72 ps.
- L8, estimates from the extraction rules in every stage: the builder
  reported 0.268 ns and the flow's final report 0.270 ns, so the trial was
  stopped before sign-off.

L7 and L8 used the layout tool's own commands through a hook, and neither
is in the flow.

L9 goes back to L3's tree and moves the spares instead: the clusters are
fixed into the placement after global placement, on the same grid and by
the same query of free rows, and legalization moves the logic's cells out of
their way. The logic then keeps the global placement of L1. Idle fell to
2.96% of full load, full load to 22.376 mW and setup rose to +0.591 ns,
while the skew widened to 0.273 ns and the clock slew rose to 64.5 ps, just
under its target of 65 ps. The spare check passed, with every register
outside the closed areas within 145 um of a cluster. Release 1.4 is built as
L9, and its skew target stands in the pending list with the three attempts
above (L4, L6 and L7).

Figures
-------

Power is standard-cell power at the slow corner from the power check (full
load, the ``partial`` run, the ``partial_low`` run and idle). A dash marks a
figure that was not measured. The spare work's own clone ran L3's spares
with a hold margin of 0.1 ns and read setup +0.367 ns, hold +0.056 ns and
skew 0.262 ns.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup (ns)
     - hold (ns)
     - skew (ns)
     - clock slew (ps)
     - full (mW)
     - partial
     - channels 0 to 3
     - idle
   * - release 1.3
     - run release-1.3
     - +0.518
     - +0.057
     - 0.176
     - 60
     - 22.433
     - 56.8%
     - 62.4%
     - 2.4%
   * - L1
     - band cap off after global placement, keep-out margin, slew margin 15%
     - +0.540
     - +0.035
     - 0.215
     - 53.8
     - 22.322
     - 57.4%
     - 62.9%
     - 2.94%
   * - L2
     - hold margin 0.15 ns
     - +0.538
     - +0.101
     - 0.228
     - 57.3
     - 22.398
     - 57.3%
     - 62.8%
     - 2.95%
   * - L3
     - L1 with the spare cells and a hold margin of 0.13 ns
     - +0.442
     - +0.091
     - 0.245
     - 53.7
     - 22.497
     - 57.2%
     - 62.7%
     - 3.05%
   * - L4
     - tree bound 0.1 ns
     - +0.514
     - +0.078
     - 0.255
     - 53.3
     - \-
     - \-
     - \-
     - \-
   * - L6
     - tree bound 0.05 ns
     - +0.525
     - +0.073
     - 0.197
     - 53.6
     - 23.839
     - 57.3%
     - 62.7%
     - 3.4%
   * - L9
     - L3 with the spares fixed after global placement
     - +0.591
     - +0.065
     - 0.273
     - 64.5
     - 22.376
     - 57.5%
     - 63.1%
     - 2.96%
   * - L7
     - tree repair on the global routes
     - +0.305
     - +0.037
     - 0.442
     - 71.9
     - \-
     - \-
     - \-
     - \-

What went unchecked
-------------------

- L2 and L3 were judged on one layout each. The figures of a layout repeat
  exactly at four threads, but another draw of the same settings was not
  made.
- L4 and L7 ran no power check, and L8 no sign-off.
