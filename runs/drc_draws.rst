DRC draws of release 1.3's and 1.4's layouts
============================================

Sign-off's drc check runs the kit's deck on a draw of windows: 46 of the bank's 230 and 408 of
the slice's 2,040. A release run makes one draw at each level. We ran further draws with
``--seed``, each in a run of its own (``signoff run -j 3 --seed N --only drc --out ...``), and
counted the distinct windows with scripts/drc_windows.py. That script reads the window files
that each run leaves in its drc folder: the extents of the layers that the clip cut give each
window, whose centre falls in one cell of the deck's grid (10 by 23 for the bank, 40 by 51 for
the slice). In two of the bank's draws it read two windows as one, so its counts may be low by
a few.

Release 1.4
-----------

The draws ran on the dev builds spare-d2 (bank with spares) and metal-d2 (slice after the metal
ECO), whose DEF and GDS equal rel14's byte for byte, at low priority beside the release build.
Before they started we cleared old build folders, which left 75 GB free.

Bank with spares:

.. code-block:: text

   draw          windows  distinct  violations  markers of stock rules   seconds
   rel14 sign-off   46       46         0        31,003 in 12 rules        1,052
   seed 2           46       46         0        28,346 in 12 rules          690
   seed 3           46       46         0        28,835 in 12 rules          698
   seed 4           46       46         0        29,841 in 13 rules          644
   seed 5           46       46         0        30,502 in 11 rules          648
   seed 6           46       46         0        30,897 in 11 rules          701
   seed 7           46       46         0        29,776 in 11 rules          680
   seed 8           46       46         0        29,786 in 11 rules          630
   seed 9           46       46         0        28,284 in 11 rules          600
   seed 10          46       46         0        30,171 in 13 rules          573
   seed 11          46       46         0        28,750 in 11 rules          560

Eleven draws found no violation and covered 143 of the 230 windows, the same windows as release
1.3's eleven: the draw follows the seed, not the layout. No marker needed a fix.

Slice after the metal ECO, two or three draws at a time with ``-j 3``:

.. code-block:: text

   draw          windows  distinct  violations  markers of stock rules   seconds
   rel14 sign-off  408      408         0        477,549 in 16 rules       1,808
   seed 2          408      408         0        480,211 in 16 rules       6,997
   seed 3          408      408         0        501,650 in 16 rules       7,154
   seed 4          408      407         0        492,877 in 16 rules       6,894
   seed 5          408      408         0        482,282 in 16 rules       6,906
   seed 6          408      408         0        498,150 in 16 rules       6,283

Six draws found no violation and covered 1,020 of the 2,040 windows. The seeds' runs took
about two hours each at low priority beside the release build; the release's own draw ran with
``-j 10``. No marker needed a fix.

Release 1.3
-----------

Bank
~~~~

Release 1.3's bank is release 1.2's, rebuilt byte for byte. The draws ran on rel5's bank.

.. code-block:: text

   draw          windows  distinct  violations  markers of stock rules   seconds
   rel5 sign-off    46       46         0        30,739 in 11 rules        1,127
   seed 2           46       46         0        28,121 in 12 rules          696
   seed 3           46       46         0        28,562 in 12 rules          702
   seed 4           46       46         0        29,627 in 12 rules          652
   seed 5           46       46         0        29,917 in 10 rules          645
   seed 6           46       46         0        30,679 in 10 rules          640
   seed 7           46       45         0        29,493 in 10 rules          614
   seed 8           46       46         0        29,598 in 10 rules          598
   seed 9           46       46         0        28,004 in 10 rules          559
   seed 10          46       46         0        29,829 in 12 rules          560
   seed 11          46       45         0        28,513 in 10 rules          548

Eleven draws found no violation and covered 143 of the 230 windows. Eleven uniform draws of
a fifth of the windows would cover about 210, so the draws are not uniform over the die; which
windows the command prefers is not documented. The markers are those of the rules that stock
blocks break too, which the check does not judge.

Slice with the ECO
~~~~~~~~~~~~~~~~~~

The draws ran on the ECO's layout of eco-d5, whose GDS equals rel9's byte for byte, with ``-j 3``
or ``-j 5`` beside other runs.

.. code-block:: text

   draw          windows  distinct  violations  markers of stock rules   seconds
   rel9 sign-off   408      408         0        476,344 in 16 rules       1,787
   seed 2          408      408         0        478,981 in 16 rules       3,882
   seed 3          408      408         0        500,338 in 16 rules       3,700
   seed 11         408      408         0        479,019 in 16 rules       2,335
   seed 12         408      408         0        478,146 in 16 rules       2,332

Five draws found no violation and covered 911 of the 2,040 windows. The ten that were asked for
were not reached: a draw of the slice takes about 36 core-seconds a window, 4 to 4.5 core-hours
a draw, and the machine was shared with the release build. Two earlier draws on layouts that the
ECO then changed, and one stopped when the disk filled, are not counted. No marker needed a fix.
