release-1.3
===========

Release 1.3 is commit e906c66. ``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
that commit, beside the lock folder, with an empty build folder. It rebuilt release 1.0 from
synthesis to the GDS and the hand-off views and ECO 1 on that database, and held both final DEFs to
those of runs ``release-1.0`` and ``eco1`` (``make check-starts``); it ran every bad case of the
project's scripts and the view check's; then ECO 2 on the release 1.1 database, with its target
scripts, view check and sign-off run on ``signoff/snc_router_eco2.toml``; then the ten-bank
derivative from synthesis to its GDS and views, with its target scripts, view check and sign-off run
on ``signoff/snc_router_b10.toml``. Both sign-off runs had the release bars. The sign-off runs of
release 1.0 and ECO 1 (``signoff/snc_router.toml``, ``signoff/snc_router_eco1.toml``), which would end
open on their listed rows of the decision queue defect, are not part of this run: release 1.3
supersedes both. It took 144 minutes, with the layout on 8 threads.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - product
     - final DEF (sha256)
     - same as
     - GDS (sha256)
   * - release 1.0 (start)
     - ``ca71fe56...``
     - run ``release-1.0``
     - ``4c00962c...``
   * - release 1.1 (ECO 1, start)
     - ``2f6f536e...``
     - run ``eco1``
     - ``f1faae4b...``
   * - release 1.3 (ECO 2)
     - ``ae69915d...``
     - run ``eco2``
     - ``5757e81e...``
   * - ``snc_router_b10``
     - ``57b38abf...``
     - run ``b10-eco2``
     - ``c3726c15...``

Results
-------

ECO 2 configuration::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  bench        16 of 16 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  slack        39 of 39 items passed, 459 s
    PASS  frozen       7 of 7 items passed, 580 s
            note: clock_tree: frozen.except allows 20 changes
            note: placement: frozen.except allows 417 changes
    PASS  gatesim      24 of 24 items passed, 777 s
    PASS  mutants      2 of 2 items passed, 790 s
    PASS  equiv        6 of 6 items passed, 1163 s
    PASS  clocks       16 of 16 items passed, 1239 s
    PASS  drc          3 of 3 items passed, 1344 s
    PASS  ir           2 of 2 items passed, 1402 s
    PASS  rtl          7 of 7 items passed, 1968 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 70 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS snc_router_eco2: 32 passed; not applicable: antenna, levels

The ECO's goals repeated run ``eco2``: 718 cells added, 417 removed, none moved, 2,004 nets
rerouted (at most 3,000, 1,600, 0 and 8,000).

Derivative configuration::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 358 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  slack        39 of 39 items passed, 595 s
    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  mutants      2 of 2 items passed, 1429 s
    PASS  ir           2 of 2 items passed, 1597 s
    PASS  rtl          7 of 7 items passed, 2000 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 58 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS snc_router_b10: 31 passed; not applicable: frozen, antenna, levels

Its figures repeated run ``b10-eco2``: setup +19.9 ps and hold +13.9 ps at sign-off, ``clk``
insertion 283.4 ps and skew 25.6 ps, idle 3.85% and quarter 35.87% of full load, static drop
1.910%, 46,207 placed cells. Release 1.3 repeated run ``eco2``: setup +36.9 ps and hold +10.4 ps,
insertion 292.8 ps and skew 46.1 ps, idle 3.40% and quarter 36.05%, static drop 1.534%, 42,128
placed cells. Both ``record`` checks compared 31 figures with ``runs/signoff.csv`` and found each
within 2%.

Every target script passed on both layouts, with 8,869 of 8,869 and 9,759 of 9,759 flops clocked
in the scan capture, and the view check passed on both, with its largest gap at 4.2 ps (slow) and
3.4 ps (fast) at ``req0_addr[44]`` on release 1.3 and 1.1 ps and 0.5 ps on the derivative. Every
bad case, the patch script's test among them, failed as expected. ``make signoff`` ended with
status 0.

Not run: the sign-off of release 1.0 and 1.1 (above), and CI, which ran on the same code at commit
512aee4 (27 minutes, beside a sign-off run) before this commit added records and views.
