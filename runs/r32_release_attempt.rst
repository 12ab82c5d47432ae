.. ============================================================================
.. r32_release_attempt.rst
.. Run R32: release 1.3 from an empty build folder, stopped in the base
.. ============================================================================

=================================
R32 Release 1.3 From Empty Folder
=================================

1. What Was Run
===============

Release 1.3 has the RTL and the layout flow of release 1.2 and one more
bench test (commit ``fcf2369``, FIFO_LEVEL read while the core domain is
still in reset). ``make signoff THREADS=8`` was started at that commit in
an empty build folder at 05:27 UTC. Its first part builds the base layout
of release 1.1 with that commit's own flow in a git worktree, then the
functional ECO, the final stage and the sign-off parts. Nothing else ran
on the machine during the base stages, apart from the checks of section 3,
which ran during the floorplan, placement and global route.

2. Stage Times
==============

The stages ran about 1.5 to 2.4 times longer than the same stages of R31,
which rebuilt the same base from an empty folder on the machine of
release 1.2, as the following table shows. Both runs used eight threads. The
shift-mode hold stages after the clock stage and after the global route
(151 s and 157 s in R32) are not listed.

======================  ==========  ==========
Stage (base, R28 flow)  R31 s       R32 s
======================  ==========  ==========
synthesis               29          67
floorplan               84          185
placement               535         1,067
clock stage             505         1,076
global route            1,590       2,355
detailed route          4,507       10,706
======================  ==========  ==========

Release 1.2's chain took a further 2,999 s for the base's repair route
(R28), 2,561 s for the functional ECO stage and about 2,300 s for the
longest sign-off part (the four-state reset run) on the earlier machine.
At the ratios above, the whole chain of release 1.3 from an empty folder
takes about nine hours here, which is longer than a working session. R32
was therefore stopped at 09:59 UTC, after the base's detailed route (no
marker) and early in the base's first ECO stage, and release 1.3 was not
made.

3. Checks Run on Release 1.3's Files
====================================

At commit ``fcf2369`` the sign-off command's lock, design, bench, coverage
and mutant checks passed (run with ``--only`` into a folder of its own):
bench 17 of 17 items, coverage 3 of 3, mutants 2 of 2 with the same four
survivors as release 1.2.

R32's base synthesis gave the netlist that the functional ECO edits, and
``flow/scripts/eco_netlist.tcl`` moved the same pin as in R30
(``_118036_/A2``). The command's gate-level check, run with a copy of the
configuration that names this netlist, passed every bench run on it from
the three random starts and from all ones (12 of 12 runs). Its item for
the final netlist failed, since no final netlist was built. The final
netlist of release 1.2 was not simulated with the new test.
