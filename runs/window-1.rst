window-1: the window's column flags and row select, without simulation hazards
==============================================================================

Every synthesis up to release 1.0 warned of two places in ``sru_window`` where simulation and the netlist can part:

::

    Warning: [SV-276] rtl/sru_window.sv:387: this read of stored can pass the end of [59:0]: simulation gives x there, the netlist any value, another synthesis another one
    Warning: [SV-222] rtl/sru_window.sv:76: strip_cols is read inside a subroutine, not through an argument; the netlist follows it at once, simulation does not
    Warning: [SV-222] rtl/sru_window.sv:77: unit_cols is read inside a subroutine, not through an argument; the netlist follows it at once, simulation does not

The function ``look_at`` gives the flags of a column (inside the strip, first column of a unit, unit number) and is called by the continuous assignment of ``row_start`` with the left apron as its only argument. An event-driven simulator evaluates it again only when the apron changes, so a column of another width with the same apron could keep stale flags in an RTL simulation.

Bench case first
----------------

The columns run now also sends columns whose width and unit count change while the left apron stays the same (commit 5b4f6ed): luma and chroma, apron 0 and 3, narrow after wide and wide after narrow, with stream gaps, and the first column after a core reset and after both resets. Every record is compared with the model. On the RTL as it stood (a070841) it passed in both simulators:

::

    widths: 0 errors, 38 records checked, 89263 cycles        (four-state simulator)
    widths: 0 errors, 38 records checked, 89265 cycles        (Verilator)

No legal sequence can show the hazard. The apron is 0 or 3. At apron 3 the argument is -3, so the column lies outside the strip whatever the width. At apron 0 the flags depend on the width only through ``0 < strip_cols`` and on the unit count not at all, and every legal width is 1 to 479. A width of 0 exists only as the configuration snapshot's reset value, which sets the apron to 0 in the same cycle. To show that the bench would see a stale value, a scratch copy of the RTL evaluated ``row_start`` only on a change of the apron. The new sequence then failed at its first column after reset (``WH0 got 0000000xx expected 0``), and at the column after a core reset that followed an apron-3 column (``WH0 got 10 expected 2``). The four-state simulator in use follows the module-scope reads, so neither shows on the real RTL. The fix therefore rests on the warning alone.

Fix
---

Commit c319fd6 passes the width and unit count to ``look_at`` as arguments, and decodes the window row's source code in full: six stored rows, two boundary lanes, and lane 0 for the new row and for the codes that never occur. Both warnings are gone from the synthesis log. The only warning left is SDC-002, about a filter on register cells in the synthesis script, which is unchanged.

Checks
------

- Equivalence: the new netlist proves equal to the new RTL (exit 0, 18 s). Release 1.0's netlist also proves equal to the new RTL (exit 0, 3 min 10 s, without stage hints), so the logic seen at the ports and SRAM pins did not change.
- The netlist changed in structure. Synthesis of the new RTL gives 64,269 cells against 64,501, with the same 11,930 flops and the same 11,683 behind a clock gate. The differences spread over the units (``u_wiener`` -125, ``u_box`` -58, ``u_upscale`` +38, ``u_window`` -15), as the optimizer took other choices across the flat netlist. The estimate of the worst slack before placement went from -271.5 to -247.1 ps.
- Every bench run passes in the four-state simulator (``make sim``, the columns run now 53 records in 160,365 cycles).
- The sign-off command's lock, design, bench, coverage and mutant checks pass on the new RTL (run rtl-11, ``--only lock,design,bench,coverage,mutants``, 3 min 42 s on 6 jobs): lines 99.9% and branches 99.6% covered, 27 of 30 mutants and 19 of 20 control mutants caught, the same four survivors as at release 1.0.

Not checked here: the bench's random run draws its columns through arguments whose order of evaluation the language leaves open, so the two simulators run different random columns (both bit-exact with the model).
