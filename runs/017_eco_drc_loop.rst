Run 017: DRC check after each session, untyped held wiring
==========================================================

As run 016, with the router's checker after every clean session. The releases converged
slowly:

=======  ============  ======================================  ========================
Session  Nets routed   New violations against the 1.1 top       Held nets released next
=======  ============  ======================================  ========================
2        352           58                                       46
3        398           42                                       38
4        436           stopped                                  
=======  ============  ======================================  ========================

Each released net is routed again next to other held wiring, and brings new violations of
its own. The cause lies in the held wiring: untyped special wires are extended by half
their width at both ends when the router reads them, so the corners that it keeps its
spacing from are not those of the 1.1 wires. The run was stopped in session 4.

Fix for run 018: the held shapes are written as ``COREWIRE`` special wiring, which the
router reads with flush ends.
