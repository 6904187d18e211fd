Integration notes
=================

``snc_router`` is a flat hard block placed against a memory-side mesh stop. All
mesh ports are on its west edge, which abuts the mesh stop, and AHB-Lite and
the test ports are on the south edge. The north and east edges carry no signal
pins. The outline was fixed at RTL freeze: the die is 188.784 x 126.360 um
around a core of 186.624 x 124.200 um (see Design plan, Floorplan).

What the ports and registers do is defined in the Interface specification.
These notes cover what the chip must provide around the block. Release 1.1 is
the layout of release 1.0 with one functional ECO, which adds the first-error
log ``ERR_LOG`` (ECO 1: first-error log). The ECO adds 808 cells and removes
380, moves none, and keeps the ports, pins, outline, power grid and clock tree,
which gains 28 sinks. Figures come from run ``eco1`` where the ECO changed them
and from run ``release-1.0`` (commit c7509e4) otherwise, whose layout was first
built in run ``closure-2`` (commit c2ea4ee, see ``runs/closure-2.rst``). Each
table names its run.

Release 1.0 and 1.1 have one known functional defect, which release 1.3 fixes
(ECO 2: decision queue fix). While the oldest decision in a port's queue waits
for an older decision on its line that is still in the other port's queue,
that queue holds nine decisions instead of ten, and a tenth overwrites the
oldest, whose decision is lost (``runs/queue-defect.rst``). A chip can meet it
only when all of the following hold:

- both request ports send requests for one line within a few cycles, so that
  the later one waits for the earlier one at the other decision port,
- the mesh holds the other port's decisions back with its ``dec{p}_ready``
  until the earlier decision has moved up to that port's output register, and
- nine more decisions join the waiting port's queue before the other port's
  decision is accepted, which takes a steady stream of requests on the waiting
  port while the other port is held.

A mesh stop that keeps both ``dec{p}_ready`` high never meets it. A chip that
integrated release 1.0 or 1.1 takes release 1.3, which keeps the outline,
pins, pin order, clock tree and placement of release 1.1. The ten-bank
derivative has the same fix.

The layout of release 1.3 (run ``eco2``) adds 718 cells and removes 417,
moves none, and adds 20 flops to the tree and to scan chain 5, which grows to
369 flops (8,869 scan cells in all). Its views are kept in
``views/release-1.3/``.

Release 1.0 to 1.3 have four more faults, which release 1.4 fixes (ECO 3:
recall queue, port grants and map copies in reset). The recall port sends at
most one recall in two cycles, so a flush that asserts ``rst_n`` at the first
cycle with ``rcl_valid`` low can drop queued recalls; allocating traffic on
both ports can stop a walk for as long as it lasts; two ports that allocate in
different banks at a full recall queue can hold one of them for good; and
``rst_n`` falling within the skew of the map copies' reset arrival at the
``clk`` edge of a map write can leave the copies different. The flush before
``rst_n`` alone, walks under allocating traffic and a reset during map writes
are safe only on release 1.4.

Release 1.4 is the same RTL with the three patches laid out anew by the
release's flow (run ``r14``): the outline, pins and pin order are those of
release 1.0, and the placement, clock tree, scan chains (26 chains, at most
351 flops, 8,863 scan cells) and views are new. Its views are in ``views/``,
and a chip that integrated release 1.3 takes them with new timing. Its worst
setup slack at sign-off is +42.8 ps and its hold slack +14.1 ps. The map
copies now stop one ``clk`` edge after ``rst_n`` falls, so a map write whose
transfer ends in ERROR because of the reset can have been applied to both.

Ports
-----

