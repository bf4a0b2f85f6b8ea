Integration notes
=================

``acq`` is handed over as one flat hard block. The chip carries two copies,
one for each tuner, and both use the same GDS, LEF, Liberty and netlist. This
note gives what the chip needs to place, connect, time, supply and test
them. Ports, registers and the behaviour of the block are in *Interface of
the acquisition engine*, and its floorplan in *Floorplan and clocking*.

Views
-----

The hand-off views are the GDS, the abstract LEF, the netlist, the SPEF of
each corner, a Liberty timing view for each corner (slow, typical, fast), the
SDC of both modes and the power report of the four loads. ``make handoff``
builds all of them from the final layout into ``build/acq/handoff/`` for
the 120 MHz grade and ``build/acq140/handoff/`` for the 140 MHz grade
(``make LEVEL=acq140 handoff``), or into ``build/eco/handoff/`` when an ECO
is laid out, as in release 1.1, with a
manifest that gives the run, the commit and the SHA-256 of every file. The
run is named by ``HANDOFF_RUN`` (``make handoff HANDOFF_RUN=route-4``, for
example) and is called "local build" otherwise, and a commit with edits not
yet committed is marked as such. ``make signoff`` builds the same folder
after its checks. ``make readback`` reads the abstract and the Liberty views
back into a top with two copies, and ``make pin-access`` routes a test top to
the pins through the abstract (run readback-1 for release 1.0, and again in
runs eco-1, release-1.2 and release-1.3, with the same results).

The timing views are of ``func`` mode and were written one corner to a
session. The SPEF is extracted once, and the slow and fast files scale its
capacitance by 1.12 and 0.88 as the sign-off command does.

The power report has a table for each load (full, partial, idle), each from
its own testbench run on the final netlist, at the slow corner with the
typical corner beside it. A fourth table, ``partial_low``, repeats the
``partial`` run with channels 0 to 3 enabled, the set on which the FFT saves
least. Standard-cell power is split once by kind (clock
tree with the clock gates, registers, logic) and once by unit, and both
splits are checked to add up to the total. A cell that the layout flow added
counts in a unit when all its loads lie in that unit, with the clock tree
followed through clock gates to the flops it clocks and an output port
counted in the unit that drives it. The added cells that serve several
units, or none, are listed by role. The report is copied into the folder
only when the power check has passed. SRAM power stands on its own line and
is marked as an estimate, because the macros' Liberty views hold a single
energy per clock edge for each kind of access.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``acq.gds``
     - the final DEF merged with the kit's cell and SRAM layouts in KLayout
   * - abstract
     - ``acq.lef``
     - the router's abstract of the final layout, with the keep-out's
       routing blockages dropped and an L-shaped outline (see Keep-out and
       abstract)
   * - netlist
     - ``acq.v``
     - the final netlist, without fill cells
   * - parasitics
     - ``acq.slow.spef``, ``acq.typical.spef``, ``acq.fast.spef``
     - extracted once from the final layout with the kit's RC rules; the
       slow and fast files scale the capacitance by 1.12 and 0.88, as
       sign-off does
   * - timing
     - ``acq.slow.lib``, ``acq.typical.lib``, ``acq.fast.lib``
     - a timing model of the final layout at each corner, one corner to a
       session, in ``func`` mode with that corner's SPEF and the constraints
       without their input drivers
   * - constraints
     - ``acq.sdc``, ``acq.func.sdc``, ``acq.shift.sdc``
     - ``acq.sdc`` is the block's own and needs the sign-off command's SDC
       procedures; the other two are the same constraints written out for
       this layout, with every port budget set against a register clock pin
   * - power
     - report of ``make power-final``
     - the testbench's three loads and the partial load with channels 0 to
       3 on the final netlist with extracted parasitics (see Power)

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, SRAMs -55 C). The Liberty views carry the block's 5% derate
in their setup and hold times but not in their clock-to-output arcs. The chip
must therefore derate the block's cell delays as it derates its own
(``set_timing_derate -cell_delay``, which leaves timing checks alone). With
that derate, every port time of the Liberty views agrees with the block's own
timing on the routed layout within 13 ps at all three corners, and without
it the clock-to-output times are 5% off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - feeds
   * - ``clk_core``
     - the decimator's sample clock, 120 MHz for ``acq`` and 140 MHz for
       ``acq140``, each grade's views timed at its own period
     - every register but the ``clk_cfg`` side of the register port
   * - ``clk_cfg``
     - 50 MHz, timed at 20 ns; any lower frequency
     - the register port's input registers, request level, acknowledge
       synchronizer, ``cfg_ack``, read-data register and the level that
       counts its edges for the core

