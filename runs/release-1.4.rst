release-1.4: reset-domain crossings, spare cells and the register port band
===========================================================================

``make signoff HANDOFF_RUN=release-1.4`` ran in one go from a clean clone of
commit 1856d08 (the build folder empty, 55 minutes), then
``signoff run signoff/acq.toml --release -j 8`` on that build, ``make
gate-sdf`` (after ``make sdf``) and ``signoff lock``. Release 1.4 has
release 1.3's RTL, laid out afresh with the flow of run layout-1.4 (its
trial L9): the register port band keeps its cells, the spare clusters are
fixed after global placement, and hold repair keeps 0.13 ns.

Verdicts::

  SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS reset-domains final: 5767 registers (core 2013, cfg 10, none 3744), 45044 crossings, all listed by 44 entries
  PASS reset_races fast: 3 races, each with at least 0.1 ns
  PASS spares: every check
  met     power-1.4-idle: idle of full load 0.030, target 0.03
  met     timing-1.4-hold: hold slack 0.065 ns, target at least 0.043 ns
  met     timing-1.4-slew: clock slew 64.5 ps, target at most 65.0 ps
  PENDING timing-1.4-skew: clock skew 0.273 ns, target at most 0.225 ns; signoff/pending: ...
  PASS release targets: 7 of 8 met, 1 missed and listed as pending: timing-1.4-skew
  PASS scan_lengths: lengths 691 690 691 690 691 690 691 690, spread 1 flops
  PASS readback: pins, keep-out and port timing of the views agree with the final layout
  PASS signoff: the sign-off command, every own check and the hand-off views
  SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
  (the release run, 15 minutes)
  LOCK PASS

The hand-off manifest names run release-1.4 and commit 1856d08 "with local
changes", which are the rows that ``--record`` wrote into
``runs/signoff.csv``. A first start of the same run was stopped after half
an hour to take the spare placement of L9, and its sign-off process, left
running, wrote a stale ``drc.traceback`` into the new build folder. The
release run repeated every check of the sign-off command in a folder of its
own and passed.

Reset domains and E4
--------------------

The reset-domain check finds the same 45,044 crossings on the synthesized,
stitched and final netlists, all under the 44 entries of the list. Release
1.3's RTL, constraints and synthesis script are those of release 1.4, so its
netlists hold the same crossings, but the check was not run on its build.

.. list-table::
   :header-rows: 1

   * - class
     - crossings
   * - reloaded before use
     - 40,713
   * - quiet source
     - 2,168
   * - gate over reset registers
     - 1,336
   * - gate closes in reset
     - 415
   * - reset race, timed
     - 389
   * - rewritten before read
     - 20
   * - synchronizer
     - 3

The reset races on the final layout, with 0.1 ns asked::

  race fast: ack_level reset at 0.547 ns, read_data[26]/D changes at 0.688 ns, margin 0.141 ns
  race fast: ack_level reset at 0.547 ns, u_regfile.u_root_gate GATE changes at 0.755 ns, margin 0.209 ns
  race fast: request_level reset at 0.303 ns, u_hold_gate GATE changes at 0.574 ns, margin 0.270 ns
  race slow: margins 0.365, 0.555 and 0.714 ns

On the same build, ``make reset-races-bad``, ``make reset-domains-bad`` and
``make check-spares-bad`` each failed their known-bad input, as they must.
The first is not part of ``make signoff``.

The testbench's ``resets`` run made 1,196 trials (each reset alone over the
whole handshake, at 5 MHz in two phases, at 20 and 50 MHz in three), and
none failed. At 20 MHz in phase 0, for example, 61 core resets left the
acknowledge and 24 had the access made after the release, and 57 cfg resets
landed the write and 22 lost it.

The gate-level runs (tests ``reset_port``, ``reset_cfg``, ``reset_core`` and
``resets`` at the slow and fast corners, 8 minutes in all) end in 82 faults,
all setup violations 0.92 to 4.55 ns after ``rst_core_n`` fell, at the
table's address register and at clock gates of the table, the pass control
and the register port's settle count. None lies at the register port's
holding registers, read data or the gates before them. The classifier was
corrected during the run to follow a buffered ``scan_mode`` select, which
took six violations at ``request_level`` and the acknowledge synchronizer's
second stage from faults to reset assertions, and the counts here are those
of the corrected classifier on the run's events. Section Gate-level runs
lists them by run.

