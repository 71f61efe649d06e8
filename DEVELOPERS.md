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
runs the top's sign-off beside the project's own checks, and last the spare report and the
power breakdown of both levels, which read sign-off's instance power. With
`RELEASE_1_4_VIEWS=<Release 1.4 build>/eco/views` on its command line the own checks also
compare the top's Liberty views with those of 1.4 (`view-compare-1.4`); without it
`checks.txt` lists that comparison as not run.

In the 2.0 development build (runs/031) the tile took about 15 minutes to its views, and
the top 1 h 38 min from synthesis to its views with a second build of the same commit
beside it, 38 minutes of it in detailed routing and 25 in the ECO round's reroute.
`make signoff` took 3 h 14 min on 15 cores for 1.0 (runs/010), 1 h 53 min for 1.1
(runs/014), 2 h 55 min for 1.2 (runs/022, with the ECO level) and 2 h 47 min for 1.3
(runs/026, with a sign-off of the development build beside it; two top ECO rounds take
about 70 minutes of it), 2 h 18 min for 2.0 (runs/032, beside a development build and a
CI run), and 2 h 04 min for 1.4 (runs/029, with the tile's and the top's
`--release` beside it). In 1.4's release run used memory stayed at or under 16.1 GB until
the top build ended and peaked at 42.8 GB with the top's sign-off, the own checks, the 1.4
change and the top's `--release` side by side. Memory was not sampled in 1.3's release run. In its development
build the machine's used memory peaked at 37.3 GB with the top's sign-off, its own checks, a second top's ECO
stage and a CI run side by side; 1.2's `make signoff` peaked at 25.5 GB. The verdicts are in
`build/signoff/dcg_tile.log`, `build/signoff/tieke_dcg.log`, `build/signoff/checks.txt`
and `build/signoff/late_checks.txt`. The release bars are then run at both levels, each
with its own output folder, from a checkout of the same commit inside the project's
folder (the lock check compares it with the project's lock):

    signoff run signoff/dcg_tile.toml --release --out build/release/dcg_tile
    signoff run signoff/tieke_dcg.toml --release --out build/release/tieke_dcg

Give every `signoff run --only` its own `--out` too, since a run empties its folder.

The release bars allow no open row in `signoff/pending`. Its 'tool:' row on the top's
mutants (runs/033) must be removed first, and the top's release run then passes only
where sign-off finishes the proof of mutant 28 within its CPU limit, as four of the six
runs on the development machine in runs/033 did. Both clean-checkout CI runs there
cut it.

A release run compares its figures with `runs/signoff.csv` and refuses `--record`, so
rows are recorded by a plain `signoff run --record` of their own. A `make signoff` of a commit
whose rows are older than its layout fails its sign-off on `record` alone, as the 2.0
release build did (runs/032): record the rows on a development build first.

## Earlier releases

Each release rebuilds from its own commit with `make signoff` in a clean checkout:
1.4 is 89b297a (the 1.3 levels, then the metal-only change on the 1.3 top and its level
`tieke_dcg_eco2`), 1.3 is 9107135 (`make signoff RELEASE_1_2_VIEWS=<Release 1.2
build>/eco/views`), 1.2 is cba48e1 (the 1.1 levels, then the ECO level `tieke_dcg_eco1` on
the 1.1 top), 1.1 is a9ff2b9 and 1.0 is 1c96e4d. Release 2.0's lock holds other limits and
a newer bench, so the `lock` check of an earlier release fails against it; compare an
earlier release with the lock of its own commit.

## Route gate and path classes

`make top-route` stops after global route unless the route has no overflow and its setup
at SS, after the repair in `post_global_route.tcl`, is at least +15 ps (`TOP_GATE_SETUP_PS`
in `flow/tieke_dcg/top.mk`). The 1.3 top lost 27 ps from global route to the routed
database, so repair after routing should only have to win back that loss. The tile keeps
the floor of -20 ps. `make top-classes CLASS_STAGE=place` (or `grt`, `grt_repaired`)
writes the worst setup of each class of top path (DWA stages, table read-back and
commands, the lane table path, I/Q inputs, cell codes), the worst path of each in full
and the 20 worst endpoints, to `build/flow_top/tieke_dcg/classes_*.txt`.

## ECO stage

`make top-eco` keeps the routed top as `5_2_route_pre_eco.odb` and writes the repaired
one in its place. `make top-route` removes both, so a new route starts the ECO afresh.
The first round repairs hold to 16 ps and setup to 14 ps, for the base's aim of 10 ps in
flat timing. Each round ends with threshold swaps in place where setup is below 0, to
4 ps (`top-eco-swap`; log `5_2_eco_swap.log`, the first round's kept as
`5_2_eco_swap_1.log`). Where the first round leaves hold under 10 ps, `top-eco-again`
keeps its result as `5_2_route_eco1.odb` and repairs it once more with a 22 ps hold
margin (log `5_2_eco_2.log`); the second round's database stays only if the smaller of
its setup and hold slacks beats the first round's (`5_2_eco_choice.log`). Last,
`top-eco-aim` swaps thresholds in place where setup is under 10 ps, to 12 ps (log
`5_2_eco_swap_aim.log`). Every swap keeps every wire, which `eco_swap_apply.tcl` checks.

## Spare cells

The spare islands are made by `flow/dcg_tile/spares.tcl` and `flow/tieke_dcg/spares.tcl`
in the global placement hook, with the procedures of `flow/common/spares.tcl` and the mix
of `flow/common/spare_mix.csv`. Every spare's name starts with `spare_`. A flow step that
swaps or removes cells by its own script must skip those names. `make spare-report`
checks the islands on both final databases, and `make tile-spare-image` and
`make top-spare-image` draw them.

A metal-only change uses the tools in `flow/eco/` (`flow/eco/README.md`): the change is
made in a copy of the final top database, and `make eco-route` routes the changed nets
with every other net held and `make eco-timing` times the result. Release 1.4 made its
change so; its patch applier and stages are in commit 89b297a.

