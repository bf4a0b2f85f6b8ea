eco-1: register port ECO on the routed 1.0 database
====================================================

The fault
---------

Release 1.0 needs ``clk_cfg`` at 30 MHz or faster. We swept a short core
reset over the acknowledge's trip of a write, at 5, 20 and 50 MHz, in the
patched testbench's ``reset_port`` run on the released RTL
(``make bench-1.0-fails``) and in the register port's own bench
(``make cfg-port-1.0-fails``). Both fail at 5 and 20 MHz and pass at 50 MHz.
The access is repeated, not lost or torn. The acknowledge of a write made
before the reset is still in the ``clk_cfg`` synchronizer when the core's
8-cycle wait ends. The core sees the request level still at 1 and makes the
write again on the reset values, and then ``cfg_ack`` rises with the read
data from before the reset. The host is told the value that the register held
before the reset, while the write was made after it::

  5 MHz: 4 swept moments repeat an acknowledged write
  S4: a core reset of 7 ns released 706.2 ns after the request of a write of
  RATE[7] at 5 MHz: cfg_ack brings 2d3c5 from before the write, and RATE[7]
  holds 12c3a, so the write was made again after its acknowledge
  20 MHz: 10 swept moments repeat an acknowledged write
  50 MHz: pass, as documented for release 1.0

  5 MHz: 857928.181 ns: access 502 ( read 8008) is made again 24.8 ns after
  cfg_ack rose for it
  5 MHz: sweep of 834 core resets: 315 acknowledges kept, 493 accesses made
  after the release, 26 failed
  20 MHz: sweep of 233 core resets: 165 acknowledges kept, 51 accesses made
  after the release, 17 failed

The window is a few core cycles wide, between the end of the wait and the
fall of the request level, which is why the released port's own random
bench had not found it. Its check now also fails on an access made after the
port's own ``cfg_ack`` rose, where before it knew only the host's later
sample.

The patch
---------

``eco/rtl.patch`` changes the register port alone. The ``clk_cfg`` side
inverts a level at every edge, and the core synchronizes it on the gated
clock of its start-up count and keeps the last value seen. After the 8
cycles the count steps only on a change of that level, and the core takes
requests once it has seen four ``clk_cfg`` edges. Four flops and 13 gates,
and the fan-in of the count, of the count's clock gate and of the capture
changes. The count's step is added rather than used as an enable, so that
its registers keep their names and form. The patched RTL passes every bench
run (11, with ``reset_port`` at 5, 20 and 50 MHz), the port's own bench at
5, 20 and 50 MHz, and the four- and five-lane runs. The review of the change
found no fault and five notes (*Design review*, Review of ECO 1).

The ECO stages
--------------

