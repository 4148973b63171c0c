Layout pictures
===============

The pictures are written by ``make pictures`` from each level's routed database. The top's
picture opens the README. The walker's is of run 91 (b99b68e, after its repair stage),
the bank's of run 88 (run 73's layout after its repair stage at 4f8b084), and the top's
pictures of run 92 (b99b68e, on run 91's walker). These are the layouts signed off in runs
94, 88 and 96.

Walker partition (``mtt_walker``), 113.4 x 175.23 um, with the descriptor SRAM against its
west edge:

.. image:: images/mtt_walker_routed.png

Bank partition (``mtt_bank``), 91.044 x 109.62 um:

.. image:: images/mtt_bank_routed.png

The top's west mouth, where the work request and run descriptor pins enter the walker:

.. image:: images/mtt_west_mouth_routed.png
