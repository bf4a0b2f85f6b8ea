Releases
========

Every release of ``acq`` is one commit, and a clean clone of that commit
builds it again with ``make signoff``. Its run of record is that build,
followed on the same build by the sign-off command's release run
(``signoff run signoff/acq.toml --release``). Every release holds the RTL
with ``LANES`` at 3, the constraints, the flow that builds the layout from
them, the testbench and the project's own checks. ``make handoff`` builds
every view for chip integration from the final layout: the GDS, the abstract
LEF, the netlist, the SPEF and a Liberty timing model of each corner, the SDC
of both modes and the power report of the three loads, with a manifest of
the run, the commit and each file's checksum. No view is committed, and
*Integration notes* says how to use them.

RTL freeze
----------

The RTL was frozen at commit 2602214, which set ``LANES`` to 3. The outline
is fixed from that netlist by the 54% starting utilization and the 1.25
aspect ratio, which give a core of 1,549.92 x 1,239.84 um and a die of
1,557.60 x 1,247.40 um (``die_area_um2`` 1,942,950). A later RTL change needs
a reason from a report, a review or a failing test, and keeps the outline.
Since the freeze the RTL changed for the second design review (lanes and
register port), for the partial-load power target, for the register port at
slow ``clk_cfg`` (release 1.1), for power (release 1.2) and for the FFT's
channel sets (release 1.3).

Release 1.0
-----------

Release 1.0 is commit e25b92e, signed off in run release-1.0. Its views land
in ``build/acq/handoff/``. It closed the following:

- The frozen outline is a goal of the limits (``die_area_um2``), and the
  layout meets it.
- The cell limit of 64,000 is a ceiling on the synthesized count at twice
  the planned size of about 32,000 (*OnshoreBreeze-ACQ specification*,
  Conventions), so nothing on it is pending.
- The final routed netlist is proved equal to the RTL with every point
  decided, through the stitched netlist (run equivalence-1).
