route-3: the first whole sign-off run that passed
=================================================

The flow of commit a24b9c2 rebuilt the design from synthesis to the GDS in
about four minutes, with the RTL frozen at 2602214 and the testbench of
4300c9a. The whole sign-off run (``signoff run signoff/acq.toml -j 8
--record``, 32 minutes, 26 of them in the DRC deck) ended in SIGNOFF PASS,
and its figures are in ``runs/signoff.csv``. Excerpt of the report:

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 263 of 18139 compare points rest on
            20000 random cycles (g_lane[0].u_lane.detector_sum[0], ...)
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 25 (all): rtl/acq_lane.sv:203:
            g_lane[1].u_lane.produce_next stuck at 1
            note: survivor 103 (control): rtl/acq_lane.sv:437:
            g_lane[1].u_lane.filter_valid is never reset
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow / typical / fast
     - +0.459 / +2.028 / +2.582 ns
   * - hold slack, ``func``, slow / typical / fast
     - +0.217 / +0.135 / +0.068 ns
   * - setup slack, ``shift``, slow
     - +1.701 ns
   * - clock insertion (slow), skew, port skew, clock slew
     - 1.757 ns, 0.334 ns, 0.139 ns, 58 ps
   * - placed cells, cell area, utilization with SRAMs
     - 38,803, 670,065 um2, 71.1%
   * - wire length, vias, router violations
     - 2.08 m, 299,516, 0
   * - workload power (typical, extracted), of it clock and SRAMs
     - 31.0 mW, 5.3 mW and 1.0 mW
   * - static IR drop
     - 0.10% (1.15 mV)
   * - coverage, lines and branches
     - 100%, 99.1%
   * - mutants caught, all and control
     - 96.7%, 95%

The project's own checks then ran on the same final layout. They and the
sign-off command were started as the separate ``make`` targets that
``make signoff`` calls, not through that target in one go:

::

    PASS feed_points: 316 points on the TopMetal1 straps, as listed
    PASS gated_flops: 99.7% of 5490 flops behind a clock gate (limit 90%), 19 free
    PASS floorplan check
    PASS scan_flush: 8 chains shift exactly their lengths
    PASS four_state (rtl): chn_valid, rpt_valid, cfg_ack and scan_out known in all 409 cycles from reset on
    PASS four_state (netlist): chn_valid, rpt_valid, cfg_ack and scan_out known in all 409 cycles from reset on
    run         cells mW   SRAM mW  of full  limit  annotated  bench
    workload      28.979     0.996    1.000            100.0%  PASS
    partial       20.161     1.709    0.696   0.65     100.0%  PASS
    idle           0.469     0.004    0.016   0.15     100.0%  PASS
    FAIL partial/full is 0.696, above 0.65

The scan flush and the four-state run also failed, as they must, on their
broken copies (a chain one flop short, a report-valid flop with its reset
pin cut).

Partial load
------------

Partial load (4 channels, one lane) draws 69.6% of full load against the
limit of 65%. On the placed netlist of trial-1, with a quieter full-load
band, it read 84.2%. Since then the testbench gives ``workload`` and
``partial`` the same band, with bursts in every channel, so the two loads
differ only in configuration. The channelizer runs at full rate in both, as
the plan requires, since the FFT computes every carrier. Its polyphase filter
and FFT draw about 11 mW in either load, so with one lane of three the ratio
stays above the limit. The own power script estimates parasitics from
placement, while the sign-off command's power comes from extracted
parasitics, so the two full-load figures differ (29.0 mW of cells against
31.0 mW in all). No design change for this target has been tried yet.
