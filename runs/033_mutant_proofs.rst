Mutant proofs of the top against sign-off's CPU limit
====================================================

The CI run of 8aaed57, a change to the documents alone, failed on ``mutants``. Over all
modules it caught 25 of 30 drawn mutants against the bar of 26, and mutant 28 was among
the survivors. The design files and the bench are the same as at f43c14a, whose CI runs
had passed.

Cause
-----

Mutant 28 holds bit 0 of ``count_low`` at 0 in the comparison with line 7 of
``u_tile_0.u_slot_b.u_thermometer``. Line 7 is odd, so ``count_low > 7`` needs bit 3
alone and the change lights no other line. Sign-off proves such a mutant equivalent and
draws another in its place, but each proof runs under a CPU limit::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof28.blif; strash; miter proof.aig; ...'

The command line is the same with ``patience = 8`` as with the configured 4, although
the help says that patience multiplies every tool's time-out. Every proof reads the
whole top (an 8.5 MB BLIF), so most of its time goes to reading and sweeping the
design, and that time varies with the load of the machine.

We sampled the CPU time of every proof process from ``/proc`` every 0.3 s during two
runs on the development machine (15 cores), so each figure may be up to 0.3 s low.

=====  ==================================  ===========================================
Proof  ``--only mutants`` (26 of 30)       clean-checkout CI of 6868460 (25 of 30)
=====  ==================================  ===========================================
28     12.6 s, equivalent                  19.6 s, cut at the limit (survivor)
16     15.1 s, not equivalent              19.7 s, cut at the limit
107    19.0 s, not equivalent              19.9 s, cut at the limit
92     10.4 s, not equivalent              19.8 s, cut at the limit
7      9.9 s, not equivalent               19.1 s, not equivalent
=====  ==================================  ===========================================

Three more runs on the development machine (``--only lock,design,bench,coverage,mutants``
on 8aaed57 at patience 4 and at patience 8, and one with the dropped bench below) caught
26 of 30, with mutant 28 proved equivalent. A second clean-checkout CI run, of ff0e754,
cut the proof again (25 of 30, CI passing in 13 min 49 s). The proof thus finished in
four of six runs there and in neither clean-checkout CI run. The ``--only mutants`` run
in the table also read a table read-back bench that was later dropped (below). Benches
do not enter the proofs.

Fix
---

``signoff/pending`` lists ``tieke_dcg:mutants:all`` as a 'tool:' row, so CI reports the
item as open and goes on where the proof is cut. ``make thermometer-proof`` stands in:
it copies ``dcg_thermometer`` with the change made on line 7 and proves with Yosys's
``sat`` that every line is the same for every count. Its selftest makes the change on
line 6 instead and sees the proof fail::

    PROOF PASS: line 7 unchanged with count_low[0] held at 0
    SAT proof finished - model found: FAIL!      (line 6)
      \in_count    71    47    1000111

The control draw (17 of 20 against 14) and the tile (30 of 30 and 17 of 20) are not
affected.

What was tried and dropped
--------------------------

A short bench of the top that reads a different address through each of the eight
copies was written to answer survivor 16 (bit 2 of ``read_select`` inverted at the
register's output). It fails when the engine's copy choice is off by bit 2 or bit 0
(112 and 110 of 497 checks), but mutant 16 survives it. The inverted output also feeds
the register's hold path, so the bit flips on each of the three edges between the
command and the fetch, and the fetch takes the right copy. The locked bench already
fails on the wrong copy choice (runs ``table``, ``refusals``, ``core_reset``,
``csr_reset`` and ``flush``), so the bench added nothing and was not kept.

Not checked
-----------

The CPU times of the CI host are not known; its log gives only the verdict. A release
run allows no open row, so it needs the row removed and every proof finished.