- The three mutants that survive the sign-off draw (a lane's ``swap`` stuck
  at 0, the visit channel and a lane's loop-filter valid flag not reset) are
  proved to change no output from reset by ``make mutant-proofs`` (run
  release-1.0, section Surviving mutants). The sign-off command does not
  read these proofs and still lists them as survivors.
- Builds with four and five lanes pass every bench run. Seven runs had
  failed at five lanes, because the bench's model started a visit selected
  while idle at ``t + 8``, one cycle before the specification's
  ``max(8, L + 4)``. With five lanes the table needs a cycle a lane to
  prefetch and three more to stage. The RTL was right and did not change.
  With four lanes ``contention`` found the word at only 7 positions at the
  slow end of the rate range, because visits of four passes revisit a
  channel at a period that repeats fewer positions, so that part now runs
  twice as long at four and five lanes (11 positions at four).
- The hand-off views, the power report of the three loads, the read-back of
  the views and a routed test top that reaches every pin through the
  abstract (run readback-1).

Release 1.1
-----------

Release 1.1 is commit 29ef56e, signed off in run eco-1. It removed release
1.0's one restriction on the chip, that the register port needs ``clk_cfg``
at 30 MHz or faster. After a core reset release 1.0's core waits a fixed 8
core cycles before it takes a request, and with a slower ``clk_cfg`` an
acknowledge that was in flight can land after that wait. The core then makes
the write again on the reset values, while the acknowledge brings the read
data from before the reset. Release 1.1's core counts four ``clk_cfg`` edges
after the 8 cycles.

The change was a functional ECO on the routed 1.0 database. The RTL and test
changes are patches in ``eco/``, and scripted stages took the patched cones
into the routed database (17 cells added, 9 removed). ``make signoff`` on its
commit builds release 1.0's layout in ``build/acq/``, the ECO in
``build/eco/`` and its views in ``build/eco/handoff/``. The ECO stages stay
in the flow for the next change (*Functional ECO*). Release 1.1 closed:

- The register port works at any ``clk_cfg`` up to 50 MHz across a core
  reset. ``make bench-1.0-fails`` and ``make cfg-port-1.0-fails`` both fail
  on release 1.0's RTL at 5 and 20 MHz, and the patched RTL passes the same
  benches at 5, 20 and 50 MHz.
- A review of the change found no fault (*Design review*, Review of ECO 1).
- The ECO is proved equal to the patched RTL with every point decided, the
  patched RTL against its synthesized netlist and the final netlist against
  that netlist (``make equivalence``).
- The power report gives each cell that the layout flow added to the unit
  whose cells are all its loads (5,970 of 7,209 cells in release 1.0), and
  lists the rest by role.

Release 1.2
-----------

Release 1.2 is commit c234a11, signed off in run release-1.2 against the
specification's limits. It has the function of release 1.1, synthesized and
laid out afresh in the frozen outline with the power changes that the
measurement of run power-1 justified. ``make signoff`` from a clean clone
ends in SIGNOFF PASS with every own check passing and the specification's
power limits met, and the release run passes every release bar, 30 checks,
with the record matching. The kit's extra DRC rules, which the release run
leaves out at this size, ran and passed in the ``make signoff`` run. Two of
release 1.2's own power targets were missed by three attempts and stood in
``signoff/pending`` with their figures until release 1.3's targets took
their place.

The register port change of release 1.1 and its ``reset_port`` test became
part of ``rtl/`` and ``tb/``, and the laid-out base (run base-1) is where the
power work started. Partial load shared nearly all of its power with full
load, 9.2 of its 14.9 mW in the channelizer, which computes every bin at both
loads. The changes were these:

- Operand isolation and gating where the measurement named a cause. The
  reorder buffer's write data reach only the pair of words being written,
  its valid flags are clocked only when one flips, the slot is 0 while
  invalid, and the skid buffer's low word and the table's clear state hold
  still when nothing reads them. The reorder buffer fell from 1.62 to 0.89 mW
  at full load, and a review found no fault (*Design review*).
- Synthesis weighs power as well as area, by the port activity of the
  full-load bench run (``make`` runs that bench on the RTL first).
- The clock tree is built without ``sg13g2_buf_16``, which took 0.12 mW off
  idle in the tree's own study, most of it in the tree from the clock port
  to the first gates. A buffer next to each clock port keeps the port's wire
  short wherever the tree's root lands.

Against release 1.1, full load fell from 22.77 to 22.23 mW and idle from
0.66 to 0.60 mW (2.7% of full load), setup rose from +0.372 to +0.640 ns,
the clock slew fell from 140 to 56 ps and the skew from 0.340 to 0.205 ns.
Partial load fell from 14.69 to 14.43 mW, but full load fell more, so its
share rose from 64.5% to 64.9%, 0.1 point under the specification's 65%.
Every change saved in about the proportion of the two loads or more at full
load, and no change could reach the channelizer's power at partial load
without changing what it computes. Run power-1 has the measurement, the
derivation of what the targets need and the tries, and run release-1.2 the
before-and-after table. Release 1.2 closed:

- Release 1.1's function is built from ``rtl/`` and ``tb/``, with every
  bench run of release 1.1 in the design's run list (eleven, with
  ``reset_port`` at 5, 20 and 50 MHz) and in the four- and five-lane runs.
- Where the power goes, each load by unit, by kind and by clock-gate domain,
  and the clock events of each unit's registers against their data changes
  (``make power-breakdown``, run power-1).
- The clock report gives insertion delay and skew for each clock-gate domain
  and names the earliest and latest sinks (``make clock-domains``). Release
  1.1's skew of 0.340 ns came from the start-up count's domain, which the
  ECO made late.
- Idle power at 2.7% of full load, and setup, hold, clock slew and skew
  within release 1.0's figures (run release-1.2).

Release 1.3
-----------

Release 1.3 is commit 6602410, signed off in run release-1.3 against the
specification's limits and its own targets. ``make signoff`` from a clean
clone ends in SIGNOFF PASS with every own check passing, and the release run
passes every release bar, 30 checks, with the record matching. The kit's
extra DRC rules, which the release run leaves out at this size, ran and
passed in the ``make signoff`` run. Later commits change documents, records
and the wording of the hand-off manifest only. A first candidate, commit
843df06, passed the sign-off command but failed the read-back of its views,
because the detailed placer had moved a port buffer 830 um from its pin (run
power-2).

