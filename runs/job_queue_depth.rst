Job queue depth
===============

The ``jobs`` run of the derivative's own testbench sends, on lane 0 alone,
two quad patches of 200 triangles in the fixed scene box (origin 0, EXTENT
10), then two full chunks of 256 triangles in small random boxes. The first
patch's top nodes close while the second patch starts. With the builder's
six job entries the run stopped the lane inside the third chunk:

.. code-block:: text

   one-lane RTL with the capture change   BUBBLES first at edge 794, lane 0 place 2 (full chunks of small
                                          boxes) after triangle 32: tri0_ready low for 2 cycles
   speed grade                            the same, 2 cycles after triangle 32
   derivative                             BUBBLES first at edge 736, lane 0 place 2 (full chunks of small
                                          boxes) after triangle 34: tri0_ready low for 4 cycles

Each was run on a copy of the RTL whose ``JOB_DEPTH`` alone was set back to
six, with ``tests/dual/run.py --files COPY/files.f jobs``.

Depth
-----

A copy of the one-lane RTL with the capture change and fifteen job entries
(the most that the queue's four-bit counts allow) printed each new high of
the queue's fill. The one-lane dense run was a copy of ``tests/dual/run.py``
with one added run of 60 equal-key and cluster chunks, 60 deep-tree chunks
and 60 paired surface patches of 90 to 134 lines, then two quad patches, on
lane 0; it was not added to the testbench.

=============================================  ==========  ===========
Run                                            Peak fill   Bubbles
=============================================  ==========  ===========
``jobs``                                       7           0
``capture``                                    4           0
``capture_mix``                                6           0
One-lane dense, deep and paired chunks         6           0
=============================================  ==========  ===========

With seven entries and with eight the ``jobs`` run passed on the one-lane
RTL. The queue was set to eight entries on every level, one over the highest
fill seen. This is a margin over the runs above, not a bound for every tree
inside the port's budget.

The eight entries then gave, on the unchanged derivative, 117 bubbles (1,036
cycles) in ``bubbles`` and 59 (450 cycles) in ``bubbles_records``, the
figures that the former trials had given for eight entries. The derivative's
sorted-entry queue mends those runs (derivative notes, section Sorted-entry
queue).

Not checked: no proof bounds the fill, and the trace copy was not
synthesized.
