release-1.5: the 140 MHz grade beside the 120 MHz grade
========================================================

``make signoff HANDOFF_RUN=release-1.5`` ran in one go from a clean clone of
commit 0057516 (the build folder empty, 95 minutes with both levels side by
side and the machine shared), then ``signoff run signoff/acq.toml --release
-j 4`` and ``signoff run signoff/acq140.toml --release -j 6`` on that build,
and ``make gate-sdf gate-sdf-x`` on each level. Both levels come from the
same RTL with the flow of run grade-140 (A5 for ``acq``, A7 for ``acq140``,
both with A8). The candidate is not signed off, because ``make reset-races``
failed on both layouts.

Verdicts::

  SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  FAIL reset_races slow: 1 of the races fall short of 0.1 ns or could not be timed
  FAIL reset_races fast: 2 of the races fall short of 0.1 ns or could not be timed
  PASS release targets: 7 of 8 met, 1 missed and listed as pending: timing-1.4-skew
  FAIL signoff: acq failed: reset-races
  SIGNOFF PASS acq140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  FAIL reset_races slow: 1 of the races fall short of 0.1 ns or could not be timed
  FAIL reset_races fast: 1 of the races fall short of 0.1 ns or could not be timed
  PASS release targets: 6 of 6 met
  FAIL signoff: acq140 failed: reset-races
  SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
  (the release run of acq)
  SIGNOFF PASS acq140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  (the release run of acq140)
  LOCK PASS