Release 1.2 left partial load at 64.9% of full load, 0.1 point under the
specification's 65%, because the FFT computed all 16 bins at both loads. In
release 1.3 the FFT takes each block's channel set when the block's last
element comes in, and from then on computes only the stage outputs, stored
words, pipeline registers and twiddle products that feed a channel of the
set (*OnshoreBreeze-ACQ specification*, Output and FFT work). A channel that
is enabled is now shown from the first block whose set has it, up to a block
later than before, and a channel that is disabled still stops at the output
stage. Every testbench run passed unchanged. With the bench's partial set
(channels 2, 6, 10 and 14) the FFT computes 23 of its 64 stage outputs and 3
of its 9 twiddle products per block, and with channels 0 to 3, the set of
four on which it saves least, 44 and 9. A reviewer found no fault in the
change (*Design review*, Review of the FFT's channel sets of release 1.3).

Partial load fell from 14.43 to 12.74 mW, 56.8% of full load, and 62.4% with
channels 0 to 3. Full load rose from 22.23 to 22.43 mW. The FFT draws 0.32
mW more at full load for its new gates, isolation and set logic, and the
lanes 0.12 mW more in this layout, while its clock tree and repair buffers
draw less. Idle fell from 0.60 to 0.53 mW. The first layouts of the new RTL
missed the slew limit and the skew target in sign-off, so repair now keeps
more off the slew limit and the clock tree is built to a tighter skew bound.
The port buffers of the register port's south pins, which the detailed
placer had moved away with the rest of that band's cells, go back to their
pins after the tree (run power-2). A second bench of the whole block
(``tests/channel_sets``) holds 236 channel sets for the sign-off command's
mutant and coverage checks, after a mutant that breaks channel 13 whenever
channel 5 is off survived the testbench, and a unit bench of the FFT
(``make fft-bench``) runs in CI. The gate-level runs, added after the
release, found 41 faults on its layout just after the core reset's
assertion (run release-1.3, section Gate-level runs after the release).
Release 1.3 closed:

- The FFT computes only what each block's channel set needs, with the set
  taken at the block's last element (*OnshoreBreeze-ACQ specification*,
  Output and FFT work). Partial load has 8.2 points of margin under the
  specification's 65% on the bench's set and 2.6 points with channels 0 to 3
  (run release-1.3).
- Every bin of every enabled channel matches the model in the FFT's unit
  bench over random sets, the bench's set, channels 0 to 3, all, none and an
  enable change at every position, and the bench fails on a wrong pruning
  table (``make fft-bench``, ``make fft-bench-bad``, in CI).
- The mutant that survived the testbench after the change (a stage C store
  that ignores channel 13) and a new draw's pass start that waits for an
  empty slot are caught by the channel-set bench's runs. The two survivors
  left are the swap and loop-filter mutants that ``make mutant-proofs``
  proves.
- Port buffers stay at their pins. The detailed placer had moved those of
  the register port's south pins up to 830 um away, in release 1.2's layout
  too, and the read-back of release 1.3's first candidate caught it.
- A review of the change found no fault in the RTL, and its findings on the
  text were taken up (*Design review*, F1 to F7).

Release 1.4
-----------

Release 1.4 is commit 1856d08, laid out afresh in the frozen outline with
release 1.3's RTL. ``make signoff`` from a clean clone of it (run
release-1.4) ends in SIGNOFF PASS with every own check passing, and the
release run on that build passes every release bar, 30 checks, with the
record matching. Its own targets are met except the clock skew, which stands
in the pending list. Release 1.3's figures are set beside release 1.4's in
run release-1.4. Later commits change documents, records and the scripts of
the gate-level runs, and add the core-reset corruption runs, a part of the
testbench built only with its own define. None of them changes the RTL, the
flow or the sign-off command's bench, and ``make signoff`` from a clean clone
of commit 6a75fa8 ended in SIGNOFF PASS with every own check and the same
figures, its release run passing 30 checks. The release changes three things
that each needed a new layout, so they were taken in one.

Reset-domain crossings (*Design review*, E4). ``make reset-domains`` groups
every flop, latch and clock gate of the synthesized, stitched and final
netlists by the reset that clears it (``rst_core_n`` or ``rst_cfg_n``
through its synchronizer, or none). It fails on any path between groups that
``scripts/rdc/crossings.toml`` does not list with a reason, and on an entry
that matches nothing. The interface now says what each reset alone does to
the other side at every step of the register handshake (*Interface of the
acquisition engine*, Resets). A reset asserted just after the edge that
raises the request or acknowledge level leaves a runt on that level. It is
harmless because the reset reaches the level's flop before the change that
it starts in the other registers of its domain can reach the holding
registers' gate, the register file's gate or the held read data. ``make
reset-races`` times this on the final layout at the slow and fast corners,
with at least 0.14 ns to spare, so E4 is closed at the handshake without an
RTL change. The testbench's new ``resets`` run asserts each reset alone at
every handshake step with ``clk_cfg`` at 5, 20 and 50 MHz and its phase
swept, and ``make gate-sdf`` runs the reset tests on the final netlist with
routed delays and the kit's timing checks. Those gate-level runs find 82
setup violations at clock gates and at registers without reset just after
the core reset's assertion, away from the handshake. They are harmless.
``make reset-corrupt`` deposits arbitrary values, in every core reset of the
reset tests, into every register without reset of ``clk_core`` that the
reset can reach and into the whole table SRAM, and every test still passes.
``make gate-sdf-x`` repeats the gate-level runs with the notifiers active,
so that each violated flop turns to X, and they pass too (run release-1.4,
sections Gate-level runs with notifiers and Corruption during the core
reset).

