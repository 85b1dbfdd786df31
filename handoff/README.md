# Hand-off views

The cluster is handed to chip integration as the slice `ahc_slice` and two
revisions of the top `ahc_cluster`: the base, with the memory-side bus on the
east edge, and the ECO revision, with that bus on the eastern 40% of the north
edge in the same pin order. `make handoff` writes the views of all three from
the final databases that their sign-off configurations name, one folder each
under `build/handoff/` (`ahc_slice`, `ahc_cluster_base`, `ahc_cluster_eco`).
You can build one level with `make handoff-slice`, `make handoff-base` or
`make handoff-eco`, and point a level at another database with
`HANDOFF_SLICE_ODB`, `HANDOFF_BASE_ODB` or `HANDOFF_ECO_ODB` (and the matching
`_GDS`).

| File | Contents |
|---|---|
| `DESIGN.gds` | the final layout, the top's merged with the slice's |
| `DESIGN.lef` | abstract with every used routing layer blocked over the outline, obstructions clipped to the outline so that the parent can reach the pins |
| `DESIGN_slow.lib`, `_typ.lib`, `_fast.lib` | timing models at SS, TT and FF, each written in a session with that corner alone, from the routed database and its extracted parasitics |
| `DESIGN.v` | netlist without fillers, decaps and taps, and without supply pins |
| `DESIGN_slow.spef`, `_typ.spef`, `_fast.spef` | parasitics of each corner |
| `DESIGN_func.sdc`, `DESIGN_shift.sdc` | constraints of each mode, resolved as sign-off reads them, in ps and fF |
| `NAME.pins` | the pin order, a copy of the file in `handoff/pins/` |

The timing models leave the clock ports undriven, because the model would
otherwise count the driving cell into every arc (about 25 ps at SS). The
top's models are written from its functional mode. The slice's models are
written by the slice's own view script, as the top's flow and sign-off read
them, from the slice constraints in their implementation mode (functional
clock, scan enable free and cut). The ASAP7 kit on this machine has one set
of extraction rules, so the three SPEF files of a level are copies of one
extraction. The top's SPEF covers the top's own nets, and each slice copy
takes the slice's SPEF under its instance path. The top's netlist holds the
slices as `ahc_slice` instances, whose netlist is the slice's own.

The port budgets in the resolved constraints refer to the clock pin of the
register nearest the mean clock arrival (`-reference_pin`), as the
constraints define them. Read the files with the ASAP7 libraries, whose units
they state in their `set_units` line.

## Pin order

`flow/handoff/pin_order.tcl` lists every signal pin of a database with its
edge, layer and position, edge by edge. Each edge is read from its west end
(north and south edges) or its south end (east and west edges), and the
position is the centre of the pin along the edge in um. The first line of
each file names the make target that wrote it, and the second the database.

| File | Written by | From |
|---|---|---|
| `pins/ahc_slice.pins` | `make handoff-pins-slice` | the final slice database |
| `pins/ahc_cluster_base.pins` | `make handoff-pins-base` | the final base top database |
| `pins/ahc_cluster_eco.pins` | `make handoff-pins-eco` | the final ECO database |

`make pin-order-check` compares the memory-side bus (`mem_*`) of the two top
files. It fails unless the base has every bus pin on the east edge, the ECO
has every bus pin on the north edge east of 0.6 of the die width, and the
names follow in the same sequence from the start of each edge.
`make pin-order-selftest` runs the check on the hand-written cases in
`tests/cases/pin_order/`, a good pair and pairs with swapped, reversed,
misplaced, missing, repeated or malformed pins, and fails unless each is
judged as expected.
