ECO 2: decision queue fix
=========================

Release 1.0 and 1.1 can lose a decision. The head of a decision queue stays in
the nine-entry array while it waits for an older decision on its line that is
still in the other port's array. The output register then stays empty, the
port holds only nine decisions, and the tenth that its credits let in
overwrites the head (``runs/queue-defect.rst``). Release 1.3 fixes this with a
second functional ECO on the routed release 1.1 database. The outline, pins,
pin order, clock tree and placement that the chip has integrated stay as they
are, and the hand-off cell keeps the name ``snc_router``.

The fix is the one that the ten-bank derivative carries. The RTL change is
``eco/snc_router_eco2.patch``, applied after ECO 1's patch, and the
derivative's own patch, applied after both, holds only its top name and bank
count.

Logic
-----

Each egress keeps, for every array entry, a mask of the older decisions on its
line that are queued at the other port (nine array entries and the output
register). The mask follows those decisions as they leave: a bit of an array
entry moves to the output register bit when that entry is popped, and the
output register bit clears when that decision is accepted.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.3
   * - queue pop
     - the head moves up only when its mask has no array bit set, and the output
       register is free or leaving
     - the head moves up whenever the output register is free or leaving,
       whatever its mask holds
   * - output register wait state
     - one flop, set when the head's only blocker is the other port's output
       register, cleared when that decision is accepted
     - the head's whole mask (10 bits), which follows the other port's entries
       as they leave
   * - ``dec{p}_valid``
     - output register valid and not blocked
     - unchanged in form: output register valid and no mask bit set

The change adds 20 flops (the two 10-bit masks) and removes 2 (the two wait
flops), all in the ``clk`` domain behind each egress unit gate, like the flops
beside them. The egress gate's enable is unchanged: a mask is non-zero only
while a decision of the port is queued, and the port's credit count is then
non-zero, so the gate is open.

Cases
~~~~~

- Both heads wait on each other's entries: impossible, because a mask bit is set
  only for an entry that was joined at the other port before this one (grant
  order), and an entry's mask never gains a bit. Of two decisions on one line
  one is older, and only the younger waits.
- The head waits on an entry of the other port's array: it moves up to the
  output register with ``dec{p}_valid`` low. When the other port pops that
  entry, the bit moves to the output register bit, and when that decision is
  accepted, the bit clears. ``dec{p}_valid`` rises at the edge after the last
  bit clears.
- ``dec{p}_ready`` low while the head waits: the output register keeps the
  decision and its mask, and the array fills behind it up to its nine entries.
  The credits (ten a port) never let in an eleventh decision, so nothing is
  overwritten.
- A ``clk`` reset with both queues full: the masks, pointers and counts are
  cleared by the synchronous reset, with the unit gate forced open in reset, as
  every other egress register.

Netlist patch
-------------

The patch is taken as for ECO 1 (``scripts/eco_patch.py``): the patched RTL
is synthesized with the release's script, the changed and new registers are
found by proving each flop input of the two RTL versions against its twin, and
their fan-in cones are taken from the new netlist. ECO 1 copied whole cones.
This patch brings in only the logic that differs: working up from the cone's
inputs, a copied cell whose function and inputs equal those of a cell of the
release 1.1 layout (through its buffers) reuses that cell, and only the rest is
added. The patch report gives the cells that the change's logic needs, from a
synthesis of the patched egress alone, beside the cells that the ECO adds.

Layout
------

The stage is ECO 1's (``flow/eco.tcl``), started from the routed release 1.1
database with its parasitics and scan chain listing (``make eco2``).

- New flops are scan flops (``SDFH``), clocked from the leaf net of the nearest
  flop behind the same egress gate, at most two new flops a leaf.
- Removed flops leave their scan chain, whose neighbours are joined, and the
  new flops join the ``clk`` chain nearest their middle, which must stay at 400
  flops or fewer. The chain listing is written again, and scan capture must
  still clock every flop.
- The new cells are legalized with every release cell locked. Both egress units
  sit at the west edge beside the decision pins.
- Repair runs with every release cell held, as for ECO 1.

Timing
------

The new path runs from one port's ``dec{p}_ready`` through its queue pop into
the other port's masks (array entries and output register) and into its own
output register mask. Synthesis of the derivative's RTL read it as the worst
path before layout (-208.8 ps). In the release 1.1 layout both egress units
and the decision pins lie together at the west edge, so the path is short in
wire. If the frozen placement cannot close it, the RTL change is restructured,
with the path report as the reason, and the queue keeps ten decisions. The
constraints are not changed.

Sign-off hold in release 1.1 was +10.4 ps at the fast corner, on a path that
the patch does not touch, and must stay at least +10 ps.

What is kept
------------

Sign-off compares the patched layout with the final DEF of release 1.1
(``signoff/snc_router_eco2.toml``). Ports, pins, pin order, outline, clock tree
and placement must be unchanged. The exceptions are the new flops, which are
new sinks of the tree, and the removed cells. The stage writes that table, and
sign-off holds the committed copy to the one just built.
