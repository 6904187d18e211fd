fit-stop
========

``make synth place`` was started at 8fb13fb, the first commit with the narrow clock trunks. Between this
run and `scan-gates <scan-gates.rst>`_ the RTL had moved the SEC-DED encode into the write stage, and
synthesis gave 43,518 cells and 8,830 flops. The core therefore shrank to 191.8 um, and the floorplan
stage stopped::

    Error: floorplan.tcl, 178 outline too narrow: the maps and 3 north pairs need 191.9 um, the core has 191.8 um

The two 0.54 um gaps between the north pairs took 1.08 um of a row that now had about 1 um to spare.
Any gap of 0.072 um or more clears the M4 spacing between the SRAM obstructions, so the gap went down
to two sites, 0.108 um (4574071), and the row then needed 191.0 um. The margin of the north row is
smaller than a percent of the core width, so a further shrink of the RTL will stop the floorplan again
unless the outline is fixed.
