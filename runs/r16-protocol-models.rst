r16: protocol models
====================

``make model`` ran both Murphi models in the cuts that the model Makefile
names, with four threads and a limit of 300 s a cut. No run of them had been
recorded before.

.. list-table::
   :header-rows: 1

   * - Cut
     - States
     - Rules fired
     - Time
     - Result
   * - link, two drives, no resets, drain checked
     - 1,756,816
     - 8,519,148
     - 105 s (two threads)
     - no error found
   * - link, one drive, two resets
     - 22,324,232
     - 104,162,273
     - 240 s
     - no error found
   * - link, one drive, one reset, drain checked
     - 3,146,631
     - 13,529,290
     - 125 s
     - no error found
   * - context pipeline
     - 208
     - 2,594
     - 0 s
     - no error found

A first attempt at two threads stopped the cut with two resets at its 300 s
limit, with its queue still draining, and counted as a failure; at four
threads it ended in 240 s. That cut is close to the limit, so on a slower
machine it can time out.
