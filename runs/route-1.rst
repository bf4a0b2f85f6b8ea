route-1: first routed design and first whole sign-off run
=========================================================

The flow of commit f4ffb9c took the design from synthesis to a routed GDS in
a development build: eight stitched chains, clock trees, global routing with
no overflow, antenna repair, fill and detailed routing with no router
violation. The flow's own extracted timing read +0.47 ns of clk_core setup at
the slow corner and +0.07 ns of hold at the fast one. The whole sign-off run
on it (``signoff run``, 8 cores, about 40 minutes, most of it the DRC deck)
ended in SIGNOFF FAIL.

What failed
-----------

::

    ERROR rtl          ... ERROR: Cannot add cell `\scan_enable_0_0' because a
          signal with the same name was already created ...
    FAIL  parasitics   368 of 38889 loaded nets have no or partial parasitics
          (unrouted or open?): scan_enable_0_0, scan_enable_0_1, ...
    FAIL  slack        setup/func/slow_1p08V_125C: -6.0562 ns (at least 0),
          scan_in[0] to u_cfg_port.cfg_addr_q[12]$_DFF_P_/SCD

The same reading error stopped structure, equiv, crossings, power, ir and
gatesim. Everything else passed, DRC and LVS included.

Diagnosis and fixes
-------------------

- The scan-enable tree gave each buffer and its output net the same name. The
  router and the DEF accept that, but a Verilog reader does not, so every
  check that reads the netlist stopped. The nets now take their own names.
- The kit's Liberty times a scan flop's scan data pin whatever ``scan_en``
  holds. Chain 0 starts with the ``clk_cfg`` flops, so in ``func``
  ``scan_in[0]``, timed against ``clk_core``, reached a ``clk_cfg`` flop as an
  unbounded crossing, and so did the lockup latch into ``clk_core``. Both now
  get the 8 ns crossing bound with ``set_false_path -hold``, each with its
  reason, and the early check reads the stitched DEF, which holds the latch.
