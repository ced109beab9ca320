030 Size of the pipeline model
==============================

The protocol models must each end within five minutes, and ``make model`` stops a run after ``MODEL_TIME_LIMIT`` seconds. When the pipeline model started to take fills and answers in turn (release 2.1), its state held the last-granted context of the fill source and the last-granted entry of the answer source at all times. The default run grew from 7,235,553 to 15,563,547 states and took 312 s beside a flow run, so the limit had been raised to 600 s. On this session's idle machine the same checker (commit 688858e) took 323 s:

.. code-block:: text

   State Space Explored:
   	15563547 states, 55338410 rules fired in 323s.

Cause
   The two numbers matter only when two contexts or two entries wait for the P0 slot at once. In most states nothing waits, yet the numbers still split every such state into up to four.

Fix
   A number is now kept only while one of its contexts or entries waits, and is undefined otherwise. When two or more wait again while it is undefined, a ``choose`` rule sets it to each possible value before the next cycle, so no order is lost. The flag that opens the choice is a function of the other fields and adds no state. The run limit is back at 300 s. The protocol models document, Model size, gives what the encoding leaves out.

A first attempt passed the guess as a fourth parameter of the cycle rule. It reached 8,322,758 states but took 361 s, and 276 s with a cheaper guard, because the cycle rule's guard was then evaluated four times as often in every state. The ``choose`` rule keeps the cycle rule's 60 instances.

To see that the choice is reached, the ``choose`` rule was restricted to choice 0 in a copy of the model. That run found 8,069,882 states, 569,950 fewer than the model, so the other choices lead to states that a fixed guess would not visit.

.. list-table::
   :header-rows: 1

   * - Run, 4 threads
     - Before (688858e)
     - After
   * - ``pipeline`` states
     - 15,563,547
     - 8,639,832
   * - ``pipeline`` time
     - 323 s
     - 174 s
   * - ``pipeline_keys`` states, time
     - 791,283, 11 s
     - 558,526, 7 s
   * - Longest wait (``STALL_LIMIT`` 11 fails, 12 passes)
     - 12 cycles
     - 12 cycles
   * - ``make model``, wall time
     - 10 min 52 s, limit 600 s
     - 7 min 25 s, limit 300 s
   * - ``make model-faults``
     - 21 of 21 fail as they must
     - 21 of 21 fail as they must, longest 87 s, 6 min 17 s wall time

The runs of the after column were made on 15 cores, with ``make model`` beside the two ``STALL_LIMIT`` runs (4 threads each) and ``make model-faults`` alone. The message model did not change, and its two runs gave the same states as before.

Not checked: no failure has come up that only an order outside the block's could give, so none was traced to the RTL. The state counts and times depend on rumur's version and on the load of the machine.
