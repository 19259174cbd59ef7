.. ============================================================================
.. 08_release_1_1.rst : accepted-slice carry run and release 1.1
.. ============================================================================

==============================================
Release 1.1: the accepted-slice carry run
==============================================

1 Cause
=======

The whole sign-off of run 7 left the mutant check open at 25 of 30 caught (26
needed). One of the five survivors, mutant 17, is a real fault in a register
that the integration notes tell the system to read. It inverts bit 0 of the
constant in ``low == 16'hFFFE`` in ``rtl/event_counter.sv``, in
``u_register_file.u_accepted``, so the carry flag into the upper half of
ACCEPTED is set one count late. ACCEPTED then reads 0x00000 in place of
0x10000 after the 65,536th accepted slice. No run crossed that boundary,
because it takes 65,536 well-formed slices of at least 33 words each.

2 Run
=====

The testbench has a twelfth run, ``accepted``. It writes ITERATIONS to 1 and
THRESHOLD to 0xFFFF and sends 65,538 empty slices (N = 0, one header and 32
group words), which take no lane slot and are answered by a trailer alone, at
one word per cycle. It reads ACCEPTED and RETIRED at 0xFFFF, 0x10000, 0x10001
and 0x10002, RESULTS and MALFORMED at 0 and STATUS idle, then clears the
counters and reads them again. Every trailer is compared with the one that the
testbench expects. The run's edge limit is 2,250,000 cycles, and its slices
are sent 1,024 at a time, so no operation waits longer than the 60,000-cycle
watchdog. No RTL, layout or other run changed.

The run took 2,163,087 cycles. Its times are listed below.

===================================================  ==================
Simulation                                           Wall time
===================================================  ==================
RTL, alone                                           60 s
RTL, with the mutant check's build, mutant 17 on     88 s
Synthesized netlist, each of four starts             153 to 193 s
Final netlist, one start by hand beside the check    2,546 s (42.4 min)
Final netlist, each of four starts in the check      2,536 to 2,541 s
Whole gatesim check (``--only gatesim``)             48.5 min
``make test`` from a clean checkout, 15 cores        478 s (252 s before)
===================================================  ==================

The final netlist runs about 40 times slower than the RTL (800 ns of
simulated time per second). Every tool time-out is now 100 minutes
(``patience = 5``), 2.4 times the slowest start.

The mutant check's own command for mutant 17
(``mutants/runs/17.log.cmd``) fails on the read of 0x10000::

   ERROR edge 2162822 (2035215.973 ns): read ACCEPTED: got 00000000, expected 00010000 under mask ffffffff
   BENCH FAIL: 1 errors in run accepted

The same command with no mutant on (``+signoff_mutant=150``) ends
``BENCH PASS``.

3 Mutants
=========

The draw is unchanged, because the RTL is. The release run of section 4
gave the table below, from its ``mutants.csv``. The whole sign-off before it
listed the same survivors.

===========  ==================  =====================================================
Draw         Caught              Not caught
===========  ==================  =====================================================
Main         26 of 30 (86.7%)    Survivors 11, 14, 16 and 25. Proved equivalent: 23.
                                 Set aside by rule and redrawn: 0 and 18
Control      19 of 20 (95%)      Survivor 103. Proved equivalent: 97
===========  ==================  =====================================================

Mutant 17 is the one added, caught by ``test=accepted``. The runs that
catch each mutant first are listed below.

=====================  ====  =======
Run                    Main  Control
=====================  ====  =======
``malformed``          22    16
``config``             2     1
``random +seed=2``     1     1
``mixed``              0     1
``accepted``           1     0
=====================  ====  =======

The four main
survivors and control survivor 103 change no output in any cycle of the
eleven earlier runs (``scripts/mutant_ports.py``, release 1.0). They are a
result stage's data reload while its valid is low, a power-only read-clock
enable in reset, the reset value of a data register that is always loaded
before use, and a term of a one-hot OR that is already 0, with a lost reset of
a pipeline tag whose input is itself reset.

4 Sign-off
==========

A fresh clone of commit 37170ce, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff THREADS=8``. It
rebuilt the block from synthesis to GDS and the hand-off views, ran the whole
sign-off and the own checks, and took 56 minutes 54 seconds. The gatesim check
took 3,257 s, the longest of all, and the mutant check 1,482 s. The verdict
line was::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of the main set equalled that of run 7 (setup +28.2 ps, hold
+10.4 ps, 41.886 mW, and the wire length to the five digits printed), and
``record`` passed 20 of 20 items, so ``signoff.csv`` was left as it was. ``lock`` compared the
configuration with the locked limits and passed. In a checkout without them,
such as the one that CI runs, ``lock`` is N/A and 29 checks remain. The own
checks passed on the same layout::

   PASS power ratios: idle 7.2% (target at most 15%), one lane 29.5% (target at most 40%)
   PASS gated share 99.5% of 14492 flops (target at least 90%)
   PASS SLVT share 0.0% of 41467 cells (target at most 35%)
   PASS utilization 55.5% of the core (started at 52%), die aspect 5.03:1 (target 5:1)
   FOURSTATE PASS 666 cycles after a 16-cycle reset, no control output unknown, reg_clk_phase alternates
   SCAN PASS 8 chains, longest 1812 flops
   VIEWS CHECK PASS
   OWN CHECKS PASS

``signoff run signoff/griselinia_cs.toml --release`` on the same checkout
then took 46 minutes 4 seconds (gatesim 2,758 s) and passed, with nothing
open::

   SIGNOFF PASS griselinia_cs: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives the same figures and ``record`` again passed 20 of 20. The
commit is tagged ``v1.1``.

The sign-off takes about an hour because of the ``accepted`` run on the final
netlist. In the release run its four starts began 6 minutes in, beside the
other checks, and took 2,308 to 2,315 s each, well inside the 100-minute
time-out.

5 Not run or left open
======================

The port comparison of the survivors was not repeated with the ``accepted``
run, whose output listing would run to about 2 million lines for each
mutant. The DRC deck ran on 45 of the die's 224 windows, as sign-off draws
them. Power and static drop rest on the SRAMs' typical-only views and are
estimates.
