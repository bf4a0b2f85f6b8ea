release-1.3: the FFT computes only what the channel sets need
=============================================================

``make signoff HANDOFF_RUN=release-1.3`` ran in one go from a clean clone of
commit 6602410 (the build folder empty, 52 minutes), and then
``signoff run signoff/acq.toml --release -j 8`` on that build. Release 1.3
has the FFT of run power-2, which takes each block's channel set at its last
element and computes only the stage outputs, stored words, pipeline
registers and twiddle products that feed a channel of the set, with the flow
settings and the port buffer placement that run power-2 arrived at.

Verdicts::

  SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  met     power-1.3-partial: partial load of full load 0.568, target 0.62
  met     power-1.3-partial-low: partial load with channels 0 to 3 of full load 0.624, target 0.65
  met     power-1.3-full: full load 22.433 mW, target 22.45 mW
  met     power-1.3-idle: idle of full load 0.024, target 0.03
  PASS gated_flops: 99.6% of 5524 flops behind a clock gate (limit 90%), 20 free
  PASS scan_lengths: lengths 691 690 691 690 691 690 691 690, spread 1 flops
  PASS fft_bench: 2860 blocks with a set compared, 19915 bins bit-exact, every computed flag as its set says
  PASS readback: pins, keep-out and port timing of the views agree with the final layout
  PASS signoff: the sign-off command, every own check and the hand-off views
  SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
  (the release run, 15 minutes; the kit's extra DRC rules, left out at this
  size, ran and passed in the make signoff run)

The layout is that of c14 in run power-2: the same power, timing and clock
figures came out again.

A first candidate, commit 843df06 (the layout of c2 in run power-2), ran the
same way and ended in SIGNOFF PASS on 29 checks, but one own check failed::

  FAIL cfg_* in at slow, with drivers: the Liberty differs from the block by +0.020 ns
  FAIL readback: 1 differences between the views and the final layout
  FAIL signoff: failed: readback

The detailed placer had moved the port buffer of ``cfg_addr[2]`` 830 um from
its pin, with the rest of the register port band's cells (run power-2), and
the timing model cannot show the 899 um port net that the chip's driver then
sees. Release 1.3's flow puts those port buffers back at their pins after
the clock tree.

Before and after
----------------

Release 1.2 is run release-1.2. Power is standard-cell power at the slow
corner with extracted parasitics, from the ``workload``, ``partial``,
``partial_low`` and ``idle`` bench runs on each final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - full load
     - 22.227 mW
     - 22.433 mW
   * - partial load, channels 2, 6, 10 and 14 (share of full)
     - 14.425 mW (64.9%)
     - 12.739 mW (56.8%)
   * - partial load, channels 0 to 3 (share of full)
     - not measured
     - 14.009 mW (62.4%)
   * - idle (share of full)
     - 0.600 mW (2.7%)
     - 0.534 mW (2.4%)
   * - full load: clock tree / registers / logic
     - 4.27 / 9.43 / 8.53 mW
     - 4.40 / 9.41 / 8.62 mW
   * - partial load: clock tree / registers / logic
     - 2.88 / 5.61 / 5.93 mW
     - 2.67 / 4.75 / 5.32 mW
   * - partial load, channels 0 to 3: clock tree / registers / logic
     - not measured
     - 2.80 / 5.30 / 5.92 mW
   * - idle: clock tree / registers / logic
     - 0.46 / 0.12 / 0.02 mW
     - 0.39 / 0.12 / 0.03 mW
   * - polyphase filter (full / partial / channels 0 to 3 / idle)
     - 4.55 / 4.33 / - / 0.01 mW
     - 4.56 / 4.34 / 4.34 / 0.01 mW
   * - FFT
     - 4.02 / 3.83 / - / 0.01 mW
     - 4.34 / 2.29 / 3.66 / 0.01 mW
   * - reorder buffer
     - 0.89 / 0.34 / - / 0.00 mW
     - 0.92 / 0.32 / 0.37 / 0.00 mW
   * - channelizer, other cells
     - 0.70 / 0.47 / - / 0.04 mW
     - 0.72 / 0.47 / 0.46 / 0.02 mW
   * - lanes 0, 1 and 2
     - 8.12 / 2.58 / - / 0.02 mW
     - 8.24 / 2.70 / 2.71 / 0.03 mW
   * - sample buffers (cells)
     - 1.93 / 1.17 / - / 0.01 mW
     - 1.92 / 1.20 / 1.07 / 0.01 mW
   * - pass control and table
     - 0.82 / 0.63 / - / 0.08 mW
     - 0.80 / 0.61 / 0.58 / 0.07 mW
   * - clock tree serving several units
     - 0.65 / 0.63 / - / 0.29 mW
     - 0.51 / 0.50 / 0.50 / 0.29 mW
   * - the rest
     - 0.55 / 0.45 / - / 0.14 mW
     - 0.43 / 0.32 / 0.33 / 0.09 mW
   * - stage outputs / twiddle products computed per block, partial sets
     - 64 / 9 for any set
     - 23 / 3 (channels 2, 6, 10, 14); 44 / 9 (channels 0 to 3)
   * - setup, ``func``, slow
     - +0.640 ns
     - +0.518 ns
   * - hold, fast
     - +0.046 ns
     - +0.057 ns
   * - clock slew (sign-off, typical corner)
     - 56 ps
     - 60 ps
   * - clock skew (sign-off)
     - 0.205 ns
     - 0.176 ns
   * - cells placed (logic)
     - 40,714 (33,617)
     - 41,113 (34,244)
   * - cell area
     - 683,347 um2
     - 690,506 um2
   * - utilization
     - 71.8%
     - 72.1%
   * - flops behind clock gates
     - 99.6% (20 free)
     - 99.6% (20 free of 5,524)

