# ECO tools for a metal-only change

These are the flow's tools for a metal-only change on the routed and signed-off top: spare
cells already in the layout are wired into the logic, and no cell is added, moved or
swapped. A metal-only change rewires spare cells and swaps no threshold, since a swap
changes the implant layers. The change itself (which spare cells take which function, and
the nets that this reconnects) is made in a patched copy of the final database; these
tools route the changed nets, check the wires and time the result. Their make rules are
in `eco.mk`.

Release 1.4 made its patched copy from a hand-written list of spares and connections
with its own applier (`spare_patch.tcl`). Both left with the level `tieke_dcg_eco2` and
can be taken from the 1.4 commit 89b297a as a start for the next change.

## Targets

Every input is a make variable with a default under `build/eco`:

| Variable | Default | What it is |
|----------|---------|------------|
| `ECO_PATCHED_DB` | `patched.odb` | the base with the change made and the changed nets' wires removed |
| `ECO_PATCHED_DEF` | `patched.def` | the same database as DEF, read by the scratch sessions |
| `ECO_CHANGED_NETS` | `changed_nets.txt` | the nets to route, one a line |
| `ECO_NEW_CELLS` | `new_cells.txt` | the rewired cells, one instance name a line |
| `ECO_BASE_DB` | `base.odb` | the database that the change was made on |
| `ECO_OUT` | `results` | output folder |
| `ECO_THREADS` | 8 | the router's threads; its result depends on the count |
| `ECO_PLACED_CELLS` | `ECO_NEW_CELLS` | the cells placed by the change, near whose pins held nets are released; empty for a change that only rewires cells of the base |
| `ECO_SIGNAL_LAYERS` | `M2-M7` | the layers that the routed nets may use |
| `ECO_KEEP_OFF_NETS` | empty | held nets that routed wires keep a track's pitch away from on the same layer |
| `ECO_CRITICAL_OUT`, `ECO_CRITICAL_WINDOW` | empty, 20 | `eco-timing` writes the endpoints and nets of the setup paths within the window (ps) of the worst to `<stem>.endpoints` and `<stem>.nets` |
| `ECO_WATCH_ENDPOINTS` | empty | an endpoints file that `eco-timing` times again, failing on a negative slack |

| Target | What it does | Output in `ECO_OUT` |
|--------|--------------|---------------------|
| `eco-near-nets` | counts, on the patched DEF before any route, the held nets within 50 nm of the pins and obstructions of the cells in `ECO_NEW_CELLS`, for the bound on nets rerouted | `near_nets.txt`, log `logs/near_nets.log` |
| `eco-route` | the changed nets routed in scratch sessions with every other net held as special wiring, spliced into the patched database, and the router's DRC check of the result compared with that of the base | `routed.odb`, `routed_nets.txt`, `released_nets.txt`, DRC reports `drc_*.rpt`, logs in `logs/` |
| `eco-timing` | setup at SS (scan enable at 0) and hold at FF on parasitics extracted from `ECO_TIMING_DB` (`routed.odb` unless set) with the top's flow SDC, for the whole die, through the cells of `ECO_NEW_CELLS` and into those that are registers; stops the flow on a miss | `timing_<name>.spef`, log `flow/logs/asap7/tieke_dcg/base/timing_<name>.log` |

With `ECO_NEW_CELLS` set empty, `eco-timing` reports the whole die with no verdict, as a
reference (for the base, say). The DRC box is the bounding box of the patched DEF's
`DIEAREA` (`ECO_DRC_BOX` sets another), and every routed wire must lie in it.

## Splice route

The router reworks every net over old wires, so routing the changed nets in the patched
database would route the whole die again. `splice_route.py` reads the patched DEF into a
scratch session, turns every net that is not to be routed into a special net whose shapes
are its wires in the base, routes the rest, and copies their wires shape for shape into
the patched database, which keeps every other wire. The held shapes are written as
`COREWIRE` special wiring: the router extends the ends of untyped special wires by half
their width, so the corners that it keeps its spacing from would not be those of the
base's wires, and each net released to mend that brings new violations of its own.

The router sees held wiring only as fixed metal. It does not check held wires against
the new cells, and it keeps some rules (corner spacing, end-of-line keep-out) only between
the nets that it routes. Three steps make up for that:

- Held nets with metal within 50 nm of a placed cell's pins or obstructions are routed again.
  In 1.2 the added registers had pins and obstructions on M2 in free sites over which the
  base's router had run wires; the router's own report showed none of the shorts. Spare
  cells stood in the layout when the base was routed, and the nets on their own pins always
  pass within the margin, so a change that only rewires spares sets `ECO_PLACED_CELLS`
  empty and the step releases nothing (runs/027).
- A violation that the router reports against a held net releases that net, and a new
  session starts (the session stops with status 3).
- After a clean session the router's checker (`splice_drc.tcl`) runs over the whole die
  on the spliced database and on the base, and `compare_drc.py` keeps the violations that
  the base does not have. One that names a held net releases that net, and a new session
  starts. One between routed nets and new cells only stops the flow.

Released nets are listed in `released_nets.txt`, which each session reads; six sessions
at most. A session takes about five minutes on the top and the DRC check after it about
one. The list of routed nets, changed and released, is `routed_nets.txt`.

## Checks on the changed layout

The project's own checks can be pointed at the changed top:

- `make mask-report MASK_OLD_GDS=<base GDS> MASK_NEW_GDS=<changed GDS>` compares the two
  layouts layer by layer and fails on any layer outside M1 to M9 and V1 to V9. It fails
  when either file is not named.
- `scripts/spare_report.py --used <list> --base <dump>` holds the used spares to their
  master, place and chain place in the base, whose dump `flow/common/spare_dump.tcl`
  writes, and excuses them from the tie and load rules. `spare_level` in
  `scripts/spares.mk` passes the options.
- `make fourstate-netlist FOURSTATE_TOP_NETLIST=<changed top> FOURSTATE_OPTIONS='--testbench <bench> --used <list>'`
  runs the four-state simulation with the used spares watched for X only.
- `make view-compare OLD_VIEWS=<base build>/views NEW_VIEWS=<changed views>` compares the
  boundary timing.
