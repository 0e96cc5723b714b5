proof-window-1: survivor 18 of ``sru_dual`` changes no output
=============================================================

The sign-off mutation check of ``sru_dual`` leaves mutant 18, drawn in the window's netlist:

::

    survivor 18 (all): rtl/sru_window.sv:384: the case match for '4'd0: window[k] = stored[9:0];'
    inverted, in the logic of u_sru.u_window.window

It inverts one compare, the ``source == 0`` select of row 2's multiplexer, and touches row 2 alone. Row 2 then takes the upscaled row ``in_up0`` for source 0 and the first stored row for source 6 (and the unused codes 9 to 15), and every other source is unchanged. On every centre row the first stored row is at most 3 and the last at least 3, so row 2's source is 2, 3, 7 or 8 and the mutant changes no column. That argument had been checked once by hand. Commit 13beb0d turns it into ``make mutant-proof-window``, which ``make mutant-proofs`` (and so ``make signoff`` of ``sru_dual``) runs.

The proof
---------

tests/mutants/mutate.py writes the mutant as RTL: the two case lines of ``g_row`` swap their words for ``k == 2`` only, which gives the netlist's behaviour for all 16 source codes. tests/mutants/window_miter.sv runs ``sru_window`` (two candidates) and the mutant on the same inputs, and tests/mutants/window.sby proves by k-induction that every port and every register is equal in both copies. The assumptions come from the block's control and the interface:

- the run starts in a reset, from equal states;
- ``scan_en`` is low;
- samples come only after a column start, H+3 rows of N columns with N at least 2 (the aprons give at least 24), and a core reset stops them;
- the configuration holds while the window is busy, because a START is taken only once it is idle;
- every other input is free.

While a column is sent, the proof also asserts that the window's running flag, row, column and row end follow the sender's row and column, and that its first and last stored rows follow from the row. Without any one of these invariants the induction stays undecided.

Runs
----

``make LEVEL=sru_dual mutant-proofs`` on a clean clone of commit 13beb0d ran the three proofs one after another in 8 min 22 s, each passing:

::

    CANDIDATES=1: Verdict: EQUIVALENT (exit 0): ...
    CANDIDATES=2: Verdict: EQUIVALENT (exit 0): ...
    SBY 22:52:26 [preload] summary: successful proof by k-induction.
    SBY 22:52:26 [preload] DONE (PASS, rc=0)
    SBY 22:53:48 [window] summary: successful proof by k-induction.
    SBY 22:53:48 [window] DONE (PASS, rc=0)

The window's proof runs at depth 10 in 81 s; the induction closes at depth 2, and depth 10 lets the base case reach the first centre row of a column of two-column rows. A mutant that gives row 2 the upscaled row for source 3, which the first centre row selects, fails the same target (``make LEVEL=sru_dual mutant-proof-window WINDOW_MUTANT=window_source3``):

::

    SBY 22:46:56 [window] summary: engine_0 (smtbmc yices) returned FAIL for basecase
    SBY 22:46:56 [window] summary:   failed assertion window_miter._witness_.check_1526 at window_miter.sv:183.5-183.29 step 9
    SBY 22:46:56 [window] DONE (FAIL, rc=2)
    make: *** [tests/mutants/mutants.mk:47: mutant-proof-window] Error 1

With the assumption on samples removed, the real mutant fails at step 1, so the proof rests on it.

Then ``make signoff`` of both levels ran from another clean clone of commit e4dc57c, beside the locked limits and with an empty build folder, in 81.6 minutes on 8 jobs while the test command ran beside it. It exited 0 with SIGNOFF PASS for ``sru`` and ``sru_dual``, every own script passing, and all three proofs of ``sru_dual``:

::

    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sru_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SBY  0:11:42 [preload] DONE (PASS, rc=0)
    SBY  0:13:10 [window] DONE (PASS, rc=0)
    check_floorplan: 45 checks, 0 failed

``sru_dual``'s DEF after the ECO stage equals release 4.2's, so the layout is unchanged. The test command (``.ci/run``) passed from a third clean clone of commit e4dc57c with an empty HOME in 23 min 20 s.
