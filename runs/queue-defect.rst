queue-defect
============

A bench check written against mutant survivors of the egress (``doc/verification.rst``, Recalls against
deep queues) found a functional defect of release 1.0, which release 1.1 keeps: a decision queue can
lose a decision. The check queues, with both ``dec_ready`` low, a lookup of line A at port 1 behind a
lookup of A that is second in the queue of port 0, and nine more lookups of other lines at port 1.
That is ten decisions at port 1, within the ten credits of its queue. On the RTL of release 1.0 and of
release 1.1 the ``models`` run fails (``signoff run ... --only bench,coverage,mutants``, both
configurations)::

    ERROR at 12561.500 ns (cycle 12561): port 1 accepted 0x90196ff25c7cd while 0xaa4e2825587b8 waited in its skid register
    ERROR at 12604.500 ns (cycle 12604): port 1 decision out of order or lost: expected addr 0x0000000005000 core 8 opcode 5, seen addr 0x887080c0749b1 core 26 opcode 9
    BENCH FAIL models: 2 errors

Cause
-----

Each egress holds its ten decisions in a nine-entry array and the output register. A decision that
waits for an older decision on its line at the other port keeps a mask of those entries. The array's
head moved up into the output register only when the one thing it still waited for was the other
port's output register; while it waited for an entry of the other port's array it stayed at the head
(``array_pop`` held off by ``head_blocked``). The output register then stood empty, the array filled
with nine decisions, and the tenth, which its credit let in, was written over the head. The lost
decision is the one that waited.

Fix, in the derivative
----------------------

The derivative's patch lets the head move up whatever it waits for. The output register keeps the
head's whole mask, which follows the other port's entries as they leave, and holds ``dec_valid`` low
until the mask is empty, so the decision still leaves on the edge after the last older decision on its
line is accepted. The array and the output register then hold all ten decisions. The change is
confined to ``snc_egress``: ``head_blocked`` and ``head_waits`` give way to the head's mask, and the
one-bit ``out_blocked`` register to a ten-bit mask.

On the derivative's RTL every bench run passes, the check above included, as do ``saturate`` and the
sign-off command's bench check. Synthesis read the egress's new path as its worst (-208.8 ps, from
``dec1_ready`` through port 1's queue pop into the masks of port 0), which the layout closed
(run ``b10-final``).

The released RTL stays as it is. The failing check stays in the bench, and the two released
configurations list it and the checks that it stops (coverage, mutants, gate-level runs) in
``signoff/pending``.
