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
       as they leave, and the wait flop beside it
   * - ``dec{p}_valid``
     - output register valid and the wait flop clear
     - unchanged

The mask loaded into the output register is ``follow(pop ? head mask : held
mask)``, so the other port's pop and accept at the same edge apply to it as
well, and a joining entry takes ``follow`` of its join mask in the same way.
The wait flop is kept and loaded with the OR of the followed mask, which
reduces to the OR of the loaded mask's entry bits and its output register bit
unless the other port accepts at that edge. A bit that the other port pops
moves to the output register bit, and only an accept clears that, so the flop
equals the OR of the mask at every edge. ``dec{p}_valid`` and everything that
reads it (the monitor's occupancy counts, the recall engine's waits) therefore
keep their function, and the patch stays inside the egress and the recall
engine's copies of the queue state.

The change adds 20 flops (the two 10-bit masks), all in the ``clk`` domain
behind each egress unit gate, like the flops beside them. The egress gate's enable is unchanged: a mask is non-zero only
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
  accepted, the bit clears. ``dec{p}_valid`` rises at the edge at which that
  decision is accepted, or with several such entries, the last of them.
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
This patch is held to the release 1.1 layout itself, and brings in only the
logic that differs:

- Registers are paired by their RTL name and bit. The two syntheses name some
  unchanged flops by another inferred type (a reset folded into the data
  logic or not), which is not a change.
- Each changed register's data input, and the enable of the clock gate that
  clocks it, is compared with the layout's by truth table over the registers,
  ports and macro pins that feed it (at most 16). An input found equal keeps
  its logic. The output registers' data inputs are such: their payload
  multiplexer is unchanged, and only the enable of their inferred gate, the
  queue pop, changed.
- A gate in the new netlist is paired with the layout's gate that clocks the
  same registers, since each synthesis numbers inferred gates anew. The new
  flops go on the layout gate paired with theirs.
- Working up from the cone's inputs, a cone cell whose function and inputs
  equal those of a layout cell (looking through the layout's buffers) reuses
  that cell.
- A cone net that some layout net computes, though no layout cell matches its
  driver, is taken from that layout net. Both netlists are simulated on the
  same 2,048 random values of the registers, ports and macro pins, a net with
  the values and the support of a layout net is a candidate, and the SMT
  solver z3 must prove the two equal. Random values alone would pair nets that
  differ only in rare cases, such as two line compares, so a candidate without
  a proof is copied. Only the logic between these nets and the changed
  registers is added: mostly one cell a mask bit, where the other port's pop
  enters.
- A changed input is rewired ahead of the hold and port buffers that serve it
  alone, which stay.
- The patched RTL is synthesized without full adders. The block's timing model
  leaves out the full adder's arc from ``CON`` to ``SN``, which its Liberty
  gives from an output pin, so a port path through one reads optimistic in the
  hand-off view, and the queue counts lie behind ``dec{p}_ready``.

Layout
------

The stage is ECO 1's (``flow/eco.tcl``), started from the routed release 1.1
database with its parasitics and scan chain listing (``make eco2``).

- New flops are scan flops (``SDFH``). Each takes the leaf net, behind the same
  egress gate, whose buffer lies nearest, at most four new flops a leaf, and a
  flop more than 12 um from that buffer moves toward it. The egress gates have
  few leaves near the new flops, and a long branch at the end of a leaf breaks
  the clock slew limit at its sink.
- The new flops join the ``clk`` chain nearest their middle, which must stay at
  400 flops or fewer. The chain listing is written again, and scan capture must
  still clock every flop.
- The patch's cells and nets are named apart from ECO 1's (``eco2_``).
- The new cells are legalized with every release cell locked. Both egress units
  sit at the west edge beside the decision pins.
- Repair runs with every release cell held, as for ECO 1. A held release cell
  whose net then breaks the slew or load limit, because the patch hung new
  cells on it, gives those new loads a buffer beside it, which repair may size.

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
and placement must be unchanged. Placement compares the release's cells alone,
so new cells need no exception. The exceptions are the new flops, which are
new sinks of the tree, and the removed cells. The stage writes that table, and
sign-off holds the committed copy to the one just built.
