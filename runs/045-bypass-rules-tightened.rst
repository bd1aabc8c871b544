Run 045: the bypass rules at the ports, tightened
=================================================

In run 044 a bypass taken one stage early (at stage 6) passed the top-level
bench. Its elements change over one edge later at the ports, which the first
rules allowed: they bounded the old elements after ``w + 4`` at 16 and said
nothing else about elements offered from ``w + 4`` on. Two facts of the
design give tighter rules, and the interface specification now states them:

* At most 15 old elements, not 16. Weighting holds at most 16 elements
  between buffer read and transfer, and while an old element waits behind
  the head, the element in the head was offered before ``w + 4``.
* With ``dm_ready`` high at every edge since the core reset up to ``w + 3``,
  the output queue never holds an element behind its head, so every element
  offered from ``w + 4`` on decided after ``w`` and the change is exact.

The bench checks both (``BypassHeld`` of 15, and no old element from
``w + 4`` on while ``dm_ready`` stayed high since the core reset, taken to
``w + 5`` to stay clear of the bench's own sampling). On the patched copy
with both, built by ``scripts/eco_copy.py`` and run in Verilator:

.. code-block:: text

   bypass: 0 errors          bypass_resets: 0 errors
   axi: 0 errors             resets: 0 errors

The design's change-overs are those of run 044. The bad copies that the
first rules caught by the 17th element now fail earlier, and the stage-6
copy fails the top-level bench:

.. code-block:: text

   early1  ERROR cycle 29427: demapper beat 288, offered at w+4, carries the
           old BYPASS with dm_ready high since the core reset
   segment, delay12, odd_late: the same error at beat 288
   late1, late2: an element offered before w+4 with the new value
   axi_keeps: element 16 from edge w+4 still carries the old BYPASS

The whole sign-off bench on the copy was run again in run 047.
