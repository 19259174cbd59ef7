.. ============================================================================
.. 11_release_1_2.rst : clean-checkout sign-off of release 1.2
.. ============================================================================

===========================================
Release 1.2: sign-off from a clean checkout
===========================================

1 Record before the release
===========================

The working build of flow run 8 (commit bac65bd, the sources of 6eb8b4c with
the rebuilt views) ran the whole sign-off with ``--record``, beside the
locked limits. It ended::

   SIGNOFF PASS griselinia_cs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check wrote 18 figures and compared none, so 29 checks passed
against 30 in a plain run. The figures that moved against release 1.1.1 are
listed below, and commit f22e3ea holds the new ``runs/signoff.csv``. The own
checks passed on the same build.

=======================  =============  =============
Figure                   Release 1.1.1  Run 8
=======================  =============  =============
``setup_slack_ns``       0.02817        0.039268
``hold_slack_ns``        0.010367       0.011086
``cell_area_um2``        8,333.52       8,174.76
``power_mw``             41.8857        41.3246
``wire_length_um``       310,538        315,460
=======================  =============  =============

The other 13 figures (throughput, windows, outline, cells at synthesis,
endpoints and exceptions) did not change.

2 Clean checkout
================

A fresh clone of commit f22e3ea beside the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff THREADS=8`` on the AMD EPYC
machine of 15 cores. It rebuilt the block from synthesis to GDS and the
hand-off views, ran the whole sign-off and the own checks, and took
65 minutes 35 seconds, of which the gatesim check took 3,750 s and the
mutant check 1,590 s. The verdict line was::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 20 of 20 figures against the committed
``runs/signoff.csv``, and every figure of the report equalled that of the
working build's run but the time of the RTL simulation. The mutant check
printed ``note: nothing fails under the pending row
griselinia_cs:mutants:all`` (main 26 of 30 with 23 proved equivalent, 0 and
18 set aside; control 19 of 20). The own checks ended ``OWN CHECKS PASS``.

The same clone then ran ``signoff run signoff/griselinia_cs.toml --release
--out build/signoff-release``, which took 50 minutes 41 seconds and ended::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant check again printed the note on the pending row, and the record
check passed 20 of 20.

3 Proof of mutant 23
====================

The check's proof of mutant 23 was sampled from ``/proc`` every 0.1 s, so
each figure is the last sample, up to 0.1 s short. CPU seconds are user plus
system.

==================================================  ==============
Run                                                 CPU s
==================================================  ==============
``make signoff`` of the clean checkout              15.6
``--release`` run of the clean checkout             16.1
Release 1.1.1, ``make signoff`` and ``--release``   11.9 and 10.5
==================================================  ==============

Both ended ``Networks are equivalent``. The first pass of the same mutant
(a bounded search that ends ``SATISFIABLE`` and hands the mutant to the
sequential proof) took 4.4 CPU s. The margin to the 20-CPU-second limit is
now 1.2 to 1.3 times, against 1.7 to 1.9 at release 1.1.1 on the same
machine. The RTL, and so the proof's model, is that of release 1.1.1, and no
other job ran beside either mutant check but the sampler; the cause of the longer time
was not traced on this machine, and the pending row covers a slower one.

4 Other runs
============

A fresh clone of commit f22e3ea outside the project folder ran the CI entry
point (``.ci/run`` with an empty ``HOME``) in 9 min 8 s, beside the
gate-level simulation of section 2. The testbench, coverage and mutant checks,
both compare proofs and the flow checks passed.

A fresh clone checked out at commit 8d80800 (release 1.1.1), with an empty
``build/``, ran ``make final THREADS=8`` in 1 min 27 s. Its final netlist had
the checksum of release 1.1.1's (``16e8f162...``), so release 1.1.1 stays
buildable from its commit.
