# ----------------------------------------------------------------------------
# askim_150.frozen.toml  Cells and nets the mend may change
# ----------------------------------------------------------------------------

# Written by scripts/frozen_config.py from the netlist patch
# (build/mend_150/eco_netlist/edits.json). make frozen_mend rewrites it, and make
# frozen_mend_check fails while it differs from the patch.

[frozen]
reason = """the baseline mend adds, for each channel, the cone of its clear term and \
a gate at the enable of its baseline clock gate, and sweeps what that leaves unused"""
except = [
  # cells swept by the baseline mend (0)
]

# ---------------------------------------------------------------- size of the change
# The patch is 876 cells of the new synthesis and touches
# 1387 nets of the database. Repair may add one buffer for every
# 4 patch cells (219), and the router may move 20% more nets
# next to those it reroutes.
[[goal]]
figure = "cells_added"
max    = 1095

[[goal]]
figure = "nets_rerouted"
max    = 1928
