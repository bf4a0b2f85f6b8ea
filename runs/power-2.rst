power-2: the FFT computes only what the channel sets need
=========================================================

Run power-1 found that the channelizer drew 9.2 mW alike at both loads,
because the FFT computed all 16 bins of every block. Release 1.3 has the FFT
take each block's channel set when the block's last element comes in and
compute from then on only the stage outputs, stored words, pipeline
registers and twiddle products that feed a channel of that set
(*Specification*, Output and FFT work). The polyphase filter, the five SRAMs,
``LANES`` and the outline are unchanged.

Each layout below was built with ``make final`` and measured with
``scripts/power/run_power.py`` on its final netlist with extracted
parasitics (slow corner, the activity of the ``workload``, ``partial``,
``partial_low`` and ``idle`` runs on that netlist) and with
``signoff run signoff/acq.toml --only slack,clocks,electrical``. The
``partial_low`` load is the ``partial`` run with channels 0 to 3 enabled, the
set of four on which the FFT saves least.

Work per block
--------------

The FFT unit bench (``make fft-bench``) counts, in steady state, the stage
outputs that a register takes and the twiddle products that turn::

  FIGURE stage_outputs_4444 23
  FIGURE twiddle_products_4444 3
  FIGURE stage_outputs_000F 44
  FIGURE twiddle_products_000F 9
  FIGURE stage_outputs_FFFF 64
  FIGURE twiddle_products_FFFF 9

With channels 2, 6, 10 and 14 (the bench's ``partial`` set, all with bin
bits 1:0 at 10) stage A still computes all 16 outputs' arithmetic, but only
its 8 sums leave, and stages B to D pass 7, 4 and 4. With channels 0 to 3,
every stage A and B output and every product is needed, and stage C passes 8
and stage D 4. No set of four needs more than 44.

Where the enable is taken
-------------------------

The set is ``CHANNEL_ENABLE`` in the step in which the FFT takes the block's
last element, one valid input step after the block's last sample. The
testbench drops a block for a channel only if the channel may have been off
at some point after that block's last sample, so a set taken there keeps
every run passing: all 11 runs passed on the RTL at the first try, and the
sign-off command's bench check passed. Taking the set with the block's first
element would have let the FFT skip stage A's differences as well, but a
block could then be dropped for a channel enabled while it came in, which
the testbench counts as a skipped slot; stage A's arithmetic for a block is
done before its last element either way, so little was given up. That rule
was reasoned out and not simulated.

Layouts
-------

