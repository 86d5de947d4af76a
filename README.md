# Sedge-IQM

Sedge-IQM is the ingress virtual-output-queue manager of a router line-card
chip. It keeps 8,192 queues (1,024 destination ports by 8 classes) as linked
lists over 8,192 descriptor slots, spends credit that remote egress schedulers
send over a four-lane control link on its own recovered clocks, and passes a
neighbouring block's 576-bit packet-buffer read bus through two register
stages. It is one flat ASAP7 block of about 50,000 cells and 21 SRAMs, with
an 850 MHz core clock.

![routed layout](runs/layout.png)

The design is not signed off. @@STATUS@@

## Targets and results

@@TABLE@@

## Documents

- `doc/specification.rst`: the design, its stages, rates, resets, floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/models.rst`: the Murphi models of the queue protocol and state pipeline.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

Tools the project needs: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys (with its built-in slang reader), Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, Debian's `rumur` for `make model`, and the `signoff`
command, which is the project's sign-off.

Test command (what CI runs):

    make test

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check under Icarus,
the flow through global placement, the floorplan and scan check on the placed
database, and `signoff run --early` on it.

`make signoff` rebuilds everything from a clean checkout (synthesis, floorplan,
power grid, scan, placement, clock tree, repair, global and detailed routing,
the ECO stage, fill, extraction, GDS and the hand-off views), then runs the
whole `signoff run` in both modes and the project's own checks (Gray buses,
skew and insertion, SLVT share, outline, scan flush, four-state reset), each
with the bad input that it must fail on. It takes about @@HOURS@@ hours. `make
model` runs the Murphi models (about five minutes).

Hand-off views land in `build/flow/views/`: GDS, abstract LEF, a Liberty
model for each corner, netlist, SPEF and SDC, with the Gray-bus report in
`build/checks/gray_bus.txt`, the constraints for both modes in
`constraints/` and the pin order in `flow/pin_order.cfg`.

All results go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL is frozen at commit @@FREEZE@@. A later RTL change needs a reason from
a report, a review or a failing test, and the commit that makes it names the
reason.

## Status

@@CLOSED_OPEN@@
