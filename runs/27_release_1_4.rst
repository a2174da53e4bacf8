Run 27: release 1.4
===================

Release 1.4 is revision 0x02 made in metal alone on release 1.3's base, at
commit fccd60e for its runs. A clean checkout of that commit, with an empty
build folder, ran ``make signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release``,
which rebuilt the base, built the change on it, ran the project's own checks
of both and the release runs of all four configurations side by side. The
release runs ended 3 hours after the start, on 15 cores, beside the change's
two record runs of ``runs/26_eco_closure.rst`` for the first hour and a CI
run for the last. This record was written while the run went on to the clock
reports and hand-off views, whose results it does not hold. In the work
folder, on the same layouts, ``make eco-report-clocks``, ``make eco-handoff``
and ``make eco-check-handoff`` passed for the change (every part of the
read-back of both grades' views). The base's views come from a final DEF
equal byte for byte to release 1.3's, whose views were read back then
(``runs/24_release_1_3.rst``).

Rebuild
-------

The base's final DEF came out byte for byte as release 1.3's::

   2c9f493ae7cf46b64f9c359545edfd3043078520e77929bb8ffc325c7fd35a0d  build/flow/final/ldim.def

and the change's DEF as in the work folder of run 26::

   611bc0e23f4d9849d60489e486606996b551cc27c838e983c821be807e6500c0  build/eco/final/ldim.def

The change's GDS differed from the work folder's in its time stamps alone:
written again without them, both gave the same bytes. Commit fd4ea36 makes
``make eco-finish`` write it so.

Verdicts
--------

::

   SIGNOFF PASS ldim: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ldim-90: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL ldim-eco (not signed off): 28 passed; failed: equiv, record; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL ldim-eco-90 (not signed off): 28 passed; failed: equiv, record; not applicable: lock, rebuilt, levels, faults

The base passes at both grades, as in release 1.3. The change fails at both
grades on two checks. ``equiv`` left 44 registers undecided, the
partial-product bits of spread-engine lanes 2, 4 and 5, where the search ran
out of time beside three other runs; a release run takes no pending row, so
the ``tool:`` row does not hold it open there. ``record`` found no row of the
change at fccd60e; the change's own record runs wrote them later
(``runs/26_eco_closure.rst``, commit ae5c13a). Every other check of the
change passed, 28 at each grade, mutants (28 of 30, 18 of 20) and coverage
(98.6%, 98.7%) of the patched RTL among them. ``lock`` is not applicable in a
checkout that stands alone.

Own checks
----------

Every own check of the clean-checkout run passed before the sign-offs: the
base's scan chains and hold-buffer share, the reset simulation on the RTL and
the routed netlist, the scan shift of all eight chains with the resets high
and low, the floorplan check of the placed and final layouts with the fabric,
the IR feed points unchanged against ``signoff/ldim.power.toml``, and for the
change ``make eco-compare`` (0 differ of 4,786 elements), ``make
eco-check-scan`` (the four used flip-flops apart, none on a chain), ``make
eco-check-floorplan`` (90,170 of 90,170 base cells kept, 16 spares used) and
``make eco-xor`` (eight layers differ, all between mcon and met4).

CI
--

A clean checkout of commit a1ef856 ran ``.ci/run`` with an empty HOME beside
the last hour of the release runs, at a load of about 20, and ended with
``12 passed, 0 failed`` in 1,230 s (20 minutes 30 seconds). The sign-off
groups of the sources, mutants most of all, set its length (1,230 s); the
patched bench of revision 0x02 (``eco-function``) took 111 s beside them. An
earlier run of commit 572f0c8, beside the change's record runs at a load of
about 30, took 1,687 s. No run was made on a quiet machine.
