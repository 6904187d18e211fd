gds-stream
==========

In run ``release-1.1`` the release 1.0 GDS had another checksum than in run ``release-1.0``, although it
was streamed from the same final DEF, and a further clean build gave a third. The stream step
(``flow/gds.py``) was run twice more on the final DEF of release 1.0 (sha256 ``ca71fe56...``), with the
same inputs, one after the other:

.. list-table::
   :header-rows: 1

   * - stream
     - sha256 of the GDS
   * - run ``release-1.1``
     - ``1338c8e0...``
   * - first rerun
     - ``15c369e5...``
   * - second rerun
     - ``d136a27b...``

The two reruns differed in 1,324 bytes, all at offsets 20, 22, 32, 34 and the like inside each
``BGNLIB`` and ``BGNSTR`` record: the writer stamps the library and each of the 332 cells with the
time of writing. Nothing else differed.

The step now writes the stream with the time stamps off (``gds2_write_timestamps``), which leaves them
zero. Two streams of the same DEF, run side by side, then both gave ``4c00962c...``, so each release's
GDS can be named by its checksum. Against the first rerun, the new stream has the same length and differs
in 4,634 bytes, every one of them inside a ``BGNLIB`` or ``BGNSTR`` record, so the layout, and with it
DRC and LVS, is unchanged.