Gate-level runs
---------------

``make gate-sdf`` ran on release 1.4's layout in the build of this run, with
the default list and the classifier that follows a buffered ``scan_mode``
select to the reset port (six violations at the slow corner of
``reset_cfg`` were faults before that).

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
     - 13 s
     - 52
     - 11
     - 30
     - 18
     - 1 error, reset assertion
   * - ``reset_port``
     - fast
     - 11 s
     - 23
     - 3
     - 8
     - 5
     - pass
   * - ``reset_cfg``
     - slow
     - 47 s
     - 11
     - 3
     - 6
     - 0
     - 3 errors, reset assertion
   * - ``reset_cfg``
     - fast
     - 43 s
     - 3
     - 0
     - 0
     - 0
     - pass
   * - ``reset_core``
     - slow
     - 191 s
     - 7
     - 6
     - 0
     - 0
     - 1 error, reset assertion
   * - ``reset_core``
     - fast
     - 133 s
     - 3
     - 1
     - 0
     - 0
     - pass
   * - ``resets``
     - slow
     - 37 s
     - 178
     - 33
     - 84
     - 45
     - 4 errors, reset assertion
   * - ``resets``
     - fast
     - 31 s
     - 61
     - 13
     - 24
     - 14
     - 3 errors, reset assertion

``make gate-sdf`` fails on this layout with 82 faults, every one a setup
violation 0.92 to 4.55 ns after ``rst_core_n`` fell:

.. list-table::
   :header-rows: 1

   * - instance
     - violations
   * - ``u_pass_control.u_table.table_addr[*]``
     - 53
   * - clock gates ``u_pass_control.u_table.u_data_gate``, ``u_sram_gate``,
       ``u_root_gate`` and ``u_issue_gate``
     - 19
   * - clock gate ``u_pass_control.u_root_gate``
     - 4
   * - clock gate ``u_cfg_port.u_settle_gate``
     - 6

None is at the register port's holding registers, its read data or the
gates in front of them, which the reset-race check covers. The table's
address register has no reset and is loaded again by the sweep that clears
the table after the release, and the registers behind the hit gates are
either held by the same reset or loaded again before use, as the reset-domain
list gives for each. The classifier still counts them as faults, because a
run with quiet notifiers cannot show a corrupted value being ignored. The
notifier runs and the corruption runs on the RTL, both below, show that it
is.

These runs leave out the typical corner and every test without a reset.
They do not model metastability, and the SRAMs' BIST clock paths keep the
models' 1 ns, which matters only in BIST. The first runs, on release 1.3's
layout, are in run release-1.3.

Before and after
----------------

