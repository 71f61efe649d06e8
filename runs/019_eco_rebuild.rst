Run 019: the 1.2 ECO rebuilt from a clean clone
===============================================

A clean clone of 286e1d2, with its build folder holding only the 1.1 release build of
runs/014 (tile and top flows, views, and the tile's sign-off), ran the ECO part of ``make
signoff`` (``signoff-eco-build``, then ``signoff-run-eco`` beside ``signoff-eco-checks``).
This checks that the ECO rebuilds from the committed files on the 1.1 top. It is not the
release run of 1.2, which builds the 1.1 levels too.

The ECO build took 21 minutes (14:38 to 14:59): the same logic difference, the same 161
cells, and the same three splice sessions (1 violation against held wiring, then 22 new
DRC violations naming 11 held nets, then none), 363 nets routed. The results equal the
development build of runs/018 (first 12 hex digits of md5, development and clean)::

    65a76db619a4 65a76db619a4 eco/flow/results/asap7/tieke_dcg/base/6_final.v
    d5b3cea34d87 d5b3cea34d87 eco/flow/results/asap7/tieke_dcg/base/6_final.def
    c88c5d2697a7 c88c5d2697a7 eco/views/tieke_dcg/tieke_dcg_ss.lib
    e669b8138923 e669b8138923 eco/views/tieke_dcg/tieke_dcg_ff.lib
    b77e379cff15 b77e379cff15 eco/results/routed_nets.txt

The GDS files differ only in their header's date; KLayout's ``LayoutDiff`` finds the two
layouts equal. The patched RTL's synthesis differs only in the source paths that Yosys
writes into it.

``signoff run signoff/tieke_dcg_eco1.toml`` on the clean build gave the figures of
runs/018 and passed the ``record`` check against them::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tieke_dcg_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

(The clone lies outside the project's folder, so it has no lock to compare; the lock
check passes in the development checkout.) Every own check passed on the clean build: the 1.1 base, four-state simulation, the
chain trace, the scan enable tree, flat timing, the port-register report, the SLVT share,
the scan shift simulation, the pin check and the view comparison.

``signoff run signoff/tieke_dcg_eco1.toml --release`` on the same clean build then passed
the release bars at the ECO level (mutants 26 of 30 and 18 of 20, record 20 of 20)::

    SIGNOFF PASS tieke_dcg_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

This is not Release 1.2: the tile and the 1.1 top came from the 1.1 release build, not
from ``make signoff`` on this commit, and their release bars were not run again.