West edge, north to south. The groups keep this order, and the spans are those
of the abstract of run ``release-1.0``, measured from the die's south-west
corner. Each request port's pins are spread over the 42 um height of the
affinity map that faces it. Both decision ports, the recall port and the credit
return lie between the two maps, and ``clk`` and ``rst_n`` lie at the south end
of the edge.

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
     - 82.2 to 124.2 um
   * - 2
     - decision port 0
     - ``dec0_valid``, ``dec0_ready``, ``dec0_slice[4:0]``, ``dec0_chgrp[2:0]``,
       ``dec0_snoop[3:0]``, ``dec0_addr[51:0]``, ``dec0_core[4:0]``,
       ``dec0_opcode[3:0]``
     - 75
     - 71.1 to 81.5 um
   * - 3
     - decision port 1
     - ``dec1_*``, as port 0
     - 75
     - 59.9 to 70.3 um
   * - 4
     - recall
     - ``rcl_valid``, ``rcl_ready``, ``rcl_addr[51:0]``, ``rcl_owners[3:0]``,
       ``rcl_cause[1:0]``
     - 60
     - 50.8 to 59.1 um
   * - 5
     - credit return
     - ``crd_valid[31:0]``
     - 32
     - 45.7 to 50.1 um
   * - 6
     - request port 1
     - ``req1_*``, as port 0
     - 63
     - 3.0 to 45.0 um
   * - 7
     - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - 2.2 to 2.3 um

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

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and every
output to see 4 fF on the mesh ports and 10 fF on the south edge.

Port budgets
------------

The block leaves a fixed share of each port's cycle to the outside, for
inputs and outputs alike:

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - counted from
     - reason
   * - request, decision, recall, credit return
     - 400 ps
     - mean ``clk`` arrival at the block's registers
     - the mesh stop abuts
   * - AHB-Lite, ``hresetn``
     - 1.25 ns
     - mean ``hclk`` arrival at the block's registers
     - the fabric lies across the die
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1.25 ns
     - mean ``clk`` arrival, also for the ``hclk`` chain
     - the test controller sits with the clock controller

On a mesh input the outside may take up to 400 ps from the ``clk`` edge at the
block's mean register arrival to the pin. On a mesh output the block leaves the
outside 400 ps from the pin to the next such edge. AHB-Lite works the same way
with 1.25 ns and the mean ``hclk`` arrival. The chip meets these budgets when
the mesh stop's registers on these ports are clocked at the block's mean
arrival. Any difference between the two moves time from one side's budget to
the other. The registers at the ports lie close to the mean:

.. list-table:: Clock arrival at the registers, sign-off run of ``release-1.0``
   :header-rows: 1

   * - corner
     - mean ``clk`` arrival
     - farthest ``clk`` port register from the mean
     - mean ``hclk`` arrival
     - farthest ``hclk`` port register from the mean
   * - slow
     - 242.9 ps
     - 10.5 ps (758 port registers)
     - 136.3 ps
     - 0.5 ps (82 port registers)
   * - typical
     - 180.0 ps
     - 13.0 ps
     - 102.3 ps
     - 1.4 ps
   * - fast
     - 144.7 ps
     - 16.8 ps
     - 83.3 ps
     - 2.2 ps

Registers at the ports
----------------------

Every payload output comes straight from a register, and every payload input
goes into a register through its load enable. The handshake inputs feed
control logic, and the handshake outputs pass one gate with the port reset.
Cell counts are from the final netlist of run ``release-1.0`` and include the
port buffers and hold buffers.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - register
     - cells between pin and register
   * - ``req{p}_addr``, ``req{p}_core``, ``req{p}_opcode``
     - in
     - accept register (``u_ingress{p}.hash_*``) and skid register, with the
       skid select and load enable in front
     - 2 to 4
   * - ``req{p}_valid``
     - in
     - accept and skid valid, ready register, ingress clock gate enable
     - 2 to 9
   * - ``req{p}_ready``
     - out
     - ready register ANDed with the port reset synchronizer's output
     - 5 to 11
   * - ``dec{p}_slice`` to ``dec{p}_opcode``
     - out
     - decision queue output register (``u_egress{p}.out_word``)
     - 4 to 6, buffers only
   * - ``dec{p}_valid``
     - out
     - output valid and blocked registers, ANDed with the port reset
     - 4 to 11
   * - ``dec{p}_ready``
     - in
     - queue pop, credit count, blocking and the egress clock gate enable
     - 5 to 10
   * - ``rcl_addr``, ``rcl_owners``, ``rcl_cause``
     - out
     - recall output register (``u_recall.out_line``, ``rcl_owners``,
       ``rcl_cause``). ``rcl_addr[5:0]`` are tied low.
     - 4 to 6, buffers only
   * - ``rcl_valid``
     - out
     - released register ANDed with the port reset
     - 6 to 12
   * - ``rcl_ready``
     - in
     - recall queue pop and counters
     - 6 to 13
   * - ``crd_valid``
     - in
     - credit register (``u_monitor.credit_q``) with its synchronous reset
     - 2
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``
     - in
     - address phase register and state of ``u_ahb``
     - 2 to 7
   * - ``hwdata``
     - in
     - held write data (``u_bridge.held_wdata``)
     - 2 to 3
   * - ``hrdata``, ``hresp``, ``hreadyout``
     - out
     - registers of ``u_ahb``
     - 4 to 5, buffers only
   * - ``hresetn``
     - in
     - synchronous reset of the ``hclk`` domain, and ``u_bridge.hclk_reset_q``
     - 3 to 5

