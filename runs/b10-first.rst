b10-first
=========

The first synthesis and layout of the ten-bank derivative ``snc_router_b10``, in the working build folder
at the content of commit 608be7f: ``make b10-synth``, ``b10-place``, ``b10-final``, ``b10-views``,
``b10-targets`` and ``b10-check-views``, then the whole sign-off command on
``signoff/snc_router_b10.toml`` (36 minutes). The derivative's section of the plan gives the design.

First synthesis
---------------

The release 1.1 RTL with ``SHADOW_BANKS`` = 10, synthesized with the release's script and settings:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (8 banks)
     - derivative (10 banks)
   * - cells
     - 36,437
     - 40,073
   * - flops
     - 8,849
     - 9,743
   * - cell area with scan flops
     - 6,174.8 um2 (release 1.0)
     - 6,810.4 um2
   * - macro area
     - 6,320.2 um2
     - 7,724.6 um2

At 54% starting utilization the derivative needs 26,917 um2 of core. The outline was fixed from this
synthesis at a core of 200.880 x 133.920 um (26,901.9 um2, 54.03%) in a die of 203.040 x 136.080 um.

Floorplan
---------

The floorplan stage placed three pairs along the north edge and a row of two pairs below the two eastern
north pairs, 17.28 um under them, against the east edge::

    east_edge_um    needed  131.3   core    133.9
    north_row_um    needed  185.0   core    200.9
    utilization_pct 54.03

The block's rule, two pairs stacked on the east edge, had stopped the stage with "outline too short"
before the east row plan was added to the settings.

Port buffers
------------

Every input port's first buffer is now held within 10 um of its pin, which fixes the fault that run
``view-gap`` found on release 1.0 for the derivative. Three tries failed on the way:

- With only the buffers of timing-driven global placement moved, the check at the end of the placement
  stage failed on 191 ports whose first cell stood 25 to 32 um in, such as ``crd_valid[0]`` at 29.6 um.
  The buffers that ``buffer_ports`` adds stood at their pins after repair (1.1 um), and
  ``improve_placement`` drew them back toward their loads.
- Held in place during ``improve_placement``, three ports still failed: ``scan_en``, whose net drives the
  two top buffers of the scan enable tree (131.8 and 60.5 um away), and ``test_mode``, whose only load is
  the inverter of the reset synchronizer's bypass. ``buffer_ports`` passes over both. Each input whose
  net is not a single buffer now gets one at its pin by ``insert_buffer`` (10 ports).
- With the buffers placed again after ``improve_placement``, the clock tree stage's legalization pushed
  14 of them out to 11 to 15 um (``crd_valid[11]`` at 15.3 um). The port buffers are now fixed from the
  placement stage on.

The kept run places 248 input port buffers at their pins. The view check's largest gap between the
models and flat timing is 0.9 ps at the slow corner (setup of ``dec0_snoop[0]``) and 0.5 ps at the fast
one (setup of ``rcl_addr[20]``), against 4.2 and 3.4 ps at ``req0_addr[44]`` on release 1.0.

Layout and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``eco1``)
     - derivative
     - target
   * - setup and hold slack, sign-off
     - +45.7 ps, +10.4 ps
     - +50.5 ps, +14.3 ps
     - at least 0, hold at least +10 ps
   * - setup and hold slack, flow (slow, fast)
     - +38.4 ps, +11.6 ps
     - +44.1 ps, +14.6 ps
     -
   * - placed cells, flops
     - 41,827, 8,849
     - 45,819, 9,739
     - about 48,000 (estimate)
   * - ``clk`` insertion and skew at the slow corner
     - 280.1 ps, 33.5 ps
     - 291.1 ps, 37.1 ps
     - 350 ps, 80 ps
   * - SLVT share of cells
     - 3.6%
     - 5.9%
     - 35%
   * - flops behind clock gates
     - 98.3%
     - 98.4%
     - 92%
   * - idle and quarter load over full load
     - 3.41%, 36.13%
     - 3.85%, 35.76%
     - 15%, 40%
   * - full-load power, sign-off
     - 47.86 mW
     - 54.34 mW (40.29 mW SRAMs, estimate)
     -
   * - static IR drop
     - 1.516%
     - 1.875%
     - 2.4%
   * - scan chains, longest
     - 26, 377 flops
     - 26, 386 flops
     - 400 flops
   * - scan capture
     - 8,849 of 8,849 flops clocked
     - 9,739 of 9,739 flops clocked, 0 mismatches
     - every flop
   * - overflow at the first global route, router markers
     - 6, 0
     - 0, 0
     -

The sign-off run passed 28 checks and failed two: ``rebuilt``, because the views had not yet been copied
to ``views/snc_router_b10/`` (``--only rebuilt`` passed after ``make b10-views-update``), and ``record``,
because ``runs/signoff.csv`` had no row for the derivative yet. The mutant check drew the survivor that
the block's draw also leaves, a bank SRAM's enable held during reset, which no port shows::

    PASS  slack        39 of 39 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 1772 s
            note: survivor 12 (all): ... snc_sram_256x64.sv:17: 'ce & ~rst' stuck at 1
    PASS  ir           2 of 2 items passed, 1977 s
    SIGNOFF FAIL snc_router_b10 (not signed off): 28 passed; failed: rebuilt, record

The bench's figures at ten banks against release 1.1: 1.862 requests a cycle (1.81), 8 cycles of
uncontended latency (8), 1.847 with a cluster hovering at its threshold (1.821) and 1.727 during a walk
(1.719).
