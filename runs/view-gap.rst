view-gap
========

The view check held the models of run `closure-2 <closure-2.rst>`_ (the release 1.0 layout) to flat
timing within 4.2 ps at the slow corner and 3.4 ps at the fast one, where run `closure <closure.rst>`_
had 1.2 ps and 0.9 ps. ``scripts/check_views.py`` was run again on the release 1.0 build, with the
inputs of ``make check-views`` and a work folder of its own, and it repeated both figures. The port's
paths were then timed in the flat layout and in the wrapper, and a trial ECO was made on a copy of the
final database.

Port
----

The whole gap is at one input, ``req0_addr[44]``. Every other port stays within 1.1 ps (slow, setup of
``req0_ready``) and 0.6 ps (fast, setup of ``rcl_addr[37]``).

.. list-table::
   :header-rows: 1

   * - corner, check
     - flat slack (ps)
     - model slack (ps)
     - gap (ps)
   * - slow, setup
     - 320.7
     - 316.6
     - -4.2
   * - slow, hold
     - 54.9
     - 58.9
     - +4.0
   * - fast, setup
     - 445.2
     - 442.0
     - -3.2
   * - fast, hold
     - 27.1
     - 30.5
     - +3.4

The model puts the port's data about 4 ps late on both paths. It is therefore pessimistic for setup and
optimistic for hold, at a port that holds by 27.1 ps flat at the fast corner.

Cause
-----

The port has no buffer at its pin. In closure-2, timing-driven global placement put ``rebuffer3338``
(``BUFx2_ASAP7_75t_R``) on the port's net at (43.0, 46.4) um, far inside the core. ``buffer_ports`` in
the placement stage then found the port buffered and added none (235 input buffers against 236 in
``closure``), and ``restore_port_buffers``, which takes any buffer or hold cell on a port's net, kept
``rebuffer3338`` as the port buffer and fixed it from routing on. The pin did not move between the two
runs. In ``closure`` it fed ``input3538``, 4.7 um away.

The net from the pin at (0.1, 93.0) um to ``rebuffer3338`` at (45.4, 48.1) um is routed over M5 to M7,
with 1.4 kOhm and 13.5 fF. The model gives the pin 14.0 fF, where no other timed input has more
than 5.5 fF. The first lines of the slow setup path::

    flat timing                Cap     Slew    Delay      Time
    req0_addr[44] (in)      14.007   53.510   28.104   692.899   (BUFx4 on the extracted net)
    rebuffer3338/A                   60.184    0.000   692.899

    wrapper                    Cap     Slew    Delay      Time
    req0_addr[44] (in)      14.007   48.412   21.925   686.720   (BUFx4 on the pin's 14.0 fF)
    library setup time                         30.096  1003.285   (the model's arc)

A Liberty pin is one lumped capacitance, and the model's arcs are written for an ideal ramp at the pin,
with the wire's delay inside them. Behind a wire of this resistance the outside driver's delay and the
wire's delay depend on each other, which those tables cannot hold. With the driving cell taken off this
port in both sessions and an ideal ramp applied instead, model and flat agree within 0.9 ps:

.. list-table::
   :header-rows: 1

   * - ramp at the pin
     - slow setup, flat and model (ps)
     - slow hold, flat and model (ps)
     - fast setup, flat and model (ps)
     - fast hold, flat and model (ps)
   * - 0 ps
     - 352.8, 353.0
     - 29.8, 29.5
     - 456.6, 456.8
     - 16.8, 16.5
   * - 50 ps
     - 337.4, 338.1
     - 45.0, 44.1
     - 448.7, 449.2
     - 26.7, 26.1
   * - 80 ps
     - 330.9, 331.2
     - 51.5, 51.2
     - 445.7, 445.9
     - 30.7, 30.4

The arcs are right for the layout, and the gap comes from the driving cell on the long wire. The same
effect was already the largest in ``closure``, smaller, at ``req0_valid``, whose timing buffer sat
63 um from its pin with 8.2 fF (0.9 ps setup, 0.7 ps hold).

Fix
---

The view build is not at fault and stays as it is. ``write_timing_model`` has no option for a wire
behind a pin, and a driving cell in the model session would be counted a second time by the chip's own
driver. The check is not at fault either, because its wrapper drives the model's pins with the cell of the
flat constraints, and integration sees the same model behind its own drivers.

The fix is a buffer at the pin. The trial put ``BUFx2_ASAP7_75t_R`` at (1.512, 92.880) um on the port's
net with ``insert_buffer``, legalized it (no other cell moved), routed the two nets again incrementally
(no router marker, no wiring fault) and built the views from that copy with the release's view
scripts. The same scripts on the unchanged database gave the release views byte for byte. The model
pin is then 0.64 fF.

.. list-table::
   :header-rows: 1

   * - corner, check
     - flat slack (ps)
     - model slack (ps)
     - gap (ps)
     - gap in closure-2 (ps)
   * - slow, setup
     - 256.2
     - 256.3
     - +0.1
     - -4.2
   * - slow, hold
     - 108.0
     - 107.7
     - -0.3
     - +4.0
   * - fast, setup
     - 419.9
     - 420.1
     - +0.2
     - -3.2
   * - fast, hold
     - 49.5
     - 49.2
     - -0.2
     - +3.4

The check's largest gap is then 1.1 ps at the slow corner and 0.6 ps at the fast one, against 4.2 ps
and 3.4 ps before. In the check's flat sessions the worst setup slack at the slow corner and the worst
hold slack at the fast corner stay at +35.5 ps and +11.6 ps, and no slew, load or fanout limit is
broken before or after. The port's setup path is 64 ps longer, because the new buffer drives the long
wire (115 ps slew at its output, against the limit of 320 ps).

The trial is not taken into release 1.1. ECO 1 repairs only what its own change broke, and the port
keeps its 27.1 ps of hold at the fast corner, so the integration notes state the model's 3.4 ps of
optimism at this port instead. The flow's ``restore_port_buffers`` should accept only a buffer near
its pin and add one otherwise, which changes a frozen script and is left for the next full layout. In
closure-2 the next farthest timed input buffers sit 34 to 35 um from their pins (``dec0_ready``,
``hwdata[9]``, 5.1 and 5.2 fF, gaps of 0.5 ps).

On the ECO layout
-----------------

ECO 1 does not touch the port or its net, and the view check of run ``eco1`` gives the same gaps, 4.2 ps (slow) and 3.4 ps (fast), at the same port.

Not run
-------

The trial database had no sign-off run, antenna check, DRC or LVS, and its figures are not the
release's. ``make check-views`` was not used, because its dry run lists synthesis and every layout
stage, whose input sums are only compared when it runs.
