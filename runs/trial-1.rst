trial-1: first full-size synthesis and placement
================================================

The whole RTL was synthesized at the slow corner with every register kept
under its own name, then floorplanned, scan-swapped, placed, repaired and
legalized with the flow of commit 2602214 (``make ci-flow place timing
equivalence``). Scan chains are not stitched and there is no clock tree yet.

Cell count and the number of lanes
----------------------------------

The plan sets ``LANES`` once, to the value in 3 to 5 whose cell count comes
nearest 32,000. Counts are logic cells of the flat netlist without buffers and
tie cells, from ``synth_cells.rpt``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - all cells
     - buffers and ties
     - logic cells
   * - 4
     - 36,613
     - 994
     - 35,619
   * - 3
     - 32,030
     - 854
     - 31,176

Three lanes come nearest, so ``LANES`` is 3. A lane is about 4,260 logic
cells, against the plan's 3,000: the four multipliers and the 497 flops of the
eight-stage loop take most of it. Per unit with four lanes (a hierarchical
count of the same RTL):

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
   * - channelizer (polyphase 6,473, FFT 4,403, reorder 866, rest 207)
     - 11,949
   * - four lanes
     - 17,036
   * - pass control with table sequencer
     - 2,769
   * - correlator and arbiter
     - 1,277
   * - register port and register file
     - 1,227
   * - sample buffers
     - 846
   * - report queue
     - 585
   * - clock gates
     - 242

Outline
-------

From the scan-sized cell area of 605,253 um2, the SRAM footprints of
695,781 um2 and the 102,400 um2 keep-out, 54% starting utilization gives a core
of 1,549.92 x 1,239.84 um (53.87% after rounding to rows and sites) and a die of
1,557.60 x 1,247.40 um. The outline is recomputed at every run until RTL freeze.

Placement
---------

The floorplan check passed every item: outline and aspect ratio, utilization,
an empty keep-out with placement and routing blockages on every layer, 221 pins
on their sides, the four buffers in the west column at MX, R0, MX and R0
facing 60 um channels, the table in MX against the south edge with its pins up,
and 5,490 scan flops with no plain flop left. The placed netlist was proved
equal to the RTL with ``scan_en`` held at 0.

Timing after detailed placement, ideal clocks, both corners loaded:

::

    worst setup slack 0.812 ns
    total negative setup slack 0.000 ns
    worst hold slack -0.690 ns (ideal clocks)

The worst setup path runs through the polyphase filter, from a sample
register through a coefficient product into the branch-pair sum
(``u_channelizer.sample_q[2]`` to ``u_channelizer.u_polyphase.pair0_q[21]``,
6.90 ns of arrival against 7.71 ns required). The placed design is within 5%
of the period with room to spare, so no RTL change was needed for timing.
The hold figure is before the clock tree and before hold repair, and is not
judged yet.

Not run: routing, parasitic extraction, the clock tree and every sign-off
timing check.
