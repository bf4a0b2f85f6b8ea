grade-140: the 140 MHz speed grade
==================================

The 140 MHz grade (level ``acq140``) runs ``clk_core`` at 7.142 ns and keeps
everything else of the 120 MHz grade. We first timed release 1.4's routed
layout at the new period to see what fails and why, then laid the grade out
from the same RTL, changing the flow and the RTL only where a cause called
for it. Every trial ran the flow from synthesis at four threads and was
judged with ``signoff run signoff/acq140.toml --only timing`` (T trials) or
the whole sign-off.

The gap at 7.142 ns
-------------------

``make LEVEL=acq140 gap-report`` read release 1.4's final database
(commit 1856d08, run release-1.4) with the parasitics that the sign-off
command extracted from it, and the constraints of both modes at 7.142 ns,
one mode and corner a session. The crossing bound is 7.0 ns. Of 27,380
endpoints, 166 fail setup at the slow corner in ``func``, none fail in
``shift``, and hold is the same as at 120 MHz (+0.065 ns at the fast corner,
into ``A_DIN[19]`` of buffer 1).

.. list-table::
   :header-rows: 1

   * - cause
     - unit
     - failing
     - worst (ns)
     - worst endpoint
   * - polyphase products
     - ``u_channelizer.u_polyphase``
     - 30
     - -0.600
     - ``pair0_q[21]`` from ``branch_select[6]``
   * - FFT twiddle products
     - ``u_channelizer.u_fft``
     - 8
     - -0.545
     - ``c_re[13]`` from ``u_twiddle.exponent[0]``
   * - lane loop multiplies
     - ``g_lane[*]``
     - 12
     - -0.439
     - ``g_lane[2].detector_sum[18]`` from ``error_i[11]``
   * - buffer SRAM read to capture
     - ``u_buffers``
     - 96
     - -0.392
     - ``g_buffer[2].word[14]`` from ``B_DOUT[14]``
   * - pass control to the lanes
     - ``g_lane[*]``
     - 7
     - -0.364
     - ``g_lane[1].rate_excess[2]`` from ``u_pass_control.pass_base[3]``
   * - channelizer sequencing
     - ``u_channelizer.u_fft``, ``u_reorder``
     - 12
     - -0.103
     - FFT stage C word from ``u_channelizer.position[3]``
   * - ports
     - ``u_report_queue``
     - 1
     - -0.015
     - ``rpt_data[31]`` from ``rpt_ready``

Every one of the 96 read-capture endpoints fails, by 0.137 to 0.392 ns,
since the macro's read clock leads its capture registers by only 0.09 to
0.28 ns on that layout. The other causes are logic that synthesis and repair
sized for 8.333 ns. None of the broadcast paths from the capture registers
to the lanes (up to about 1,000 um), the grant's fan-out to the lanes' gates
or the clock-gate enables in front of the lane multiplies comes within 1 ns
of failing: the worst clock-gate enable has +0.215 ns
(``u_correlator.u_report_gate``) and the worst lane gate +0.264 ns. The
lists and the table are in ``build/acq140/gap`` of that run (``make
gap-report GAP_DB=... GAP_SIGNOFF=...``, with ``GAP_LIMIT=1.0`` for the
near misses).

What is done for each cause is in *Floorplan and clocking*, section Speed
grade at 140 MHz: the read clocks lead their capture registers, and the
logic paths are left to synthesis and repair at the new period, with a
repair on the routed layout for what routing takes back.

Trials
------

Each trial below changed one thing against the one before it. Figures are
from the sign-off command's timing checks on the final layout (slack with
its own extraction), and power from ``make power-final``.

A1, the read ports below the root gate (flow only). The clock tree stage
asked the buffer SRAMs' read clocks for 0.7 ns of lead, and the only net
early enough above each read port's gate, below the read side's root gate,
was the root gate's own output. All four gates moved there. That net is
driven by the gate cell itself and now reached all four macros, about
1,000 um apart, so every register of the read side came late: insertion
went up to 3.196 ns and the register skew to 1.356 ns in the flow's own
report, with -0.130 ns of setup. Not taken further.

