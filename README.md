# Askim-DPP

Askim-DPP is an eight-channel pile-up recovery pulse processor for
high-count-rate gamma cameras, in IHP SG13G2 at 133 MHz. Two quad 12-bit ADCs
deliver 50 MS/s per channel over DDR inputs. Each channel restores its
baseline, triggers on the sample derivative and integrates every pulse over a
window. A shared pipeline corrects truncated windows, subtracts the tails of
earlier pulses and applies a gain. Events of 64 bits are buffered per channel
in SRAM and drained over a 16-bit port with a forwarded clock. The chip is one
flat level, `askim` (top module `askim_chip`), with 93 pads, ten SRAMs, a seal
ring and fill.

<img src="runs/layout_small.png" width="360" alt="Placed askim layout">

The picture shows run place-1 (global placement): the pad ring, the eight
event buffers in the west column, the two table SRAMs and the placed logic.
The routed and filled die of route-1 is in `runs/layout_final.png`.

## Targets and results

The RTL is frozen at commit c437334. The figures come from signoff-1, a
`make signoff` from a clean checkout of that commit (synthesis to the merged
GDS, the whole sign-off in the func, scan and bist modes at the slow, typical
and fast corners, and the own checks), unless the run column names another
run. The design is **not signed off**: the open items are listed in
`signoff/pending` and below.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup and hold, every mode and corner | slack >= 0 with parasitics and 5% OCV | setup +0.38 ns, hold +0.10 ns | signoff-1 | met |
| Core clock tree, slow corner | insertion <= 3.5 ns, skew <= 0.6 ns | 2.92 ns, 0.35 ns | signoff-1 | met |
| ADC capture tree, slow corner | within 0.3 ns of mean, insertion <= 1.3 ns | spread 0.06 ns; 1.55 ns rising, 3.53 ns falling | signoff-1 | open |
| Event port, ring, ADC budgets | board timing of the specification | all port budgets met | signoff-1 | met |
| Event rate | >= 16.6 M events/s | 16.627 M events/s | bench-1 | met |
| Lost events, full load | 0 | 0 | bench-1 | met |
| Bench, coverage, mutants | all runs, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs, coverage met, 26 of 30 and 16 of 20 | signoff-1 | met |
| Equivalence, gate simulation | netlist equals RTL | equiv, rtl and gatesim pass | signoff-1 | met |
| Static IR drop | 2% at 1.25 x full load (1.6% locked) | 0.07% (0.85 mV), fed from the supply pads | signoff-1 | met |
| Idle power | <= 15% of full load | 4.54 of 29.14 mW, 15.6% | signoff-1 | open |
| Partial power | <= 55% of full load | 19.22 of 29.14 mW, 66.0% | signoff-1 | open |
| No SRAM enable in idle | none | none | signoff-1 | met |
| Slew, load, fanout | within Liberty and SDC limits | met after the ECO stage | eco-1 | met |
| LVS | clean | clean | signoff-1 | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | 0 violations in 29,966 shapes | signoff-1 | met |
| DRC | clean, with density | clean, with Activ, GatPoly and metal fill | fill-1 | met |
| Signal layers | Metal1 to Metal5 | wiring on Metal1 to Metal5; bond pad ports on TopMetal2 | signoff-1 | open (tool) |
| Standard cells | about 31,000 | 43,042 at TAIL_DEPTH 1 | power-2 | over plan |
| Die | set by the pad ring | 2,810 um square | place-1 | met |
| Scan | full scan | 16 chains, shift passes | stitch-1 | met |

## Status

Closed: specification and interface documents, reference model, full RTL
(frozen), testbench with coverage and mutants in CI, constraints for the
func, scan and bist modes, synthesis with the TAIL_DEPTH choice, floorplan,
power grid, placement, scan stitching and shift simulation, clock trees,
routing on Metal1 to Metal5, an ECO stage, fill, seal ring and the merged GDS,
equivalence, LVS, IR drop, and the own checks for unknown outputs, SRAM
enables in idle and BIST on the final netlist.

Open: idle and partial power ratios, the ADC capture tree's insertion limit,
hold between the clock trees in a scan capture cycle (no capture mode in sign-off), and the cell count over
plan. The routing check counts the bond pads' TopMetal2 port pins as signal
routing; that item stands as a fault of the check (`tool:` in
`signoff/pending`), and the floorplan check stands in for it by holding every
signal wire to Metal1 to Metal5.

## Use

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, the open flow in
`$FLOW_HOME` (for its bond pad view and wire settings), Verilator, OpenROAD,
KLayout, the `signoff` command, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through sign-off (`signoff run
signoff/askim.toml --only lock,design,bench,coverage,mutants`), synthesis and
the layout flow through scan stitching, the equivalence proof of the
stitched netlist against the RTL, `signoff run --early` on the placed DEF,
the floorplan check and the scan shift simulation. `make signoff` builds the
chip to the merged GDS, runs the whole sign-off and then every own check.
Single stages are `make synth`, `place`, `stitch`, `cts`, `route`, `final`
and `equiv`. Results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench |
| `constraints/` | timing constraints by mode |
| `flow/` | layout stages (Tcl) and their make includes |
| `scripts/` | own checks: floorplan, scan shift, clocks, TopMetal2 spacing, power, unknown outputs, SRAM idle, BIST |
| `tools/` | tool layer: make include, synthesis script, equivalence job, notes |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
