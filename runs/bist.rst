..
   ----------------------------------------------------------------------------
   bist.rst  BIST failure detection on RTL and the final netlist
   ----------------------------------------------------------------------------

===================================================
bist-1: BIST failure detection on RTL and netlist
===================================================

Until this run no test made BIST fail, so the compare and clear logic of the
collars was never seen to work, and bench-1 left two collar mutants and the
BIST clear of ``mbist`` as survivors. bist-1 adds a fault bench that injects
stuck cells into the SRAMs and checks that BIST reports exactly the faulty
ones, on the RTL through sign-off and on the final netlist through
``make bist_netlist``. The RTL is the frozen RTL of c437334. The code is at
commit 72c9573 with seed 5, and the netlist is ``build/askim/final/askim_final.v``
of an earlier route of the frozen RTL. The figures
below come from the build folders named with them.

1. Fault Model
==============

A stuck-at cell is modelled at the macro pins. When the collar or the
datapath reads the faulty word, one bit of ``A_DOUT`` is forced to the stuck
value until the next read of that macro. A write-through read returns the
written word, as the macro does, so the cell is faulty and not the output
pin. The model is bound into both macro types and finds its SRAM from its
instance path, which the flat netlist keeps, so the same files force the
same pin in RTL and in the netlist. SRAMs are numbered as the bits of
BIST_RESULT.

The main bench may not reach inside the chip. With the binds in its file
list, sign-off's design check failed with this line::

    fail bench/inside: 2 places where the bench reaches inside the design:
      tb/sram_fault.sv:198 bind RM_IHPSG13_1P_256x64_c2_bm_bist, ...

The binds are therefore in ``tb/sram_fault.sv``, which only the fault bench
(``[[extra_bench]]`` in ``signoff/askim.toml``) and the netlist check load.
The package that holds the choice of faults is part of the main bench, whose
bist run is unchanged.

The fault run (``+test=bist +seed=5 +sram_faults``) makes three BIST runs in
datapath reset. The first has one stuck cell in an SRAM drawn from the seed,
the second has one in each of the other nine, and the third has none. The
stuck cells of seed 5 are listed in this table.

=====  ================  ================================================  ====  ===  =====
Run    SRAM              Pin                                               Word  Bit  Stuck
=====  ================  ================================================  ====  ===  =====
1      buffer 7          ``u_core.u_buffer_ctrl.u_buffer[7].u_macro``       180   35  0
2      buffer 0          ``u_core.u_buffer_ctrl.u_buffer[0].u_macro``       114   17  1
2      buffer 1          ``u_core.u_buffer_ctrl.u_buffer[1].u_macro``       222   27  1
2      buffer 2          ``u_core.u_buffer_ctrl.u_buffer[2].u_macro``       209   48  0
2      buffer 3          ``u_core.u_buffer_ctrl.u_buffer[3].u_macro``       164   55  0
2      buffer 4          ``u_core.u_buffer_ctrl.u_buffer[4].u_macro``       204   35  0
2      buffer 5          ``u_core.u_buffer_ctrl.u_buffer[5].u_macro``       145   40  0
2      buffer 6          ``u_core.u_buffer_ctrl.u_buffer[6].u_macro``        13    8  1
2      correction table  ``u_core.u_pipeline.u_correction.u_macro``         129   20  0
2      shape table       ``u_core.u_pipeline.u_shape.u_macro``               66    0  1
=====  ================  ================================================  ====  ===  =====

After each failing run the bench reads STATUS and BIST_RESULT, and checks
that each stuck cell was read five times. Between the first and second runs
it clears STATUS, releases the datapath and makes a refused start, and the
result must survive all three. While the third run is busy, BIST_RESULT must
read 0 and STATUS must show neither BIST_DONE nor BIST_FAIL, and the run must
then pass.

2. Runs on RTL
==============

Sign-off ran ``--only lock,design,bench,coverage,mutants -j 4`` on the
commit before this work (``build/so_func_base``) and with the fault bench
(``build/so_func``). The fault run printed these lines::

       18809.292 ns  fault: memory 7 (buffer 7), word 180, bit 35 stuck at 0
       52409.292 ns  BIST done: STATUS 0x0000000d
       69209.292 ns  BIST_RESULT 0x080, STATUS 0x0000000d with faults in 0x080
      142009.292 ns  BIST done: STATUS 0x0000001d
      158809.292 ns  BIST_RESULT 0x37f, STATUS 0x0000001d with faults in 0x37f
      192409.292 ns  BIST done: STATUS 0x00000015
      203609.292 ns  BIST_RESULT 0x000, STATUS 0x00000015 with faults in 0x000
    BENCH PASS

The check was first seen to fail on a wrong expectation. With the expected
result of the first run moved to the next SRAM, the fault run of commit
036ed05 printed::

    BENCH ERROR 69209.292 ns: BIST_RESULT with one stuck cell: got 0x80, expected 0x100
    BENCH FAIL (1 errors)

The sign-off figures before and after are compared in this table.

====================================  ==============  ==============
Figure                                Before          After
====================================  ==============  ==============
Bench runs                            12 of 12        12 of 12
Fault run                             none            passes, 204 us
Lines covered                         945 of 951      947 of 951
Branches covered                      396 of 402      397 of 402
Mutants, all modules                  26 of 30        28 of 30
Mutants, control logic                16 of 20        17 of 20
====================================  ==============  ==============

