Protocol models
===============

Two Murphi models check the recall protocol and the bank pipeline before the
bank, scheduler and recall RTL is written. ``make model`` runs them with rumur,
outside CI.

Message model
-------------

``model/message.m`` holds one shadow set with two lines that map to it, two
clusters, two ports with one decision credit each, a recall queue of two
entries (one request credit, one walker credit), the clusters' caches, mode
switches, fallback with its dwell, and one double-bit error. Rule switches turn
each protective rule off, so that the fault it prevents can be shown.

Findings, each now in the Interface specification:

- A line allocated inside the requester's cluster was not tracked, and a later
  mode switch moved its home outside that cluster, so a later request read old
  data. Tracking now follows the slice that either routing would give.
- Two decisions on one line at different ports could leave out of merge order
  when one port was back-pressured. A decision now waits for older decisions on
  its line at the other port.
- A recall could leave ahead of an older decision on its line. A recall now
  waits for decisions on its line that were queued before it was pushed.
- A set marked ``LOST`` still trusted its hits. ``LOST`` now widens hits too.

The pipeline model and the run figures follow in this document as they are
made.
