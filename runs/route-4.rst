route-4: second review's fixes and the partial-load power cut
==============================================================

The second review changed the lanes (rate clamp 1.0625 to 1.5, loop
correction held to 1/16 sample) and the register port (no access repeated by
a core reset), and moved the power targets to the slow corner. The own power
script then read the route-3 layout again at the slow corner with extracted
parasitics, and partial load was 70.1% of full load, against 69.6% at the
typical corner with estimated parasitics before.

Cause
-----

Per-flop power of the route-3 layout showed that the kit's scan flop draws
about 20 fJ for every change at its D pin, even with its clock gated, which is
more than a clock edge. The addressed banks of the channelizer share one write
bus, so each of the 960 delay-line flops saw every new sample although it is
written once in 48 cycles. They drew 2.4 mW in both loads, the FFT's feedback
words another 1.1 mW, and the two lanes that sit out a pass in partial load
0.26 mW from the broadcast. The channelizer runs at full rate in both loads, so
this power sat in both and held the ratio up.

Fix
---

The delay line's write data now reach only the pair of words being written,
each FFT feedback word holds its own value at D, the twiddle leaves its
multipliers still for the 7 elements of 16 that turn by ``W^0``, tap 0 of the
filter uses 8-bit coefficients, idle lanes see a broadcast held at 0 and each
write pointer counts on its own (commit 8d790f6). Placed cells rose by about
1,200. Row clock gates above the word gates were tried on a placed netlist
and dropped, because the tree's skew rose to 0.30 ns and its always-on part
drew 0.15 mW more.

Results
-------

The flow of commit 8d790f6 rebuilt the design from synthesis to the GDS in
3 minutes 14 seconds at 8 threads, and a second build in another folder gave
the same final netlist. ``signoff run signoff/acq.toml -j 8 --record`` took
35 minutes (DRC 20 of them) and ended in SIGNOFF PASS:

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 293 of 18160 compare points rest on
            20000 random cycles (g_lane[0].u_lane.detector_sum[0], ...)
    PASS  mutants      2 of 2 items passed
            note: survivor 4 (all): rtl/acq_lane.sv:215: u_pass_control.swap
            stuck at 0 in 'swap || !nco_after[16]'
            note: survivor 14 (all): rtl/acq_cfg_port.sv:144:
            u_cfg_port.settle_count[3] stuck at 0 in '~settle_count[3]'
            note: survivor 31 (all): rtl/acq_pass_control.sv:256:
            u_pass_control.visit_channel is never reset
            note: survivor 105 (control): rtl/acq_lane.sv:449:
            g_lane[1].u_lane.filter_valid is never reset
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The own checks ran afterwards as separate ``make`` targets on the same final
layout (lane-range, cfg-port, feed-points, scan-flush, four-state,
gated-flops, power-final, check-floorplan-final), and all passed:

::

    corner   run         cells mW   SRAM mW  of full  limit  annotated  bench
    slow     workload      22.754     0.785    1.000            100.0%  PASS
    slow     partial       14.679     1.460    0.645   0.65     100.0%  PASS
    slow     idle           0.653     0.011    0.029   0.15     100.0%  PASS
    typical  workload      27.122     1.000    1.000            100.0%  PASS
    typical  partial       17.562     1.799    0.648            100.0%  PASS
    typical  idle           0.757     0.004    0.028            100.0%  PASS
    PASS idle and partial load within their limits at the slow corner

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - partial / full load, slow corner, extracted
     - 0.701 (18.004 of 25.688 mW)
     - 0.645 (14.679 of 22.754 mW)
   * - idle / full load, slow corner, extracted
     - 0.023
     - 0.029
   * - polyphase filter, full / partial (mW, slow)
     - 6.79 / 6.36
     - 4.11 / 3.92
   * - FFT, full / partial (mW, slow)
     - 4.21 / 3.95
     - 3.63 / 3.46
   * - setup slack, ``func``, slow
     - +0.459 ns
     - +0.417 ns
   * - hold slack, fast
     - +0.068 ns
     - +0.043 ns
   * - placed cells, cell area
     - 38,803, 670,065 um2
     - 39,870, 672,453 um2
   * - logic cells (buffers and ties aside)
     - 31,176 (trial-1)
     - 32,354
   * - mutants caught, all and control
     - 96.7%, 95%
     - 90%, 95%

The route-3 power figures at the slow corner come from the new script run on
the route-3 layout before the fix. The floorplan check failed once on this
layout, because it still held the current netlist to 54% starting
utilization (54.78%, limit 54.5%) although the outline is frozen. The check
now holds a later netlist to the frozen core and reports its starting
utilization. Partial load passes with 0.005 to spare, so a small change in
the clock tree can tip it. The equivalence tool's own proof of the placed
netlist was inconclusive within its budget (189 points in the lane
multipliers), and the sign-off command's rtl check rests 293 points on random
cycles. Two of the mutant survivors are new (14 and 31). A latency bound
added to the bench after this run catches 14, and 31 was judged unable to
change an output (run clean-1).
