.. ============================================================================
.. 15_release_1_4.rst : clean-checkout sign-off of release 1.4
.. ============================================================================

===========================================
Release 1.4: sign-off from a clean checkout
===========================================

1 Record before the release
===========================

The working build of ECO 1 ran the whole sign-off of its configuration with
``--record`` beside the locked limits, in 41 minutes, and ended ``SIGNOFF
PASS griselinia_cs_eco1: 30 passed`` (``14_eco_1.rst``, section 6). Commit
3887dc2 holds its figures in ``signoff.csv``, beside release 1.3's, which did
not change.

2 Clean checkout
================

A fresh clone of commit 3887dc2 beside the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff THREADS=8`` on the AMD EPYC
machine of 15 cores. It rebuilt release 1.3 from synthesis to GDS and its
hand-off views, ran release 1.3's whole sign-off and own checks, then built
the patched copy, its synthesis, ECO 1's stages, GDS and views, and ran the
ECO's whole sign-off and own checks. The target took 75 minutes 48 seconds
and ended::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults
   OWN CHECKS PASS
   SIGNOFF PASS griselinia_cs_eco1: 31 passed; not applicable: antenna, levels, faults
   OWN CHECKS PASS
   spare check failed on the ECO layout without its used list and with one used spare unlisted, as it must
   change report failed on an ECO layout with a moved spare gate, as it must
   SIGNOFF TARGET PASS: release 1.3 and ECO 1

The record check passed 20 of 20 figures in each configuration. In release
1.3's run the mutant check ended 1,237 s and the gatesim check 2,207 s after
its start, and in the ECO's run 1,147 s and 2,062 s. Both mutant checks
printed the note that nothing failed under the pending row
``griselinia_cs*:mutants:all``. Release 1.3's final netlist and ECO 1's
final DEF were byte for byte those of the working build, so make rebuilds
release 1.3 from the same checkout as release 1.4.

3 Release runs
==============

The same clone then ran ``signoff run signoff/NAME.toml --release`` for each
configuration in turn, into the default output folders. Release 1.3's run
took 35 minutes 29 seconds and ECO 1's 33 minutes 52 seconds. They ended::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS griselinia_cs_eco1: 31 passed; not applicable: antenna, levels, faults

In both the record check passed 20 of 20 figures and the mutant check
printed the note on the pending row. ECO 1's run passed ``frozen`` (10 of
10) and ``goals`` (8 of 8) again. Release 1.4 is commit 3887dc2, and release
1.3 stays signed off from the same checkout.

4 Proof of mutant 23
====================

The check's proof of mutant 23 was sampled from ``/proc`` every 0.1 s, so
each figure is the last sample, up to 0.1 s short. CPU seconds are user plus
system.

==================================================  ==============
Run                                                 CPU s
==================================================  ==============
``make signoff``, release 1.3's configuration       10.8
``make signoff``, ECO 1's configuration             9.7
``--release``, release 1.3's configuration           9.5
``--release``, ECO 1's configuration                9.8
CI of commit 5c58559 beside the ``--release`` run   10.0 and 10.3
Record run of ECO 1's working build                 12.1 (log file times)
CI of commit 3ef4acf beside the record run          17.9 and 16.0
==================================================  ==============

The first pass of the same mutant took 2.9 and 3.0 CPU s in ``make
signoff``. The CI figures come from a machine loaded with a whole sign-off
and CI side by side, and lie within 2.1 CPU s of the limit of 20; the pending
row covers a machine on which the proof does not end in time.

5 Other runs
============

A fresh clone of commit 5c58559 (the release's sources with the documents
of ECO 1) outside the project folder ran the CI entry point (``.ci/run`` with
an empty ``HOME``) in 662 s, beside the ``--release`` run of release 1.3. The
model tests of both releases, the bench, coverage and mutant checks of both
configurations, both cross-runs of the testbenches, both compare proofs and
the flow checks passed; ``lock`` was N/A there, as no locked limits lie beside
that clone. The first CI run, of commit 3ef4acf beside the record run, passed
in 794 s.

