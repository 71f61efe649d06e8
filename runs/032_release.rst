Run 032: the 2.0 release build
==============================

``make signoff RELEASE_1_4_VIEWS=<1.4 release build>/eco/views`` on a clean clone of
commit 19ce003, with ``build/`` linked to an empty cache folder and the committed thread
counts. It ran beside the end of the development build of runs/031 and the CI run.

::

    make signoff: exit 2 after 2 h 18 min
    dcg_tile:  SIGNOFF PASS dcg_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    tieke_dcg: SIGNOFF FAIL tieke_dcg (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
               fail period_ns: 0.8333, recorded as 0.8888 (within 0.0178)
               fail power_mw: 139.59, recorded as 131.33 (within 2.63)
               (and six more figures of the 1.3 row)
    checks.txt: every own check pass, view-compare-1.4 included
    late_checks.txt: spare-report pass, power-breakdown pass

The top's sign-off failed on ``record`` alone: 19ce003 still holds the 1.3 top's row in
``runs/signoff.csv``, which commit f43c14a replaced with the 2.0 row from runs/031. The
lock is not applicable in the clone, which has no lock beside it.

The build is runs/031's layout again. Both levels' final DEF and netlist equal those of
the development build byte for byte (tile ``6_final.def`` 3bd267c1..., top
``6_final.def`` b789b1ef..., top ``6_final.v`` bbe9f2b8...); the top's GDS files differ,
in the date stamps of the stream. Every figure of runs/031 holds for it.

Release bars
------------

From a checkout of f43c14a inside the project's folder (lock compared), on this build,
each with its own ``--out`` and ``signoff/pending`` empty:

::

    signoff run signoff/dcg_tile.toml --release --out <own folder>
    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dcg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/tieke_dcg.toml --release --out <own folder>
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tieke_dcg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's bar was also run from a checkout of 19ce003 before the top's row was written
(SIGNOFF PASS, 28 checks). Release 2.0 is commit f43c14a, whose design files are those of
19ce003; it adds the top's record row and the pictures of runs/031. ``make signoff`` on a
clean checkout of f43c14a repeats this build with the 2.0 row in place.

Not run: ``make signoff`` in one piece on a clean checkout of f43c14a itself, which would
repeat the 2 h 18 min build above with the record compared. The CI script ran on a clean
clone of f43c14a with an empty HOME and passed in 1,023 s, beside this build.