Spare cells. 36 clusters of 21 spare cells and their own tie cells are fixed
on a 180 um grid once global placement has spread the logic. They are named
``spare_*``, with inputs tied, outputs open, the flops' clock low and
``RESET_B`` high, and none is in a scan chain (*Floorplan and clocking*,
Spare cells). Every register outside the macro halos and the SRAMs' pin-edge
strips has a cluster within 150 um, and every other one within 400 um. They
take 2.00% of the logic's cell area, and ``make check-spares`` holds them to
all of this. *Functional ECO* says how a metal-only change uses them.

Register port band at its cause. The band's density cap is now taken off
after global placement, so the detailed placer keeps the port's cells and
port buffers in the band, and the relocation of the port buffers after the
tree is gone. Repair's slew margin is back at 15%, since the 880 um net that
needed 30% came from that eviction. While cells are spread, the keep-out's
blockage is widened by 10 um, so no cell centre lies in the keep-out after
global placement, and CI's floorplan check judges the global placement
again.

The layout was judged at every step (run layout-1.4). Holding hold at
release 1.0's margin took a hold repair margin of 0.13 ns. The spares moved
the placement and the clock tree when they were fixed before global
placement, and fixed after it they leave the logic's placement alone. The
clock skew stays over its target after three attempts on the tree, and
stands in the pending list. By clock-gate domain the registers spread from
``u_pass_control.u_table.table_enable`` (behind the table's root gate) to
``u_buffers.g_buffer[1].word[23]`` (behind buffer 1's capture gate), 0.284
ns in the project's clock report, and no single domain sets it.

CI took 19 minutes on commit 1856d08. The corruption runs joined it later,
and on commit 68478e6 it took 24 minutes, with the proofs of an earlier,
stopped CI run still running beside it for the first ten.

Release 1.4 closed:

- Every path between the reset groups of the synthesized, stitched and
  final netlists stands in a committed list with its reason, and the check
  fails on an unlisted crossing from an RTL patch and on an entry that
  matches nothing (``make reset-domains``, ``make reset-domains-bad``, in
  CI).
- E4 of the review of ECO 1 is harmless at the register handshake. Each
  reset reaches its handshake level before the gate enables and held data
  behind it (``make reset-races`` on the final layout), and the ``resets``
  run sweeps each reset alone over every handshake step at 5, 20 and 50 MHz
  with the phase swept (*Design review*, E4).
- The gate-level runs' 82 faults after the core reset's assertion are
  harmless, because the storage without reset that they can upset is loaded
  again before it is read (``make reset-corrupt`` and ``make
  reset-corrupt-bad`` in CI, ``make gate-sdf-x`` on the final layout).
  ``make gate-sdf`` still counts them as faults by its rule, so it fails on
  this layout.
- The channel-set and input-gap runs joined the testbench, so the release
  run reads mutants 96.7% and 95% (control) with the testbench alone.
- The register port band keeps its cells through detailed placement, the
  port buffer relocation is gone, and repair's slew margin is back at 15%.
- No cell centre lies in the keep-out after global placement, and CI's
  floorplan check judges the global placement again.
- Spare cells stand in 36 clusters on a 180 um grid, tied, fixed, out of the
  scan chains and reported apart (``make check-spares``). The placement
  check leaves the spare flops' tied clock pins out by name, and still fails
  on a functional flop without a clock (``make check-place-bad``, in CI).

These stayed open at release 1.4:

- The power figures rest on zero-delay activity. The FFT's isolation holds
  the arithmetic at 0 in steps that do not need it, and the glitches that
  this saves or adds are not counted.
- The clock skew is 0.273 ns against the target of 0.225 ns, and stands in
  ``signoff/pending``. The tree is balanced on placement estimates and comes
  out 0.07 to 0.14 ns wider once routed. A tighter bound on the tree met the
  skew but cost 1.3 mW at full load, and a tree repair on the global routes
  made it wider (run layout-1.4). The specification's own clock limits (port
  registers near the mean arrival, slew at most 150 ps) are met.
- Taking the set at a block's first element, which would also skip stage
  A's differences, was reasoned to drop blocks that the testbench requires
  and was not simulated.
- The loop gain grows with the square of the signal amplitude, because the
  plan's loop has no gain control. The specification (Lanes) leaves open
  which words a lane finds, and gives the range of the model's check and the
  ways in which words are missed.
- ``make gate-sdf`` fails on release 1.4's layout with 82 faults over the
  eight runs (four reset tests at the slow and fast corners, run
  release-1.4), all setup violations 0.92 to 4.55 ns after ``rst_core_n``
  fell. 53 are at the table's address register, 19 at the table's gates, 4
  at the pass control's root gate and 6 at the register port's settle gate.
  They arise because the core reset is asserted without regard to
  ``clk_core``, and by the rule of the runs (a violation at a clock gate or
  at a register outside a synchronizer is a fault) they stay faults. The
  corruption runs and the notifier runs show that the values they may leave
  are never used, but no simulation models metastability or a runt pulse's
  shape. Removing them needs the core reset asserted in step with
  ``clk_core``, which the plan does not have.
- The sign-off command's rtl check rests some compare points on random
  cycles (298 of 18,241 in run release-1.4), and the equivalence checker's
  direct proof of the final netlist against the RTL stays undecided in the
  lane multipliers, which timing repair remaps. The chain of proofs through
  the stitched netlist decides every point.
- No script makes the base-layer XOR that *Functional ECO* gives for a
  metal-only change, and no such change has been made.
- No test patterns were generated, and the constraints cover ``func`` and
  ``shift`` but not capture. No DRC ran on a chip top with the block merged.

Release 1.5
-----------

Release 1.5 adds the 140 MHz speed grade, level ``acq140``, beside the 120
MHz grade ``acq``, both laid out from one RTL and signed off together by
``make signoff`` from a clean clone. Its candidate, commit 0057516 (run
release-1.5), passed the sign-off command on both levels and met every
target of both grades except the 120 MHz grade's register skew, which stays
in the pending list as in release 1.4. ``make reset-races`` failed on both
of its layouts, so release 1.5 is not signed off. Commit 99f23fa repairs the
races on the routed layout and passed that check and the timing checks on
trial layouts (run grade-140, A9), without a new ``make signoff``.

Timed at 7.142 ns, release 1.4's layout failed at 166 endpoints: all 96
buffer SRAM read-capture paths, and logic sized for 8.333 ns in the
polyphase filter, the FFT's twiddle stage, the lane loop and the pass
control's fan-out to the lanes (run grade-140). The RTL changed in one
place. The buffer SRAMs' read port gates take ``clk_core`` above the read
side's root gate, with the root's enable in their own, which gives the same
pulses (*Design review*, Review of the read port gates of release 1.5), so
that the flow can clock each macro's read port ahead of its capture
registers: about 0.7 ns at 140 MHz and 0.02 ns at 120 MHz. The flow gained a
repair stage on the routed layout with extracted wires, leaves the read port
gates out of the tree and hangs them on a nearby upper-tree net afterwards,
and at 140 MHz repairs to 0.3 ns before routing and moves the tree builder's
delay chains below their gates to keep idle power within 3%. The two
grades' constraints differ only by the core period, and the crossing bound
follows it (8.0 and 7.0 ns).

The README was cut to the targets, the build and the checks, and the release
history moved here. The testbench description opens with how to run it, and
its results moved to the run records that made them.

Release 1.5 closed:

- The 140 MHz grade meets the specification's limits at 7.142 ns and its own
  targets, and the 120 MHz grade from the same commit meets release 1.4's
  but the skew (run release-1.5), both by the sign-off command and every own
  check but ``make reset-races``.
- Both grades' final netlists are proved equal to the RTL with every point
  decided, and the release runs read mutants of 96.7% and 95% (control) and
  lines 100% and branches 98.23% on both levels.
- CI runs the 140 MHz grade's bench and its constraints in both modes.

These stayed open at release 1.5:

- The reset races of the register port at the candidate, and a ``make
  signoff`` of commit 99f23fa or later.
- The 120 MHz grade's register skew, 0.276 ns against 0.225 ns.
- ``make gate-sdf`` fails by its rule on faults after the core reset's
  assertion, which release 1.4 showed harmless.
- Releases 1.0 to 1.4 were not built again from their commits in this
  release.
