Layout pictures
===============

The pictures are written by ``make pictures`` from each level's routed database. The top's
picture opens the README. The walker's is of run 74 (a16e9e4, the detailed route's
database, no repair round kept), the bank's of run 73 (the same layout as run 69), and the
top's pictures of run 65 (a616a31, on the walker of that commit).

Walker partition (``mtt_walker``), 113.4 x 175.23 um, with the descriptor SRAM against its
west edge:

.. image:: images/mtt_walker_routed.png

Bank partition (``mtt_bank``), 91.044 x 109.62 um:

.. image:: images/mtt_bank_routed.png

The top's west mouth, where the work request and run descriptor pins enter the walker:

.. image:: images/mtt_west_mouth_routed.png
