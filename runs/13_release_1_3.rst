.. ============================================================================
.. 13_release_1_3.rst : clean-checkout sign-off of release 1.3
.. ============================================================================

===========================================
Release 1.3: sign-off from a clean checkout
===========================================

1 Record before the release
===========================

The working build of flow run 9 (the sources of commit 6dcacec with the
rebuilt views) ran the whole sign-off with ``--record`` beside the locked
limits, in 41 minutes. It ended::

   SIGNOFF PASS griselinia_cs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures that moved against release 1.2 are in the run record of run 9
(``12_spares_and_decaps.rst``, section 4), and commit 7bab1da holds the new
``runs/signoff.csv``. The own checks passed on the same build once the scan
check stopped counting the spare flops as flops without a scan input (commit
a6f9ff8, which changes no layout).

2 Clean checkout
================

A fresh clone of commit 7bab1da beside the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff THREADS=8`` on the AMD EPYC
machine of 15 cores. It rebuilt the block from synthesis to GDS and the
hand-off views, ran the whole sign-off and the own checks, and took
41 minutes 19 seconds. Of the sign-off's checks, which run side by side, the
mutant check ended 1,327 s and the gatesim check, the last, 2,324 s after
the start. Its final netlist and
DEF were byte for byte those of the working build. The verdict line was::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 20 of 20 figures against the committed
``runs/signoff.csv``. The mutant check printed ``note: nothing fails under
the pending row griselinia_cs:mutants:all`` (main 26 of 30 with 23 proved
equivalent, 0 and 18 set aside; control 19 of 20). The own checks, the spare
check among them, ended ``OWN CHECKS PASS``.

The same clone then ran ``signoff run signoff/griselinia_cs.toml --release``,
into the default output folder, which took 31 minutes 52 seconds and
ended::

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
``make signoff`` of the clean checkout              10.8
``--release`` run of the clean checkout             9.9
Record run of the working build                     about 11.5 (log file times)
Release 1.2, ``make signoff`` and ``--release``     15.6 and 16.1
==================================================  ==============

Each ended ``Networks are equivalent``. The first pass of the same mutant
(a bounded search that hands the mutant to the sequential proof) took
3.3 and 3.0 CPU s. The margin to the 20-CPU-second limit is 1.8 times in these
runs, against 1.2 to 1.3 at release 1.2 on the same machine, with the same
RTL; the cause of either time was not traced, and the pending row covers a
slower machine.

4 Other runs
============

A fresh clone of commit d031d42 (the release's sources and its documents)
outside the project folder ran the CI entry point (``.ci/run`` with an empty
``HOME``) in 6 min 35 s, beside the gate-level simulation of the
``--release`` run. The model tests, the testbench, coverage and mutant
checks, both compare proofs and the flow checks passed; ``lock`` was N/A
there, as no locked limits lie beside that clone.

A worktree of commit f22e3ea (release 1.2) with an empty ``build/`` ran
``make final THREADS=4`` in 1 min 58 s. Its final netlist had the checksum
``ea1eb7b7...``, the same as the build of commit 996ae5d that gave release
1.2's figures at the start of run 9 (40,867 cells, 8,174.76 um2, 0.828 and
14.726 mW), so release 1.2 stays buildable from its commit.
