release-1.2
===========

Release 1.2 is commit d534eb3. ``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
that commit, beside the lock folder, with an empty build folder and an empty HOME. It rebuilt release
1.0 from synthesis to the GDS and the hand-off views, ran its target scripts, the view check and every
bad case, and the whole sign-off command on ``signoff/snc_router.toml``; then ECO 1 on that database,
with its target scripts, view check and sign-off run on ``signoff/snc_router_eco1.toml``; then the
ten-bank derivative from synthesis to its GDS and views, with its target scripts, view check and
sign-off run on ``signoff/snc_router_b10.toml``. Every sign-off run had the release bars. It took
130 minutes, with the layout on 8 threads and the sign-off runs on the machine's 15 cores, and a
CI run of the same commit beside it for its first 13 minutes.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - product
     - final DEF (sha256)
     - same as
     - GDS (sha256)
   * - release 1.0
     - ``ca71fe56...``
     - run ``release-1.0``
     - ``4c00962c...``
   * - release 1.1 (ECO 1)
     - ``2f6f536e...``
     - run ``eco1``
     - ``f1faae4b...``
   * - ``snc_router_b10``
     - ``d87f28f2...``
     - run ``b10-final``
     - ``44f0b35b...``

The GDS sums are the first of the stream without time stamps (run ``gds-stream``); the release 1.0 GDS
has the sum that run found.

Results
-------

Release 1.0 configuration::

    PASS  rebuilt      5 of 5 items passed, 3 s
    FAIL  bench        15 of 16 items passed, 136 s
            fail run/test=models: BENCH FAIL models: 2 errors, after: ERROR at 12561.500 ns (cycle 12561): port 1 accepted ...
    FAIL  gatesim      22 of 24 items passed, 634 s
    PASS  faults       1 of 1 items passed, 51 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL snc_router (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels

ECO 1 configuration::

    PASS  rebuilt      6 of 6 items passed, 2 s
    FAIL  bench        15 of 16 items passed, 154 s
    PASS  frozen       7 of 7 items passed, 379 s
    FAIL  gatesim      22 of 24 items passed, 518 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF FAIL snc_router_eco1 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

The ECO's goals repeated run ``eco1``: 808 cells added, 380 removed, none moved, 2,167 nets rerouted.

Derivative configuration::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  slack        39 of 39 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1117 s
    PASS  rtl          7 of 7 items passed, 1606 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS snc_router_b10: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures repeated run ``b10-final``: setup +47.8 ps and hold +14.1 ps at sign-off, ``clk``
insertion 285.4 ps and skew 34.9 ps, idle 3.69% and quarter 35.91% of full load, static drop 1.813%
(VSS; 1.119% on VDD), 46,290 placed cells.

The four checks that fail on both released configurations are the rows of ``signoff/pending``: the
``models`` run's queue check, which fails on the decision queue defect of release 1.0 (run
``queue-defect``), and the coverage, mutant and gate-level checks, which it stops. The release bars
allow no open row, so both configurations end in ``SIGNOFF FAIL`` with nothing else failed. The
derivative carries the fix and passes.

Every target script passed on the release 1.1 and the derivative's layouts, and the view check passed on
both, with its largest gap at 4.2 ps (slow) and 3.4 ps (fast) at ``req0_addr[44]`` on release 1.1 and
1.0 ps and 0.5 ps on the derivative. Every bad case failed as expected.

``make signoff`` ended with a failed status, as the two released configurations fail under the release
bars; the derivative's part ran after them and passed.
