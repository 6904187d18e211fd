release-1.4
===========

Release 1.4 is commit 035b9ed. ``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
that commit, beside the lock folder, with an empty build folder. It built release 1.4 (the frozen RTL
with the three ECO patches, laid out anew by ``flow/release.mk``) and the ten-bank derivative from
synthesis to GDS and views, ran every bad case of the project's scripts and the view check, and then
each product's target scripts, view check and sign-off run with the release bars, on
``signoff/snc_router_r14.toml`` and ``signoff/snc_router_b10.toml``. The earlier releases and the ECO
layouts were not built or signed off (README, Earlier releases). It took 37 minutes, with
the layout on 8 threads.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - product
     - final DEF (sha256)
     - same as
     - GDS (sha256)
   * - release 1.4
     - ``4e49a745...``
     - run ``r14``
     - ``23ed777a...``
   * - ``snc_router_b10``
     - ``63e763ad...``
     - the derivative's ``--record`` run of this session
     - ``48395f53...``

Results
-------

Release 1.4::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  macros       11 of 11 items passed, 87 s
    PASS  crossings    10 of 10 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 171 s
    PASS  electrical   13 of 13 items passed, 172 s
    PASS  slack        39 of 39 items passed, 175 s
    PASS  corners      11 of 11 items passed, 177 s
    PASS  lvs          7 of 7 items passed, 219 s
    PASS  routing      6 of 6 items passed, 245 s
    PASS  gatesim      24 of 24 items passed, 390 s
    PASS  drc          3 of 3 items passed, 406 s
    PASS  clocks       16 of 16 items passed, 412 s
    PASS  constrained  19 of 19 items passed, 412 s
    PASS  exceptions   3 of 3 items passed, 412 s
    PASS  sdc          23 of 23 items passed, 412 s
    PASS  power        4 of 4 items passed, 413 s
    PASS  mutants      2 of 2 items passed, 431 s
            note: survivor 12 (all): build/snc_router_r14/src/rtl/snc_sram_256x64.sv:17: 'ce & ~rst' stuck at 1, in the logic of g_bank[7].u_bank.u_sram.access
    PASS  ir           2 of 2 items passed, 491 s
    PASS  rtl          7 of 7 items passed, 581 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 21 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS snc_router_r14: 31 passed; not applicable: frozen, antenna, levels

Derivative::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  macros       11 of 11 items passed, 98 s
    PASS  crossings    10 of 10 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  slack        39 of 39 items passed, 177 s
    PASS  corners      11 of 11 items passed, 178 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  routing      6 of 6 items passed, 273 s
    PASS  gatesim      24 of 24 items passed, 414 s
    PASS  mutants      2 of 2 items passed, 439 s
            note: survivor 12 (all): build/snc_router_b10/src/rtl/snc_sram_256x64.sv:17: 'ce & ~rst' stuck at 1, in the logic of g_bank[7].u_bank.u_sram.access
    PASS  drc          3 of 3 items passed, 441 s
    PASS  exceptions   3 of 3 items passed, 470 s
    PASS  clocks       16 of 16 items passed, 471 s
    PASS  constrained  19 of 19 items passed, 471 s
    PASS  sdc          23 of 23 items passed, 471 s
    PASS  power        4 of 4 items passed, 475 s
    PASS  ir           2 of 2 items passed, 573 s
    PASS  rtl          7 of 7 items passed, 619 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS snc_router_b10: 31 passed; not applicable: frozen, antenna, levels

Both products' figures repeated their ``--record`` runs (``record`` compared 31 figures with
``runs/signoff.csv`` and found each within 2%): release 1.4 setup +42.8 ps and hold +14.1 ps,
``clk`` insertion 286.9 ps and skew 36.4 ps, idle 3.60% and quarter 35.82% of full load, static drop
1.422%, 41,568 placed cells; the derivative setup +47.3 ps and hold +14.8 ps, insertion 285.7 ps and
skew 30.6 ps, idle 3.85% and quarter 35.79%, static drop 2.210%, 45,913 placed cells. The final DEFs
are byte-identical to those of the working build in which those runs were made.

Every target script passed on both layouts, with 8,863 of 8,863 and 9,753 of 9,753 flops clocked in
the scan capture, and the view check passed on both, with its largest gap at 2.2 ps (slow) and 1.8
ps (fast) at ``req0_addr[12]`` on release 1.4 and 0.9 ps and 0.5 ps on the derivative. Every bad
case of the target scripts, the SRAM enable check's late-reset case among them, failed as expected.
The mutant checks drew the default draw, whose only survivor is the SRAM enable in reset, which the
fault check covers. ``make signoff`` ended with status 0.

Not run: the ECO layouts and the earlier releases' sign-off (they are outside ``make signoff``), and
CI, which ran on a clean clone of the same code at commit f380d3c before the bench's last change
(9 minutes).
