# Release 1.2 ECO on the routed 1.1 top

Release 1.2 adds the DWA bypass (`CTRL.DWA_OFF`) and `INFO.REVISION` to the routed and
signed-off 1.1 top without moving any 1.1 cell. The 1.1 RTL, constraints, bench and flow
stay as they are, and make rebuilds the 1.1 databases unchanged. The RTL, model and bench
changes are the patches in `eco/`, and this folder holds the script that builds the change
on the final 1.1 database. The tile is untouched. Its make rules are in `eco.mk`, and
`make signoff` runs them after the 1.1 top is built.

## Stages

| Target | What it does | Output in `build/eco` |
|--------|--------------|-----------------------|
| `eco-sources` | copies `rtl/`, `model/` and `tb/` and applies `eco/*.patch` in name order | `src/` |
| `eco-synth` | the top's synthesis on the patched RTL; its netlist is `files.synth` of the ECO level | `synth/1_2_yosys.v` |
| `eco-diff` | the logic difference of the two RTL elaborations, and registers added or removed | `diff/difference.txt` |
| `eco-patch` | gates and registers of the difference on the final 1.1 top, placed in free sites with every 1.1 cell locked, new registers stitched into their neighbours' chain | `results/eco_1_patched.odb` |
| `eco-route` | the changed nets routed in a scratch session with every other net held as special wiring, spliced into the patched database, and checked | `results/eco_2_routed.odb` |
| `eco-repair` | setup and hold misses mended by same-footprint threshold swaps (RVT to LVT for setup, LVT to RVT for hold); with no miss, the routed database copied unchanged; stops the flow on a miss that swaps leave | `results/eco_3_repaired.odb` |
| `eco-timing` | setup at SS and hold at FF on extracted parasitics; stops the flow on a miss | log `timing_eco_3_repaired.log` |
| `eco-final` | fill, extraction, netlist, DEF and GDS by the top's finishing steps | `flow/results/asap7/tieke_dcg/base/6_final.*` |
| `eco-views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode | `views/tieke_dcg/` |
| `eco-checks` | the project's own checks on the ECO layout | `build/signoff/eco_checks.txt` |

`eco-base-check` first holds the rebuilt 1.1 layouts to the release's digests, and
`eco-image` draws the top with the new cells marked.

## Logic difference

`logic_diff.py` flattens the 1.1 and the patched elaboration of the top (the RTLIL that
each synthesis writes) and runs Yosys' `equiv_make` and `equiv_simple` on them. Every
matched signal is taken as equal on its inputs, so what stays unproven is the first
named signal whose function changed. For 1.2 these are the 112 start registers
(`u_dwa.u_slot_a/b.lane_start`) and `u_csr_regs.read_value` bits 1 and 5, which only load
`response_rdata` bits 1 and 5. The two netlists give the registers added: `CTRL.DWA_OFF`,
the edge-0 flag in feeder 3 and the flags of edges 1 to 11. `patch.tcl` is written for
exactly this difference and stops on any other.

The gates are drawn by hand from the RTL. The ECO netlist keeps the 1.1 register names,
and sign-off's `equiv` proves it against the patched synthesis.

| Change | Cells |
|--------|-------|
| `CTRL.DWA_OFF`, loaded on a `CTRL` write, on the gated clock of `CTRL.MUTE` | SDFHx1, AND4 (address 0), NOR2 (access and write), AND2 (strobe), INV, AO22 (hold or load), NOR2 (reset) |
| Read of bit 1 on a `CTRL` read and of the revision on an `INFO` read | NOR2, AND4 and INV for the conditions, AND3 and INV for address 8, AND4, AO21 into each D |
| Flag of edge 0 in feeder 3, edges 1 to 11 beside the run flags | 12 SDFHx1, 12 NOR2 (reset and previous flag) |
| Force of the 112 start registers | 112 AND2 at the D pins, a BUFx6f root and a BUFx4f for each lane's 14 registers |
| Wire from `CTRL.DWA_OFF` to feeder 3 (about 120 um) | BUFx4f |

## Splice route

The router reworks every net over old wires, so routing the changed nets in the patched
database would route the whole die again (the 1.1 hold ECO does that). `splice_route.py`
reads the patched DEF into a scratch session, turns every net that is not routed into a
special net whose shapes are its 1.1 wires, routes the rest, and copies their wires shape
for shape into the patched database, which keeps every other 1.1 wire.

The router sees held wiring only as fixed metal. It does not check held wires against
the new cells, and it keeps some rules (corner spacing, end-of-line keep-out) only between
the nets that it routes. Three steps make up for that:

- Held nets with metal within 50 nm of a new cell's pins or obstructions are routed again.
  The new registers have pins and obstructions on M2, where the 1.1 router ran wires over
  the free sites.
- A violation that the router reports against a held net releases that net, and a new
  session starts.
- After a clean session the router's checker runs over the whole die on the spliced
  database and on the final 1.1 top. A violation that the 1.1 top does not have and that
  names a held net releases that net, and a new session starts.

The list of routed nets is `results/routed_nets.txt`.

## Repair

`repair.tcl` reads the spliced database on parasitics extracted from it, with the flow
SDC. For each endpoint that misses setup at SS (scan enable at 0), it swaps the RVT cells
on the worst path to their LVT twins; for each that misses hold at FF, the LVT cells to
their RVT twins. The twins have the same outline and pins, so no cell moves and no wire
changes. A swap that takes the other check through that cell below its margin is undone.
Flops, clock gates, the clock tree and the macros are never swapped. The swaps are listed
in `results/eco_3_repaired.swaps.txt`.

With no miss the stage copies the routed database byte for byte, so the finishing steps
read the spliced database itself; this is the case in 1.2. A hold miss on a path with no
LVT cell (a flop's output straight into the next scan input, or a path of RVT hold
buffers) is beyond it: that needs a new buffer and another splice session, which the
script does not make, so the flow stops. `ECO_REPAIR_SETUP_MARGIN` and
`ECO_REPAIR_HOLD_MARGIN` (ps) raise the slack that counts as met, and `ECO_REPAIR_OUT`
writes a trial elsewhere; the trials on the 1.2 database are in runs/020.
