release-1.2: power recovery of release 1.1
==========================================

``make signoff HANDOFF_RUN=release-1.2`` ran in one go from a clean clone of
commit c234a11 (the build folder empty, 56 minutes), and then
``signoff run signoff/acq.toml --release -j 8`` on that build. Release 1.2 has
the function of release 1.1, synthesized and laid out afresh in the frozen
outline, with the power changes of run power-1: operand isolation and gating
at the causes the measurement named, synthesis weighing power by the
full-load run's port activity, a clock tree without ``sg13g2_buf_16`` and a
buffer next to each clock port.

Verdicts::

  SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS idle and partial load within their limits at the slow corner
  PENDING power-1.2-partial: partial load of full load 0.649, target 0.62
  PENDING power-1.2-full: full load 22.227 mW, target 21.6 mW
  met     power-1.2-idle: idle of full load 0.027, target 0.03
  PASS gated_flops: 99.6% of 5501 flops behind a clock gate (limit 90%), 20 free
  PASS scan_lengths: lengths 688 687 688 688 687 688 687 688, spread 1 flops
  PASS readback: pins, keep-out and port timing of the views agree with the final layout
  PASS signoff: the sign-off command, every own check and the hand-off views
  SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
  (the release run, 17 minutes; the kit's extra DRC rules, left out at this
  size, ran and passed in the make signoff run)

The layout is that of c7 in run power-1: the same power, timing and clock
figures came out again.

Before and after
----------------

Release 1.1 is run eco-1 (the ECO on release 1.0's layout). Power is
standard-cell power at the slow corner with extracted parasitics, from the
``workload``, ``partial`` and ``idle`` bench runs on each final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - full load
     - 22.768 mW
     - 22.227 mW
   * - partial load (share of full)
     - 14.691 mW (64.5%)
     - 14.425 mW (64.9%)
   * - idle (share of full)
     - 0.663 mW (2.9%)
     - 0.600 mW (2.7%)
   * - full load: clock tree / registers / logic
     - 4.10 / 10.26 / 8.41 mW
     - 4.27 / 9.43 / 8.53 mW
   * - partial load: clock tree / registers / logic
     - 2.88 / 5.94 / 5.88 mW
     - 2.88 / 5.61 / 5.93 mW
   * - idle: clock tree / registers / logic
     - 0.52 / 0.12 / 0.02 mW
     - 0.46 / 0.12 / 0.02 mW
   * - polyphase filter (full / partial / idle)
     - 4.60 / 4.38 / 0.01 mW
     - 4.55 / 4.33 / 0.01 mW
   * - FFT
     - 3.99 / 3.80 / 0.01 mW
     - 4.02 / 3.83 / 0.01 mW
   * - reorder buffer
     - 1.59 / 0.58 / 0.00 mW
     - 0.89 / 0.34 / 0.00 mW
   * - channelizer, other cells
     - 0.69 / 0.46 / 0.03 mW
     - 0.70 / 0.47 / 0.04 mW
   * - lanes 0, 1 and 2
     - 7.88 / 2.52 / 0.02 mW
     - 8.12 / 2.58 / 0.02 mW
   * - sample buffers (cells)
     - 1.93 / 1.19 / 0.01 mW
     - 1.93 / 1.17 / 0.01 mW
   * - pass control and table
     - 0.88 / 0.68 / 0.08 mW
     - 0.82 / 0.63 / 0.08 mW
   * - clock tree serving several units
     - 0.79 / 0.78 / 0.40 mW
     - 0.65 / 0.63 / 0.29 mW
   * - the rest
     - 0.43 / 0.31 / 0.11 mW
     - 0.55 / 0.45 / 0.14 mW
   * - setup, ``func``, slow
     - +0.372 ns
     - +0.640 ns
   * - hold, fast
     - +0.043 ns
     - +0.046 ns
   * - clock slew (sign-off, typical corner)
     - 140 ps
     - 56 ps
   * - clock skew (sign-off)
     - 0.340 ns
     - 0.205 ns
   * - cells placed (logic)
     - 39,878 (32,417)
     - 40,714 (33,617)
   * - cell area
     - 672,752 um2
     - 683,347 um2
   * - utilization
     - 71.2%
     - 71.8%
   * - flops behind clock gates
     - 99.6% (20 free)
     - 99.6% (20 free)

Against release 1.1 full load fell by 0.54 mW, partial load by 0.27 mW and
idle by 0.06 mW. The reorder buffer's isolation took 0.70 mW off full load
and 0.24 mW off partial load, and the tree without ``buf_16`` 0.14 mW off the
tree that serves several units. The lanes drew 0.24 mW more at full load, a
change of the layout and not of the lanes. Partial load's share rose by 0.4
points to 64.9%, 0.1 point under the specification's 65%, because full load
fell more, and release 1.2's targets of 62% and 21.6 mW stay pending (run
power-1 says why). Setup, hold, clock slew and skew are all within release
1.0's figures (+0.417 ns, +0.043 ns, 65 ps and 0.225 ns).

The skew of 0.205 ns runs, in the project's clock report on the extracted
layout (``make clock-domains``, 0.203 ns there), from
``u_arbiter.rec_phase[5]`` (behind the arbiter's record gate, 1.989 ns) to
``u_channelizer.u_polyphase.g_row[0].g_branch[7].sample[1]`` (behind the
step gate and a delay-line word gate, 2.193 ns). Without the latest domain it
is 0.202 ns and without the earliest 0.191 ns, so no single domain sets it,
and the registers behind two gates arrive last. In release 1.1 it came from
the start-up count's domain, which the ECO made late (0.340 ns, 0.224 ns
without it).

What went unchecked
-------------------

- The power figures rest on zero-delay activity of the bench runs, so
  glitches are not counted, and SRAM power is an estimate.
- No gate-level simulation with delays and no reset-domain check ran (E4 of
  the review of ECO 1 stays open).
- The RTL check of the sign-off command rests 293 of 18,172 compare points on
  random cycles; the chain of proofs through the stitched netlist decides
  every point (``make equivalence``).
- No test patterns, no capture-mode constraints, no DRC on a chip top with
  the block merged.
