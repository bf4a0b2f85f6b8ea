route-2: correlation of the flow's timing with sign-off
=======================================================

With the fixes of route-1 (commit f692fff) the whole sign-off run cleared
every netlist reader and left two findings:

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.029779 ns (at least 0),
          u_channelizer.u_polyphase.branch_select[2]$_DFF_PP0_/Q to
          u_channelizer.u_polyphase.pair0_i[21]$_DFF_P_/D;
          2 of 11455 endpoints miss, by 0.0576 ns in all

and the four-state run of the final netlist, one of the project's own
checks, found ``scan_out`` unknown after reset (``xxxx0xx0``).

Diagnosis
---------

- The flow read +0.344 ns on the same path. It times every corner with the
  kit's nominal RC rules, while sign-off takes 1.12 times their capacitance
  at the slow corner, which costs about 0.37 ns on the polyphase filter's
  deepest path. The flow's setup margin went from 0.3 to 0.5 ns (commit
  fcde830).
- Five chains ended on flops that the RTL never resets, whose outputs stay
  unknown after reset. Each chain now ends on the nearest reset flop of its
  clock.

The run of commit fcde830 then passed slack, and every other check that it
reached (the run was stopped during DRC once route-3 was ready), except:

::

    FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over;
          worst rebuffer4868/X 325 fF (at most 300)

and the four-state run still found ``scan_out`` unknown on six chains. Their
last flops had reset pins fed from a tie cell through inverters that repair
had inserted, which the first chain-end test took for a real reset.

Fixes for route-3 (commit a24b9c2): the chain-end test follows buffers and
inverters back to a tie or a real driver, and design repair keeps 15% off
the capacitance and slew limits, for the same 1.12 factor, and runs again
after timing repair.

.. list-table::
   :header-rows: 1

   * - run
     - flow setup, slow (ns)
     - sign-off setup, slow (ns)
     - capacitance faults
     - ``scan_out`` after reset
   * - f692fff
     - +0.344
     - -0.030
     - not reached
     - unknown on 6 chains
   * - fcde830
     - +0.820
     - passed
     - 1
     - unknown on 6 chains