The clocks are asynchronous to each other and enter on the west edge.
``clk_cfg`` may run at any frequency up to 50 MHz, and may stop between
accesses. After a core reset the core counts four ``clk_cfg`` edges before it
takes a request, so that an acknowledge that was in flight lands on the
``clk_cfg`` side first, and a request waits for ``clk_cfg`` to run. Release
1.0 waited a fixed 8 core cycles instead and needs ``clk_cfg`` at 30 MHz or
faster. Sign-off of run release-1.3 measured an insertion delay of 1.959 ns
at the slow corner, a skew of 0.176 ns and a spread of 0.080 ns across the
port registers. Each clock port drives one buffer next to it, so the chip's
driver sees a single cell input. The Liberty views carry each
clock's insertion delay as clock tree arcs.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through a two-stage synchronizer in their own clock, so the chip may
drive them straight from its reset controller. The constraints hold the
assertion path from each reset port under 8 ns, one core period, and leave
the release to the synchronizers. With ``scan_mode`` at 1 the synchronizers
are bypassed. Either reset may be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - while asserted and after
   * - ``rst_core_n``
     - every ``clk_core`` register, the channelizer's delay line and
       pipeline, the pass engine, the report queue, the register file and
       the core half of the register port
     - the ``clk_cfg`` side of the register port
     - ``chn_valid`` and ``rpt_valid`` are 0, samples are dropped and no
       access is acknowledged; after the release the table is swept clear
       (256 cycles), sample numbering restarts at 0 and no request is taken
       for 8 cycles and four ``clk_cfg`` edges
   * - ``rst_cfg_n``
     - the ``cfg_req`` input register, the request level, the acknowledge
       synchronizer and ``cfg_ack``
     - every register of the register file, and the held direction,
       address and write data
     - the request is withdrawn and the core drops its acknowledge; an
       access is written whole or not at all, and the host must repeat one
       that the reset interrupted

An access that the core had already acknowledged is never made again after
a core reset. The cases in full are in *Interface of the acquisition
engine*, sections Resets and Where requests meet.

Every path from a register of one reset group (``rst_core_n``, ``rst_cfg_n``
or none) into a register, latch, clock-gate enable or output of another is
listed with its reason in ``scripts/rdc/crossings.toml``, and ``make
reset-domains`` fails on a crossing that the list lacks or an entry that
matches nothing, on the synthesized, stitched and final netlists. The runts
that a reset can leave on the handshake levels are harmless only while the
reset reaches the level's flop before the change that it starts elsewhere
reaches the gate enables and held data behind that level. ``make
reset-races`` times this on the final layout at the slow and fast corners
and asks for 0.1 ns to spare. A chip that rebuilds the reset tree inside the
block must run it again.

Port timing
-----------

The block's constraints assume these budgets outside it, counted from the
mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``smp_*``
     - input arrives 3.3 ns after ``clk_core`` (the decimator abuts)
   * - ``chn_*``
     - output required 3.8 ns before the next ``clk_core`` edge
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - 4.5 ns each way, since the demodulators are far
   * - ``cfg_*``
     - 10 ns each way on ``clk_cfg``
   * - ``scan_*`` in ``shift``
     - 20 ns each way at 25 MHz

Every functional port is registered at its pin except ``rpt_ready``. It
drives the load enable of the report queue's output registers and its read
pointer directly, and the block keeps 3.58 ns of the period for that logic,
so the chip must meet its 4.5 ns budget in full. Inputs see ``sg13g2_buf_4`` as
their driver in the constraints, and outputs a load of 20 fF. Bits 18 to 31
of ``cfg_wdata`` are read by no register.

Keep-out and abstract
---------------------

The north-east corner keeps a 320 um square (300 um for the chip's
sampling-clock PLL plus a 20 um halo) free of cells, signal routing and power
grid, and the chip places the PLL there. In the block's coordinates it spans
1,233.76 to 1,557.60 um in x and 923.62 to 1,247.40 um in y. The abstract
(1,557.6 x 1,247.4 um) has an L-shaped overlap outline without that corner,
and no obstruction or pin shape of it lies there.

The signal pins are 0.2 by 0.72 um, on Metal3 on the west and east edges and
on Metal2 on the south edge. ``VDD`` and ``VSS`` are pins of TopMetal1 straps
across the block. Each of Metal1 to TopMetal1 is blocked over the whole L
shape, so the chip routes across the block on TopMetal2 alone and reaches the
signal pins from outside the edge. The read-back found every pin of the
abstract equal to the final DEF in direction, layer and rectangle.

Power grid
----------

