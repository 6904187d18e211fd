b10-final
=========

The kept layout of the ten-bank derivative, with the decision queue fix of the derivative's patch (run
``queue-defect``), in the working build folder: ``make b10-synth``, ``b10-final``, ``b10-views-update``,
``b10-targets`` and ``b10-check-views``, then the whole sign-off command with ``--record`` on
``signoff/snc_router_b10.toml`` (29 minutes), which wrote the derivative's row of ``runs/signoff.csv``.

The fix changed only the egress. Synthesis gave 40,249 cells and 9,761 flops (40,073 and 9,743 before),
and read the egress's new path from ``dec1_ready`` through port 1's queue pop into the wait masks of
port 0 as its worst, at -208.8 ps. Placement met timing at +44.5 ps and the layout closed with the same
settings and outline as run ``b10-first``.

The first try at the scan chain listing failed on every chain: repair had rebuffered the long net behind
``scan_en``'s new port buffer with a pair of inverters, and the listing followed the scan enable tree
through buffers alone, so it took the scan gates for logic. It now follows pairs of inverters too, and
the release's listing is unchanged.

::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 12 (all): ... snc_sram_256x64.sv:17: 'ce & ~rst' stuck at 1
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS snc_router_b10: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``b10-first``
     - ``b10-final``
     - target
   * - setup and hold slack, sign-off
     - +50.5 ps, +14.3 ps
     - +47.8 ps, +14.1 ps
     - at least 0, hold at least +10 ps
   * - setup and hold slack, flow (slow, fast)
     - +44.1 ps, +14.6 ps
     - +39.3 ps, +14.2 ps
     -
   * - placed cells, synthesized cells
     - 45,819, 40,073
     - 46,290, 40,249
     - about 48,000 (estimate)
   * - ``clk`` insertion and skew at the slow corner
     - 291.1 ps, 37.1 ps
     - 285.4 ps, 34.9 ps
     - 350 ps, 80 ps
   * - SLVT share of cells
     - 5.9%
     - 4.4%
     - 35%
   * - flops behind clock gates, unit gate distance
     - 98.4%, 7.8 um
     - 98.4%, 7.8 um
     - 92%, 15 um
   * - idle and quarter load over full load
     - 3.85%, 35.76%
     - 3.69%, 35.91%
     - 15%, 40%
   * - full-load power, sign-off
     - 54.34 mW
     - 54.34 mW (estimate, SRAMs at the limits' figures)
     -
   * - static IR drop
     - 1.875%
     - 1.813%
     - 2.4%
   * - scan chains, longest; capture
     - 26, 386 flops; 9,739 of 9,739 clocked
     - 26, 387 flops; 9,757 of 9,757 clocked, 0 mismatches
     - 400 flops; every flop
   * - four-state, SRAM enables
     - 0 unknown, pass
     - 0 unknown, pass
     -
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - overflow at the first global route, router markers
     - 0, 0
     - 0, 0
     -
   * - view check, largest gap (slow, fast)
     - 0.9 ps, 0.5 ps
     - 1.0 ps (setup of ``dec0_opcode[1]``), 0.5 ps (setup of ``rcl_addr[13]``)
     -

The layout picture is ``doc/layout_b10.png``, drawn from this layout.
