ECO 1: register port at any clk_cfg
===================================

Release 1.0 needs ``clk_cfg`` at 30 MHz or faster. After a core reset its
core takes no request for a fixed 8 core cycles, and an acknowledge that was
in flight when the reset began can reach the ``clk_cfg`` side later than
that when ``clk_cfg`` is slow. The core then sees the request level still at
1 and makes the access again on the reset values, after the host has been
given the read data from before the reset. Release 1.1 removes the limit with
a change to the register port alone, made as a functional ECO on the routed
1.0 database.

The change
----------

``rtl.patch`` adds a level on the ``clk_cfg`` side that inverts at every
edge, a two-stage synchronizer of it in the core, and a flop that holds its
last synchronized value. After the 8 cycles the start-up count steps only
when the synchronized level changes, and the core takes requests once it has
seen four ``clk_cfg`` edges. By then an acknowledge that was in flight has
been taken on the ``clk_cfg`` side, which drops the request level, or has
been lost, whatever the ratio of the clocks. The count's step is added to it
rather than used as an enable, so that its registers keep the form and names
that they have in the routed block. The patch adds four flops and changes
the fan-in of the count, of its clock gate and of the capture.

The tests
---------

``tb.patch`` changes the released testbench in three ways. The ``clk_cfg``
period is taken from ``+cfg_period_ns`` (20 ns by default, where the
released runs are unchanged cycle for cycle). The acknowledge latency is timed
at that period and outside 16 core cycles and 5 ``clk_cfg`` cycles after a
core reset. The new test ``reset_port`` runs at 5, 20 and 50 MHz in turn and
at each sweeps a short core reset over the acknowledge's trip of a write (96
moments), classing each outcome as the interface allows. The write is either
acknowledged with the read data from before the reset and not made again, or
made after the release on the reset values. It then writes in the first
``clk_cfg`` cycle after a core reset. ``bench_runs.txt`` lists the run that
the patched copy adds to the bench.

The register port's own bench (``scripts/cfg_port``) runs at any ``clk_cfg``
and fails when the core makes an access after the port's ``cfg_ack`` rose for
it. It also sweeps a core reset over the trip.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - must
   * - ``make cfg-port``
     - port bench on the released port at 30 and 50 MHz
     - pass
   * - ``make cfg-port-eco``
     - port bench on the patched port at 5, 20 and 50 MHz
     - pass
   * - ``make cfg-port-1.0-fails``
     - port bench on the released port at 5 and 20 MHz
     - fail with an access made again after ``cfg_ack``
   * - ``make bench-1.0-fails``
     - ``reset_port`` of the patched bench on the released RTL
     - fail at 5 and 20 MHz, pass at 50 MHz

The ECO's layout steps and their figures are in the run record eco-1.
