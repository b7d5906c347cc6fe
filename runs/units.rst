..
   ----------------------------------------------------------------------------
   units.rst  Cells by unit of the frozen RTL
   ----------------------------------------------------------------------------

================================
units-1: cells by unit at freeze
================================

The plan sized the chip at about 31,000 standard cells. The frozen RTL
(c437334) gives 43,042 at K = 1 in the flat build of power-2, and the earlier
count by unit (First synthesis: cell count and TAIL_DEPTH, section 2) was made
before the freeze. units-1 repeats that count on the frozen RTL with
``make cells`` at commit a6bbff2, so that the specification can state the
measured size by unit in place of the estimate. No function was cut and no
cell was added.

1. Method
=========

``make cells`` synthesizes the RTL again with the settings of ``make synth``
(slow corner, functional constraints, registers kept by name and polarity, the
LEFs for the wire estimate) but keeps every module. Logic is still optimised
across module borders, and each cell is then placed in the module it belongs
to, so every made-up cell name carries its module path.
``scripts/unit_cells.py`` counts the cells of that netlist by the first
level of the core's instance path. SRAMs and the unconnected supply pads are
left out, as in the flat count. The script refuses a netlist whose cells have
no unit path, and it was seen to do so on the flat netlist of ``make synth``
(31,974 of 43,042 cells without a path).

2. Results
==========

The script printed these lines, among others, for build/askim/units/cells.txt:

.. code-block:: text

   g_channel.u_channel        channel               8   19024      5536
   u_pipeline                 event_pipeline        1   12346      1805
   u_core                     askim_core            1    1174         0
   total                                                44133     10732

The counts by unit are compared with the plan's estimates (made at K = 2) and
with the count before the freeze in this table.

==================  ===============  ===================  =======
Unit                Plan estimate    Before freeze (K=1)  units-1
==================  ===============  ===================  =======
channel (x8)        12,000           19,136               19,024
event_pipeline      6,500            12,429               12,346
config_regs         2,000 (+ring)    4,667                4,929
buffer_ctrl         1,500            3,468                3,268
askim_core          n/a              n/a                  1,174
sample_fifo         1,700            1,616                979
output_unit         800              611                  803
event_arbiter       150              774                  666
ring_if             with config      480                  406
adc_capture         400              195                  195
mbist               2,000            191                  191
askim_chip          n/a              300                  94
clock_ctrl          150 (+reset)     7                    40
reset_ctrl          with clock       24                   18
total               about 31,000     43,898               44,133
==================  ===============  ===================  =======

The total of units-1 lies 1,091 cells (2.5%) above the flat build, and its
registers (10,732) equal the flat build's. The channels and the pipeline
exceed their estimates by 12,870 cells, more than the whole excess of the flat
build over the plan (12,042), because mbist and the FIFO came out below
theirs. askim_core
holds the cells that synthesis left between the units, mostly AND-OR gates
(388 of a22oi_1) and buffers (266).

3. Not checked
==============

The counts by unit are those of a netlist that is not built into the chip. The
flat netlist of ``make synth`` names only its registers, clock gates and
wrappers by path, so its other cells cannot be given to a unit by name. The
shares of the two netlists were not compared unit by unit beyond the
registers.
