Integration notes
=================

``acq`` is handed over as one flat hard block. The chip carries two copies,
one per tuner, and each copy is the same GDS, LEF, Liberty and netlist.

Views
-----

The hand-off views are the GDS, the abstract LEF, the netlist, the SPEF of
each corner, a Liberty timing view for each corner (slow, typical, fast), the
SDC of both modes and the power report of the three loads. ``make views``
builds all but the power report into ``build/acq/views/`` with a manifest,
and ``make power-final`` writes the power report. The timing views are of
``func`` mode and were written one corner to a session. The SPEF is
extracted once, and the slow and fast files scale its capacitance by 1.12
and 0.88 as the sign-off command does.

Clocks and resets
-----------------

``clk_core`` (120 MHz, the decimator's sample clock) and ``clk_cfg`` (50 MHz)
are asynchronous and enter on the west edge. Both resets are asserted
asynchronously and released inside the block through its own synchronizers,
so the chip may drive them straight from its reset controller. With
``scan_mode`` at 1 the synchronizers are bypassed. The behaviour of each
reset alone is specified in *Interface of the acquisition engine*.
``clk_cfg`` must not run slower than 30 MHz, or an acknowledge that is in
flight when the core is reset may no longer land before the core takes
requests again.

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
   * - scan ports in shift
     - 20 ns each way at 25 MHz

``rpt_ready`` is not registered at the pin. It drives the report queue's
output registers and read pointer directly, so the chip must meet its 4.5 ns
budget exactly. Every other functional port is registered at its pin.

Floorplan and keep-out
----------------------

The outline, pin sides and macro places are in *Floorplan and clocking*. The
north-east corner keeps a 320 um square (300 um for the chip's sampling-clock
PLL plus a 20 um halo) free of cells, signal routing and power grid, and the
PLL is placed there by the chip. The abstract LEF therefore has an L-shaped
outline without that corner, and its obstructions leave the corner free.

Power
-----

The block's grid ends on TopMetal1 straps running north to south. TopMetal2
belongs to the chip. The block's analysis assumes that the chip's TopMetal2
straps cross it every 150 um and connect to its TopMetal1 straps at every
crossing, and it takes those crossings as ideal sources. The 3% static drop
limit is the block's own, from those points to its cells, and the drop in the
chip's grid above them is the chip's budget.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` once stitched,
with ``scan_en`` as shift enable and as the test enable of every clock gate,
and ``scan_mode`` holding the reset synchronizers in bypass. The chains shift
at 25 MHz with both clocks in phase. The SRAMs' built-in test ports are tied
off inside the block.
