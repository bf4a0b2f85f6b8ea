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
