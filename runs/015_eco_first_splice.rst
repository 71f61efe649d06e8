Run 015: first splice of the 1.2 ECO
====================================

The first ECO attempt on the routed 1.1 top (build of a9ff2b9's files, digests as in
runs/014). The patch built the logic difference with 160 cells, placed them with every
1.1 cell locked (largest move 2.8 um), and routed the 291 changed nets in a scratch
session with every other net held as untyped special wiring. Two sessions were needed:
the first left three violations that named the held nets ``_00466_`` and ``net4563``, and
the second, with those two released, routed 293 nets clean in the router's own view.

Sign-off (``--only`` the layout, logic and timing checks, no bench yet)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed      (cells_added 160, cells_moved 0, nets_rerouted 293)
    PASS  slack        36 of 36 items passed    (setup +8.1 ps at SS, hold +10.9 ps at FF)
    FAIL  electrical   slew/func/SS: 5 pins over; worst eco_dwa_flag_reset_0/B 0.4071 ns (at most 0.32)
    FAIL  lvs          shorts: 12 shorts: _01575_ to net4548 to the inside of u_feeder_3.sample_dwa_off ...
    FAIL  routing      Short/M2 29, Corner_Spacing/M2 16, Corner_Spacing/M3 17, Lef58EolKeepOut/M2 12 ...
    FAIL  drc          M2.S.6 14, M3.S.6 17

Diagnosis:

- Slew. ``CTRL.DWA_OFF`` (an SDFHx1 at the mute control) drove the edge-0 flag's gate at
  feeder 3, about 120 um south, through its own QN, with four more loads.
- Shorts. The new registers (SDFHx1) have pins and obstructions on M2. They were placed
  in free sites over which the 1.1 router had run M2 wires, and the scratch router sees
  both as fixed, so it reports nothing between them.
- Spacing. Corner spacing and end-of-line rules were broken between new wires and held
  ones. The router did not report them either.

Fix for run 016: a BUFx4f drives the wire to feeder 3, and every held net with metal
within 50 nm of a new cell's pins or obstructions is routed again.

Untouched paths moved by up to 1.6 ps at SS (``u_table_engine.fetched_word[19]`` +8.8 to
+8.1 ps): the clock spine arrived 0.3 to 0.7 ps later, from the coupling of new wires.
