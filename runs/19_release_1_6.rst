.. ============================================================================
.. 19_release_1_6.rst : clean-checkout sign-off of release 1.6
.. ============================================================================

===========================================
Release 1.6: sign-off from a clean checkout
===========================================

1 Record before the release
===========================

The working build of flow run D3 ran the whole sign-off of the derivative's
configuration with ``--record`` beside the locked limits, in 27 minutes, and
ended ``SIGNOFF PASS griselinia_cs_3lane: 29 passed``
(``18_three_lane.rst``, section 4). Commit 9f65bfc holds its figures in
``signoff.csv``, beside those of releases 1.3, 1.4 and 1.5, which did not
change.

2 Clean checkout
================

A fresh clone of commit 9f65bfc beside the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff THREADS=8`` on the AMD EPYC
machine of 15 cores. It rebuilt release 1.3 from synthesis to GDS and its
views and signed it off with its own checks, then did the same for ECO 1, the
grade and the derivative, whose floorplan check followed its own checks. CI
of the same commit, and then of commit 93791c1, ran beside it during its first
41 minutes. The target took 158 minutes 17 seconds and ended::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   SIGNOFF PASS griselinia_cs_eco1: 31 passed; not applicable: antenna, levels, faults
   OWN CHECKS PASS
   spare check failed on the ECO layout without its used list and with one used spare unlisted, as it must
   change report failed on an ECO layout with a moved spare gate, as it must
   SIGNOFF PASS griselinia_cs_1200: 31 passed; not applicable: antenna, levels, faults
   OWN CHECKS PASS
   SIGNOFF PASS griselinia_cs_3lane: 30 passed; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   SIGNOFF TARGET PASS: release 1.3, ECO 1, the 1,200 MHz grade and the three-lane derivative

The record check passed 20 of 20 figures in each of the four runs. The mutant
checks took 1,292 s (release 1.3), 1,248 s (ECO 1), 1,405 s (grade) and
1,090 s (derivative), and the gatesim checks 2,384 s, 2,256 s, 2,297 s and
1,936 s. Each mutant check caught 26 of 30 and printed the note that nothing
failed under the pending row ``griselinia_cs*:mutants:all``. A sampler of the
proof processes read 2.7 to 14.4 CPU s for the proofs of mutant 23 and of the
derivative's mutant 20 over the whole target and the CI runs beside it, all
within the check's 20 CPU s.

The clone's final DEF and netlist of release 1.3, ECO 1 and the grade, and
their synthesized netlists, have the checksums of section 5 of
``18_three_lane.rst`` (``b79ea9f8...``, ``711f5ddf...``, ``494787...``,
``f8d290a2...``, ``c4614998...``, ``81b2a952...``, ``1e69a301...``,
``8cae5e71...``, ``60ec3013...``). The derivative's final DEF
(``63672182d92b203e...``) and netlist (``3bbf5d0866651211...``) are byte for
byte those of the working build.

3 Release run
=============

The same clone then ran ``signoff run signoff/griselinia_cs_3lane.toml
--release`` into the default output folder, alone on the machine, which took
26 minutes 5 seconds and ended::

   SIGNOFF PASS griselinia_cs_3lane: 30 passed; not applicable: frozen, antenna, levels, faults

The check proved the derivative's mutant 20 in 11.5 CPU s there (sampled),
and noted that nothing failed under the pending row. The ``--release`` runs of
releases 1.3, 1.4 and 1.5 were not repeated from this checkout; their layouts
are byte for byte those whose ``--release`` runs passed, and ``make signoff``
here passed all three.

4 Continuous integration
========================

CI of commit 9f65bfc (``.ci/run`` in a fresh clone with an empty ``HOME``)
passed in 20 minutes 42 seconds beside ``make signoff``, over its 20
minutes, with the derivative's coverage and mutants in ``make test``. Commit
a68c4ed moved those two into ``make signoff``, where the derivative's whole
sign-off runs them, and CI of commit 93791c1 then passed in 15 minutes 50
seconds beside it.