``req{p}_ready``, ``dec{p}_valid`` and ``rcl_valid`` fall with ``rst_n``
without a clock edge, through the port reset synchronizer. The ready inputs
carry the block's longest paths from a port. At the slow corner ``dec0_ready``
to ``u_egress0.array_count[3]`` has +60.3 ps of setup slack, ``dec1_ready`` to
``u_egress1.array_count[3]`` +65.0 ps and ``rcl_ready`` to ``u_recall.head[3]``
+72.6 ps. The worst path of the design has +45.8 ps, from the read data of the
SRAM in bank 1 to a register of that bank (an estimate, see What the views
leave out), and the worst path without an SRAM +48.0 ps, from the recall unit
to ``u_egress0``. The mesh stop should drive ``dec{p}_ready`` and ``rcl_ready``
straight from a register.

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
- A map write that changes ``HOME`` or ``SLICES`` of a usable entry or makes
  an entry usable, and a write that changes ``CTRL.GRANULE`` or makes a
  cluster's ``CLUSTER_SLICES`` byte non-zero, move the home of lines already
  cached without a walk, so software flushes the regions concerned first.
- A line that moves between two slices of one cluster is not tracked by the
  shadow. The cluster's own coherence must handle such a move.
- Recalls are part of normal traffic. Once the shadow is full, almost every
  update displaces a line, and the sustained workload then sends about one
  recall every four to five cycles (estimate).
- ``crd_valid`` returns at most one credit a slice in a cycle.

Clocks
------

``clk`` comes from the mesh stop's clock spine and enters at the south end of
the west edge, at the south-west corner. The specification limits its
insertion inside the block to 350 ps and its skew to 80 ps at the slow corner.
The spine balances the block with the mesh stop by reaching the block's pin
earlier than the mesh stop's registers by the block's mean insertion, which
Port budgets gives for each corner.

.. list-table:: ``clk`` insertion from the pin, run ``release-1.0``, clock tree script with extracted parasitics and 5% derates
   :header-rows: 1

   * - corner
     - latest sink
     - earliest sink
     - skew
     - earliest early arrival
     - SRAM clock pins
   * - slow
     - 280.1 ps
     - 246.5 ps (register in bank 7)
     - 33.7 ps
     - 206.9 ps
     - 252.3 to 273.6 ps
   * - typical
     - 205.0 ps
     - 178.7 ps
     - 26.4 ps
     - 154.0 ps
     - 182.2 to 203.6 ps
   * - fast
     - 166.5 ps
     - 136.4 ps
     - 30.1 ps
     - 118.3 ps
     - 142.9 to 165.8 ps

The latest, the earliest and the skew are late arrivals. The earliest early
arrival is the same tree with the 5% early derate, which hold analysis uses.
These figures are in ``build/snc_router/targets/clock_tree.txt`` after ``make
targets``.

The Liberty models (``snc_router_slow.lib`` and ``snc_router_fast.lib``) hold
the insertion in two ways.

- The ``clk`` pin has ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
  the earliest and latest insertion against the input transition at the pin.
  Chip clock tree synthesis balances the block with these.
