Floorplan and clocking
======================

The block is hardened flat on IHP SG13G2 with Metal1 to TopMetal1. TopMetal2
belongs to the chip's grid. The floorplan follows the data flow: samples enter
on the west, the sample buffers stand in a column along the west edge, the
channelizer fills the middle, the lanes sit as a cluster east of it under the
PLL keep-out, and the channel stream and reports leave on the east edge.

.. image:: placement.png
   :alt: routed block with its units in colours: the sample buffers in the
         west column, the channelizer in the north and between the buffer
         pairs, the three lanes in the south middle, the arbiter, correlator
         and report queue at the east edge below the keep-out, and arrows for
         the data flow

The picture shows the routed layout with every unit in its own colour and
arrows along the data flow: samples from the west pins into the channelizer,
the channelizer into the sample buffers and out on ``chn_``, the buffers into
each lane, the lanes' requests through the arbiter to the correlator, and the
report queue out on ``rpt_``. The register pins on the south edge feed the
register port. Registers carry their unit's name, and every other cell is
given the unit of most of its neighbours, leaving out the clock, reset and
scan nets. Clock tree cells are grey. Fill cells and about 2,000 cells that
join no unit, mostly buffers of the scan enable and the resets, are left
out. ``make unit-picture`` drew the picture with ``flow/unit_picture.py``
from the final DEF of run readback-1, which is the layout of run clean-1.

Outline
-------

The outline is a rectangle with width 1.25 times its height. The starting
utilization is the standard-cell area of the scan-inserted netlist before any
repair, over the core area less the macro footprints and the keep-out with its
halo. At 54% it sets the core:

``core_area = cell_area / 0.54 + macro_area + 320^2``

``core_height = sqrt(core_area / 1.25)``, ``core_width = 1.25 core_height``

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - area (um2)
   * - sample buffer ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650 each, 602,600 for four
   * - hypothesis table ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 93,181
   * - keep-out with halo
     - 320 x 320
     - 102,400

With the plan's estimate of 0.65 mm2 of cells the core would be about 2.0 mm2,
or 1,580 by 1,265 um. The first synthesis with three lanes gave 605,253 um2 of
scan-sized cells (run trial-1), and so the frozen outline below.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - 1,549.92 x 1,239.84 um (1,921,653 um2)
   * - die (3.84 um and 3.78 um margins, whole sites and rows)
     - 1,557.60 x 1,247.40 um (1,942,950 um2)
   * - starting utilization after rounding
     - 53.87%

The floorplan script computes the outline from the synthesized netlist, and
from RTL freeze on it holds the netlist to these figures.

Macros
------

The SRAMs stay in R0 or MX so that their pin layers keep their preferred
direction, and each has all its pins on one long edge. Both buffer pairs stand
in the west column against the west edge, each pair facing a shared 60 um
channel that opens to the east:

- buffers 2 and 3 at the north: buffer 3 against the north edge, buffer 2 below
  it, pins facing channel B between them,
- buffers 0 and 1 lifted 60 um off the south edge, pins facing channel A
  between them,
- the band between the pairs carries the clock, reset, scan and sample pins and
  the input registers, and the band under pair 0/1 carries the 83 register-port
  pins and the ``clk_cfg`` side of the port.

The band under pair 0/1 is closed by the buffer above it and the table to the
east, and its wires can only leave through the strip between them. A
placement density cap of 25% there keeps the register port's own cells in the
band and sends the register file out. Without it the register file packed
into that dead end and one net detoured 1.1 mm. The cap is a partial
placement blockage, which global placement honours and the detailed placer
takes as closed. Until release 1.3 the cap stayed in, so legalization moved
every cell out of the band, and the port buffers of the 83 south pins were
moved back after the clock tree. Since release 1.4 the cap is removed once
global placement has spread the cells, so the port's cells and buffers stay
in the band through legalization and no cell is moved after the tree. Their
clock branches into that corner draw about 0.1 mW more at idle than the
evicted placement did (run power-2).

Global placement lets cells spill a few microns over a blockage's edge, and
in release 1.3 one inverter's centre lay 7 um inside the keep-out after it.
While cells are spread, the keep-out's blockage is therefore widened by
10 um, and the margin is taken off again before legalization. The floorplan
check judges the global placement.

The column needs 4 x 219.77 + 2 x 60 (channels) + 60 (south band) plus the
middle band, about 1,120 um of the core height. The hypothesis table lies
against the south edge east of the column with its pins up, and pass control
sits above it. The report queue and the ``chn_`` output registers are against
the east edge, below the keep-out.

The south edge alone would not hold buffer 0 (685 um), the table (784 um) and
the 83 register pins (about 80 um) side by side below a core width of about
1,550 um, which is why the register pins sit under the column.

Keep-out
--------

The north-east corner keeps a 320 um square free for the chip's sampling-clock
PLL (300 um plus a 20 um halo). It is a placement blockage and a routing
blockage on every layer, and the power grid stops at its edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - ports
   * - west
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``smp_*``, ``scan_*``
   * - east
     - ``chn_*``, ``rpt_*``
   * - south (under the west column)
     - ``cfg_*``

Power grid
----------

The grid uses Metal1 rails, Metal5 straps running east to west and TopMetal1
straps running north to south, with Metal5 stripes over every SRAM to reach its
Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``. The chip's TopMetal2 straps are
assumed to cross the block every 150 um, and the block is fed where they cross
its TopMetal1 straps. Those crossings are the sign-off power sources, and the
3% static drop limit is the block's own, from them to its cells.

Clocking
--------

``clk_core`` enters on the west and feeds every register except the
``clk_cfg`` side of the register port. Each unit has a root clock gate placed
at the centre of its region, driven by a registered enable, and the register
banks below it have their own gates, so the tree branches at the root gates.
The SRAM clocks are gated with their port enables, and the SRAM clock pins
must not lag the capture registers at their data pins, because the 2P read
leaves only about 0.7 ns after its 6.56 ns access at the slow corner. The hold
signal from the arbiter drives the enables of the lane root gates, which see
the clock early, so it is the tightest hold path in the block.

The tree is built from buffers of up to ``sg13g2_buf_8``. No clock net has
more than 8 loads under the Liberty fanout limit, which ``buf_8`` drives, and
a ``buf_16`` would double the load on the net above it. The tree from the port
to the first gates runs at every load, idle included, and draws most of the
idle power, so its size counts there most. The register clock skew on the
routed layout comes mostly from the depth of gating: registers one gate below
a root arrive earlier than those behind a second gate (``make clock-domains``
names the earliest and latest sinks of every domain).

``clk_cfg`` feeds only the port's input registers, the request level, the
acknowledge synchronizer, ``cfg_ack`` and the read-data holding register,
placed in the band under the south buffer pair.
