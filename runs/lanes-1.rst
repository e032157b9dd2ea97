lanes-1: bookable operations first in the booking buffer (not kept)
===================================================================

The peak workload stays at 338 operations per 100 cycles against the goal of 400. The question was
how much of the loss comes from the booking buffer's departure from the plan's lane rule, under
which the lanes take the two oldest operations whose producers are all booked.

Trial RTL on commit c27b244 (``lanes-1.patch``, booking buffer only) marked each candidate for the
next lanes bookable when every source had a booked producer or one in a lane that searched or went
to replay in this cycle, put the first three operations behind the lanes in order with the bookable
ones first, and traded a lane whose operation would not be bookable for the first bookable
operation behind it. None of it depends on the bookings of the cycle. The bench passed all 11
runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - c27b244
     - trial
   * - peak workload, per 100 cycles
     - 338
     - 346
   * - dispatch to issue, cycles
     - 7
     - 7
   * - booking buffer cells (area-mode unit synthesis)
     - 25,527
     - 33,290

An instrumented copy of the trial classified the lane cycles of the peak window:

.. list-table::
   :header-rows: 1

   * - Share of lane cycles
     - What the lane did
   * - 86.6%
     - booked or sent its operation to replay
   * - 7.2%
     - a late operation waited for the first operation of its group, nothing bookable behind it
   * - 1.9%
     - an operation waited for a producer of an earlier group
   * - 1.9%
     - the slice was empty
   * - 2.2%
     - a bookable operation did not book, mostly lane B behind lane A's pipe
   * - 0.2%
     - the plan's rule would have filled the lane from the same buffer contents

Counting lane B's booking in the room for the next group raised the trial to 348, and a window of
two operations behind the lanes instead of three gave 337. The loss lies in what the buffer holds,
not in which operations the lanes take: an idle lane cycle leaves one more operation in the
queue, ``disp_ready`` soon falls, and the drained queue leaves the next late operation without a
partner. The trial costs 30% more cells in the booking buffer for eight operations per 100
cycles, so it was not kept, and the goal stays open in ``signoff/pending``.

A variant that also moved an ALU operation to the other ALU pipe when lane A held the same pipe
gave 348, but its MBIST run failed: the drained status read 0 just after the testbench's model
went quiet, because a fill notice with a long delay kept a scoreboard register pending for more
than 44 cycles, which the model's quiet check does not wait for. This is a weakness of the
testbench's model, not of the booking buffer, and it is listed here because the committed bench
could meet it after any change of timing.