- Every port arc is referenced to the edge at the ``clk`` pin, so it contains
  the insertion. A clock-to-output arc is the insertion plus the register and
  output path. A setup arc is the input path less the early insertion, and a
  hold arc is the late insertion less the shortest input path. This is why
  the mesh inputs show 57 to 173 ps of hold at the pin at the slow corner.

.. list-table:: Liberty models of run ``release-1.0``, rising clock edge of 0 ps transition, 4 fF on mesh outputs and 10 fF on AHB-Lite outputs
   :header-rows: 1

   * - arc
     - slow (SS, 0.63 V, 100 C)
     - fast (FF, 0.77 V, 0 C)
   * - ``clk`` insertion, min to max clock tree path
     - 210.2 to 257.8 ps
     - 120.7 to 154.1 ps
   * - ``clk`` minimum period
     - 964.4 ps
     - 624.7 ps
   * - setup, worst mesh input (``dec0_ready``)
     - 240.2 ps
     - 113.0 ps
   * - hold, worst mesh input (``req0_addr[44]``)
     - 173.4 ps
     - 101.7 ps
   * - clock to output, latest mesh output (``rcl_addr``)
     - 680.6 ps
     - 352.9 ps
   * - clock to output, earliest mesh output (``dec1_opcode``)
     - 433.2 ps
     - 238.8 ps
   * - ``clk`` insertion at 40 ps transition
     - 221.1 to 268.6 ps
     - 127.7 to 161.1 ps
   * - ``hclk`` insertion, min to max clock tree path
     - 119.7 to 130.4 ps
     - 72.8 to 79.8 ps

The clock tree paths of the release 1.1 models in ``views/`` (run ``eco1``) lie
within 0.2 ps of these; the other rows were not compared.

An output has two clock-to-output groups. The one marked with ``sdf_cond``
holds the early times, for hold.

What the integrator adds, and what not:

- Do not add the block's insertion again. It must not be entered as a clock
  latency or pin insertion delay at ``clk`` in chip timing, taken off the port
  budgets, or entered by hand in clock tree synthesis where the tool already
  reads the clock tree path arcs.
- Add the chip's own clock arrival at the ``clk`` pin and its uncertainty,
  which the models do not hold.
- Derate the model as any other cell by the chip's 5% cell delay derate
  (``set_timing_derate -cell_delay``), late and early. The clock-to-output
  and clock tree path arcs are nominal and need it. The setup and hold arcs
  already hold the block's own derates (5% on cells and wires, 10% on the
  SRAMs), so they must get no check derate (``-cell_check``), which would
  count them twice. ``make check-views`` times each model in this way against
  flat timing of the routed block.
- Add the real drivers and wires at the ports. The models were written without
  the driving cell of the block's constraints, so the chip's own driver
  transition and load select the table entries.
- There is no typical model. The typical row of the insertion table is for
  reference only.

``hclk`` is the 400 MHz fabric clock, asynchronous to ``clk``. It enters on
the south edge and drives a small tree at the south-west. The two clocks meet
only in the AHB bridge, through two-flop synchronizers with held data.
The AHB-Lite budget counts from the mean ``hclk`` arrival, so the fabric's
registers at this port should be balanced to it in the same way.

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

1. Stop sending requests to this router, and wait until a decision has been
   accepted for every request that it accepted on each port.
2. Write ``CTRL`` with ``MODE`` changed. The mode switch starts a walk that
   recalls every valid entry.
3. Wait until ``STATUS`` shows neither a pending mode trigger nor an active
   walk, and the mesh has accepted every recall (``rcl_valid`` low).
4. Assert ``rst_n``.

The block has no register that reports an empty recall queue, so step 3 uses
``rcl_valid``. ``STATUS.WALK_ACTIVE`` falls eight cycles after the walk's last
read, by when its last recall has entered the queue and, with nothing ahead
of it, been offered. A queued recall waits only for decisions on its line, so
once every decision has been accepted and ``STATUS`` shows the walk ended,
``rcl_valid`` is low only when the recall queue is empty. A request that is
still held at the hash stage when the walk starts can leave it after the
walker has passed its set, so step 1 must see every decision first.

