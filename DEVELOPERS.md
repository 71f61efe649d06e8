# Working on Tieke-DCG

## Build folder

Everything that make builds goes to `build/`, which is not committed. We keep it on the
cache disk, so that a fresh checkout and CI start empty:

    mkdir -p /var/cache/tieke-build
    ln -sfn /var/cache/tieke-build build

A stage is rebuilt when the content of its inputs changes, not their dates. A new
checkout lays every file anew, so start from the first stage whose inputs differ.

## Limits

The sign-off limits in `signoff/*.limits.toml` are kept outside the project and are
copied in unchanged. `signoff run` compares them itself.

## Thread counts

Each level is built at a fixed thread count (tile 8 in `Makefile`, top 6 in
`flow/tieke_dcg/top.mk`), because the router's result depends on it. A layout that a
figure in the documents comes from is always built at these counts, with no overrides
on make's command line.

## Sign-off from a clean checkout

A release run starts from a clean clone with `build/` linked to an empty cache folder:

    git clone <repository> tieke-dcg && cd tieke-dcg
    mkdir -p /var/cache/tieke-release && ln -sfn /var/cache/tieke-release build
    make signoff

`make signoff` builds the tile, then builds the top while the tile's sign-off runs, then
runs the top's sign-off beside the project's own checks, then the 1.2 ECO on the final
top on its own (its whole-die DRC check takes about 21.5 GB), and last the ECO level's
sign-off beside its own checks. It took 3 h 14 min on
15 cores for 1.0 (runs/010), 1 h 53 min for 1.1 (runs/014) and 2 h 55 min for 1.2
(runs/022: 2 h 14 min up to the end of the top's sign-off and checks, 25 min for the ECO
alone and 16 min for the ECO level's sign-off beside its checks), and a build machine
needs about 26 GB of memory (the machine's used memory peaked at 22.4 GB during the
ECO build and at 25.5 GB during the ECO level's sign-off beside its checks). The verdicts are in `build/signoff/dcg_tile.log`,
`build/signoff/tieke_dcg.log`, `build/signoff/tieke_dcg_eco1.log`,
`build/signoff/checks.txt` and `build/signoff/eco_checks.txt`. The release bars are then
run at the three levels, each with its own output folder, from a checkout of the same
commit inside the project's folder (the lock check compares it with the project's lock):

    signoff run signoff/dcg_tile.toml --release --out build/release/dcg_tile
    signoff run signoff/tieke_dcg.toml --release --out build/release/tieke_dcg
    signoff run signoff/tieke_dcg_eco1.toml --release --out build/release/tieke_dcg_eco1

Give every `signoff run --only` its own `--out` too, since a run empties its folder.

After a release, `make pin-check` and `make view-compare OLD_VIEWS=<earlier release's
build>/views` compare the new layout's pins and Liberty boundary timing with the earlier
release's; the latter's output goes into the release's run record and the integration
notes.
A release run compares its figures with `runs/signoff.csv` and refuses `--record`, so
rows are recorded by a plain `signoff run --record` of their own.

## ECO stage

`make top-eco` keeps the routed top as `5_2_route_pre_eco.odb` and writes the repaired
one in its place. `make top-route` removes both, so a new route starts the ECO afresh.
Each round ends with threshold swaps in place (`top-eco-swap`). Where the first round's
reroute leaves a hold miss, `top-eco-again` keeps its result as `5_2_route_eco1.odb` and
repairs it once more with a 16 ps hold margin (log `5_2_eco_2.log`).

## Release 1.2 ECO

The ECO level `tieke_dcg_eco1` is built on the final 1.1 top by the targets in
`flow/eco/eco.mk` (see `flow/eco/README.md`). From a build with both 1.1 levels:

    make eco-base-check eco-synth eco-diff eco-patch eco-route eco-repair eco-timing eco-final eco-views
    signoff run signoff/tieke_dcg_eco1.toml --out build/signoff/tieke_dcg_eco1
    make eco-checks

`eco-route` routes on eight threads (`ECO_THREADS`), since the router's result depends on
the count. Each scratch session takes about five minutes and the DRC check after it one;
runs/018 needed three sessions, and the whole ECO build takes about 21 minutes (runs/019).
`make signoff` runs the ECO on its own after the top's sign-off and the 1.1 checks, then
the ECO level's sign-off and its own checks.

The RTL, model and bench of 1.2 exist only as the patches in `eco/`. To change them, edit
a copy under `build/eco/src` and write the patch again with `diff -ruN` against a fresh
`make eco-sources`, paths as `a/...` and `b/...`.
