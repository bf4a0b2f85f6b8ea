power-1: where the power goes, and the changes tried
====================================================

Measured on the baseline layout of run base-1 with ``make power-final`` and
``make power-breakdown`` (slow corner, extracted parasitics, the activity of
the ``workload``, ``partial`` and ``idle`` bench runs on the final netlist).
Changes were judged after the clock tree with ``make power-stage STAGE=cts``,
which runs the same power script on the placed netlist with parasitics
estimated from placement.

Where the power goes
--------------------

Of the 14.94 mW of partial load, 14.93 mW is drawn alike at full load (the
smaller of the two on each line of unit and kind): nearly all that partial
load draws, full load draws too. By kind that is clock tree 3.09, registers
5.92 and logic 5.92 mW. With the SRAMs it is 15.71 of 16.40 mW (96%), since
the buffers' SRAMs draw more at partial load. By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - partial (mW)
     - full (mW)
     - what drives it
   * - polyphase filter
     - 4.30
     - 4.52
     - multipliers and word select every step (logic 2.59)
   * - FFT
     - 3.80
     - 3.99
     - four butterflies, twiddle and pipeline registers every step
   * - lane 2
     - 2.53
     - 2.52
     - the one lane of partial load runs every pass
   * - sample buffers (cells)
     - 1.26
     - 2.02
     - writes of the enabled channels, window reads
   * - clock tree serving several units
     - 0.83
     - 0.85
     - upper tree of ``clk_core`` (25 buffers, 0.44 mW, the same at idle)
   * - reorder buffer
     - 0.60
     - 1.62
     - see below

The channelizer (9.2 mW) runs at full rate in both loads, because the
specification has the FFT compute every bin and the channel enable act at the
output stage (Channelizer, Output). Its largest clock domain is the step
gate's: 67 buffers and 289 flops clocked at 95% of cycles, 0.89 mW of tree.
These flops are pipeline registers whose bits change at half the clock
events, as data does.

Clock events against data changes, partial run (clock events per core cycle
summed over the flops of a group; held is the share of clock events at which
a flop keeps its value, and D-Q the toggles at D that no clock event takes):

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - clock events
     - held
     - D-Q
   * - ``u_reorder.word_valid``
     - 16
     - 15.1
     - 97.7%
     - 0
   * - ``u_polyphase.branch_select``
     - 16
     - 15.1
     - 87.5%
     - 0
   * - ``u_table.clear_addr``
     - 8
     - 7.8
     - 99.3%
     - 0
   * - ``u_reorder.g_word[*].value``
     - 384
     - 2.8
     - about 55%
     - 43 (173 at full load)
   * - ``u_reorder.held_re``, ``held_im``
     - 26
     - 6.2
     - 50%
     - 8.8
   * - ``u_buffers.skid_low``
     - 24
     - 0
     - -
     - 6.7
   * - ``u_buffers.write_data``
     - 24
     - 5.7
     - 50%
     - 5.3
   * - ``chn_i``, ``chn_q``
     - 24
     - 5.6
     - 50%
     - 5.3

The reorder buffer's words are the one large case of a bus with no reader:
its write data reach all 16 words at every step, while one word loads, and a
scan flop draws power for a change at its D pin even with its clock gated.
The other groups are small (0.02 to 0.09 mW each).

What the targets need
---------------------

With a saving ``s`` that both loads share and ``f`` that full load alone has,
full load at 21.6 mW needs ``s + f >= 1.77`` mW and partial load at 62% of it
``s >= 1.55`` mW (specification, Clocking, gating and power). The shared
power outside the channelizer and the lane is 2.7 mW, so the ratio target
needs the channelizer or the lane to fall by about a tenth without a change
in what they compute.

What was tried
--------------

Each change was judged after the clock tree (``make power-stage STAGE=cts``)
against the same stage of run base-1, and the promising ones were carried to
the routed layout for ``make power-final`` and the sign-off command's slack,
clocks and electrical checks. Between two layouts of the same function the
clock tree alone moved by up to 0.5 mW (the step gate's domain had 67
buffers in one and 113 in another), so a change is read from the lines of the
unit it touches as well as from the totals.

