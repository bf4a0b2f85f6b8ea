cts-1: where the clock tree's power goes, and a tree without buf_16
====================================================================

The placed database of the current design (``detail_place``) was taken
through the clock tree with several settings, each in its own build folder
with its own copy of ``flow/``. Every try was judged after the tree by cell
count and the flow's clock report, the promising ones after global routing,
and three had the power check on the placed netlist after the tree
(``make power-stage``, slow corner, parasitics estimated from placement).
The base tree and the chosen one were carried through detailed routing and
finish, then extracted, and ``make clock-domains`` read them.

Where the power goes
--------------------

On the base tree, the power check's instance figures split the 3.174 mW of
the clock tree at full load as follows (slow corner, after the tree):

.. list-table::
   :header-rows: 1

   * - part of the tree
     - cells
     - full (mW)
     - partial (mW)
     - idle (mW)
   * - leaf buffers (drive registers)
     - 965
     - 1.385
     - 0.859
     - 0.021
   * - branch buffers below the clock gates
     - 342
     - 0.970
     - 0.623
     - 0.022
   * - clock gates
     - 237
     - 0.458
     - 0.305
     - 0.033
   * - upper tree (port to the first gates)
     - 34
     - 0.300
     - 0.300
     - 0.300
   * - delay chains (one buffer driving one buffer)
     - 44
     - 0.060
     - 0.051
     - 0.006

By cell, buf_8 drew 1.167 mW (429 cells), buf_4 0.852 mW (659), buf_16
0.369 mW (37), buf_2 0.210 mW and buf_1 0.117 mW. Buffers that only add
delay are a small part: 57 buffers drive a single buffer, mostly buf_1 on
nets of 5 to 30 um, and they draw about 0.13 mW with those of the upper
tree. Most of the power is in the leaves. There are 969 of them for the 5,502
registers of both clocks, 5.7 each on average, where the gate domains would
allow 770 at 8 registers each. At idle, the upper tree is nearly all of the
tree (0.300 of 0.382 mW), and 0.20 mW of that is its buf_16 cells on trunks
of 1.1 to 1.3 mm.

The skew that the builder leaves is small on its own estimate (0.131 ns
after the tree) and grows to 0.275 ns on global routes. The gated branches
with long trunks (``u_pass_control.u_table``, 700 to 790 um nets below its
gates) arrive up to 0.2 ns earlier on routes than on the placement estimate,
while short branches such as the register file's rate gates do not move.

Tries
-----

Clock power "proxy" is the timer's clock group (``report_power`` on the
stage, every gate taken as enabled); it is used only to rank tries. Skew is
the flow's clock report at the slow corner (``clocks_*.rpt``).

.. list-table::
   :header-rows: 1

   * - try
     - setting and reason
     - clock cells
     - proxy mW (tree / routes)
     - skew ns (tree / routes)
     - outcome
   * - base
     - flow as it is
     - 1,385
     - 3.06 / 2.98
     - 0.131 / 0.275
     - reference
   * - nobuf16
     - ``-buf_list`` without buf_16, because no clock net has more than
       8 loads and the buf_16 input doubles the parent's load
     - 1,389
     - 2.84 / 2.74
     - 0.143 / 0.266
     - carried to the end
   * - diam200
     - ``-sink_clustering_max_diameter 200``, to fill leaves up to 8
     - 1,354
     - 2.89 / 2.79
     - 0.170 / 0.282
     - 32 buffers fewer, less gain than nobuf16
   * - diam50
     - ``-sink_clustering_max_diameter 50``, short leaf nets with small
       buffers
     - 2,466
     - 3.06 / -
     - 0.143 / -
     - no gain, dropped
   * - nobuf16 and diam200
     - both
     - 1,277
     - - / 2.77
     - - / 0.282
     - register slew 102.9 ps and setup +0.412 ns on routes, dropped
   * - gates
     - clock gates moved to the centre of the pins they drive before the
       tree
     - 1,389
     - 2.63 / 2.53
     - 0.157 / 0.317
     - lowest power, skew too wide, dropped
   * - leaf sizes after the tree
     - each leaf buffer stepped down while its registers keep 75 ps and
       arrive no later than the latest register
     - 1,385
     - 3.03 / -
     - 0.139 / -
     - 29 steps only, because the balanced tree leaves no room at the late
       end, dropped
   * - buffer sizes on routes
     - every tree buffer stepped down, root first, on global routes while
       its registers keep 80 ps and the latest arrival; run ahead of the
       repairs, ahead of the incremental route and at the end of the stage
     - 1,385
     - - / 2.73
     - - / 0.289, 0.332, 0.283
     - run alone on the routes it cut skew from 0.274 to 0.237 ns, but the
       repairs' incremental routing reroutes the resized nets and undoes
       it, and at the end of the stage it left fast hold at +0.051 ns
   * - nobuf16 with sizes at the end of global routing
     - both
     - 1,389
     - - / 2.56
     - - / 0.278
     - hold +0.057 ns and skew 0.320 ns after finish, dropped

