clean-1: make signoff from a clean checkout
===========================================

A fresh clone of commit 10fa202 ran ``make signoff THREADS=8`` in one go, in
50 minutes: synthesis to the GDS, the sign-off command with ``--record``, then
every own check. The final netlist and DEF are the same files as those of
route-4 (the same checksums), so the layout is the one recorded there, and
the bench now carries the acknowledge latency bound and the selection pointer
check of commit 997b87d.

::

    PASS  mutants      2 of 2 items passed
            note: survivor 4 (all): rtl/acq_lane.sv:215: u_pass_control.swap
            stuck at 0 in 'swap || !nco_after[16]'
            note: survivor 31 (all): rtl/acq_pass_control.sv:256:
            u_pass_control.visit_channel is never reset
            note: survivor 105 (control): rtl/acq_lane.sv:449:
            g_lane[1].u_lane.filter_valid is never reset
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record
    PASS idle and partial load within their limits at the slow corner
    PASS floorplan check
    PASS signoff: the sign-off command and every own check

The figures equal those of route-4, except mutants: 93.3% caught of all
(28 of 30, survivor 14 now caught by the latency bound) and 95% in control
logic. The lock check was not applicable, because the clone had no lock
folder beside it. ``signoff lock`` in the working checkout passed at the same
commit. The three survivors were judged unable to change an output, by
reading the RTL and with probes in a copy of it, and no proof was run. The
proofs that followed are in run release-1.0, section Surviving mutants.