A set whose ``LOST`` bit is set reports all four clusters on every miss. After
a flush, software clears the bit with a diagnostic write of an invalid entry.

Power grid and bumps
--------------------

M8 and M9 carry only power, and signals stay on M1 to M7. The grid and the
bumps below are those of ``flow/settings.mk`` and ``flow/grid.tcl``, as
placed in run ``release-1.0``. The IR check reads the feed points from
``signoff/snc_router.power.toml``, which the grid stage writes and compares.

.. list-table::
   :header-rows: 1

   * - item
     - as modelled
   * - bump array
     - 50 um pitch, VDD and VSS alternating in both directions, centred on the
       die
   * - bumps over the block
     - 12 in 4 columns and 3 rows, 6 of each net
   * - bump centres from the die's south-west corner
     - x = 19.392, 69.392, 119.392 and 169.392 um, y = 13.180, 63.180 and
       113.180 um. VDD where column plus row is even, so the south-west bump
       is VDD.
   * - landing pad
     - 20 um square, wholly over the die (assumed)
   * - M9 straps
     - vertical, the full core height. Four under each bump column (VDD, VSS,
       VDD, VSS from the west) and a VDD and VSS pair midway between columns.
       2.4 um wide at 2.4 um spacing, 3.2 um wide under the columns east of
       the first bank.
   * - feed points
     - each bump feeds both M9 straps of its own net under its pad, at 8 um
       below, at and 8 um above its centre: 36 points a net
   * - M8 straps
     - horizontal, 1.6 um wide at 12.96 um pitch over the logic, 2.0 um wide
       at 6.48 um pitch over the bank rows
   * - M7, M6, M5 straps
     - 0.544 um at 10.8 um pitch (5.4 um over the banks), 0.288 um and
       0.12 um at 5.4 um pitch. M1 and M2 rails follow the rows.

Each 20 um pad lies over four M9 straps, two of each net. The chip's bump
design is asked to confirm the following.

- The pad size, and that each pad connects to both straps of its own net under
  it and to neither strap of the other net.
- That the chip's bump array falls on the centres above once the block is
  placed, with a VDD bump at the south-west.
- The current per bump. At the sign-off power check's 47.81 mW at 0.7 V the
  block draws about 68 mA, or about 11.4 mA a bump of each net if the six share
  it evenly, and 14.2 mA at 1.25 times that power (estimate, run ``release-1.0``).

The block's limit is a static drop of 3% per rail at 1.25 times full-load
power, which is 2.4% at full-load power, from the pads to the cells. The
analysis holds the pads at ideal supplies, so the drop from the supply to the
pads belongs to the chip, which must keep its own share to what remains after
the block's 3%.

.. list-table:: Static IR drop, sign-off run of ``release-1.0`` at 47.81 mW, typical corner
   :header-rows: 1

   * - rail
     - drop
     - limit at full load
     - worst point
   * - VSS
     - 1.516% (10.6 mV)
     - 2.4%
     - clock gate of the imbalance monitor at the south-west corner (1.7,
       4.3 um)
   * - VDD
     - 1.045% (7.32 mV)
     - 2.4%
     - SRAM of map 1 (30.3, 24.1 um)

The IR maps of both rails are ``doc/ir_vdd.png`` and ``doc/ir_vss.png``.

Power
-----

Standard-cell power comes from the project's power script on the routed
netlist with extracted parasitics at the typical corner, with activity from
the bench runs ``workload``, ``quarter`` and ``idle``. SRAM power is the
specification's, 2.5 mW active and 0.2 mW idle for each 256x64 bank, 1.5 mW
and 0.1 mW for each 256x32 map. The specification gives no figure between
active and idle, so at quarter load the loaded port's map and all eight banks
are counted as active, which is an upper bound. Every SRAM figure, and so every
total, is an estimate.

