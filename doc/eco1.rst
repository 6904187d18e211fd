ECO 1: first-error log
======================

Release 1.0 counts shadow errors in ``SEC_COUNT`` and ``DED_COUNT`` but does
not say where they were found. Release 1.1 adds ``ERR_LOG``, which holds the
bank and set of the first error counted since the last clear (the Interface
specification, sections "Shadow operation", "Registers", "Resets" and
"Requests that meet"). The change goes in as a functional ECO on the routed
release 1.0 database, so the released layout stays as it is apart from the
patch.

Logic
-----

The error events already leave each bank in its write stage (``sec_event``,
``ded_event``) and reach the configuration unit, through the recall engine's
lanes, one cycle later as the counters' increments. The log follows the same
timing.

.. list-table::
   :header-rows: 1

   * - where
     - change
     - new flops
   * - shadow bank
     - the write stage's set register (``s4_set``), which already exists, is
       brought out as ``event_set``
     - 0
   * - configuration, ungated ``clk``
     - a priority choice over the banks' events (double before single, then
       the lowest bank) is registered beside the counters' event registers:
       valid, double, bank (4 bits) and set (8 bits)
     - 14
   * - configuration, unit gate
     - ``ERR_LOG``: valid, double, bank and set, loaded when the log is empty,
       on a double error over a single one, and on a clearing write
     - 14
   * - configuration read path
     - word 0x03C joins the read multiplexer and the address decode, so the
       bridge's held read data bits 0 to 11, 16 and 31 and its held error bit
       change function (15 registers)
     - 0

No other register changes function. The unit's clock enable is unchanged,
because every logged error is also a counted error, which already opens the
configuration gate, and a clearing write is a request, which opens it too.

The change adds 28 flops to 8,821, all in the ``clk`` domain. The 14 event
registers sit on the ungated clock like the counters' event registers, so the
gated share falls by about 0.2 points from 98.4%.

Netlist patch
-------------

No tool computes a functional patch, so the patched RTL is synthesized with the
release's synthesis script, and the patch is taken from that netlist
(``scripts/eco_patch.py``). Both netlists keep every register under its RTL
name. Each synthesis maps and shares logic in its own way, so the changed
registers are found in the RTL: both versions are elaborated alike, every flop
is cut into an input and an output, and each output is proved against its twin
by an open equivalence tool. The flops left unproven have changed, and so have
the new ones. For the changed and new registers the fan-in cone is copied from
the new netlist into the routed database, down to register outputs, input ports,
SRAM outputs and the cells that the RTL instantiates (the reset synchronizer's
bypass), which are joined by name to the nets that the database already has.
Gates that then drive nothing are removed.

The patch holds 15 changed registers (the bridge's held error bit and 14 held
read data bits), 28 new
ones and 734 cells of cones, and touches 1,635 nets before repair. The cones are
copied whole, so the read multiplexer of each changed read data bit is rebuilt,
and 380 cells of the old ones are removed.

Synthesis puts the new flops on the configuration unit's gate and on the
ungated clock, as planned, and infers no new gate, so the patch adds nothing to
the tree but sinks.

Layout
------

The ECO is one scripted stage on the routed release database
(``flow/eco.tcl``, ``make eco``).

- Fill is removed, and global routing starts in incremental mode.
- The patch is applied: new registers as scan flops (``SDFH``), cone cells,
  the changed registers' data pins rewired, and the dead cells removed.
- New cells are placed at the mean position of the pins they connect, then
  legalized with every other cell locked.
- Each new flop is clocked from the leaf net of the nearest flop with the same
  clock source, traced back through the tree's buffers: the configuration
  unit's gate for the log, the ungated clock for the event registers. A leaf
  takes at most two new flops, so that no branch gets much later. No clock
  buffer is added or moved.
- The new flops join the ``clk`` chain whose flop lies nearest their middle, in
  order of place after that flop, and take the test enable of the nearest scan
  flop. The chain listing is written again.
- The changed nets lose their wiring and are routed globally.
- Repair runs on the global routes with every old cell held in size and place:
  setup below zero and hold below a margin that stays under the release's own
  worst slack (11.1 ps), so that no endpoint the release met is touched. The
  new and repaired cells are legalized, and detailed routing completes the
  changed nets.
- What is left after extraction is repaired on the routed wires in the same
  way, fill is placed again, and parasitics are extracted for the views and
  for sign-off.

The configuration unit and the bridge lie near the south edge between x = 79
and 130 um, where the standard cells fill 36 to 52% of each 20 um square. The
new cells fit there, four of them legalized more than a row away (up to
4.5 um). About 64 new wires run from the bank row to the configuration unit.

Timing
------

- The path from a bank's write stage to the event registers crosses the die in
  one cycle, as the counters' event path does. The priority choice is six to
  seven gate levels deep.
- The rebuilt read multiplexer is the critical change: copied as synthesized,
  without the sizing that layout gave the old one, it missed setup by 253 ps on
  global routes. Repair of the new cells alone closed it.
- The read data crosses to ``hclk`` as before (qualified data, held until the
  acknowledge), so the crossings are unchanged.
- Sign-off hold in release 1.0 was +10.4 ps at the fast corner, on the AHB-Lite
  write data into the bridge. The patch does not touch that path, and the hold
  slack must stay at least +10 ps.

What is kept
------------

Sign-off compares the patched layout with the final DEF of release 1.0
(``signoff/snc_router_eco1.toml``). Ports, pins, pin order, outline, clock tree
and placement must be unchanged. Placement compares the release's cells alone,
so new cells need no exception. The exceptions are the 28 new flops, which are
new sinks of the tree, and the 380 removed cells. The stage writes that table
(``signoff/snc_router_eco1.frozen.toml``), and sign-off holds the committed copy
to the one just built. The ECO's own goals were sized from the patch before the
layout ran: at most 900 cells added (763 in the patch, with room for repair
buffers), 400 removed, none moved, and 2,500 nets rerouted (1,635 in the
patch, with room for repair and for the router's changes to neighbouring
wires).
