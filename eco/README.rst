Functional ECO
==============

A functional change to a released layout is made here as a patch, so that
the release's RTL and testbench stay as they are and make still rebuilds its
database. With ``rtl.patch`` in this folder (and ``tb.patch`` and
``bench_runs.txt`` where the tests change), ``make eco`` applies the patches
to copies in ``build/eco``, synthesizes the patched RTL, finds the registers
whose fan-in changed and the new ones, and lays the change out on the routed
database in ``build/acq`` in four steps:

.. list-table::
   :header-rows: 1

   * - step
     - script
     - what it does
   * - netlist
     - ``flow/eco_netlist.tcl``
     - removes the old cones and adds the new cells and nets (named from
       ``ECO_NAME``)
   * - placement
     - ``flow/eco_place.tcl``
     - places the new cells in fill near their loads, nothing else moves
   * - scan
     - ``flow/eco_scan.tcl``
     - stitches new flops into the shortest chains
   * - routing
     - ``flow/eco_route.tcl``
     - routes the changed nets incrementally

The final stage of the release then writes the hand-off database. While a
patch is present, ``make signoff`` runs on the ECO's layout with the sign-off
configuration ``signoff/acq-ECO_NAME.toml``, which the change must bring: the
locked limits, a ``[frozen]`` table from the routed release and goals on the
number of cells added and removed and the nets rerouted. Without a patch
``make eco`` stops with a message and ``make signoff`` takes the release's
own layout.

The stages last ran in release 1.1 (run eco-1), which changed the register
port's start-up wait on the routed database of release 1.0. That change is
part of the RTL since release 1.2.

Note that the placement step takes only a run of fill cells at least as wide
as the new cell. In release 1.1 no such run lay next to the start-up count's
clock gate, so the synchronizer's first stage was placed 74 um away from it
and its clock net raised the worst clock slew from 65 to 140 ps. A change
that adds flops behind an existing clock gate should look at that net's
slew after the placement step.

Metal-only ECO
--------------

The layout carries spare cells for a change that must leave the base layers
of a fabricated block alone. They stand in clusters of 21 cells on a 180 um
grid over the standard-cell area (see "Spare cells" in the floorplan
document), every instance named ``spare_NN_KIND`` with ``NN`` the cluster.
Each input is tied to a ``sg13g2_tielo`` or ``sg13g2_tiehi`` of its own
cluster, every output is open, the spare flops have their clock low and
``RESET_B`` high, and no spare is in a scan chain. ``make check-spares``
confirms all of this on the final DEF.

A metal-only change takes cells from the cluster nearest to the logic it
mends and works like this:

1. Pick the spares and cut their inputs off the tie nets. A tie net that
   keeps no load can stay, because a tie cell with an open output is
   harmless.
2. Connect the spares' inputs and outputs to the functional nets, and cut
   the functional nets that the change replaces. A spare flop takes the
   clock from the nearest clock gate or tree buffer of its domain, and
   ``RESET_B`` from the reset net of that domain. The timing of the new
   clock branch must be checked, as in the functional ECO above.
3. Route only the changed nets, with the spare cells and every other
   instance left where they are, and write the GDS.

Only the wiring layers may change: Metal1 to TopMetal1 (GDS layers 8, 10,
30, 50, 67 and 126) and the vias between them (Via1 to TopVia1, layers 19,
29, 49, 66 and 125). TopMetal2 belongs to the chip and is never touched.
Every layer below Metal1 must come out unchanged, above all Activ (1/0),
GatPoly (5/0), Cont (6/0), nSD (7/0), pSD (14/0) and NWell (31/0). We show
this with an XOR of the released GDS and the ECO's GDS that takes every
layer except the wiring layers above, which must leave no shape at all
(KLayout's ``strmxor`` can do this).

No metal-only ECO is made in this release, and no script for the XOR is in
the project yet. A change whose fix needs a cell that no nearby cluster has,
or a larger drive than ``_1`` and ``buf_2``, needs a full base-layer ECO.
