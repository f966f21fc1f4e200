model_pipeline: the pipeline model at the RTL's claim time
==========================================================

The tracker pipeline model took a SEND claim to the pins in 2 cycles, as the plan did. The RTL
loads the claim into the scheduler's issue register, as it loads a pick, so claim and pick both
reach the pins 3 cycles later and the testbench measures 4 cycles from read-ready to SEND
(`bench_latency_mutants`_). We set ``CLAIM_TO_PINS`` in model/murphi/pm_pipeline.m to 3 and ran
``make model`` with Rumur 2025.02.02 (Debian package 2025.02.02-1) on the working tree after
681f687. The message model has no latencies and was not changed.

Before the run we read each timing of the model against the RTL:

* The read-ready input register of the DFI stage (``read_ready``) feeds the tracker's claim
  (``send_go``) in the next cycle, together with the count.
* The claim is loaded into the issue register (``picked_send``), then into the DFI stage's
  command register (``placed``) and then into the output registers, so SEND is at the pins 3
  cycles after the claim. A pick passes the same three registers.
* The tracker books a SEND's data cycles in its claim cycle and a pick's one cycle later from the
  issue register, both at the same offset from the cycle of the claim or pick. A pick of the cycle
  before a claim is not in the slot map yet, and the send-ready flag is cleared when its data
  could meet the SEND's (``send_conflict``). The model books a pick at once, which gives the same
  map.
* The DFI stage counts the read, write and send latencies from the pin cycle of the command, as
  the model does.

Results
-------

The verifiers ran on two threads. The pipeline model's log ends with:

::

   Status:

   	No error found.

   State Space Explored:

   	249502 states, 841954 rules fired in 93s.

================================ ============= ========= =========== ====== ==============
Model                            Claim to pins States    Rules fired Time   Verdict
================================ ============= ========= =========== ====== ==============
message model                    --            45,834    127,724     1 s    no error found
pipeline model, before           2             222,060   795,256     70 s   no error found
pipeline model, as built         3             249,502   841,954     93 s   no error found
================================ ============= ========= =========== ====== ==============

The whole target took 117 s. The model gave no counterexample, so no testbench step follows
from it.

Copies that must fail
---------------------

We ran scratch copies of the new model in the build folder, with the same rumur and compiler
options. They are not kept.

====================================================== ========= ====================================================
Copy                                                   States    Verdict and message
====================================================== ========= ====================================================
bound of 3 cycles                                      8,257     fails, "read-ready to SEND over 5 cycles without
                                                                 contention" (read-ready on B in cycle 6, SEND at
                                                                 the pins in cycle 10)
bound of 4 cycles                                      239,906   no error found (91 s)
SEND booked at the plan's offset, a cycle ahead of     41,291    fails, "no idle cycle between two drivers" (an RD
its data                                                         picked two cycles after the SEND's claim)
plan's SEND policy, picker unaware of the claim        687       fails, "SEND and a column command claim one command
                                                                 slot"
SEND only in column-free cycles, without the bypass    21,222    fails, "read-ready to SEND over 5 cycles without
                                                                 contention"
without the bypass                                     315,086   no error found (117 s)
====================================================== ========= ====================================================

The assertion's message names 5 cycles whatever the bound. The bound of 3 fails and that of 4
passes, so 4 cycles is the model's worst case without contention, as in the testbench. Without
the bypass SEND reaches the pins a cycle later, on the bound itself. With the claim time as
built, the plan's SEND policy fails in the issue register before a data cycle is booked, where it
failed on the slot map before.

Not checked
-----------

A read-ready that arrives while a SEND of its subchannel is owed or in flight counts as
contended in the model, so the bound is checked only for read-readies that find none. The
one-cycle-late booking of a pick and the ``send_conflict`` term were read in the RTL, not
modelled. ACT, PRE and REF, the refresh block, the read-return and FIFO terms of the send-ready
flag and the aged SEND are outside the model.

``make model`` is not part of ``make test`` or of any CI step. A CI step would need rumur and
gcc on the host (``apt-get install -y rumur gcc``), and the verifier's -mcx16 needs an x86-64
host. The RTL did not change, and neither the testbench nor ``make latency`` was run again.

.. _bench_latency_mutants: bench_latency_mutants.rst