Each is one flow script on the database of the stage before, starting from
the routed 1.0 database, and ``make eco`` runs them after the 1.0 flow.

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
   * - synthesis
     - the patched RTL, with the released script (9 s)
   * - ``scripts/eco/cones.py``
     - both netlists simulated on 4096 random values of every register and
       port: 7 of 17,418 endpoints changed (the count's four registers, the
       access register, the capture gate and the count's gate), 4 new
       registers, 13 gates in their cones
   * - ``eco_netlist``
     - the cones taken in, shared nets (resets, clocks) from pins whose net
       has room under the fanout limit of 8, and 9 gates of the old fan-in
       removed as dead
   * - ``eco_place``
     - each new cell in the run of fill nearest the mean of its neighbours,
       35 fill cells removed, every other cell held while the placer checked
       legality (no cell moved)
   * - ``eco_scan``
     - the clk_cfg flop ahead of a clk_cfg flop of chain 0, the synchronizer's
       two stages together in chain 1, the level seen in chain 7, one flop of
       chain 1 moved to chain 2 to keep the lengths within one (688 688 688
       688 687 687 687 688); each with the nearest scan enable net that has
       room
   * - ``eco_route``
     - fill back, and the 37 changed nets drawn again by the incremental
       global router and the detailed router; 0 violations, 0 antennas
   * - finish
     - the 1.0 stage: DEF, netlist, database, GDS

The first trial connected the synchronizer's resets to a reset net that
already had 8 loads, which sign-off's ``electrical`` check failed (fanout 10).
That was the repair the change called for, and the netlist stage now takes
each shared net from the first pin of a list whose net has room. Timing
needed no repair, but the change costs setup margin, as below.

Setup margin
------------

The block's worst setup path, from ``u_buffers.read_select[0]`` to
``u_buffers.bcast_word[15]``, runs through cells that share rows with the
register port's core half, where the new cells and wires go. The flow's
extracted timing of the same endpoints before and after shows the cost: 42
endpoints of the sample buffers lose more than 5 ps, at most 52 ps, and
bcast_word[15] loses 42 ps (0.977 to 0.935 ns in the flow's terms). Two nets
of that path gained 2.3 and 2.7 fF, one because the detailed router moved
it to make room for the new wires and one from a new neighbour. The router
draws 37 nets again and moves 37 more.

Two changes were tried and dropped. Keeping the new cells out of the fill
beside any cell with less than 1.3 ns of flow slack moved few of them,
because the cones' own registers sit in those rows, and the cost stayed the
same (41 ps). Keeping the wires of the nets that only lost or gained a pin,
and letting the router add the new branches, routed clean but cost 59 ps on
the same endpoint, as the router then moved other neighbours. A third
trial, after the run, routed the changed nets in a scratch session from the
DEF in which every other net's wiring was held as fixed special wiring, to
splice their routes back. The router left 4 violations there after 30 rounds
(8 minutes), so that stays open: the held wires leave too little room at some
of the changed nets' pins.

Sign-off
--------

A fresh clone of commit 29ef56e, with an empty build folder and the lock folder
beside it, ran ``make signoff HANDOFF_RUN=eco-1`` in one go in 60 minutes:
the 1.0 flow to its routed database, the ECO stages, the sign-off command on
``signoff/acq-eco1.toml`` with ``--record``, every own check on the ECO's
layout and the hand-off views::

  PASS  frozen       7 of 7 items passed, 484 s
        note: placement: frozen.except allows 9 changes
        note: clock_tree: frozen.except allows 4 changes
  PASS  equiv        6 of 6 items passed, 223 s
  PASS  slack        39 of 39 items passed, 231 s
  PASS  drc          3 of 3 items passed, 2509 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS acq-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS signoff: the sign-off command, every own check and the hand-off views

The record check has no row to compare with in a first run, and
``--record`` wrote the ``acq-eco1`` rows of ``runs/signoff.csv``. The
equivalence chain decided every point (patched RTL against its synthesized
netlist in 20 s, the final netlist against that in 7 s). The sign-off
command's release run on the same build (``signoff run
signoff/acq-eco1.toml --release -j 8``, 19 minutes) passed every release bar
with nothing pending, the record check now comparing with the new rows::

  PASS  drc          3 of 3 items passed, 1149 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS acq-eco1: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules, which the release run leaves out at this size,
ran and passed in the ``make signoff`` run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run release-1.0)
     - release 1.1 (run eco-1)
   * - setup, ``func``, slow
     - +0.417 ns
     - +0.372 ns
   * - setup, ``shift``, slow
     - +2.331 ns
     - +2.331 ns
   * - hold, fast
     - +0.043 ns
     - +0.043 ns
   * - clock slew, clock skew
     - 65 ps, 0.225 ns
     - 140 ps, 0.340 ns
   * - partial and idle load, of full load (slow)
     - 0.645, 0.029
     - 0.645, 0.029
   * - full, partial, idle load (slow, standard cells)
     - 22.754, 14.679, 0.653 mW
     - 22.768, 14.691, 0.663 mW
   * - register port, ``u_cfg_port`` other cells, full and idle load
     - 0.052, 0.052 mW
     - 0.060, 0.061 mW
   * - placed cells, cell area
     - 39,870, 672,453 um2
     - 39,878, 672,752 um2
   * - flops, free of clock gates
     - 5,497, 19
     - 5,501, 20
   * - chain lengths
     - 687 (7), 688 (1)
     - 687 (3), 688 (5)
   * - IR drop, DRC, LVS
     - 0.10%, 0, clean
     - 0.10%, 0, clean
   * - bench runs, coverage, mutants
     - 10, 100% / 98.2%, 93.3% / 95%
     - 11, 100% / 98.2%, 93.3% / 95%
   * - ``clk_cfg`` across a core reset
     - 30 MHz or faster
     - any up to 50 MHz

The ECO itself: 17 cells added, 9 removed, 0 resized, 0 moved, 74 nets
drawn again (37 that the flow destroyed and 37 neighbours that the router
moved), 35 fill cells taken out and the gaps refilled. The new flop on
``clk_cfg`` is free of clock gates like the handshake flops beside it, and
the three on ``clk_core`` share the start-up count's gated clock. The idle
load rose by 10 uW from the level that inverts at every ``clk_cfg`` edge.
The clock slew rose at the synchronizer's first stage, placed 74 um from the
clock gate because no run of fill nearer was wide enough for a scan flop.
The register port's line of release 1.0 comes from the new unit split run
on release 1.0's layout (layout flow cells given to the units they serve).
The hand-off folder's manifest names run eco-1, and the
views read back with the same results as in run readback-1 (223 pins match,
port times within 13 ps, both test tops routed with no violations).

Release 1.0 by its own target
-----------------------------

``make signoff-1.0`` ran afterwards in the working checkout of main, whose
build files and flow were those of 29ef56e (later commits changed documents
and a docstring), with release 1.0's database already built there (52
minutes): SIGNOFF PASS on ``signoff/acq.toml`` with 29
checks, every own check on the 1.0 layout and its hand-off views, and
``runs/signoff.csv`` came out unchanged, so the figures equal run
release-1.0's. It was not run from a clean clone.

What went unchecked
-------------------

- The wait's bound after a core reset is tested at 5, 20 and 50 MHz in the
  bench and the port's bench, and reasoned for any ``clk_cfg`` up to half of
  ``clk_core``; no other frequency was simulated in the project's benches.
- Gate-level simulation with delays and a reset-domain check were not run,
  so the review's risk E4 (a reset inside a clock gate's aperture, present
  in release 1.0 too) stays open.
- The sign-off command's ``rtl`` check still rests 291 of 18,172 compare
  points on random cycles; the chain of proofs decides every point.
