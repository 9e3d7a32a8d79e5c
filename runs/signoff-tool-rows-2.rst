The derivative's tool rows run again
====================================

Both rows of ``signoff/pending`` whose reason starts with ``tool:`` were run
again with sign-off version 1.6d, each as a run of its own, on the layouts
and RTL of ``signoff-lane-5`` and ``signoff-top-4`` (the lane's DEF
``40a14b48`` and the top's DEF ``42626a38``, rebuilt by CI's checkout of
``a57e6d3``, and the derivative's RTL unchanged since ``d56e3be``):

.. code-block:: text

   signoff run signoff/amla_lane.toml -j 4 --only lock,design,bench,mutants \
       --out build/signoff/retry-lane-mutants
   signoff run signoff/amla_bvh_dual.toml -j 4 --only lock,drc \
       --out build/signoff/retry-top-drc

Both end as before, so both rows stand unchanged.

Lane mutants
------------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 266 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 4 (all): ... u_builder.leaf_item_closed inverted in 'end else if (advance) begin'
           note: survivor 18 (all): ... u_record_store.g_buffer[1].u_id.enable stuck at 1 at pin ce_in of
                 u_record_store.g_buffer[1].u_id.u_macro
   SIGNOFF PARTIAL amla_lane (not signed off): 3 passed; open: mutants

The survivors are 0, 4, 6, 18 and 27, as in ``signoff-lane-5``. The
set-aside analysis of 4 and 18 again ended without a verdict:
``mutants/proofs/spread4.log`` stops at 19.5 s and ``spread18.log`` at frame
13 after 23.5 s, each under the check's 27 s CPU limit. The control set
caught 19 of 20 as before.

Top drc
-------

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1455 s
           fail rule/M4.W.3: 478 of 'M4 vertical width may not be an even integer multiple of its
                 minimum width' at (7.99, 9.79) in amla_bvh, (8.20, 9.79) in amla_bvh, ...
           note: the deck ran on 143 of the die's 714 windows; --seed draws others
   SIGNOFF PARTIAL amla_bvh_dual (not signed off): 1 passed; open: drc

The same count on the same 143 windows as ``signoff-top-4``. ``make
levels-drc-memories``, given this run's ``drc/violations.txt`` as
``LEVELS_DRC_VIOLATIONS``, placed every marker on a memory inside a lane:

.. code-block:: text

   nested-markers: PASS all 478 markers of M4.W.3 lie on memories inside amla_lane
