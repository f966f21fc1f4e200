place_q48: placed at 48 queue entries
=====================================

With the chain order and channel blockages of `place_chain_order`_, the block at 48 entries
(94,419 synthesized cells, 112,798 placed instances) met setup at SS with ideal clocks:

======== ============
Clock    Worst slack
======== ============
ck_ctl   +39.6 ps
ck_mesh  +60.5 ps
ck_cfg   +4,482 ps
======== ============

The pick loop ran from a queue entry's key register to the picker's ready bit in 24 levels and
1,070 ps, over its budget of 22 levels and 1,000 ps. The die was 242 x 161 um at 52% starting
utilization, 1.24 times the planned edge, because the netlist was twice the estimate. Global
routing left 4.0% of the die over capacity, worst 114% at the macro pins. Hold, the clock trees
and routing were not run. These figures led to 32 queue entries (`place_q32`_).

.. _place_chain_order: place_chain_order.rst
.. _place_q32: place_q32.rst
