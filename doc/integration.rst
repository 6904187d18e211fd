Integration notes
=================

``snc_router`` is a flat hard block placed against a memory-side mesh stop. All
mesh ports are on its west edge, which abuts the mesh stop, and AHB-Lite and
the test ports are on the south edge. The north and east edges carry no signal
pins. The outline was fixed at RTL freeze: the die is 188.784 x 126.360 um
around a core of 186.624 x 124.200 um (see Design plan, Floorplan).

What the ports and registers do is defined in the Interface specification.
These notes cover what the chip must provide around the block.

Ports
-----

West edge, north to south. The groups keep this order, and the spans are those
of the routed layout of run ``rtl-freeze``, measured from the die's south-west
corner.

.. list-table::
   :header-rows: 1

   * - order
     - group
     - signals
     - pins
     - span from the south-west corner
   * - 1
     - request port 0
     - ``req0_valid``, ``req0_ready``, ``req0_addr[51:0]``, ``req0_core[4:0]``,
       ``req0_opcode[3:0]``
     - 63
     - 104.9 to 124.2 um
   * - 2
     - decision port 0
     - ``dec0_valid``, ``dec0_ready``, ``dec0_slice[4:0]``, ``dec0_chgrp[2:0]``,
       ``dec0_snoop[3:0]``, ``dec0_addr[51:0]``, ``dec0_core[4:0]``,
       ``dec0_opcode[3:0]``
     - 75
     - 80.4 to 103.4 um
   * - 3
     - recall
     - ``rcl_valid``, ``rcl_ready``, ``rcl_addr[51:0]``, ``rcl_owners[3:0]``,
       ``rcl_cause[1:0]``
     - 60
     - 60.5 to 78.9 um
   * - 4
     - credit return
     - ``crd_valid[31:0]``
     - 32
     - 49.4 to 59.0 um
   * - 5
     - request port 1
     - ``req1_*``, as port 0
     - 63
     - 28.6 to 47.8 um
   * - 6
     - decision port 1
     - ``dec1_*``, as port 0
     - 75
     - 4.0 to 27.0 um
   * - 7
     - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - 2.2 to 2.5 um

South edge.

.. list-table::
   :header-rows: 1

   * - group
     - signals
     - pins
     - span from the south-west corner
   * - fabric clock and reset
     - ``hclk``, ``hresetn``
     - 2
     - 2.2 to 3.3 um
   * - AHB-Lite
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 93
     - 9.3 to 118.0 um
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[25:0]``, ``scan_out[25:0]``
     - 54
     - 123.9 to 186.6 um

The block is timed with 400 ps outside it on every mesh port, input and output
alike, because the mesh stop abuts. AHB-Lite and the test ports get 1.25 ns
outside the block, because the fabric lies across the die. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and every output to see 4 fF
on the mesh ports and 10 fF on the south edge.

Handshakes with the mesh stop
-----------------------------

- Every port is valid/ready. A decision or a recall holds its payload until it
  is accepted.
- The mesh must drain the recall port independently. ``rcl_ready`` must never
  wait on this router's request or decision ports, because allocating requests
  are held while the recall queue has no free entry.
- The mesh must apply the decisions of both ports and the accepted recalls on
  one line in the order of their handshakes. The router's own order rules
  rely on it.
- Software flushes an address region before a map write that changes its
  ``HOME`` or ``SLICES``, because such a write moves the home of cached lines
  without a walk.
- A line that moves between two slices of one cluster is not tracked by the
  shadow. The cluster's own coherence must handle such a move.
- Recalls are part of normal traffic. Once the shadow is full, almost every
  update displaces a line, and the sustained workload then sends about one
  recall every four to five cycles (estimate).
- ``crd_valid`` returns at most one credit a slice in a cycle.

Clocks
------

``clk`` comes from the mesh stop's clock spine and enters at the south end of
the west edge, at the south-west corner. Its insertion delay inside the block
is at most 350 ps and its skew at most 80 ps, so the spine can balance the
block with the mesh stop. The Liberty model carries the measured insertion.

``hclk`` is the 400 MHz fabric clock, asynchronous to ``clk``. It enters on
the south edge and drives a small tree at the south-west. The two clocks meet
only in the AHB bridge, through two-flop synchronizers with held data.

Both clocks run at 100 MHz in scan shift.

Resets
------

``rst_n`` resets the ``clk`` domain. It may be asserted at any time, and
``req{p}_ready``, ``dec{p}_valid`` and ``rcl_valid`` fall at once without an
edge. It is released synchronously inside the block. ``hresetn`` resets the
``hclk`` domain and must be released in step with ``hclk``, as AHB-Lite
requires.

After ``rst_n`` is released, the block clears the shadow within 300 cycles
and then sets ``STATUS.INIT_DONE``. The maps have no reset value, so software
must write all 256 entries after power-up, and then the thresholds, cluster
slice sets and ``CTRL.ENABLE``. The request ports stay not ready until then.