Release 1.3 is run release-1.3. Power is standard-cell power at the slow
corner with extracted parasitics from the ``workload``, ``partial``,
``partial_low`` and ``idle`` runs on each final netlist, in mW.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - full load
     - 22.433
     - 22.376
   * - partial load, channels 2, 6, 10 and 14 (share of full)
     - 12.739 (56.8%)
     - 12.867 (57.5%)
   * - partial load, channels 0 to 3 (share of full)
     - 14.009 (62.4%)
     - 14.113 (63.1%)
   * - idle (share of full)
     - 0.534 (2.4%)
     - 0.663 (2.96%)
   * - full load: clock tree / registers / logic / spares
     - 4.40 / 9.41 / 8.62 / -
     - 4.17 / 9.38 / 8.83 / 0.00
   * - partial load: clock tree / registers / logic / spares
     - 2.67 / 4.75 / 5.32 / -
     - 2.67 / 4.71 / 5.49 / 0.00
   * - channels 0 to 3: clock tree / registers / logic / spares
     - 2.80 / 5.30 / 5.92 / -
     - 2.76 / 5.26 / 6.09 / 0.00
   * - idle: clock tree / registers / logic / spares
     - 0.39 / 0.12 / 0.03 / -
     - 0.52 / 0.12 / 0.02 / 0.00
   * - polyphase filter (full / partial / channels 0 to 3 / idle)
     - 4.56 / 4.34 / 4.34 / 0.01
     - 4.64 / 4.42 / 4.42 / 0.01
   * - FFT
     - 4.34 / 2.29 / 3.66 / 0.01
     - 4.22 / 2.24 / 3.58 / 0.01
   * - reorder buffer
     - 0.92 / 0.32 / 0.37 / 0.00
     - 0.89 / 0.32 / 0.37 / 0.00
   * - channelizer, other cells
     - 0.72 / 0.47 / 0.46 / 0.02
     - 0.65 / 0.43 / 0.42 / 0.03
   * - lanes 0, 1 and 2
     - 8.24 / 2.70 / 2.71 / 0.03
     - 8.22 / 2.72 / 2.73 / 0.06
   * - sample buffers (cells)
     - 1.92 / 1.20 / 1.07 / 0.01
     - 1.88 / 1.17 / 1.07 / 0.03
   * - pass control and table
     - 0.80 / 0.61 / 0.58 / 0.07
     - 0.84 / 0.64 / 0.62 / 0.08
   * - clock tree serving several units
     - 0.51 / 0.50 / 0.50 / 0.29
     - 0.60 / 0.59 / 0.59 / 0.35
   * - the rest
     - 0.43 / 0.32 / 0.33 / 0.09
     - 0.43 / 0.33 / 0.33 / 0.11
   * - spare cells: share of logic cell area / of leakage / of power
     - none
     - 2.00% / 1.15% / under 0.001 mW at every load
   * - setup, ``func``, slow
     - +0.518 ns
     - +0.591 ns
   * - hold, fast
     - +0.057 ns
     - +0.065 ns
   * - clock slew (sign-off, typical corner)
     - 60 ps
     - 64.5 ps
   * - clock skew (sign-off)
     - 0.176 ns
     - 0.273 ns (target 0.225 ns, pending)
   * - cells placed (logic)
     - 41,113 (34,244)
     - 42,453 (34,244), 1,044 of them spares
   * - cell area
     - 690,506 um2
     - 706,673 um2, 13,848 um2 of it spares
   * - utilization
     - 72.1%
     - 72.98% with the spares, 72.26% without
   * - flops behind clock gates
     - 99.6% (20 free of 5,524)
     - 99.6% (20 free of 5,524), 72 spare flops listed apart
   * - reset-domain crossings
     - not checked
     - 45,044 in seven classes, as above
   * - mutants with the testbench alone (release run)
     - 93.3% and 90% (control)
     - 96.7% and 95% (control)

