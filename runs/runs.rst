..
   ----------------------------------------------------------------------------
   runs.rst  Table of flow runs of the askim level
   ----------------------------------------------------------------------------

===============
Askim-DPP runs
===============

Each run of the flow that decided something is listed below with the stage it
reached and its figures at the slow corner (1.08 V, 125 C). Setup figures are
worst negative slack (WNS) and total negative slack (TNS) over all path
groups, hold is the worst hold slack, and area is the standard-cell area
without macros and pads. The record of each run is the file named in the
last column.

============  ============  ==========  =========  ========  ==========  =====  ==============  ====================
Run           Stage         Commit      WNS (ns)   TNS (ns)  Hold (ns)   Ovfl   DRC             Record
============  ============  ==========  =========  ========  ==========  =====  ==============  ====================
synth-k1..3   synthesis     f3a51a3     -1.79      n/a       n/a         n/a    n/a             cells.rst
place-1       global place  f3a51a3     -0.904     -13.60    -0.661      n/a    n/a             place_first.rst
stitch-1      scan stitch   f3a51a3     n/a        n/a       n/a         n/a    n/a             scan.rst
bench-1       RTL bench     e92dfdc     n/a        n/a       n/a         n/a    n/a             bench.rst
route-1       final GDS     see below   +0.220     0.00      +0.119      0      0 (router)      route.rst
power-1       power check   565c4ba     n/a        n/a       n/a         n/a    n/a             power.rst
power-2       power check   c437334     n/a        n/a       n/a         n/a    n/a             power_rtl.rst
power-3       power check   not taken   n/a        n/a       n/a         n/a    n/a             power_partial.rst
signoff-1     sign-off      c437334     +0.383     0.00      +0.096      0      44 (density)    signoff.rst
eco-1         ECO           0805fec     +0.383     0.00      +0.096      0      0 (router)      eco.rst
fill-1        fill          fd58782     +0.383     0.00      +0.096      0      0 (deck)        fill.rst
============  ============  ==========  =========  ========  ==========  =====  ==============  ====================

The synthesis WNS is the netlist timed without wires and before buffering.
place-1 has a standard-cell area of 1.081 mm2 (43.7% utilization with the
SRAMs). Its WNS comes from the event port, which is timed against an ideal
evt_clk before the clock tree exists, and its hold figure is an SRAM input
that waits for hold repair after the clock tree (place_first.rst).

route-1's figures are sign-off's own timing of the final layout (slack,
extracted parasitics, every mode and corner) after the constraint fixes of
commit 8859ebe; the flow's own session read -0.03 ns setup and -0.43 ns hold
before them. Its overflow column counts edges over the real routing capacity
(1,723 edges exceed the adjusted capacity, all with free tracks), and its
DRC column is the router's own check, since the DRC deck has not run on it.
route-1 was built in a shared work tree while the RTL of power-2 was being
written, so its netlist matches no single commit; its figures show the flow
and the constraints, and signoff-1 repeats them from a clean checkout.
power-2 is a stitched netlist without a clock tree. fill-1 changes only the
GDS, whose fill no extraction sees, so its timing figures are those of eco-1,
and its DRC column is the kit's deck with the extra and density rules.
