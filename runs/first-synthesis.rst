First synthesis and the bank count
==================================

The first synthesis of the full RTL was run at 6, 8 and 10 shadow banks, at
high effort at the slow corner, before scan, clock tree and repair. The RTL
elaborated and linted clean at all three counts.

.. list-table::
   :header-rows: 1

   * - ``SHADOW_BANKS``
     - cells
     - flops
   * - 6
     - 38,730
     - 7,938
   * - 8
     - 43,518
     - 8,830
   * - 10
     - 47,598
     - 9,722

Each bank adds about 2,200 cells and 430 flops. The placed count adds scan
muxing, hold buffers on the SRAM inputs, the clock tree and timing repair to
the synthesized count. On a stand-in of similar size, hold repair alone added
about 3,900 buffers, so roughly 48,000 to 50,000 placed cells are expected at
8 banks and 52,000 to 54,000 at 10 (estimate).

``SHADOW_BANKS`` was set to 8, which comes nearest the planned 50,000 placed
cells and keeps the three-pair north row inside the first outline. At 10 banks
the east column also needs 173 um of height against a core of about 144 um, so
that count would have needed a different bank arrangement.

The first placement at 8 banks (run ``first-placement``, RTL commit 92203a4)
had 44,761 cells and 9,275 flops, of which 97 are on ``hclk``. It set the die
at 195.696 x 131.220 um, 53.97% utilized at the floorplan. The flop count
needed 24 ``clk`` chains of at most 400 flops plus one ``hclk`` chain, so the
scan interface was widened from 24 to 26 chains.

Not checked here: timing after the clock tree, and the placed cell count
after repair, which the routed runs give.
