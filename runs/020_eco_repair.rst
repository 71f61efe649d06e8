Run 020: the ECO repair stage, on the 1.2 database and in trials with raised margins
====================================================================================

``make eco-repair`` (``flow/eco/repair.tcl``) was added between the splice route and the
timing gate. It mends setup and hold misses of the spliced database by same-footprint
threshold swaps only (RVT to LVT on a setup path, LVT to RVT on a hold path), so no cell
moves and no wire changes. It ran on the routed ECO database of the development build
(``eco_2_routed.odb`` of runs/018, md5 ``f15d05d52153``) at the flow's margins of 0 ps,
and then in trials with raised margins, to see its swaps work on a database that meets
timing. Each run took 26 to 37 s on the development build.

At the flow's margins
---------------------

::

    eco repair: before, setup at SS 2.2 ps at u_table_engine.fetched_word[0]$_SDFF_PN0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI (margins 0 / 0 ps)
    eco repair: after 0 swaps, setup at SS 2.2 ps at u_table_engine.fetched_word[0]$_SDFF_PN0_/D, hold at FF 10.8 ps at u_dwa.dwa_off_held[1]$_SDFF_PN0_/SI
    eco repair: no swap, the database is copied unchanged
    eco repair: pass

``eco_3_repaired.odb`` has the same md5 as ``eco_2_routed.odb``, and ``make eco-timing``
on it gives the figures of runs/018 (setup +2.2 ps, hold +10.8 ps, +56.9 ps into the
start registers). The finishing steps therefore read the same database as before the
stage was added, and the 1.2 layout is unchanged by it.

Trials
------

=====================  ===========  ======================================================
Margins, setup / hold  Swaps        Result
=====================  ===========  ======================================================
15 / 0 ps              31, R to L   setup +2.2 to +15.2 ps; hold +10.8 ps unchanged; pass.
                                    ``make eco-timing`` on the trial database read the same
                                    +15.2 / +10.8 ps.
15 / 14 ps             31, R to L   setup +15.2 ps; stops: three hold misses under 14 ps
                                    (``dwa_off_held[1]/SI`` 10.8, ``u_table_4.u_ram/we_in``
                                    11.5, ``run_held[6]/SI`` 12.7) have no LVT cell on
                                    their paths
0 / 20 ps              0            stops: nine endpoints under 20 ps, none with an LVT
                                    cell on its path
0 / 30 ps              1, L to R    ``_13799_`` OR2x2 to RVT; stops: 86 endpoints under
                                    30 ps are left with no LVT cell on their paths
=====================  ===========  ======================================================

The setup swaps of the first trial were on the paths into ``u_table_engine.fetched_word``
(``place4450``, ``_09866_``, ``_09861_`` and their neighbours), then on the next paths
in slack order; the 31 cells were buffers and simple gates (BUFx2 to BUFx6f, INV, NAND2,
NOR2, AND3, OR3, AOI21, OA211, MAJ, XNOR2). The trial databases were not finished or
signed off, and the 1.2 flow keeps the margins at 0.

What the trials show
--------------------

- Setup misses of the size that the splice caused (6.6 ps on ``fetched_word[0]``) are
  within reach of the swaps: 13 ps were gained with 31 swaps and no hold loss.
- Hold is not: the short hold paths of this top run from a flop's output straight into
  the next scan input, or through the RVT hold buffers of the 1.1 ECO, and have no LVT
  cell to slow. A hold miss there needs a new buffer and another splice session, which
  the script does not make; the stage then stops the flow, as it did in the last three
  trials. This is listed in the README.
