place_alloc_fix: placed after the allocation fix
================================================

Commit 27d6cc8 takes a new entry's miss block from the allocation compare (`fourstate_bench`_).
``make place`` of that commit gave 75,712 synthesized cells (17,709 um2 with the macros), 2.6% of
them SLVT, a die of 229.7 x 153.1 um with a south band of 78.0 um and a north band of 5.7 um, and
93,816 placed instances at 59.5% utilization. The placement checks passed in both modes and the
pin orders came out unchanged.

======== ============ ============================================================
Clock    Worst slack  Path
======== ============ ============================================================
ck_ctl   +33.1 ps     u_queue.g_entry[28].key[24] to u_picker.ready[0]
ck_mesh  +64.6 ps     u_host.line_pointer[1] to u_host.slot_pointer[5]
ck_cfg   +4,402.6 ps  u_regs.cfg_rdata[29] to its output port
======== ============ ============================================================

The pick loop is over its budget again, by 67 ps:

::

   41.8 v u_scheduler.u_queue.g_entry[28].key[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
  182.2 ^ rebuffer2984/Y (BUFx2_ASAP7_75t_R)
  238.9 v rebuffer2985/Y (INVx8_ASAP7_75t_R)
  ...
 1067.1 ^ _128640_/Y (OR2x2_ASAP7_75t_SL)
 1067.2 ^ u_scheduler.u_picker.ready[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   Pick loop: 33.1 ps slack, 22 stages

The path starts at a key bit with a buffer tree of about 200 ps and runs, almost all in RVT
cells, through the entry's compare against the issue register (the second clear, which covers
the cycle after a pick) into the ready bit. The allocation fix itself is not on it. The same path
class was under 962 ps in `place_bank_flags`_, so the figure moves by about 100 ps between
netlists whose loop logic is the same. The next fix is in the RTL: take the second clear from the
registered one-hot winner and the same-bank matrix instead of a key compare, so that no key bit
fans out into the loop. Global routing for judgement: 238 overflow tracks on 237 edges with free
tracks left, tightest 114% at (106.0, 38.8) um in the picker, 2.1% of the die above 100%.

.. image:: placed.png

.. _fourstate_bench: fourstate_bench.rst
.. _place_bank_flags: place_bank_flags.rst