Full load fell by 0.06 mW: the clock tree draws 0.23 mW less and the logic
0.21 mW more, and by unit the FFT fell by 0.12 mW while the polyphase filter
rose by 0.08 mW. The spares draw leakage alone, 0.45 uW. Idle rose by
0.13 mW, nearly all in the clock tree: the register port's cells now stay in
their band, and the tree serving several units reaches them there (run
layout-1.4, L1). Skew stays over release 1.0's 0.225 ns after three
attempts on the tree (run layout-1.4), from ``u_pass_control.u_table.table_enable``
(behind the table's root gate, 1.799 ns) to ``u_buffers.g_buffer[1].word[23]``
(behind buffer 1's capture gate, 2.083 ns) in the project's clock report,
0.284 ns there. Without either end domain it is still 0.257 or 0.263 ns, so
no single domain sets it.

Testbench
---------

``tb/`` against commit 6602410 (``git diff --stat 6602410 1856d08 -- tb/``)::

  tb/README.rst       | 293 +++++++++++++++++++++++++++++++--
  tb/acq_tb.sv        | 137 +++++++++++++---
  tb/acq_tb_tests.svh | 454 ++++++++++++++++++++++++++++++++++++++++++++++++++++
  3 files changed, 848 insertions(+), 36 deletions(-)

The additions are the tests ``resets``, ``channel_sets`` and ``passes``, the
clock phase shift, the noise and random gaps that the channel-set test uses,
and the timing of the acknowledge's fall. The removed lines are the test
dispatch and the watchdog choice, which now take a list of tests separated
by commas, since the sign-off command allows twelve bench runs and the three
new tests share the twelfth. Every earlier run keeps its name, its
plusargs and every check it makes. The twelve runs took 15.1 s of simulator
wall time together in the release run's bench, under the command's 40 s.

After the release run
---------------------

The gate-level faults were then shown harmless on the same RTL and layout,
without a change to either. The layout was rebuilt with ``make final`` from
commit 734723c in a build of its own, and ``make gate-sdf`` on it found the
same 82 faults. Two kinds of run were added.

- ``make reset-corrupt`` (commit da93b9b) deposits arbitrary values, in
  every core reset of the ``reset_core``, ``reset_port`` and ``resets``
  tests, into each of the 211 registers without reset of ``clk_core`` that
  the reset can reach and into every word of the table SRAM. A register is
  spared only while its clock passes a gate that stays closed through the
  assertion (96 of them, the held read data among them). All 12 runs pass
  (random at two seeds, all ones and all zeros, 918 core resets for each), also
  with the sample-buffer SRAMs and the clock-gate latches corrupted. Its
  known-bad runs fail as they must: the table written after the sweep gives
  179 report errors, and the held read data corrupted behind its closed gate
  gives 167 wrong ``cfg_rdata``. A first version without the closed-gate
  condition failed on that read data, which is how we found that it is the
  one register read after a core reset without a load in between.
- ``make gate-sdf-x`` runs the eight gate-level runs with the notifiers
  active on an SDF without the synchronizer and scan pin checks. Every run
  passes, with 57 table address bits turned to X and 34 clock gates hit, and
  no bench error beyond the reset assertions::

    PASS gate_violations (resets, slow, notifiers): 47 violations outside the reset assertions acted through their notifiers, and every bench error is expected
    PASS gate_violations (resets, fast, notifiers): 16 violations outside the reset assertions acted through their notifiers, and every bench error is expected

The two sections below give both in full. ``tb/`` then changed by
additions only (``git diff --stat 1856d08 dc200fa -- tb/``)::

  tb/README.rst           | 394 ++++++++++++++++++++++++++++++++++++++++++++++++
  tb/acq_reset_corrupt.sv | 147 ++++++++++++++++++
  tb/acq_tb.sv            |   4 +
  tb/run.sh               |  15 +-
  4 files changed, 555 insertions(+), 5 deletions(-)

The four lines in ``tb/acq_tb.sv`` instantiate the deposits only under the
define ``ACQ_RESET_CORRUPT``, and ``tb/run.sh`` passes extra arguments only
when ``ACQ_BENCH_ARGS`` or ``ACQ_BENCH_FILES`` is set, so the sign-off
command's bench and every earlier run are built as before.

To show that the later commits leave the sign-off as it was, ``make signoff``
ran again from a clean clone of commit 6a75fa8 (54 minutes), followed by the
release run on that build (17 minutes) and ``signoff lock``::

  SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS release targets: 7 of 8 met, 1 missed and listed as pending: timing-1.4-skew
  PASS signoff: the sign-off command, every own check and the hand-off views
  SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
  LOCK PASS

Every figure of the release targets came out as in run release-1.4 (setup
+0.591 ns, hold +0.065 ns, slew 64.5 ps, skew 0.273 ns, full load
22.376 mW), since the layout is rebuilt exactly.

Gate-level runs with notifiers
------------------------------

``make gate-sdf-x`` ran on the layout of this run, rebuilt by ``make final``
from commit 734723c (the same flow as the release, and ``make gate-sdf`` on
it gave the same 82 faults), with 4 threads for the simulator. Taking the
synchronizer and scan pin checks out of release 1.4's SDF dropped 74
synchronizer and about 22,360 scan pin checks and kept 81,426.

.. list-table::
   :header-rows: 1

   * - test
     - corner
     - wall time
     - reset assertion
     - corrupted flops
     - clock gates hit
     - bench
   * - ``reset_port``
     - slow
     - 19 s
     - 21
     - 17
     - 6
     - 1 error, reset assertion
   * - ``reset_port``
     - fast
     - 14 s
     - 7
     - 1
     - 4
     - pass
   * - ``reset_cfg``
     - slow
     - 42 s
     - 4
     - 0
     - 0
     - 3 errors, reset assertion
   * - ``reset_cfg``
     - fast
     - 32 s
     - 0
     - 0
     - 0
     - pass
   * - ``reset_core``
     - slow
     - 189 s
     - 0
     - 0
     - 0
     - 1 error, reset assertion
   * - ``reset_core``
     - fast
     - 159 s
     - 0
     - 0
     - 0
     - pass
   * - ``resets``
     - slow
     - 47 s
     - 69
     - 29
     - 18
     - 4 errors, reset assertion
   * - ``resets``
     - fast
     - 38 s
     - 29
     - 10
     - 6
     - 3 errors, reset assertion

Every run passes. The 57 corrupted flops are all bits of
``u_pass_control.u_table.table_addr``, which the sweep after the release
loads before the table is used, and no X reached a checked output. The
gates hit are those of the table (22), the register port's settle count
(8), the pass control's root (3) and, once, the register file's root gate,
2.18 ns after ``rst_core_n`` fell in ``resets`` at the slow corner. That
gate opens on ``access`` alone, so the reset fell in an access cycle, whose
acknowledge the reset takes away, and the bench found the access made whole
and once.

Corruption during the core reset
--------------------------------

``make reset-corrupt`` on commit da93b9b passes its 12 runs in 76 s,
including the bench build, and 1 to 9 s each. Every core reset of every run
was corrupted.

.. list-table::
   :header-rows: 1

   * - test
     - core resets corrupted
     - deposits (random, seed 1)
     - bits (random, seed 1)
     - deposits spared (random, seed 1)
     - bench
   * - ``reset_core``
     - 27 of 27
     - 419
     - 8,155,948
     - 12,710
     - pass, each pattern
   * - ``reset_port``
     - 292 of 292
     - 819
     - 15,057,181
     - 78,577
     - pass, each pattern
   * - ``resets``
     - 599 of 599
     - 3,027
     - 55,647,869
     - 290,513
     - pass, each pattern

With ``RESET_CORRUPT_PLUSARGS="+reset_corrupt_gates +reset_corrupt_buffers"``
all 12 runs pass as well (``resets`` at seed 1: 251,640,456 bits), so the
sample-buffer SRAMs may be left with any contents. This agrees with the
*OnshoreBreeze-ACQ specification* (section Visits and passes): a channel is
eligible only after 128 of its samples have been shown since its enable took
effect, and the core reset clears ``CHANNEL_ENABLE``, so a window holds only
samples written after the release.

``make reset-corrupt-bad`` on the same commit passes in 63 s including its
own build. Ten late writes of the table give 179 report errors, the first
``rpt_valid is 1 at cycle 2415, expected 0``. Without the condition,
``reset_port`` gives 167 errors, the first "a core reset of 3 ns released
425.0 ns after the request of a write of RATE[7] at 5 MHz: cfg_ack brings
f60fb070".

The first version of these runs, on commit abd8094, corrupted every register
whatever its gate, and failed on that read data alone in all 12 runs. It
showed that ``u_cfg_port.u_regfile.read_data`` is the one register that is
read after a core reset without a load in between, and the condition above
is why a reset cannot upset it then.

These runs leave out the following:

- A runt pulse on a register with reset, which the reset holds.
- Metastable values at a synchronizer's first stage, and X values, which the
  simulator does not keep.
- Deposits after ``rst_core_n`` has risen, while the reset synchronizer
  still holds the core for two cycles.
- The ``clk_cfg`` registers and the cfg reset.
- Other lane counts, since the list is derived from the default build.
- The moment of a runt pulse: a deposit leaves the value, but the bench sees
  it at once instead of at the next clock edge.

What went unchecked
-------------------

- The power figures rest on zero-delay activity of the bench runs, so
  glitches are not counted, and SRAM power is an estimate.
- The gate-level runs do not model metastability. Their 82 faults are
  shown harmless by the runs above, on this layout and on the RTL, but the
  notifier runs never corrupt a clock gate (the kit's latch ignores its
  notifier while closed), so the gates' runt pulses rest on the RTL runs.
- The reset races are timed on this layout only; a layout that rebuilds the
  reset tree must pass ``make reset-races`` again.
- No base-layer XOR was made, since no metal-only change was made.
- The sign-off command's rtl check rests 298 of 18,241 compare points on
  random cycles; ``make equivalence`` decides every point through the
  stitched netlist.
