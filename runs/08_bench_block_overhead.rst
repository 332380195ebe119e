Block overhead at two lanes
===========================

After ``LANES`` went from 4 to 2, the workload run of the testbench failed its
large-PDU rate. The run was made with Verilator from the project's bench, at
the commit that set two lanes.

.. code-block:: text

   ERROR at cycle 24555: large-PDU ingress 655 permille, below one word per cycle
   FIGURE large_ingress_permille 655
   FIGURE small_lane_permille 1152
   FIGURE grant_latency_cycles 18

There were no drops and no credit waits, and both lanes always had two or three
blocks queued, so the lanes were the limit. A trace of lane 0 showed each block
costing about 44 cycles beyond its words: the closing sweep took two cycles per
ring even with nothing to remove (16), the status records one cycle per slot
whether used or not (18), then the next plan and the refill of the pipeline.
With four lanes the overhead was hidden behind the other lanes.

The lane now starts the close report and the ``SERVED`` records as its loop
settles, lets the records drain after the next plan is taken, starts the sweep
at the block's last store request and looks at all eight rings at once, so a
ring with nothing to remove costs no cycle. The next grant still waits for the
sweep, as the interface requires.

===================================== ========== =========
Figure (workload run, seed 1)         before     after
===================================== ========== =========
last word to next first word (median) 43 cycles  5 cycles
last word to ``BLOCK`` record         35 cycles  2 cycles
``large_ingress_permille``            655        1000
``small_lane_permille``               1152       1152
``grant_latency_cycles``              18         18
===================================== ========== =========

The lane grew by 242 flops. The latency miss is unchanged and stays open.
