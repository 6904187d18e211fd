closure
=======

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit 780ddda with an empty build
folder, on 8 threads for the layout and the machine's 15 cores for the sign-off run, in 36 minutes. It
is the first layout with every change of the clock tree, congestion, timing agreement and power work:
the LVT tree and its trunk rule (`clock-tree <clock-tree.rst>`_), the request pins spread over the maps
(`congestion <congestion.rst>`_), the flow timed as sign-off times it with hold repaired to 12 ps
(`timing-agreement <timing-agreement.rst>`_), and the recall engine's unit gate opened only while an
entry is reserved.

The reason for that RTL change is the power breakdown (``make power-breakdown``) of the layout of run
``release``. There the recall engine's clock network took 627 uW at quarter load against 771 uW at full
load, 69% of its full-load power for 28% of the requests: its unit gate opened for every request at the
hash stage and was open in 82% of quarter-load cycles, while an entry was reserved in 30% of them and
one request in eight allocates. The reservation counts now run on the ungated clock and the gate opens
only while one is in use or a walk is due. Bench, mutants and coverage passed on the changed RTL before
it landed. ``doc/power_breakdown.rst`` holds the breakdown of this run's layout.

Results
-------

Every check of the sign-off command passed but ``rebuilt``, whose committed views were still those of
run ``release``. The views, the scan chain listing, the pictures, the power table and
``runs/signoff.csv`` were renewed from this build in commit d3c4535, on which
`release-rc1 <release-rc1.rst>`_ ran::

    FAIL  rebuilt      0 of 5 items passed, 1 s
            fail views/snc_router.lef: differs from build/snc_router/views/snc_router.lef
    PASS  slack        39 of 39 items passed, 306 s
    PASS  ir           2 of 2 items passed, 1032 s
    PASS  rtl          7 of 7 items passed, 1269 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL snc_router (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen,
        antenna, levels, record

The clone has no lock folder beside it, so ``lock`` did not apply. Every target script and every bad
case passed or failed as it should, and the view check held the models to flat timing within 1.2 ps
(slow) and 0.9 ps (fast) on 516 ports.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or aim
     - ``release`` (7189db1)
     - ``closure`` (780ddda)
   * - sign-off setup, hold
     - at least 0, hold at least +10 ps
     - +90.7 ps, +13.0 ps
     - +62.6 ps, +11.0 ps
   * - flow setup, hold (last stage)
     - close to sign-off
     - -2.9 ps, +6.4 ps
     - +54.1 ps, +11.9 ps
   * - ``clk`` insertion, skew, slow corner (clock tree script)
     - at most 332 ps and 60 ps (limits 350 and 80)
     - 342.4 ps, 51.0 ps
     - 279.8 ps, 25.2 ps
   * - sign-off clock latency, skew
     -
     - 297.3 ps, 38.6 ps
     - 243.9 ps, 22.1 ps
   * - loops on clock nets (router's wiring check)
     - none
     - 1
     - 0
   * - gcell edges over capacity, first global route
     - none
     - 60
     - 34
   * - idle, quarter over full load (standard cells)
     - at most 15% and 40%, quarter at most 37%
     - 3.36%, 38.33%
     - 3.34%, 35.73%
   * - standard cells idle, quarter, full load
     -
     - 0.467, 5.334, 13.917 mW
     - 0.445, 4.756, 13.312 mW
   * - sign-off power at full load, IR drop VSS, VDD
     - drop at most 2.4%
     - 48.47 mW, 1.488%, 1.068%
     - 47.92 mW, 1.643%, 1.115%
   * - flops behind clock gates, unit gates from the root
     - at least 92%, within 15 um
     - 98.7%, 7.7 um
     - 98.4%, 7.7 um
   * - SLVT share of cells
     - at most 35%
     - 8.0%
     - 4.4%
   * - placed cells (sign-off), synthesized cells
     - about 50,000 (estimate)
     - 46,598, 36,341
     - 41,320, 36,345
   * - scan chains, longest
     - at most 400 flops
     - 26, 349
     - 26, 349
   * - mutants, control mutants, coverage of lines and branches
     - 26 of 30, 14 of 20, 90%
     - 29 of 30, 20 of 20, 99.5%, 99.0%
     - 29 of 30, 20 of 20, 99.5%, 99.0%

The quarter-load ratio gained 2.6 points, from the recall engine's gate (its clock network fell with
it) and from fewer repair cells at full load. Hold at sign-off is +11.0 ps at the fast corner, where the
flow reads +11.9 ps. The IR drop on VSS rose by 0.16 points. Its worst point is the bank 2 unit gate next
to the clock root, as the worst VDD point is a clock gate there.

The cell count fell by 5,278 placed cells, nearly all repair buffers that the flow no longer adds for
crosstalk that sign-off does not count. The specification's 50,000 cells is an estimate, and the bank
count stays at 8, the one that comes nearest it (run ``first-synthesis``).