.. list-table:: Power of run ``release-1.0``, typical corner
   :header-rows: 1

   * - load
     - standard cells
     - of which clock network
     - SRAMs as specified
     - total (estimate)
   * - full (``workload``, 1.81 requests a cycle)
     - 13.209 mW
     - 4.168 mW
     - 23.0 mW
     - 36.2 mW
   * - quarter (``quarter``, 0.52 requests a cycle on one port)
     - 4.753 mW
     - 1.928 mW
     - at most 21.6 mW
     - at most 26.4 mW
   * - idle (``idle``, clocks running, no requests)
     - 0.419 mW
     - 0.249 mW
     - 1.8 mW
     - 2.2 mW

The specification's ratios hold on the standard cells: idle is 3.18% of full
load (limit 15%) and quarter load 35.98% (limit 40%).

The sign-off power check of the same run reports 47.81 mW for ``workload``:
13.07 mW of standard cells and 34.74 mW of SRAMs. Its SRAM share is the 23.0 mW
above plus the 11.74 mW that the SRAMs' own Liberty models carry, so it is
higher than the table's total. The IR figures rest on that higher power.

Scan and test
-------------

The chains are stitched by the layout flow, and the RTL ties ``scan_out``
low, so only the routed netlist has chains. There are 26 chains of at most 400
flops, and the ``hclk`` flops have a chain of their own.

.. list-table:: Scan chains, run ``eco1``
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 2 to 14, 17 to 25
     - ``clk``
     - 349
     - inverted
   * - 16
     - ``clk``
     - 377 (the 28 flops of ECO 1 after ``u_cfg.map_error_count[10]``)
     - inverted
   * - 1
     - ``clk``
     - 348
     - upright
   * - 15
     - ``hclk``
     - 97
     - inverted

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, entering and leaving
through an AND gate with ``scan_en``. The scan flops are ASAP7 SDFH cells,
which have only an inverted output, so the data inverts at every flop.

The scan order is listed in ``views/snc_router_scan_chains.csv``, one line per
flop, for chip-level pattern generation. ``make scan-chains`` writes it with
``scripts/scan_chains.py`` from the stitch stage's chain list and the final
netlist, and fails when the netlist lacks a listed flop, a line cannot be read,
or a link of a chain in the netlist differs from the list.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``chain``, ``scan_in``, ``scan_out``, ``clock``, ``length``
     - the chain, its ports, its clock pin and its number of flops
   * - ``position``
     - 1 for the flop next to ``scan_in``, ``length`` for the one next to
       ``scan_out``
   * - ``flop``
     - instance name in the final netlist, without the escape character
   * - ``inverted``
     - 1 where the flop holds the complement of the bit shifted in at
       ``scan_in``

Test control signals:

- ``scan_en`` drives the SE pin of every scan flop, the test enable of every
  clock gate and the chain gates at both ends, so every gate is open during
  shift. Every SRAM enable is held low while it is high.
- ``test_mode`` bypasses both reset synchronizers (``u_reset_sync`` and
  ``u_port_reset_sync``, each a kit AO22 after the two flops). While it is
  high, ``rst_n`` is the ``clk`` domain's reset and the port enable directly.
  The synchronizer flops are on no chain.
- ``hresetn`` is a synchronous input of the ``hclk`` domain and needs no
  bypass.

Clock controller
~~~~~~~~~~~~~~~~

Shift and capture pulses arrive on ``clk`` from the chip's on-chip clock
controller. The block expects the launch-on-capture scheme: ``scan_en`` falls
after the last shift edge and stays low while the controller sends the launch
and capture pulses at the functional period, so it never switches at speed
("Test Generation for Designs with On-Chip Clock Generators", section 1).
During shift the controller passes the tester's shift clock with ``scan_en``
high, and during capture it holds the shift clock off and passes the
functional pulses, as with the clock control of that document's section 2.
Burst and individually selected pulses both suit the block. A test session
runs as follows.

1. With both clocks stopped, set ``test_mode`` high and hold ``rst_n`` high.
   ``test_mode`` stays high for the whole session, in shift and capture alike.
2. Set ``scan_en`` high and shift at 100 MHz on ``clk`` and ``hclk`` together,
   from the same shift clock and in phase, because the scan ports of the
   ``hclk`` chain are timed against ``clk``. Loading takes 349 shift cycles.