The block's grid ends on TopMetal1 straps running north to south, 2.2 um wide
in VDD and VSS pairs 5 um apart, a pair every 75 um. The straps in line with
the keep-out stop at its south edge. TopMetal2 belongs to the chip. The block's
analysis assumes that the chip's TopMetal2 straps cross it east to west every
150 um, a VDD and VSS pair at each place and the first 75 um above the south
edge, and connect to every TopMetal1 strap of their net that they cross. That
makes 158 feed points on each net, listed in the sign-off configuration and
checked against the final DEF by ``make feed-points``, and the analysis takes
them as ideal sources.

The 3% static drop limit is the block's own, from those points to its cells.
The drop in the chip's grid down to them adds to it and is the chip's
budget, and no total for the two is set. Run release-1.3 measured 0.14%
(1.68 mV) in the block at 27.7 mW of workload power.

Test
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan chains
     - 8, from ``scan_in[i]`` to ``scan_out[i]``, 5,524 flops: chains 0,
       2, 4 and 6 of 691 flops and the others of 690
   * - clock domains
     - chain 0 starts with the 77 ``clk_cfg`` flops and passes to ``clk_core``
       through a lockup latch, which adds no shift cycle
   * - ``scan_en``
     - shift enable of every scan flop and test enable of every clock gate,
       buffered inside the block; 1 for the whole of shift
   * - ``scan_mode``
     - 1 in test, bypasses the reset synchronizers so that every flop's reset
       follows its reset port
   * - resets in shift
     - both held inactive
   * - shift
     - 25 MHz, both clocks in phase, 20 ns budget each way on every port
   * - SRAMs
     - the built-in test ports of all five macros are tied off inside the
       block, so the chip has no access to them

In functional use ``scan_en`` and ``scan_mode`` are tied to 0. The constraints
cover ``func`` and ``shift`` only, not capture. No test patterns were
generated for the block. A flush of a pattern through all eight chains of the
final netlist is simulated by ``make scan-flush``.

Channel enable
--------------

Since release 1.3 the FFT computes a block only for the channels enabled one
valid input step after the block's last sample, and the output stage still
drops a channel whose bit is 0 when its bin enters it. Software that enables a
channel sees it on ``chn_`` from the first block whose set has it, up to one
block later than with release 1.2, and a channel that it disables stops with
its next bin that enters the output stage, as before (*Specification*,
Output). Power at partial load now depends on which channels are enabled: four
channels in one class modulo 4 (such as 2, 6, 10 and 14) draw least, and four
that differ in their two low bits (such as 0 to 3) draw most.

Input level
-----------

The lanes have no gain control, and their loop gain grows with the square of
the signal amplitude. Which words a lane finds is not specified. The
specification (Lanes) gives the reference model's check of the loop's range,
which runs 200, 300 and 400 per rail at the lane input, and the ways in which
words are missed: more of them near 200 per rail, and a ringing loop above
400. The lane input is the channel sample of 12 bits on ``chn_i`` and
``chn_q``. The channelizer gives a tone at a channel centre about twice its
input amplitude, so a carrier at about half those amplitudes on ``smp_i`` and
``smp_q`` reaches the lanes at the levels that the check runs, while the sum
of all carriers must fit the 10-bit input range. How much clipping of that
sum the lanes tolerate is not specified. The testbench's bands carry 70 per
carrier, about 140 at the lane input, and clip about 5% of samples. Its runs
pass, but that level lies below the amplitudes that the check runs.

Power
-----

Standard-cell and SRAM power of the final netlist with extracted parasitics,
from the testbench's three loads and one more. ``workload`` is full load (16
channels, all lanes), ``partial`` is 4 channels (2, 6, 10 and 14) with one
lane, ``partial_low`` is the same run with channels 0 to 3, the set on which
the FFT saves least, and ``idle`` is the clock running with ``smp_valid`` at 0
and no channel enabled. The limits are set at the slow corner, and the
typical figures are given beside them.

.. list-table::
   :header-rows: 1

   * - load
     - cells, slow (mW)
     - SRAMs, slow (mW)
     - of full load, slow
     - limit
     - cells, typical (mW)
     - SRAMs, typical (mW)
   * - ``workload``
     - 22.433
     - 0.784
     - 1.000
     -
     - 26.894
     - 0.999
   * - ``partial``
     - 12.739
     - 1.459
     - 0.568
     - 0.65
     - 15.270
     - 1.798
   * - ``partial_low``
     - 14.009
     - 0.191
     - 0.624
     - 0.65 (release 1.3's own)
     - 16.815
     - 0.236
   * - ``idle``
     - 0.534
     - 0.011
     - 0.024
     - 0.15
     - 0.610
     - 0.004

These are the figures of run release-1.3. Partial load depends on which
channels are enabled (Channel enable). SRAM power is an estimate, because
the macros' Liberty views hold one energy per clock edge for each kind of
access, and the split of each load by kind and by unit is in the hand-off's
power report.