The power check on three of them (slow corner, clock tree by kind, mW):

.. list-table::
   :header-rows: 1

   * - try and stage
     - full
     - partial
     - idle
   * - base, after the tree
     - 3.174
     - 2.139
     - 0.382
   * - nobuf16, after the tree
     - 2.905
     - 1.955
     - 0.264
   * - nobuf16 with sizes, after global routing
     - 2.674
     - 1.782
     - 0.220

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - nobuf16
   * - setup, slow (flow's final report)
     - +0.586 ns
     - +0.557 ns
   * - hold, fast (flow's final report)
     - +0.100 ns
     - +0.066 ns
   * - register skew, ``make clock-domains``
     - 0.238 ns
     - 0.295 ns
   * - clock skew, sign-off ``clocks``
     - 0.227 ns
     - 0.288 ns
   * - clock slew, typical, sign-off ``clocks``
     - 53.5 ps
     - 58.3 ps
   * - router DRC
     - 0
     - 0

Without buf_16 the tree draws 0.27 mW less at full load, 0.18 mW less at
partial load and 0.12 mW less at idle, a third of the idle figure, mostly in
the upper tree (0.191 against 0.300 mW). Setup and hold stay within +0.45
and +0.06 ns. On these two layouts the register skew of the extracted layout
is 0.295 ns against 0.238 ns for the base, and the sign-off command's
``clocks`` check (``--only clocks`` on each final DEF, passing on both) read
0.288 ns against 0.227 ns, both over release 1.2's own target of 0.225 ns.
On global routes the two were 0.266 and 0.275 ns, so part of the difference
comes in detailed routing. One layout of each was made here, so the spread
between runs was not known. The clock slew at the typical corner stays within
65 ps in both.

The tree without buf_16 went into release 1.2 after a second layout: on the
function of the release (run power-1, layout c4) it read 0.206 ns in the
sign-off command's ``clocks`` check, against 0.242 ns for the same function
with buf_16, with 0.32 mW less at full load and 0.12 mW less at idle. So the
skew moves with the placement by more than the tree's buffer list moves it.

The last line of the power table was taken at global routing, because the
sizes are set there. The power check estimates parasitics from the
placement at either stage, so its clock tree line compares with the others.

What limits the tree's power
----------------------------

Most of the power is in the leaves, and their number and size follow from
the slew aim at the registers (83.6 ps at the slow corner) and the fanout
limit of 8. The clock pins of the registers load the leaf nets whatever the
tree does. The rest is bounded by skew. Every saving found here either
widened the skew on routes (gates among their registers, sizes set on
routes) or the slew (wider leaf clusters). The skew on routes already
missed the aim of 0.20 ns in the base, because the tree is balanced on placement
estimates, and the long trunks of some gated branches become faster once
routed. Until the tree is balanced on routes, a saving that costs skew
cannot be taken.

Not run: the whole sign-off, the power check on the final layouts, DRC by
the deck, the GDS.