A2, the read port gates above the root gate (RTL change, reviewed, see
*Design review*, section Review of the read port gates of release 1.5).
The gates now take ``clk_core`` with the root's enable in their own, and the
lead is asked at the slow corner only. The gates moved to a level-3 net of
the upper tree (0.97 ns), the macros' read clocks led their captures by 0.71
to 0.74 ns in the flow, and in sign-off every read-capture endpoint had at
least +0.278 ns. One endpoint failed by 0.011 ns, a lane loop multiply
(``g_lane[0].detector_sum[17]`` from ``mid_q[2]``) behind a ``nor2_1`` that
drove 49 fF. The 120 MHz grade from the same RTL read only +0.134 ns,
against +0.417 ns, on a polyphase path whose ``or2_1`` drove 0.17 pF with
0.87 ns of slew: repair on the global routes had seen 0.13 pF and +0.506 ns
and left it.

A3, repair on the routed layout (flow stage ``route_repair``). The stage
extracts the routed wires, scales the capacitance as sign-off does, repairs
setup to the grade's margin (0.1 ns at 140 MHz, 0.5 ns at 120 MHz) and hold
where new cells took it under 0.05 ns, and routes again only the nets on
new, resized or moved cells (151 and 163 nets). Sign-off then read:

.. list-table::
   :header-rows: 1

   * - trial
     - grade
     - setup (ns)
     - hold (ns)
     - skew (ns)
     - clock slew (ps)
     - full (mW)
     - partial
     - channels 0 to 3
     - idle
   * - A2
     - ``acq140``
     - -0.011
     - +0.094
     - 0.299
     - 55.5
     -
     -
     -
     -
   * - A2
     - ``acq``
     - +0.134
     - +0.064
     - 0.312
     - 57.2
     -
     -
     -
     -
   * - A3
     - ``acq140``
     - +0.177
     - +0.109
     - 0.297
     - 55.5
     - 25.997
     - 56.3%
     - 61.9%
     - 3.06%
   * - A3
     - ``acq``
     - +0.577
     - +0.092
     - 0.314
     - 57.3
     - 22.417
     - 57.5%
     - 63.0%
     - 3.44%

Idle missed its 3% in both grades. ``make power-breakdown`` put the cause in
the free-running upper tree of ``clk_core``: 102 buffers and 0.522 mW at idle
in ``acq``, against 50 buffers and 0.416 mW in release 1.4, and 0.087 mW of
idle in ``u_buffers`` against 0.033 mW. The tree builder had given the read
port gates, now sinks of the upper tree, branches of their own from the
root.

A4, the read port gates kept out of the tree. The gates' clock pins are
left unconnected while the tree is built, and each then hangs on the
nearest upper-tree net that is early enough for its lead. Idle fell to
2.73% in ``acq`` (0.621 mW), but full load rose to 22.720 mW in ``acq``
and 27.123 mW in ``acq140``, mostly in the polyphase filter, which repair
after the tree sized again for the new clock arrivals (8,204 and 8,983
cells, against 7,904 in A3). The gates hung 280 to 480 um away from the nets'
drivers, and ``acq140``'s upper tree held 66 buffers, 29 of them
``sg13g2_buf_1`` in delay chains.

A5, the nets chosen by the nearest driver or load, and the 140 MHz grade
repaired to 0.3 ns before routing instead of 0.5 ns. A margin of 0.5 ns
repairs the 140 MHz grade to about 150 MHz, and the repair on the routed
layout now takes over what routing takes back. Every target of both grades
was met but ``acq140``'s idle, 0.792 of 26.276 mW. The power report rounds
the ratio to 0.030, which the release-target check had taken as met; it now
divides the loads itself and reads 3.014%. The upper tree then held 82
buffers, 46 of them ``sg13g2_buf_1``, in chains that the tree builder put
in front of gates with small domains to balance them, so they run at idle.

A6 and A7, delay chains below their gates. Where a gate's clock pin hangs
at the end of a chain of single-load buffers, the chain now moves below the
gate (A6), and the gate takes the chain's place at its head (A7). In
``acq140`` this moved 82 buffers of 46 chains out of the free-running tree,
and idle fell to 0.692 mW, 2.64% of 26.215 mW, with every other target met
(A7: setup +0.127 ns, hold +0.111 ns, clock slew 54.6 ps, partial 56.7%,
channels 0 to 3 62.3%). The register skew rose from 0.249 to 0.336 ns, for
which ``acq140`` has no target, and the port registers stayed within 0.180
ns of the mean arrival. In ``acq`` the register skew rose to 0.82 ns in both
trials, the lanes' staging registers and the free-running flops coming up
to 0.7 ns late, while ``acq`` met its idle target without the move. So the
move is made at 140 MHz only (``move_delay_chains`` in the flow settings),
and the 120 MHz grade keeps the flow of A5.

