release
=======

``make signoff`` was run in a fresh clone of commit 7189db1 with an empty build folder. It builds
every stage from synthesis to the GDS and the hand-off views, runs the target scripts with their bad
cases, the whole sign-off command and the IR maps. It took 34 minutes on 8 threads for the layout
and the machine's 15 cores for the sign-off run.

The layout is the same as that of `rtl-freeze <rtl-freeze.rst>`_: the RTL, constraints and layout
scripts did not change between the two, and every stage runs at a pinned thread count. Every figure
of the sign-off run and of the target scripts repeated exactly. Only the bench changed, with the
checks that catch four more mutants.

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 865 s
            note: survivor 12 (all): rtl/snc_sram_256x64.sv:17: 'ce & ~rst' stuck at 1, ...
    PASS  drc          3 of 3 items passed, 896 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  rtl          7 of 7 items passed, 1204 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS snc_router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that do not apply are ``frozen`` (no ECO), ``antenna`` (ASAP7 has no antenna rules),
``rebuilt`` (no view is committed), ``levels`` (one flat level) and ``faults`` (none listed). The
target scripts all passed::

    FIGURE clock_insertion_ps_slow 342.356
    FIGURE clock_skew_ps_slow 51.026
    FIGURE slvt_pct 8.033
    FIGURE clock_gated_pct 98.708
    FIGURE unit_gate_distance_um 7.665
    FIGURE idle_power_pct 3.359
    FIGURE quarter_power_pct 38.329
    FIGURE scan_chains_shifted 26/26
    FIGURE unknown_control_samples 0
    FIGURE sram_reset_enables_netlist 0
    FIGURE sram_idle_enables_netlist 0
    FIGURE sram_clock_mismatches_netlist 0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - mutants caught, all and control logic
     - 29 of 30, 20 of 20 (27 and 18 in ``rtl-freeze``)
   * - coverage of lines and branches
     - 99.5%, 99.0%
   * - setup and hold slack
     - +90.7 ps, +13.0 ps
   * - full-load power, IR drop
     - 48.47 mW, 1.488%
   * - standard-cell power idle, quarter, full load
     - 0.467 mW, 5.334 mW, 13.917 mW

The DRC deck runs on a random draw of 50 of the die's 247 windows. The DRC check was run three more
times on this layout, ``--only drc`` with ``--seed`` 2, 3 and 4, and each draw passed (3 of 3 items,
with 13 to 16 rules that stock blocks break too, not judged). How many distinct windows the four draws
covered was not counted, so some windows may still be unchecked.

After this run one fault was listed for the sign-off command's fault check, the shadow bank SRAMs
left enabled during reset, which is the mutant check's one survivor. ``signoff run --only faults``
planted it in a copy of the project, and the SRAM enable script failed on it with 72 misses, all on
the RTL::

    PASS  faults       1 of 1 items passed, 27 s

What was not checked: DRC beyond those draws, the inside of the SRAMs, which both decks take as black
boxes, and SRAM timing and power beyond their typical views.
