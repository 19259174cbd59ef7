.. ============================================================================
.. 09_release_1_1_1.rst : the mutant check's proof limit and release 1.1.1
.. ============================================================================

==================================================
Release 1.1.1: the mutant check's proof limit
==================================================

1 Cause
=======

A fresh clone of commit 78b3d59, whose sources equal those of release 1.1
(37170ce), ran ``make signoff THREADS=8`` beside the locked limits on another
machine of the same kind (a Xeon at 2.00 GHz, 15 cores), with ``build/``
empty. It took 65 minutes and ended::

   FAIL  mutants      1 of 2 items passed, 2477 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL griselinia_cs (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

Every other check passed with the figures of run 7, and the control draw was
19 of 20. Main mutant 23 (``rtl/update_datapath.sv:48``, ``pair_full[7]``
stuck at 1 in ``pair_full < -21'sd524288``) was proved equivalent in both
runs of release 1.1 and redrawn. There its log was empty: the check runs the
prover under ``prlimit --cpu=20``, and the proof was stopped at that limit.
The same command without the limit proved it equivalent after 27 CPU
seconds. The check's help says that a mutant still undecided after about a
minute is a survivor. So the draw met its bar of 26 of 30 only on a machine
that decides mutant 23 within 20 CPU seconds, and ``make test``, which runs
the same check, could fail on a slower one.

2 Measurements
==============

All runs below were made on the machine of release 1.1's sign-off, an AMD
EPYC of 15 cores and 47 GiB, on 2026-12-23.

The mutant check alone, from a clean build
(``signoff run signoff/griselinia_cs.toml --only coverage,mutants --out
build/i14_mut1 -j 8``), took 6 min 23 s and passed: main 26 of 30 (86.7%,
at least 85%), mutant 23 proved equivalent, 0 and 18 set aside; control 19
of 20. A second run with the pending row of section 4 in place took 6 min
39 s and passed the same way, with the note
``nothing fails under the pending row griselinia_cs:mutants:all``.

Proof 23 was timed from its ``.cmd``. Its model, ``proof23.blif``, is
deleted by the check after the proof, so it was rebuilt from
``proofs/proof.blif`` with the switch ``on23`` set to 1; the copy that the
whole sign-off of section 5 wrote was byte for byte the same. CPU seconds are
user plus system.

==================================================  ====================  ====================
Condition                                           Under the limit       Without the limit
==================================================  ====================  ====================
Idle machine, two runs each                         9.79 and 10.07        9.25 and 9.58
Beside the mutant check alone (load about 3)        10.14                 9.97
Beside ``make signoff`` (load 4 to 8.4), 12 runs    9.4 to 14.2           9.2 to 15.8
The check's own proof in ``make signoff``           11.9 (sampled)        --
The check's own proof in the ``--release`` run      10.5 (sampled)        --
The 2.00 GHz Xeon, as reported with the failure     stopped at 20         27
==================================================  ====================  ====================

Every run here ended ``Networks are equivalent``. The check's own proofs were
sampled from ``/proc`` every 0.1 s, so the figure is the last sample, up to
0.1 s short. The margin to the limit is thus 1.3 to 2.2 times on this machine,
and none on the slower one. Most of the time goes to the steps before
``dprove`` (reading the model and the ``&lcorr`` and ``&scorr`` reductions);
``dprove`` itself reports 2.0 to 2.4 s.

The other survivors' proofs, run the same way without the limit on the idle
machine, gave: 11 not equivalent in frame 3 (8.5 CPU s), 14 not equivalent in
frame 2 (10.2 CPU s), 16 undecided (104.5 CPU s) and 25 undecided (1,001 CPU
s).

3 Better tests
==============

No sequence that the interface datasheet allows makes a port differ for any
of the four main survivors, so no test was added. For 11 and 14 the only
signal that differs is the enable pin of a clock gate (the result stage's
data register in lane 2, and lane 0's SRAM read clock while in reset), and
with it, for 14, the SRAM's read clock while its read enable is low. For 16
and 25 no compared signal was found to differ: the register is always loaded
before it is read, and the OR term needs a lane order entry with two lanes
set, while entries are one-hot. The testbench notes (section 6) give the
survivor table and the reasons. ``scripts/mutant_ports.py`` compared every
port of the block for survivors 11, 14, 16, 25 and 103 over the whole
``accepted`` run, which had not been compared before, and no port differed in
any of its 2,163,088 cycles. The eleven other runs were compared at release
1.0, with the same result.

4 Pending row and stand-in proof
================================

``signoff/pending`` lists ``griselinia_cs:mutants:all`` with a reason that
starts with ``tool:``: the check's 20-CPU-second proof limit against its
help's "about a minute", the times of both machines, and that the same
command without the limit proves mutant 23 equivalent on both.

The stand-in is ``make compare-proof`` (``tools/compare_proof.sh``, with
``scripts/mutate_compare.py``). It writes the update datapath with
``pair_full[7]`` held at 1 in the lower-limit compare, synthesizes it and the
original, and proves with the project's equivalence tool, in mode replace,
that the mutant's netlist replaces the original RTL and the original's
netlist replaces the mutant's RTL, and that each netlist replaces its own
RTL. ``write_valid`` and ``write_word`` are compared in every cycle from any
power-up of the netlist. All four proofs passed, in about 4 s together.
``make compare-proof-fails`` runs the same proof with bit 19 held at 1, which
keeps an under-range sum from clamping; both cross proofs ended
``NOT-EQUIVALENT`` (exit 1), as the target requires. By hand, bits 0 and 18
also proved equivalent and bit 20 differed, as the compare's form predicts.
Both targets run in ``make test``, and ``compare-proof`` is among the own
checks of ``make signoff``.

With the row in place, a machine whose check decides mutant 23 in time gives
``SIGNOFF PASS`` with a note on the row, as the runs of section 5 show. By the
sign-off command's rule for pending rows, a slower machine gives
``SIGNOFF OPEN`` with the mutant check the only open item; no slower machine
was at hand to show it.

A clean clone of commit 8d80800 outside the project folder ran the CI entry
point (``.ci/run`` with an empty ``HOME``) in 390 s: ``lock`` N/A, design,
bench, coverage and mutants passed (the mutant check with the row's note),
both compare proofs ended as required, and the flow checks passed.

5 Sign-off
==========

A fresh clone of commit 8d80800 beside the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff THREADS=8``. It rebuilt the
block from synthesis to GDS and the hand-off views, ran the whole sign-off
and the own checks, and took 55 minutes 22 seconds. The gatesim check took
3,180 s and the mutant check 1,501 s. The verdict line was::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant check printed
``note: nothing fails under the pending row griselinia_cs:mutants:all``, and
its proof of mutant 23 ended ``Networks are equivalent`` after 11.9 CPU s.
The figures equalled those of run 7 (setup +28.17 ps, hold +10.37 ps,
41.886 mW, 35,803 cells at synthesis, wire length 3.1054e+05 um), and
``record`` passed 20 of 20, so ``signoff.csv`` was left as it was. The own
checks passed::

   PASS power ratios: idle 7.2% (target at most 15%), one lane 29.5% (target at most 40%)
   PASS gated share 99.5% of 14492 flops (target at least 90%)
   PASS SLVT share 0.0% of 41467 cells (target at most 35%)
   PASS utilization 55.5% of the core (started at 52%), die aspect 5.03:1 (target 5:1)
   FOURSTATE PASS 666 cycles after a 16-cycle reset, no control output unknown, reg_clk_phase alternates
   SCAN PASS 8 chains, longest 1812 flops
   VIEWS CHECK PASS
   PROOF EQUIVALENT: pair_full[7] stuck at 1 in the lower-limit compare changes no output of update_datapath
   OWN CHECKS PASS

The mutant table of that run is below.

===========  ==================  =====================================================
Draw         Caught              Not caught
===========  ==================  =====================================================
Main         26 of 30 (86.7%)    Survivors 11, 14, 16 and 25. Proved equivalent: 23.
                                 Set aside by rule and redrawn: 0 and 18
Control      19 of 20 (95%)      Survivor 103. Proved equivalent: 97
===========  ==================  =====================================================

=====================  ====  =======
Run                    Main  Control
=====================  ====  =======
``malformed``          22    16
``config``             2     1
``random +seed=2``     1     1
``mixed``              0     1
``accepted``           1     0
=====================  ====  =======

``signoff run signoff/griselinia_cs.toml --release --out build/signoff-release``
on the same checkout then took 53 minutes 4 seconds (gatesim 3,180 s,
mutants 1,423 s) and passed, with the same note on the pending row::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures and its mutant table were the same, ``record`` again passed 20 of
20, and its proof of mutant 23 ended equivalent after 10.5 CPU s.

Release 1.1.1 is commit 8d80800. Its clean checkout gave ``SIGNOFF PASS`` on
this machine; on a machine whose mutant check cannot prove mutant 23 within
20 CPU seconds it is expected to give ``SIGNOFF OPEN``, which no run has
shown.

6 Not run or left open
======================

- No machine slower than the check's limit was available, so the
  ``SIGNOFF OPEN`` outcome there rests on the sign-off command's rule for
  pending rows, not on a run.
- The signals named for survivors 11 and 14 were found by following the
  mutated nets in the RTL, not read from the prover's counterexample, whose
  model carries no names.
- Mutant 14 changes only an SRAM's read clock while its read enable is low,
  a case that the check's help sets aside; the check left it a survivor. It
  is not listed as a fault, because the help says that this analysis may not
  finish on a large design.
- The earlier open items are unchanged: the SRAM-input hold buffers, the
  missing ``scan_en`` arc in the timing models and the typical-only SRAM
  views.
