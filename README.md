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

The picture shows run place-1 (global placement, commit 0e1ba8d): the pad ring,
the eight event buffers in the west column, the two table SRAMs and the
placed logic.

## Targets and results

All figures come from commit 0e1ba8d unless the row says otherwise. The
flow has reached scan stitching; clock trees, routing and the full sign-off
have not been run yet, so every timing figure is a placement estimate.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, slow corner | 7.518 ns, WNS >= 0 | +0.220 ns (clk_core paths, ideal clocks) | place-1 | estimate |
| Event port timing | 3.0 ns setup, 1.0 ns hold at evt_clk | -0.904 ns with an ideal evt_clk | place-1 | open (needs the clock tree) |
| ADC inputs | valid 2.0 ns either side of both edges | +0.334 ns setup, +2.538 ns hold, ideal clocks | place-1 | estimate |
| Standard cells | about 31,000 | 43,032 at TAIL_DEPTH 1 (41,197 logic) | synth-k1 | over plan, within the locked ceiling |
| Die | set by the pad ring | 2,810 um square | place-1 | met |
| Scan | full scan, 16 chains | 10,955 flops in 16 chains, shift passes | stitch-1 | met |
| Event rate | 16.6 M events/s | 16.627 M events/s | bench test=workload (565c4ba) | met |
| Lost events, full load | 0 | 0 | bench test=workload (565c4ba) | met |
| Bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs pass, coverage passes | function (565c4ba) | met |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | bench-1 (e92dfdc) | met |
| Clock insertion, skew | 3.5 ns, 0.6 ns | not built | | open |
| Static IR drop | 2% at 1.25 x full load | not run | | open |
| Idle and partial power | 15% and 55% of full load | not run | | open |
| DRC, LVS | clean | not run | | open |

## Status

Closed: specification and interface documents, reference model, full RTL of
every unit and the pad ring, constraints for the func, scan and bist modes,
synthesis with the cell count and the TAIL_DEPTH choice, floorplan, power
grid, global placement, scan stitching with a shift simulation, equivalence of
the stitched netlist to the RTL, and the early sign-off of the constraints.

Open: the design is not signed off. Clock trees, routing, chip finishing, the
full sign-off in every mode, power and IR drop are still to come. The items
that fail are listed in `signoff/pending`.

## Use

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, the open flow in
`$FLOW_HOME` (for its bond pad view), Verilator, OpenROAD, KLayout, the
`signoff` command, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). The test
command, which CI runs, is:

    make ci

It runs the bench through sign-off (`signoff run signoff/askim.toml --only
lock,design,bench`), synthesis and the layout flow through scan stitching,
the equivalence proof of the stitched netlist against the RTL, `signoff run
--early` on the placed DEF, the floorplan check and the scan shift simulation.
Single stages are `make synth`, `make place`, `make stitch`, `make equiv`,
`make early`, `make check_floorplan` and `make scan_shift`. Results go to
`build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | top-level testbench |
| `constraints/` | timing constraints by mode |
| `flow/` | layout stages (Tcl) and their make include |
| `scripts/` | floorplan check, scan shift, layout picture |
| `tools/` | tool layer: make include, synthesis script, equivalence job, notes |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