Every other own check passed on both levels: equivalence of the final
netlist with every point decided and its known-bad copy, the bench at four
and five lanes, feed points, the scan flush (8 chains of 690 and 691 flops in
both), four-state, the reset-domain list (45,160 crossings on ``acq``'s final
netlist and 44,898 on ``acq140``'s, all under the 44 entries), gated flops
(99.6%, 20 free), power and the release targets with their known-bad copy,
clock domains, the floorplan on the final DEF, the spare cells (worst
register 143.0 and 145.3 um from a cluster), the read-back and pin access.
The checks of the RTL alone ran once, with ``acq``: the lane range, the
register port at 5, 20 and 50 MHz, the FFT alone (19,915 bins bit-exact) and
the mutant proofs. Both hand-off folders were written, their manifests naming
run release-1.5 and commit 0057516 "with local changes", which are the rows
that ``--record`` wrote into ``runs/signoff.csv``.

Reset races
-----------

The races on the candidate's layouts, against 0.1 ns asked::

  acq    fast: ack_level reset at 0.640 ns, u_regfile.u_root_gate GATE changes at 0.660 ns, margin 0.020 ns short
  acq    fast: ack_level reset at 0.640 ns, read_data[19]/D changes at 0.716 ns, margin 0.076 ns short
  acq    slow: ack_level reset at 1.618 ns, u_regfile.u_root_gate GATE changes at 1.690 ns, margin 0.073 ns short
  acq140 fast: ack_level reset at 0.932 ns, read_data[21]/D changes at 0.969 ns, margin 0.037 ns short
  acq140 slow: ack_level reset at 2.268 ns, read_data[21]/D changes at 2.348 ns, margin 0.081 ns short

Every race is still positive, so the level is reset before the gate's enable
or the held data can change, but by less than the hold time that the margin
stands for. Release 1.4 met the margin by its placement alone (0.141 ns).
Commit 99f23fa adds the repair (run grade-140, A9), which passed on trial
layouts of both grades. A ``make signoff`` of that commit is the next step.

Before and after
----------------

Release 1.4 is run release-1.4 (commit 1856d08). Power is at the slow corner
from ``make power-final`` and ``make power-breakdown``; totals here include
the SRAM estimate, which the targets leave out.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5 ``acq``
     - 1.5 ``acq140``
   * - setup (sign-off, worst of both modes and corners)
     - +0.591 ns
     - +0.545 ns
     - +0.125 ns
   * - achieved period
     - 7.742 ns
     - 7.788 ns
     - 7.017 ns
   * - hold
     - +0.065 ns
     - +0.072 ns
     - +0.111 ns
   * - clock slew
     - 64.5 ps
     - 56.3 ps
     - 55.3 ps
   * - register clock skew, port skew
     - 0.273, 0.135 ns
     - 0.276, 0.115 ns
     - 0.337, 0.181 ns
   * - buffer SRAM read clock lead (flow, slow)
     - 0.09 to 0.28 ns
     - 0.37 to 0.43 ns
     - 0.89 to 1.02 ns
   * - worst read-capture slack (sign-off, slow)
     - not listed
     - not listed
     - +0.354 ns
   * - full load, cells (target)
     - 22.376 mW (22.66)
     - 22.482 mW (22.66)
     - 26.224 mW (26.9)
   * - partial, channels 0 to 3, idle of full load
     - 57.5%, 63.1%, 2.96%
     - 57.3%, 62.8%, 2.76%
     - 56.7%, 62.3%, 2.63%
   * - full load by kind: clock, registers, logic, SRAM
     - 4.167, 9.379, 8.830, 0.784 mW
     - 4.300, 9.410, 8.772, 0.784 mW
     - 4.930, 10.846, 10.449, 0.912 mW
   * - partial load by kind
     - 2.669, 4.708, 5.489, 1.459 mW
     - 2.686, 4.759, 5.429, 1.459 mW
     - 3.065, 5.372, 6.425, 1.661 mW
   * - idle by kind
     - 0.522, 0.116, 0.024, 0.011 mW
     - 0.480, 0.116, 0.024, 0.011 mW
     - 0.534, 0.129, 0.028, 0.011 mW
   * - channels 0 to 3, cells and SRAM
     - 14.113 and 0.191 mW
     - 14.127 and 0.191 mW
     - 16.329 and 0.218 mW
   * - full load by unit: polyphase, FFT, reorder
     - 4.642, 4.218, 0.890 mW
     - 4.593, 4.252, 0.912 mW
     - 5.479, 5.023, 1.086 mW
   * - full load by unit: buffers, lanes 0 to 2
     - 2.654; 3.037, 2.568, 2.612 mW
     - 2.726; 3.031, 2.547, 2.572 mW
     - 3.062; 3.559, 2.958, 2.924 mW
   * - full load by unit: pass control, table, arbiter, correlator
     - 0.543, 0.310, 0.122, 0.067 mW
     - 0.527, 0.295, 0.129, 0.071 mW
     - 0.636, 0.344, 0.143, 0.086 mW
   * - full load: shared clock tree, repair buffers
     - 0.601, 0.128 mW
     - 0.585, 0.175 mW
     - 0.690, 0.301 mW
   * - synthesized, logic and placed cells
     - 34,244 logic, 42,453 placed
     - 34,826; 33,957; 42,055
     - 35,235; 34,466; 43,926
   * - cell area, utilization with spares
     - 706,673 um2, 72.98%
     - 702,891 um2, 72.78%
     - 718,161 um2, 73.58%
   * - static IR drop
     - 0.09%
     - 0.09%
     - 0.12%
   * - mutants (all, control), lines, branches
     - 96.7%, 95%, 100%, 98.23%
     - 96.7%, 95%, 100%, 98.23%
     - 96.7%, 95%, 100%, 98.23%

Energy per cycle at full load is 0.1865 nJ in release 1.4, 0.1873 nJ in
``acq`` and 0.1873 nJ in ``acq140`` (cells, slow corner), so the 140 MHz
grade spends release 1.4's energy per cycle and 0.5%, within the 3% that its target allows. Utilization without
the spares was not taken from this run.

Gate-level runs of the 140 MHz grade
------------------------------------

``make LEVEL=acq140 gate-sdf`` ran the eight gate-level runs of release 1.4
(``reset_port``, ``reset_cfg``, ``reset_core`` and ``resets`` at the slow
and fast corners) on the candidate's 140 MHz netlist with its SDF, and
``make LEVEL=acq140 gate-sdf-x`` repeated them with the notifiers active.
The probe passed in both. ``make gate-sdf`` fails by its rule, as on release
1.4's layout, now with 172 faults:

::

  FAIL gate_violations (reset_port, slow): 32 faults, 0 unparsed or missing
  FAIL gate_violations (reset_port, fast): 9 faults, 0 unparsed or missing
  FAIL gate_violations (reset_cfg, slow): 14 faults, 0 unparsed or missing
  PASS gate_violations (reset_cfg, fast): every violation and bench error is expected
  FAIL gate_violations (reset_core, slow): 15 faults, 0 unparsed or missing
  PASS gate_violations (reset_core, fast): every violation and bench error is expected
  FAIL gate_violations (resets, slow): 80 faults, 0 unparsed or missing
  FAIL gate_violations (resets, fast): 22 faults, 0 unparsed or missing

With the notifiers, all eight runs passed, every violation outside a reset
assertion having acted through its notifier without a bench error (29, 6,
14, 0, 15, 0, 76 and 22 violations). The faults were not sorted by endpoint
as they were for release 1.4, so it is not shown that each lies after a
reset's assertion. The 14 faults of ``reset_cfg`` at the slow corner are
new against release 1.4, which had faults only after the core reset, and
were not looked into.

The same runs on the candidate's 120 MHz layout, after the release runs:
``make gate-sdf`` failed by its rule with 77 faults (``reset_port`` 15 and
4, ``reset_cfg`` none, ``reset_core`` 3 at the slow corner, ``resets`` 36
and 19), and ``make gate-sdf-x`` passed all eight runs (14, 4, 0, 0, 3, 0,
32 and 17 violations acting through their notifiers).

What went unchecked
-------------------

- ``make signoff`` and the release runs on commit 99f23fa, which repairs the
  reset races.
- ``make reset-races-bad``, which needs a final layout and is not part of
  ``make signoff``.
- The read-capture slack of the 120 MHz grade was not listed, since it has
  the 120 MHz period's 1.19 ns more.
- Releases 1.0 to 1.4 were not built again from their commits.