The three mutants that the fault run catches are listed in this table with
the first error that each one gave.

======  ===========================================  ====================================================
Mutant  Change                                       First error
======  ===========================================  ====================================================
6       ``u_collar[5].clear`` stuck at 0             BIST_RESULT while the next BIST runs: got 0x20
17      ``u_collar[4].sram_bist_wen`` stuck at 1     memory 4: the stuck cell at word 204 was read 0 times
97      ``mbist`` start inverted for ``bist_clear``  BIST_RESULT with stuck cells in the other memories:
                                                     got 0x3ff, expected 0x37f
======  ===========================================  ====================================================

Mutant 17 turns every BIST read of buffer 4 into a write-through of the
expected word, which a fault at the output pin would not show. This is why
the model holds the fault in the cell. The survivors that remain are 18 and
23 of the whole draw and 94, 96 and 102 of the control draw, none of them in
BIST logic.

3. Runs on the Final Netlist
============================

``make bist_netlist`` simulates the bench's bist run and the fault run on the
final netlist with the seed of the bench's bist run, and checks both logs.
The check reads the ``A_BIST_MEN`` intervals at every macro, and the STATUS
and BIST_RESULT that the bench read over the ring. It printed the runs in
this table (``build/askim/checks/bist_netlist.txt``).

=====  ====  ==========  ========  ======  ==========  ===========  ======
Log    Run   Start (us)  Memories  Cycles  STATUS      BIST_RESULT  Faults
=====  ====  ==========  ========  ======  ==========  ===========  ======
pass   1     23.8        10        2560    0x00000045  not read     none
pass   2     377.3       10        2560    0x00000015  not read     none
fault  1     23.8        10        2560    0x0000000d  0x080        0x080
fault  2     113.4       10        2560    0x0000001d  0x37f        0x37f
fault  3     163.8       10        2560    0x00000015  0x000        none
=====  ====  ==========  ========  ======  ==========  ===========  ======

Every SRAM passed each run in which it had no stuck cell and failed each run
in which it had one. A failing SRAM did not shorten BIST, since every run
accessed all ten SRAMs for 2,560 cycles. The RTL gave the same table under
``make rtl_runs``. Both logs end in ``BENCH PASS``, and the check printed
``bist netlist: PASS``.

The check was seen to fail once on a seeded fault. ``BIST_STRAY=1`` holds
bit 0 of buffer 0's output at 1 from the start of the fault run, and the
check printed::

    FAIL stray: run 1: BIST_RESULT 0x081, faults in 0x080
    FAIL stray: run 3: BIST_RESULT 0x001, faults in 0x000
    FAIL stray: run 3: BIST_FAIL is 1 with faults in 0x000
    bist netlist: FAIL

That run first passed its third BIST run, because the fault bench released
every bit of an SRAM output and so undid the stray force. The bench now
releases only the bits that it forced (commit 2d109e6).

4. Not Checked
==============

Only stuck cells seen at a plain read were injected. Coupling, transition,
address decoder and retention faults, faults on the BIST write path and
faults in the collars themselves were not modelled. A bit of BIST_RESULT
that is read while BIST is busy, and the clear of the result by rst_n, were
not checked.

Sign-off counts the fault bench for coverage and mutants but not at a
release, where the figures are those of the main bench alone (86.7% and 80.0%
of mutants, 99.4% of lines and 98.5% of branches) and mutants 6, 17 and 97
survive again. The gate simulation of sign-off runs the main bench only, so
the fault run reaches netlists only through ``make bist_netlist``. The
netlist of sections 1 to 3 is that of an earlier route of the frozen RTL, and
section 5 repeats the runs on the release layout.

5. Release 1.0
==============

``make signoff`` of signoff-2 ran both BIST runs on the final netlist of
commit 33194eb (``build/askim/final/askim_final.v``) with seed 5, and the
check passed. The passing run took 67,559 core cycles and checked 615 events
after BIST, and the fault run took 27,083 core cycles. The log gave these
lines::

    bist netlist: fault run 1, askim_tb.dut.u_core.u_buffer_ctrl.u_buffer[7].u_macro.A_DOUT[35] stuck at 0 on word 180
    bist netlist: fault run 2, askim_tb.dut.u_core.u_pipeline.u_shape.u_macro.A_DOUT[0] stuck at 1 on word 66
      Log       Run  Start (us)  Memories  Cycles  STATUS      BIST_RESULT  Faults
      pass        1        23.8        10    2560  0x00000045  -            none
      pass        2       377.3        10    2560  0x00000015  -            none
      fault       1        23.8        10    2560  0x0000000d  0x080        0x080
      fault       2       113.4        10    2560  0x0000001d  0x37f        0x37f
      fault       3       163.8        10    2560  0x00000015  0x000        none
    bist netlist: PASS

Fault run 2 held one stuck cell in each SRAM but buffer 7. The result of
each memory, read back over the ring as BIST_RESULT, is given in this table.

==================  ======  ======  =======  =======  =======
Memory              pass/1  pass/2  fault/1  fault/2  fault/3
==================  ======  ======  =======  =======  =======
buffer 0 to 6       pass    pass    pass     FAIL     pass
buffer 7            pass    pass    FAIL     pass     pass
correction table    pass    pass    pass     FAIL     pass
shape table         pass    pass    pass     FAIL     pass
==================  ======  ======  =======  =======  =======
