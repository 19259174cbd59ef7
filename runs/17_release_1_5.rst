.. ============================================================================
.. 17_release_1_5.rst : clean-checkout sign-off of release 1.5
.. ============================================================================

===========================================
Release 1.5: sign-off from a clean checkout
===========================================

1 Record before the release
===========================

The working build of flow run G3 ran the whole sign-off of the grade's
configuration with ``--record`` beside the locked limits, in 35 minutes, and
ended ``SIGNOFF PASS griselinia_cs_1200: 30 passed`` (``16_grade_1200.rst``,
section 4). Commit 9fd28be holds its figures in ``signoff.csv``, beside those
of releases 1.3 and 1.4, which did not change.

2 Clean checkout
================

A fresh clone of commit 9fd28be beside the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff THREADS=8`` on the AMD EPYC
machine of 15 cores. It rebuilt release 1.3 from synthesis to GDS and its
views and signed it off with its own checks, then did the same for ECO 1 and
for the grade. CI of the same commit ran beside it for its first 14 minutes.
The target took 118 minutes 42 seconds and ended::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   SIGNOFF PASS griselinia_cs_eco1: 31 passed; not applicable: antenna, levels, faults
   OWN CHECKS PASS
   spare check failed on the ECO layout without its used list and with one used spare unlisted, as it must
   change report failed on an ECO layout with a moved spare gate, as it must
   SIGNOFF PASS griselinia_cs_1200: 31 passed; not applicable: antenna, levels, faults
   OWN CHECKS PASS
   SIGNOFF TARGET PASS: release 1.3, ECO 1 and the 1,200 MHz grade

The record check passed 20 of 20 figures in release 1.3's and ECO 1's runs
and 20 of 20 in the grade's. The mutant checks ended 1,247 s (release
1.3), 1,270 s (ECO 1) and 1,127 s (grade) after their starts, and the
gatesim checks 2,302 s, 2,246 s and 2,123 s. Each mutant check printed
the note that nothing failed under the pending row
``griselinia_cs*:mutants:all``.

The clone's final DEF and netlist of release 1.3 and of ECO 1 and both
synthesized netlists have the checksums of section 5 of
``16_grade_1200.rst`` (``b79ea9f8...``, ``711f5ddf...``, ``f8d290a2...``,
``c4614998...``, ``494787...``, ``81b2a952...``), and the grade's final DEF
and netlist are byte for byte those of the working build.

3 Release runs
==============

The same clone then ran ``signoff run signoff/griselinia_cs_1200.toml
--release`` into the default output folder, which took 35 minutes 14 seconds and
ended::

   SIGNOFF PASS griselinia_cs_1200: 31 passed; not applicable: antenna, levels, faults

The ``--release`` runs of release 1.3's and ECO 1's configurations were not
run from this checkout: the session's time was given to the grade's. Their
layouts are byte for byte those of release 1.4's clean checkout (3887dc2),
whose ``--release`` runs passed (``15_release_1_4.rst``), and this
checkout's ``make signoff`` passed both.

4 Proof of mutant 23
====================

The check's proof of mutant 23 was sampled from ``/proc`` every 0.1 s, so
each figure is the last sample, up to 0.1 s short. CPU seconds are user plus
system.

=======================================================  ==============
Run                                                      CPU s
=======================================================  ==============
Record run of G1                                         12.0
Record run of G3                                         10.3
``make signoff`` of release 1.3 and CI's two bench runs  10.1, 11.3, 12.6
``make signoff``, ECO 1's configuration                  13.0
``make signoff``, the grade's configuration              10.2
``--release``, the grade's configuration                 10.1
=======================================================  ==============

The three proofs of the third row ran while CI and ``make signoff`` ran side
by side, and the sampler does not tell them apart. Every proof ended within
the check's limit of 20 CPU s, and the first pass of the same mutant took
3.0 to 4.3 CPU s.

5 CI
====

A fresh clone of commit 9fd28be ran the CI entry point (``.ci/run`` with an
empty ``HOME``) beside the clean checkout's ``make signoff``, in 832 s. The
model tests of both releases, the bench, coverage and mutant checks of
release 1.3 and ECO 1, both cross-runs of the testbenches, both compare
proofs, release 1.3's flow checks and the grade's (placement and mode
checks, equivalence of the stitched netlist, the floorplan check at the
frozen outline and the early run of the grade's configuration) passed.
