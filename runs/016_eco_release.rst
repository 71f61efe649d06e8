Run 016: held nets over the new cells released
==============================================

As run 015, with the buffer on the ``CTRL.DWA_OFF`` wire (161 cells) and the 59 held nets
that pass within 50 nm of a new cell's pins or obstructions routed again. Two scratch
sessions, 352 nets routed.

::

    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed    (setup +2.2 ps at SS, hold +11.0 ps at FF)
    FAIL  routing      Corner_Spacing/M2 18, Corner_Spacing/M3 29, Corner_Spacing/M4 1,
                       Lef58EolKeepOut/M3 3, Lef58EolKeepOut/M4 3, ...
    FAIL  drc          M2.S.6 12, M3.S.6 29, M4.S.2 2
    FAIL  goals        nets_rerouted 350 (at most 346, the bound of run 015's file)

The shorts and the slew are gone. What is left is corner spacing and end-of-line rules
between new and held wires, which the scratch router does not keep against special
wiring. The router's own checker (``drt::check_drc``) over the whole die, on the spliced
database and on the final 1.1 top, finds 58 violations that the 1.1 top does not have,
close to the 57 of sign-off's routing check, and they name 46 held nets.

Setup fell from +8.8 to +2.2 ps at ``u_table_engine.fetched_word[0]``, an untouched path
whose nets were not rerouted: the wire from ``place4450`` to ``_09866_/A2`` is 10.4 ps
slower, by the coupling of rerouted wires beside it.

Fix for run 017: the DRC check follows every clean session, and each new violation that
names a held net releases it for the next session.