The FFT by stage is in run power-2. At partial load the FFT fell by 1.54
mW and partial load by 1.69 mW; with channels 0 to 3 partial load is 62.4%
of full load, 2.6 points under the specification's 65%. Full load rose by
0.21 mW: the FFT draws 0.32 mW more for its new gates, the isolation of its
adders and outputs and the set logic, and the lanes 0.12 mW more in this
layout, while the tree serving several units and the repair buffers drew
0.21 mW less. Setup, hold, clock slew and skew are within release 1.0's
figures (+0.417 ns, +0.043 ns, 65 ps and 0.225 ns).

The skew of 0.176 ns runs, in the project's clock report on the extracted
layout (``make clock-domains``, 0.183 ns there), from
``u_arbiter.rec_timestamp[0]`` (behind the arbiter's record gate, 1.885 ns)
to ``u_cfg_port.u_tick_sync.sync_stage1`` (behind the register port's settle
gate, 2.067 ns). Without the latest domain it is 0.177 ns and without the
earliest 0.169 ns, so no single domain sets it.

The function checks of the run: the testbench passes on the RTL (bench, 15
items) and on the synthesized and final netlists (gatesim, 22 items), lines
100% and branches 98.23% are covered, and the
mutant check counts 96.7% of all mutants (29 of 30) and 95% of control
mutants (19 of 20). The survivors are the swap mutant of lane 1 and the
loop-filter flag's lost reset, which ``make mutant-proofs`` proves change no
output. The release run counts the testbench alone: 93.3% and 90%, with the
channel-13 mutant of the FFT's pruning and a pass start that waits for an
empty slot surviving as well, both of which the channel-set bench catches.
Release 1.2's release run read 93.3% and 95%. The final netlist is proved equal to the RTL through the stitched
netlist, every point decided.

What went unchecked
-------------------

- The power figures rest on zero-delay activity of the bench runs, so
  glitches are not counted, and SRAM power is an estimate.
- The rule of taking the set at a block's first element was not simulated.
- No gate-level simulation with delays ran in this run (they came later, see
  below), and no reset-domain check ran (E4 of the review of ECO 1 stays
  open).
- Full load stands 0.02 mW under its target, and between layouts of this
  function it moved by 0.5 mW; skew moved by 0.08 ns (run power-2).

Gate-level runs after the release
---------------------------------

``make gate-sdf`` joined the project after this run. Its first runs used the
release 1.3 layout, built with ``make final`` from the commit that records
release 1.3, on one machine with four threads for the simulator. The whole
of ``make gate-sdf`` ran twice with the same counts, and the table gives both
wall times of each run, which include reading the netlist and the SDF. The
thin shell in front of the netlist delayed the synchronous inputs by the mean
clock arrivals of this layout: 1.98 ns for ``clk_core`` and 1.34 ns for
``clk_cfg`` at the slow corner, and 0.78 ns and 0.52 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - test
     - corner
     - wall time
     - synchronizer
     - scan pin
     - reset assertion
     - fault
     - bench
   * - ``reset_port``
     - slow
     - 23 s, 22 s
     - 47
     - 20
     - 35
     - 22
     - 1 error, reset assertion
   * - ``reset_port``
     - fast
     - 18 s, 12 s
     - 13
     - 6
     - 21
     - 2
     - pass
   * - ``reset_cfg``
     - slow
     - 49 s, 60 s
     - 6
     - 0
     - 4
     - 0
     - 3 errors, reset assertion
   * - ``reset_cfg``
     - fast
     - 47 s, 48 s
     - 4
     - 0
     - 0
     - 0
     - pass
   * - ``reset_core``
     - slow
     - 311 s, 258 s
     - 9
     - 10
     - 7
     - 10
     - 2 errors, reset assertion
   * - ``reset_core``
     - fast
     - 246 s, 219 s
     - 5
     - 10
     - 2
     - 7
     - pass

Every violation was a setup check except four recoveries, all at the core
reset synchronizer in ``reset_port`` at the slow corner (two at
``reset_stage1`` and two at ``reset_stage2``). Most synchronizer violations
fall at the first stages of ``u_cfg_port.u_request_sync`` and
``u_cfg_port.u_tick_sync`` (37 each) and ``u_cfg_port.u_ack_sync`` (6). The
reset assertions are mostly at the table's ``clear_addr`` (27), the core
reset synchronizer's second stage (12) and the second stage of the request
synchronizer (8). The bench errors were ``rpt_valid`` unknown 3.2 ns into the
first core reset, while the reset was still on its way to the flops,
``cfg_ack`` still at 1 1.2 ns after ``rst_cfg_n`` fell (twice) and
``chn_valid`` still at 1 4.2 ns after ``rst_core_n`` fell.

``make gate-sdf`` fails on this layout with 41 faults. Each of them is a
setup violation 1.8 to 7.5 ns after ``rst_core_n`` fell, at a register
without reset or at a clock gate:

.. list-table::
   :header-rows: 1

   * - instance
     - violations
   * - ``u_pass_control.u_table.table_addr[*]``
     - 16
   * - ``u_channelizer.u_polyphase.pair0_*``, ``pair1_*``
     - 13
   * - ``u_buffers.bcast_word[10]``
     - 1
   * - clock gates ``u_pass_control.u_root_gate``,
       ``u_pass_control.u_table.u_root_gate``, ``u_issue_gate`` and
       ``u_data_gate``
     - 8
   * - clock gates ``u_cfg_port.u_settle_gate``, ``u_capture_gate`` and
       ``u_channelizer.u_step_gate``
     - 3

The core reset is asserted without regard to ``clk_core``. As it spreads
through the tree, the registers it clears change their outputs anywhere in
the cycle, and the logic behind them reaches the enables of the clock gates
and the data inputs of registers without reset inside the next edge's setup
window. A register without reset then holds an unknown value until it is
loaded again, and a clock gate that is hit may pass a short pulse to its
registers. The bench found no wrong output after any of these resets, but
with the notifiers quiet it could not have seen one from a corrupted flop.
We leave them as faults. Showing them harmless needs every register without
reset behind them, and every register behind the hit clock gates, to be
loaded before it is read after the release, which we have not checked. To
remove them, the design would have to hold the clock-gate enables while the
core reset is asserted, or assert that reset in step with ``clk_core``.

What these runs left out:

- The ``resets`` test, which asserts each reset alone at every step of the
  register handshake at 5, 20 and 50 MHz with the phase swept, joined the
  default list after these runs. A draft of it ran once on this layout, in
  68 s at the slow corner and 58 s at the fast one. It gave 338 and 131
  violations, with 43 and 19 faults of the kind above (0.9 to 7.5 ns after
  ``rst_core_n`` fell, at ``table_addr`` and at clock gates of the table,
  the pass control, the register file and the port's settle count), and ten
  recoveries at the core reset synchronizer's two stages at the slow corner.
  Its bench errors were all of the reset assertion kind.
- The typical corner was not run, and neither was any test without a reset.
- Metastability is not modelled, since a violation never turns a flop to X.
- The simulator reports 5 negative-limit windows that it could not honour,
  without naming them. Their checks may act with other limits than the SDF
  gives.
- The SRAMs' BIST clock paths keep the models' 1 ns, which matters only in
  BIST.

The gate-level runs on release 1.4's layout, and the runs that showed these
faults harmless, are in run release-1.4.
