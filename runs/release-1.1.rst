release-1.1
===========

Release 1.1 is commit 45f6bc8. ``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
that commit, beside the lock folder, with an empty build folder. It rebuilt release 1.0 from synthesis
to the GDS and the hand-off views, ran its target scripts, the view check and every bad case, and the
whole sign-off command on ``signoff/snc_router.toml`` with the release bars. It then built ECO 1 on
that database (synthesis of the patched RTL, the patch, the layout stage, the GDS and views), ran the
target scripts and the view check on the ECO layout, and the whole sign-off command on
``signoff/snc_router_eco1.toml`` with the release bars. It took 88 minutes on 8 threads for the layout and the machine's 15 cores for the sign-off runs
(1,344 s for the ECO configuration's longest check, ``rtl``).

Both layouts are the ones already recorded: the release 1.0 final DEF is the same file as in run
``release-1.0``, and the ECO's final DEF the same as in run ``eco1``.

Results
-------

Release 1.0 configuration::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed
    PASS  faults       1 of 1 items passed, 31 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS snc_router: 31 passed; not applicable: frozen, antenna, levels

ECO 1 configuration::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        39 of 39 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  frozen       7 of 7 items passed, 349 s
            note: clock_tree: frozen.except allows 28 changes
            note: placement: frozen.except allows 380 changes
    PASS  rtl          7 of 7 items passed, 1344 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS snc_router_eco1: 31 passed; not applicable: antenna, levels, faults

``signoff/pending`` is empty, so nothing was open in either run. Every target script passed on both
layouts, with the figures of runs ``release-1.0`` and ``eco1``.

Built files
-----------

The small views are committed (release 1.1's in ``views/``, release 1.0's in
``views/release-1.0/``), and each configuration's ``rebuilt`` check held them to the ones this run
built. The GDS, netlist and SPEF are built, not committed. Their SHA-256 sums, first 16 digits:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.0 (``build/snc_router/``)
     - release 1.1 (``build/snc_router_eco1/``)
   * - ``final/final.gds``
     - ``99bc61414e94777c``
     - ``4e1b06120988c193``
   * - ``final/final.v``
     - ``ec892130a9366e92``
     - ``190c6112cc3db174``
   * - ``final/final.spef``
     - ``b56fcd15127475ca``
     - ``abe2249e6f53db7c``

The release 1.0 netlist and SPEF have the sums of run ``release-1.0``. Its GDS sum differs from that
run's, although it is streamed from the same DEF; the GDS files were not compared further.

Not run
-------

The DRC deck ran its default draw of 50 of 247 windows on each layout; no other draw was run here. The
two extra mutant draws of ``doc/verification.rst`` were run on the working build, not in this run.