3. Stop both clocks and set ``scan_en`` low.
4. Capture with pulses of one clock only: ``clk`` at its 1 ns period with
   ``hclk`` held off, or ``hclk`` at its 2.5 ns period with ``clk`` held off.
5. Stop both clocks, set ``scan_en`` high and shift out while the next pattern
   shifts in.
6. To leave test, set ``rst_n`` low, then ``test_mode`` low, then release
   ``rst_n`` with ``clk`` running. The block then starts from a functional
   reset and clears the shadow as after power-up.

Rules that follow from the gates and the bypass:

- ``scan_en`` and ``test_mode`` may change no later than 1.25 ns after a
  ``clk`` edge, counted as for the port budgets, and the next edge of either
  clock must follow at least one shift period (10 ns) later. The sign-off run times both signals as constants
  in each mode, and only the layout flow's own constraints time their changes,
  over ten ``clk`` periods.
- While ``test_mode`` is high, ``rst_n`` reaches every synchronous reset of the
  ``clk`` domain without a register, and the functional timing does not cover
  that path at speed. ``rst_n`` must therefore hold still from the last shift
  edge to the last capture pulse. It may change during shift, where its path is
  bounded to 1 ns (at the slow corner +223.4 ps to the registers and
  +138.8 ps to the ready and valid outputs, sign-off run of ``release-1.0``).
- In capture the clock gates follow their enables, which come from scanned
  registers, so a gated branch pulses only where the loaded state opens its
  gate. Pattern generation must model the gates.
- The SRAMs have no bypass. In capture an SRAM is read or written whenever the
  loaded state asks for it, and its read data must be treated as unknown. The
  block has no memory self-test. The banks can be written and read through the
  diagnostic window and the maps through the map window.
- ``hclk`` must come through the controller too, or be stopped by it. The two
  clocks are asynchronous and the bridge's crossings are bounded rather than
  timed, so a window that pulses both gives captures that cannot be predicted.
  "Test Generation for Designs with On-Chip Clock Generators" keeps such
  clocks out of one window (section 3.1), turns clocks off outside the capture
  window (section 3.2), and pulses the same set of clocks at launch and capture
  (section 4). Each ``hclk`` capture pulse is
  covered by the ``func`` timing of ``hclk``, and each ``clk`` pulse by that of
  ``clk``.

If the chip applies logic self-test with pseudo-random patterns through these
chains, two points from "Built-In Self-Test with Weighted Random Pattern
Hardware" apply.

