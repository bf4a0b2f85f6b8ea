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

Spare cells
-----------

The layout carries clusters of spare cells so that a later fix can be made
in the metal layers alone (*Functional ECO*, section Metal-only ECO).
Every spare is named ``spare_NN_KIND``, with ``NN`` the cluster. The
clusters are fixed into the placement once global placement has spread the
logic, and legalization moves the logic's cells out of their way. Fixed
before global placement, they moved the whole placement, and idle power
rose over its target (run layout-1.4, L3 and L9). Each input is tied
to a tie cell of its own cluster and each output is open. For the flops this
means clock low and ``RESET_B`` high, and the scan steps pass over every
``spare_*`` cell, so no spare joins a chain.

Mix
~~~

The mix follows the cell use of the synthesized netlist. Its 29,396
combinational cells fall into these families, and a cluster takes the
families in roughly the same proportion, all at the smallest drive because
most of the netlist uses ``_1`` cells:

.. list-table::
   :header-rows: 1

   * - family
     - cells in the netlist
     - share
     - cells in a cluster
   * - AND-OR (``a21oi``, ``a22oi``, ``a221oi``, ``a21o``)
     - 6,993
     - 24%
     - 2 ``a22oi_1``, 2 ``a21oi_1``
   * - NOR
     - 5,559
     - 19%
     - 3 ``nor2_1``
   * - NAND
     - 5,094
     - 17%
     - 3 ``nand2_1``
   * - OR-AND (``o21ai``)
     - 3,309
     - 11%
     - 2 ``o21ai_1``
   * - inverter
     - 3,189
     - 11%
     - 2 ``inv_1``
   * - XOR and XNOR
     - 3,168
     - 11%
     - 1 ``xor2_1``, 1 ``xnor2_1``
   * - AND and OR
     - 1,168
     - 4%
     - none, a NAND or NOR with an inverter serves
   * - buffer
     - 913
     - 3%
     - 1 ``buf_2``
   * - multiplexer
     - 3
     - 0%
     - 1 ``mux2_1``

The multiplexer is there although synthesis hardly uses it, because a
changed select is the most common fix and would otherwise take three gates.
The buffer is a ``buf_2`` so that it can drive a rerouted net of a few
hundred microns. Every one of the 5,524 registers is a reset flop that scan
insertion turns into ``sg13g2_sdfrbpq_1``, so a cluster has two of those,
with ``SCE`` and ``SCD`` tied low. One ``sg13g2_slgcp_1``, the clock gate of
the 237 gates in the netlist, lets a fix add a gated register bank.

The 21 cells have 53 inputs to tie low and 2 to tie high. A tie cell drives
at most the library's fanout limit of 8, which takes 7 ``sg13g2_tielo`` and
1 ``sg13g2_tiehi``. The 29 cells are dealt to 4 rows, widest first, and the
cluster is 25.92 by 15.12 um, with 384.7 um2 of cells (326.6 um2 of spares
and 58.1 um2 of ties).

Count and spacing
~~~~~~~~~~~~~~~~~

The spare area is held to 1 to 2% of the logic's cell area. After repair
and the clock tree the logic holds 690,138 um2, so the budget is 6,900 to
13,800 um2, or 18 to 36 clusters. The clusters stand on a square grid over
the core, and the standard-cell area (the core less the macros, their halos
and the keep-out) is about 1.12 mm2, so a pitch ``p`` gives roughly
``1.12 mm2 / p^2`` clusters. The finest pitch inside the budget is 180 um:

.. list-table::
   :header-rows: 1

   * - pitch (um)
     - clusters (about)
     - share of logic area
     - farthest open point from a grid point (um)
   * - 150
     - 50
     - 2.8%
     - 106
   * - 180
     - 35
     - 1.9%
     - 127
   * - 220
     - 23
     - 1.3%
     - 156

The grid has 9 by 7 points, starting half a pitch in from the core's lower
left corner. ``flow/spares.tcl`` finds a place for each point by querying the
rows: it takes the free spot on whole rows nearest the point, within 90 um,
clear of the keep-out, every macro with its halo, the 60 um strips at the
SRAMs' pin edges and cells already fixed. A point that lies under a macro
looks up to a full pitch away, which finds the register port band under the
west column, and its cluster is kept only where no other lies within 120 um.
In release 1.4's layout this gives 36 clusters with 1,044 cells:

- 31 clusters within 2.2 um of their grid point,
- 1 cluster 73 um east of the point at the east end of channel B, beside
  buffers 2 and 3,
- 4 clusters in the register port band, 45 um south of points under buffer
  0,
- no cluster for the 4 points in the keep-out, for the 3 other points in
  channel B, which find no free rows within 90 um, and for the other 20
  points under the macros, which find a cluster within 120 um or no room.

Distance to registers
~~~~~~~~~~~~~~~~~~~~~

On a full square grid every point lies within ``p / sqrt(2)`` = 127 um of a
grid point. The clusters off their grid points stretch this a little, and
the worst register in release 1.4's layout is 145 um from the centre of its
nearest cluster. The stated distance is therefore:

- 150 um for every register outside the macro halos and pin-edge strips,
- 400 um for a register in a pin-edge strip, where no cluster may go. The
  worst of those, in channel B, is 385 um away, because its nearest cluster
  lies beyond a 220 um SRAM.

``make check-spares`` measures both on the final DEF.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The final stage writes ``final_spares.rpt``, which counts the spares apart
from the logic:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - leakage at the slow corner (uW)
   * - logic
     - 41,408
     - 692,820
     - 38.93
   * - spare
     - 1,044
     - 13,848
     - 0.45

In release 1.4's layout (run release-1.4) the spares take 2.00% of the
logic's cell area (1.70% without their tie cells) and 1.15% of the
standard-cell leakage. Utilization, as placed cells and macros over the
core, is 72.98% with the spares and 72.26% without them.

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

Speed grade at 140 MHz
----------------------

The 140 MHz grade (level ``acq140``) keeps this floorplan as it is: the
outline, the keep-out, the pin sides, the five SRAMs and their places, the
spare cells and the register port band. Timed at 7.142 ns, release 1.4's
layout failed at 166 endpoints (run grade-140, section The gap at 7.142 ns),
and each cause is met where it lies:

- Buffer SRAM reads. The read access does not fit the period, so each
  buffer SRAM's read clock leads its capture registers. The read port's gate
  takes ``clk_core`` above the read side's root gate. The clock tree stage
  leaves it out of the tree, so that it gets no free-running branch of its
  own, and then hangs it on the upper-tree net that passes nearest to it
  among those early enough for 0.7 ns of lead at the slow corner
  (``sram_lead_by_pin`` in the flow settings). Sign-off derates the
  two branches apart below their common point, so 0.7 ns nominal leaves
  about 0.1 ns of slack or more from ``B_DOUT`` to the capture registers.
  The capture registers keep their place in the tree, since delaying them
  would count in the skew and cost hold on the scan hops into them. The lead
  costs as much on the macros' address and enable inputs, which have several
  nanoseconds to spare, and gives the same back on their hold.
- Polyphase products, FFT twiddle products, the lane loop's multiplies and
  the pass control's fan-out to the lanes. These are logic that synthesis
  and repair sized for 8.333 ns, and both now work at 7.142 ns, repair to
  0.3 ns before routing. What routing takes back on long nets behind weak
  drivers is repaired on the routed layout with extracted wires (flow stage
  ``route_repair``), in both grades.
- ``rpt_ready``. The report queue already sits at the east pins, and the
  one failing endpoint missed by 0.015 ns at the old sizing.
- The broadcast to the lanes, the grant's fan-out to the lanes' gates and
  the clock-gate enables in front of the lane multiplies had over 1 ns to
  spare at 7.142 ns, so the lane cluster stays where it is.

Idle power counts the free-running upper tree most. At 140 MHz the tree
builder's delay chains in front of gates with small domains move below
those gates, where they stop with the gate, which took idle from 3.01% to
2.64% of full load (run grade-140, A7).

The repair on the routed layout also holds the register port's reset races
in both grades. Where the core reset reaches the register file's gate or
read data sooner than the acknowledge level's own reset and 0.15 ns, a delay
cell goes in front of that endpoint, since release 1.5's candidate came 0.02
to 0.08 ns short of the 0.1 ns that ``make reset-races`` asks (run
grade-140, A9).

The 120 MHz grade is laid out by the same flow with a read lead of 0.02 ns,
as in release 1.4, a repair margin of 0.5 ns before routing, and its delay
chains left where the tree builder puts them.