.. list-table:: After the clock tree, slow corner, standard cells (mW)
   :header-rows: 1

   * - try
     - change
     - full
     - partial
     - ratio
     - idle
   * - base-1
     - none
     - 21.911
     - 13.862
     - 0.633
     - 0.439
   * - r1
     - operand isolation and gating at the named causes (reorder words,
       valid flags, slot, held bin, skid buffer, table clear state)
     - 21.598
     - 13.958
     - 0.646
     - 0.506
   * - r2
     - r1 and synthesis weighing power, with random port activity
     - 21.147
     - 13.639
     - 0.645
     - 0.444
   * - r3
     - r1 and synthesis weighing power by the full-load run's port activity
     - 21.451
     - 13.791
     - 0.643
     - 0.536
   * - r4
     - r3 and a second round: row gates above the polyphase word gates, a
       bank gate above the reorder words, a valid read select, and the
       block register clocked only when the block changes
     - 20.832
     - 13.507
     - 0.648
     - 0.524

In r1 the reorder buffer fell from 1.603 to 0.908 mW at full load and from
0.587 to 0.344 mW at partial load, as the measurement said. The other lines
moved within the layout's noise. Synthesis weighing power took 0.3 mW off
the logic with the port activity (8.459 to 8.151 mW at full load), and 0.1 mW
with random activity.

Sizing recovery after timing repair (``repair_timing -recover_power`` after
global routing) took 0.13 mW off full load and 0.09 mW off partial load at
global routing. On the routed layout it cost 0.36 ns of setup (+0.165 ns in
the sign-off command against +0.461 ns) and left one pin 5 ps over its slew
limit, so it was dropped.

Two changes to the clock tree were tried in studies of their own (run
cts-1). A bound on the slew at the register pins (65 ps) cut the skew to
0.195 ns but drew 1.27 mW more in the tree, and was dropped. A tree built
without ``sg13g2_buf_16`` drew 0.27 mW less at full load and 0.12 mW less at
idle after the clock tree, and widened the skew on the routed layout.

.. list-table:: Routed layouts, slow corner, extracted parasitics (mW)
   :header-rows: 1

   * - run
     - change
     - full
     - partial
     - ratio
     - idle
     - setup
     - skew
   * - base-1
     - none
     - 23.366
     - 14.941
     - 0.639
     - 0.700
     - +0.461
     - 0.278
   * - cand1
     - r3 with sizing recovery
     - 22.748
     - 14.583
     - 0.641
     - 0.755
     - +0.165
     - 0.218
   * - rel12
     - r3 (commit 23658e6)
     - 22.469
     - 14.547
     - 0.647
     - 0.684
     - +0.679
     - 0.242
   * - cand2
     - r4
     - 22.017
     - 14.374
     - 0.653
     - 0.723
     - +0.462
     - 0.227
   * - cand3
     - r4 without ``buf_16``
     - 21.734
     - 14.185
     - 0.653
     - 0.611
     - not run
     - not run
   * - c4
     - r3 without ``buf_16``
     - 22.148
     - 14.351
     - 0.648
     - 0.562
     - +0.548
     - 0.206
   * - c7
     - c4 with a buffer next to each clock port
     - 22.227
     - 14.425
     - 0.649
     - 0.600
     - +0.640
     - 0.205
   * - c6
     - c4 with global placement leaving the netlist alone
     - 22.754
     - 14.918
     - 0.656
     - 0.643
     - flow +0.884
     - not run
   * - c5
     - c4 with each clock gate moved to the centre of what it drives
     - 22.350
     - 14.528
     - 0.650
     - 0.681
     - not run
     - not run

The second round of RTL changes (r4) put partial load over the
specification's 65% in both layouts that carried it (0.653), since it saved
more at full load than at partial load. It was left out, though its review
found no fault.

Global placement buffers and sizes for timing on its own and keeps what it
adds: 3,251 of its buffers were left in c4's final netlist, drawing 1.62 mW at
full load and 1.23 mW at partial load. In c6 it was told to leave the
netlist alone (``-keep_resize_below_overflow 0``), so that the repair after
placement adds only what the margin needs. 878 of its buffers remained and
the flow's final setup rose to +0.884 ns, but the repair sized so many cells
up instead that the block drew 22.754 mW at full load and 14.918 mW at
partial load (65.6%), so it was left out.