- The block contains wide equality compares (the 38-bit tag compare in every
  bank and the 46-bit compare of both ports' lines against the recall queue),
  which uniform random patterns rarely satisfy. They need weighted or
  deterministic patterns (section 1).
- The number of scan cells and inputs (8,849 scan cells in run ``eco1``)
  should share no factor with the period of the random source (section 2).

What the views leave out
------------------------

- SRAM timing. The SRAMs have typical views only, which serve the slow and
  fast corners alike with twice the cell derate (10%). Every figure on a path
  through an SRAM is an estimate.
- SRAM power. The SRAM figures above are the specification's and the models'
  own, both estimates.
- The inside of the SRAMs. DRC and LVS take them as black boxes, built from
  their LEF pins.
- Devices. The kit has no LVS deck, so LVS traced the metal and vias of the
  GDS to the cells' pins and extracted no device. The kit has no antenna
  rules either.
- Most of the DRC windows. The deck runs on a random draw of 50 of the die's
  247 windows. The draws run on the release 1.0 layout are given in
  ``runs/release-1.0.rst``, and the one on release 1.1 in ``runs/eco1.rst``. The report does not name the windows, so the union
  of the draws is not known. 45,608 markers of the release run's draw lie in
  15 rules that stock blocks break too, and were not judged.
- The wire behind ``req0_addr[44]``. That port's only buffer sits far inside
  the core, behind 1.4 kOhm and 13.5 fF of wire, and a Liberty pin is one
  lumped load. The models therefore put the port's data about 4 ps late: 4.0 ps
  optimistic for hold at the slow corner and 3.4 ps at the fast one, where the
  port holds by 27.1 ps in flat timing (run ``view-gap``). Every other port
  agrees with flat timing within 1.1 ps.
- Crosstalk. No timing or noise analysis with coupling was run, and one set of
  RC rules serves the slow and fast corners.
- Dynamic IR drop and electromigration. Only the static drop was analysed,
  with ideal supplies at the pads.
- Glitch power. Activity comes from simulations without cell delays.
- Shift timing in the Liberty models. They are written in the ``func`` mode
  with ``scan_en`` and ``test_mode`` low, so the scan ports, ``scan_en`` and
  ``test_mode`` have no arcs. The chip times shift with ``shift.sdc``, the
  netlist and the SPEF.
- A typical Liberty model, power in the models and the outline. The area of
  the Liberty cell (12,811.5 um2) is not the outline, which the LEF gives.
- Routing over the block. The LEF obstructs M1 to M9 over the whole outline,
  and its VDD and VSS pins are the M9 straps.

Ten-bank derivative
-------------------

``snc_router_b10`` is the same design with ten shadow banks, for a chip that
wants 2,560 tracked sets. It has the ports, pin order, clocks, modes, budgets
and register map of ``snc_router`` at release 1.1, and ``ID`` reads
0x534E010A. Its views carry its own name, so that a chip can hold both blocks,
and are kept in ``views/snc_router_b10/``. Its decision queue holds the ten
decisions that the specification gives also while its head waits for the other
port, which the released ``snc_router`` does not (``runs/queue-defect.rst``).
Figures are from run ``b10-final``.

.. list-table::
   :header-rows: 1

   * - item
     - ``snc_router_b10``
   * - die and core
     - 203.040 x 136.080 um around a core of 200.880 x 133.920 um
   * - west edge, pin centres from the south-west corner
     - request port 0 91.9 to 133.9 um, decision port 0 77.9 to 91.0 um,
       decision port 1 63.9 to 77.0 um, recall 52.5 to 63.0 um, credit
       return 46.1 to 51.6 um, request port 1 3.2 to 45.2 um, ``clk`` and
       ``rst_n`` 2.2 to 2.3 um
   * - south edge, pin centres from the south-west corner
     - ``hclk`` and ``hresetn`` 2.2 to 3.4 um, AHB-Lite 9.8 to 127.0 um, test
       133.4 to 200.9 um
   * - input ports
     - each port's first buffer within 10 um of its pin, so the models and
       flat timing agree within 1.0 ps at every port
   * - ``clk`` insertion and skew
     - 285.4 ps and 34.9 ps at the slow corner, 171.9 ps and 27.0 ps at the
       fast one
   * - scan
     - 26 chains, the longest 387 flops, listed in
       ``views/snc_router_b10/snc_router_b10_scan_chains.csv``
   * - bumps over the block
     - 12 in 4 columns and 3 rows at 50 um pitch, centred on the die:
       x = 26.52, 76.52, 126.52 and 176.52 um, y = 18.04, 68.04 and
       118.04 um, VDD at the south-west
   * - full-load power, static drop
     - 54.34 mW with the SRAMs at the figures of the limits (estimate), 1.813%
       against 2.4%

The chip's bump design is asked to confirm the bump centres above, as for
the block, since an array that is offset from them puts fewer bumps on the die.

Hand-off
--------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - routed block merged with the standard cell layouts. The kit's SRAMs
       have no layout and stay empty cells.
   * - LEF
     - abstract with the signal pins on M4 (west) and M5 (south), VDD and VSS
       on the M9 straps, and obstructions on M1 to M9 over the outline
   * - Liberty
     - timing model of the ports in the ``func`` mode, one per corner (slow and
       fast), with the ``clk`` and ``hclk`` insertion
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed block, one per corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - scan chains
     - ``views/snc_router_scan_chains.csv``, committed with its generator

Power reports for idle, quarter and full load and the IR maps are handed off
with the views. The README states whether the block is signed off.