The first layouts of the new RTL met timing in the flow but not in sign-off,
and the causes were in the layout, not in the FFT. Signed-off figures are
from ``signoff run --only slack,clocks,electrical``, power from the power
script, both on the final layout; "flow" marks the flow's own report.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - r13a
     - first RTL (stage D's word held at D), 8 threads
     - flow: setup -0.092 ns on a lane 1 path whose cells stood in the
       channel of buffer pair 0/1 and in the band between the pairs; two of
       its nets were routed 1,256 and 1,590 um long
   * - r13b
     - the released RTL's function, release 1.2's settings
     - setup +0.434, hold +0.070 ns, skew 0.257 ns, clock slew 64 ps;
       electrical failed (slew 2.79 ns, limit 2.51 ns, on an 880 um net
       from ``u_cfg_port`` that read 0.07 pF on global routes and 0.12 pF
       extracted); idle 3.1% of full load
   * - c1
     - r13b with a density cap of 30% over the buffer pairs' channels
     - global routing failed (GRT-0116): the cells moved into the band
       between the pairs, and 1,202 nets had to cross its edge
   * - c2
     - repair keeps 30% off the slew limit (was 15%), tree skew bound
       0.15 ns (was 0.2)
     - setup +0.538, hold +0.063 ns, skew 0.182 ns, clock slew 61 ps; every
       power target met; in ``make signoff`` (commit 843df06) the read-back
       of the views failed (below)
   * - c3, c4
     - the skew bound alone, the slew margin alone
     - flow: skew 0.238 and 0.273 ns
   * - c6
     - c2 with the register band's cap removed before detailed placement
     - setup +0.631, hold +0.056 ns, skew 0.215 ns; clock slew 66.7 ps,
       full load 22.62 mW and idle 3.3% missed
   * - c7
     - c6 with the skew bound at 0.2 ns
     - setup +0.283 ns, skew 0.269 ns, two capacitance misses
   * - c8
     - c6 with release 1.2's settings
     - skew 0.248 ns; idle 3.0%
   * - c9
     - c2 with the port buffers put back at their pins before the tree
     - skew 0.256 ns; every power target met
   * - c11, c12
     - c9 and c6 with the clock wire estimate of the tree set to the routed
       clock nets' mean (1.19 ohm and 0.135 fF per um)
     - the same layouts as c9 and c6 to the byte: the tree builder does not
       read that estimate, so the change was dropped
   * - c13
     - c2 with 271 port buffers on every edge put back at their pins after
       the tree
     - global routing overflowed by 12,016 tracks, stopped
   * - c14
     - c2 with the 68 port buffers of the band's pins put back at their
       pins after the tree
     - setup +0.518, hold +0.057 ns, skew 0.176 ns, clock slew 60 ps, port
       skew 0.080 ns, electrical and read-back passed; every power target
       met

The read-back of c2's views failed in ``make signoff``: with the chip's
drivers, the Liberty model's setup of the ``cfg_*`` inputs differed from the
block by +0.020 ns at the slow corner, against the check's 0.02 ns. The
register port band under buffer pair 0/1 has a density cap for global
placement, and the detailed placer takes it as closed: it moved all 244
cells out of the band, among them the port buffers of the 83 south pins, so
that ``cfg_addr[2]``'s buffer stood 830 um from its pin on a 899 um port net
(the log's "max displacement 955.6 u", also in release 1.2's run). Removing
the cap before detailed placement (c6 to c8) kept the port's cells in the
band, but the clock branches into that corner drew 0.07 to 0.15 mW more at
idle, and the skew moved with the new placement. Putting only the band's
port buffers back, after the tree (c14), left the tree as built and fixed
the read-back.

c14's settings and flow are the released ones. Its skew came from the bound
and the tree that the placement left: the bound alone (c3) did not narrow
it, and across c2 to c14 the same bound gave 0.176 to 0.256 ns. The flow is
repeatable at a fixed thread count: a rebuild of c2's committed settings with
4 threads gave its DEF and netlist byte for byte.

Power
-----

Standard-cell power at the slow corner, mW, from run release-1.2 and the
layouts r13b and c14:

.. list-table::
   :header-rows: 1

   * - load
     - release 1.2
     - r13b
     - c14
   * - full load
     - 22.227
     - 22.122
     - 22.433
   * - partial (share of full)
     - 14.425 (64.9%)
     - 12.714 (57.5%)
     - 12.739 (56.8%)
   * - partial, channels 0 to 3 (share of full)
     - not measured
     - 13.947 (63.0%)
     - 14.009 (62.4%)
   * - idle (share of full)
     - 0.600 (2.7%)
     - 0.695 (3.1%)
     - 0.534 (2.4%)
   * - full: clock tree / registers / logic
     - 4.27 / 9.43 / 8.53
     - 4.14 / 9.36 / 8.62
     - 4.40 / 9.41 / 8.62
   * - partial: clock tree / registers / logic
     - 2.88 / 5.61 / 5.93
     - 2.68 / 4.72 / 5.31
     - 2.67 / 4.75 / 5.32
   * - partial, channels 0 to 3: clock tree / registers / logic
     - not measured
     - 2.77 / 5.26 / 5.91
     - 2.80 / 5.30 / 5.92
   * - FFT (full / partial / channels 0 to 3)
     - 4.02 / 3.83 / -
     - 4.18 / 2.21 / 3.54
     - 4.34 / 2.29 / 3.66

The FFT by stage in c14 (mW, full / partial / channels 0 to 3). Registers and
their gates carry their stage's name; synthesis names the arithmetic and the
pruning logic without it, and the FFT's share of the step tree is not split:

.. list-table::
   :header-rows: 1

   * - part
     - full
     - partial
     - channels 0 to 3
   * - stage A words
     - 0.217
     - 0.204
     - 0.207
   * - register after stage A
     - 0.204
     - 0.106
     - 0.195
   * - stage B words
     - 0.222
     - 0.106
     - 0.211
   * - twiddle registers
     - 0.260
     - 0.111
     - 0.248
   * - register after the twiddle stage
     - 0.233
     - 0.093
     - 0.223
   * - stage C words
     - 0.230
     - 0.072
     - 0.118
   * - register after stage C
     - 0.228
     - 0.063
     - 0.128
   * - stage D word
     - 0.213
     - 0.103
     - 0.108
   * - set registers
     - 0.010
     - 0.009
     - 0.009
   * - arithmetic and control (unnamed)
     - 1.974
     - 1.155
     - 1.801
   * - clock tree below the step gate (unnamed)
     - 0.546
     - 0.262
     - 0.413

At partial load the FFT fell from 3.83 to 2.29 mW, and partial load from
14.43 to 12.74 mW. Full load rose by 0.21 mW: the FFT draws 0.32 mW more,
from its new gates, the isolation of its adders and outputs and the set
logic, and the lanes 0.12 mW more in this layout, while the tree serving
several units drew 0.14 mW and the repair buffers 0.07 mW less. Release
1.3's targets are met in c14: partial 56.8% (62%), channels 0 to 3 62.4%
(65%), full load 22.43 mW (22.45 mW) and idle 2.4% (3%). Full load has 0.02
mW of margin, less than layouts of one function moved it here (22.12 to
22.62 mW).

What went unchecked
-------------------

- The power figures rest on zero-delay activity, so glitches, largest in the
  arithmetic that the isolation now holds at 0, are not counted.
- The rule of taking the set with the block's first element was not
  simulated.
- c3, c4 and c13 were judged on the flow's own reports and were not signed
  off, and c7 to c12 had no read-back.