Moving the clock gates among their registers before the tree had the lowest
clock power in the tree study after global routing, and drew more than c4 on
the routed layout in every load, so it was left out.

The release
-----------

Release 1.2 takes c4 with one fix, c7. Without ``buf_16`` the tree builder
placed the root of ``clk_core`` 450 um inside the core, so the chip's driver
would see a long wire on the port. The hand-off's timing model lumps the
pin's load, and with the constraints' driver it read the port times 21 to 26
ps off the block's own (``make readback``, whose tolerance is 20 ps). A
buffer next to each clock port now takes the wire over, and the read-back
passes. The layout moved with it: the ratio came out at 64.9%, 0.1 point
under the specification's limit. The sign-off run of the release (run
release-1.2) repeats c7's layout. Against run base-1 it draws 1.14 mW less at
full load, 0.52 mW less at partial load and 0.10 mW less at idle, and against
release 1.1 (run eco-1) 0.54, 0.27 and 0.06 mW less.

.. list-table:: By unit, slow corner, standard cells, mW (full / partial / idle)
   :header-rows: 1

   * - unit
     - release 1.1 (eco-1)
     - base-1
     - release 1.2 (c7)
   * - polyphase filter
     - 4.60 / 4.38 / 0.01
     - 4.52 / 4.30 / 0.01
     - 4.55 / 4.33 / 0.01
   * - FFT
     - 3.99 / 3.80 / 0.01
     - 3.99 / 3.80 / 0.01
     - 4.02 / 3.83 / 0.01
   * - reorder buffer
     - 1.59 / 0.58 / 0.00
     - 1.62 / 0.60 / 0.00
     - 0.89 / 0.34 / 0.00
   * - channelizer, other cells
     - 0.69 / 0.46 / 0.03
     - 0.75 / 0.51 / 0.05
     - 0.70 / 0.47 / 0.04
   * - lanes 0, 1, 2
     - 7.88 / 2.52 / 0.02
     - 8.25 / 2.60 / 0.02
     - 8.12 / 2.58 / 0.02
   * - sample buffers
     - 1.93 / 1.19 / 0.01
     - 2.02 / 1.26 / 0.01
     - 1.93 / 1.17 / 0.01
   * - pass control and table
     - 0.88 / 0.68 / 0.08
     - 0.88 / 0.67 / 0.07
     - 0.82 / 0.63 / 0.08
   * - clock tree serving several units
     - 0.79 / 0.78 / 0.40
     - 0.85 / 0.83 / 0.43
     - 0.65 / 0.63 / 0.29
   * - the rest
     - 0.43 / 0.31 / 0.11
     - 0.48 / 0.37 / 0.09
     - 0.55 / 0.45 / 0.14
   * - clock tree / registers / logic
     - 4.10 / 10.26 / 8.41 (full)
     - 4.61 / 10.26 / 8.50 (full)
     - 4.27 / 9.43 / 8.53 (full)

What limits the targets
-----------------------

Partial load would need 1.55 mW of savings that both loads share, and the
three attempts found about 0.5 mW that partial load shares (the reorder
buffer's isolation, the tree without ``buf_16`` and the layout's share), while
full load fell twice as much. The channelizer draws 9.2 mW at partial load,
62% of it, and runs at full rate in both loads because the specification has
the FFT compute every bin and the channel enable act at the output stage.
Skipping the bins of disabled channels would need the enables of a block some
20 steps before its bins reach the output stage, so a channel enabled during
that time would show wrong samples. That changes the function, which this
release keeps bit-exact. In the units outside the channelizer, lane power
grows threefold from partial to full load, so a saving there raises the
ratio. Of the flops that partial load clocks, the channelizer's pipeline and
delay-line registers change at about half of their clock events, as data
does, and the groups that hold their value were small (0.02 to 0.09 mW each).

Full load reached 22.23 mW against 21.6 mW. The second round of RTL changes
took it to 21.73 mW (cand3) but put partial load over the specification's
65%, and sizing recovery cost setup margin and a slew limit.

Not run on the tries: the whole sign-off, which ran on release 1.2 only
(run release-1.2). Layouts c3 and c5 had no sign-off timing. The power
figures rest on zero-delay activity, so glitches are not counted.
