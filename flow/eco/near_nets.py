#!/usr/bin/env python3
# Counts the held nets that the splice route would release for passing near the cells of
# ECO_NEW_CELLS, on the patched DEF, before any route. Run by openroad -python.
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import splice_route  # noqa: E402

tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["ECO_PATCHED_DEF"])
block = design.getBlock()
changed = {line.strip() for line in open(os.environ["ECO_CHANGED_NETS"]) if line.strip()}
cells = [line.strip() for line in open(os.environ["ECO_NEW_CELLS"]) if line.strip()]
near = splice_route.nets_over_new_cells(block, tech.getDB().getTech(), cells, changed)
with open(os.environ["ECO_NEAR_NETS"], "w") as out:
    out.write("".join(name + "\n" for name in sorted(near)))
print(f"eco near nets: {len(near)} held nets within {splice_route.MARGIN} nm of the {len(cells)} cells", flush=True)
