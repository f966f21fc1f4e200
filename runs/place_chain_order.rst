place_chain_order: scan chain order and the pin channels
========================================================

The first placed run at 48 entries ordered each scan chain's flops by height alone. Every hop of
a chain then crossed the die from side to side, and global routing showed 92% of the die over
capacity (usage 110%, M6 at 203%, horizontal wire length 2.49 m).

The chains are now cut south to north into 32 equal groups, and each domain's flops within a
group are ordered by column. A second cause showed next: placement filled the 18 um pin channels
between the macros of each pair with logic, and global routing overflowed at their mouths. Soft
placement blockages over the channels keep them for the macro nets.

================================ ======================== ============== ===================
Change                           Die over capacity        Overflow       Horizontal wire
================================ ======================== ============== ===================
chains ordered by height         92%                      not read       2.49 m
chains ordered by column         14%                      13,252 tracks  0.70 m
soft blockages over the channels 6.1%, then 4.0%          1,082 tracks   1.57 m total
================================ ======================== ============== ===================

The last row is the run recorded as `place_q48`_.

.. _place_q48: place_q48.rst