.. list-table:: Trials A4 to A7, sign-off timing and ``make power-final``
   :header-rows: 1

   * - trial
     - grade
     - setup (ns)
     - hold (ns)
     - skew (ns)
     - clock slew (ps)
     - full (mW)
     - partial
     - channels 0 to 3
     - idle
   * - A4
     - ``acq140``
     - +0.366
     - +0.105
     - 0.303
     - 54.7
     - 27.123
     - 57.1%
     - 62.5%
     - 3.13%
   * - A4
     - ``acq``
     - +0.547
     - +0.098
     - 0.299
     - 56.1
     - 22.720
     - 57.5%
     - 63.1%
     - 2.73%
   * - A5
     - ``acq140``
     - +0.187
     - +0.108
     - 0.249
     - 55.5
     - 26.276
     - 56.7%
     - 62.3%
     - 3.01%
   * - A5
     - ``acq``
     - +0.530
     - +0.108
     - 0.276
     - 56.3
     - 22.494
     - 57.3%
     - 62.8%
     - 2.76%
   * - A7
     - ``acq140``
     - +0.127
     - +0.111
     - 0.336
     - 54.6
     - 26.215
     - 56.7%
     - 62.3%
     - 2.64%

Release 1.5 takes A5's flow for ``acq`` and A7's for ``acq140``, with A8 below; its
figures are those of run release-1.5 on a clean clone.

A8, design repair on the routed layout. The first start of the release run
(commit 898063e) failed the sign-off command's ``electrical`` check in
``acq``: one driver (``rebuffer4729``) loaded 300.4 fF against its 300 fF
limit at the slow corner, which trial A5 had shown too and this record had
missed. The repair on the routed layout now mends slew and capacitance with
the flow's margins before it repairs timing. Both grades then passed
``electrical`` with 19 of 19 items, ``acq`` at +0.545 ns setup and +0.072 ns
hold, 22.482 mW full load and 2.76% idle, and ``acq140`` at +0.125 ns and
+0.111 ns, 26.224 mW and 2.63%. This is the flow of release 1.5.

Read capture at the release candidate
-------------------------------------

S2 asks for at least 0.1 ns from ``B_DOUT`` to the capture registers at the
slow corner. On the release candidate's 140 MHz layout (commit 0057516, run
release-1.5), ``make LEVEL=acq140 gap-report`` with the sign-off command's
parasitics put all 96 read-capture endpoints between +0.354 ns
(``g_buffer[2].word[14]`` and ``word[15]``) and about +0.6 ns, with the read
clocks 0.89 to 1.02 ns ahead of their captures in the flow's clock report.
The worst endpoints of that layout are the register file's reset recovery
(+0.124 ns) and the polyphase products (+0.128 ns).

A9, reset races repaired on the routed layout
---------------------------------------------

At the release candidate ``make reset-races`` failed on both grades. The
core reset reached the register file's read data 0.076 ns (``acq``, fast)
and 0.037 ns (``acq140``, fast) after the acknowledge level's own reset, and
the register file's gate 0.020 ns after it (``acq``, fast), against 0.1 ns
asked:

::

  race fast ...: level u_cfg_port.ack_level reset at 0.640 ns, u_cfg_port.u_regfile.u_root_gate.u_cell/GATE changes at 0.660 ns (1 paths), margin 0.020 ns short
  race fast ...: level u_cfg_port.ack_level reset at 0.932 ns, u_cfg_port.u_regfile.read_data[21]$_DFF_P_/D changes at 0.969 ns (32 paths), margin 0.037 ns short

Release 1.4 had 0.141 ns there by placement alone, and nothing in the flow
held the race. The repair on the routed layout now times each race at the
slow and fast corners and puts an ``sg13g2_dlygate4sd1_1`` in front of every
endpoint that the reset reaches sooner than the level's reset and 0.15 ns
(6 endpoints in ``acq``, 10 in ``acq140``). On trial layouts of commit
99f23fa ``make reset-races`` passed on both grades, the closest races at
0.157 ns (``acq``, fast, the register file's gate) and 0.125 ns
(``acq140``, fast, the read data), and the sign-off
command's timing checks passed with the candidate's figures (``acq`` +0.545
ns setup and +0.070 ns hold, ``acq140`` +0.125 and +0.111 ns). ``make
signoff`` and the release runs were not run on that commit.
