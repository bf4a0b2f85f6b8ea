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
