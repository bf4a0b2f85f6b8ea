equivalence-1: the final netlist proved equal to the RTL
========================================================

The equivalence tool proved the stitched netlist equal to the RTL, but its
direct proof of the placed netlist stopped undecided. Nothing proved the
netlist after the clock tree, repair and routing. This run, at commit
a0002d0 on the final netlist of the clean-1 layout (rebuilt in this checkout
with the same DEF), decides every point.

Cause
-----

The open points were the interpolator products of the lanes: ``y_i`` and
``y_q`` of each lane (``product_i[19:8]``, ``product_q[19:8]``), each a cone
of 1,000 to 1,550 gates over 33 inputs and registers. The proof follows the
synthesis steps down to the synthesized netlist, and a multiplier is decided
only where those steps still describe the candidate's structure. Timing
repair does not keep it: its remapping rewrites gates on the critical paths
of the multipliers. The stitched netlist has no remapped cell, the placed
netlist 159 and the final netlist 389, and in the cone of lane 0's ``y_i``
alone 96 remapped cells stand in for synthesized ones (cells counted once
for each bit whose cone they lie in).

Fix
---

The stitched netlist still has the structure that synthesis describes, so it
is the boundary that is kept. ``make equivalence`` now proves the final
netlist in two steps, each decided:

1. the stitched netlist against the RTL, with the synthesis steps as hints,
   as CI has done (scan outputs off both designs);
2. the final netlist against the stitched netlist, gate to gate, with the
   registers paired one to one by name (the strict claim), scan outputs
   compared.

The first claim is one way (every power-up of the stitched netlist acts as
one of the RTL), the second register by register, so together they give the
first claim for the final netlist. Both hold ``scan_en`` at 0 and leave
glitches on clocks and resets unchecked, as before. ``make signoff`` runs the
chain and fails on it, and ``make equivalence-bad`` turns one XOR gate of lane
0 (``_30792_``, on ``rate_excess[15]``) into an XNOR in a copy of the final
netlist, where the second step must find a difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof
     - verdict
     - wall time (4 threads)
     - compare points
   * - placed netlist against the RTL, direct (before)
     - undecided: 188 points in the lane products
     - 1,193 s (budget 1,200)
     - 2,347
   * - final netlist against the RTL, direct, stitched netlist added to the
       hints
     - undecided: 214 points in the lane products
     - 900 s (budget 900)
     - 2,347
   * - stitched netlist against the RTL
     - equivalent
     - 31 s
     - 2,347
   * - final netlist against the stitched netlist
     - equivalent, register by register
     - 2 s
     - 29,843
   * - final netlist with one inverted gate against the stitched netlist
     - not equivalent
     - 2 s
     - 29,843

The direct proof stays undecided with the stitched netlist among the hints,
so the chain is not a budget question. The sign-off command's own rtl check
is unchanged by this: it still rests 293 of 18,160 compare points on random
cycles.