A reset of ``hclk`` alone returns the AHB-Lite slave to idle and leaves routing,
configuration and the shadow untouched.

A reset of ``clk`` alone drops every request in flight, every decision and
recall not yet accepted, and all tracking in the shadow, without sending
recalls. Every AHB-Lite transfer during it ends with ERROR. The system must
therefore flush the lines that the shadow tracks before it asserts ``rst_n``
alone. One way that follows from the Interface specification is as follows.

1. Stop sending requests to this router.
2. Write ``CTRL`` with ``MODE`` changed. The mode switch starts a walk that
   recalls every valid entry.
3. Wait until ``STATUS`` shows neither a pending mode trigger nor an active
   walk, and the mesh has accepted every recall (``rcl_valid`` low).
4. Assert ``rst_n``.

The block has no register that reports an empty recall queue, so step 3 uses
``rcl_valid``.

A set whose ``LOST`` bit is set reports all four clusters on every miss. After
a flush, software clears the bit with a diagnostic write of an invalid entry.

Power and IR
------------

M8 and M9 carry only power, and signals stay on M1 to M7. The block expects
bumps at 50 um pitch in a checkerboard of VDD and VSS over it, with M9 straps
of both nets under every bump row.

The IR analysis assumes a 20 um square landing pad under each bump, and models
each bump as feed points on every M9 strap of its net under that pad. We ask
the chip's bump design to confirm the pad size, that each pad connects to
every M9 strap of its net beneath it, and that the bump array lies on the same
50 um grid as the block's straps.

The block's limit is a static drop of 3% per rail at 1.25 times full-load
power, which is 2.4% at full-load power, from the bump pads to the cells. The
drop from the supply to the pads adds to it and belongs to the chip's share of
the budget, so the chip must keep its own share to what remains after the
block's 3%. The analysis counts every SRAM as active at once (2.5 mW a bank,
1.5 mW a map). No IR run has been made at the time of writing, and the IR maps
come with the hand-off.

Scan and test
-------------

- There are 26 chains (``scan_in[25:0]``, ``scan_out[25:0]``), each of at most
  400 flops, and the ``hclk`` flops are on a chain of their own. In run
  ``rtl-freeze`` the 25 ``clk`` chains hold 348 or 349 flops and the ``hclk``
  chain 97. The chains are
  stitched by the layout flow. The RTL ties ``scan_out`` low, so only the
  routed netlist has chains.
- The scan flops are ASAP7 SDFH cells, whose output is inverted, so the data
  inverts at every flop along a chain. Chain lengths and their inversion come
  from the flow's scan report.
- ``scan_en`` drives the SE pin of every scan flop and the test enable of every
  clock gate, so every gate is open during shift. Every SRAM enable is held low
  during shift.
- ``test_mode`` bypasses the reset synchronizer, so the tester drives the
  ``clk`` domain's reset directly through ``rst_n``. The synchronizer's own
  flops are not scanned.
- The SRAMs have no bypass, and their read data must be treated as unknown in
  capture. The block has no memory self-test. The banks can be written and read
  through the diagnostic window and the maps through the map window.

Shift and capture pulses arrive on ``clk`` from the chip's on-chip clock
controller.

- During shift the controller passes the tester's slow shift clock with
  ``scan_en`` high. During capture ``scan_en`` is low and the controller passes
  a short burst of functional-period pulses, which is the launch-on-capture
  scheme ("Test generation for designs with on-chip clock generators",
  sections 1 and 2). The block's ``func`` timing covers those pulses.
- ``scan_en`` is timed only against the 1.25 ns port budget. It must settle
  before the first capture pulse, which launch-on-capture allows.
- ``clk`` and ``hclk`` are asynchronous, so the controller must not pulse both
  in one capture window, because captures across skewed domains cannot be
  predicted (same document, section 3). The separate ``hclk`` chain allows each
  domain to be captured alone.

If the chip applies logic self-test with pseudo-random patterns through these
chains, two points from "Built-in self-test with weighted random pattern
hardware" apply.

- The block contains wide equality compares (the 38-bit tag compare in every
  bank and the 46-bit compare of both ports' lines against the recall queue),
  which uniform random patterns rarely satisfy. They need weighted or
  deterministic patterns (section 1).
- The number of scan cells and inputs should share no factor with the period
  of the random source (section 2).

Hand-off
--------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - routed block merged with the SRAM layouts
   * - LEF
     - abstract with pins, routing obstructions on M1 to M7 and the M8 and M9
       power straps
   * - Liberty
     - timing model of the ports, one per corner (slow and fast). The SRAM arcs
       rest on a typical-only view, so those figures are estimates.
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed block, one per corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

Power reports for idle, quarter and full load and the IR maps are handed off
with the views. The README states whether the block is signed off.
