DRC windows of release 1.2
==========================

The change of release 1.2 adds or takes away wiring in 12 of the die's 200 DRC
windows (``make eco-wiring`` gives a box for each shape, and ``make
drc-windows-eco`` finds their windows). The sign-off run ``eco-1`` and seeded
draws 1 to 12 (``signoff run signoff/zanzibar_prml_eco.toml --only drc --seed
N``) checked all 12 with no violation. Outside those windows the two
layouts differ in no wire: the DEFs' special nets (the supply grid) and via
definitions are the same text, and the cells, fill included, are the same
(sign-off's frozen check), so every other window is that of release 1.1,
whose coverage ``runs/drc_windows.rst`` gives.
The rest of this record was written by ``make drc-windows-eco``
(``scripts/drc_windows.py``) from those 13 run folders.

Layout ``9733ccfbdcd7`` (SHA-256 of 6_final.gds), die 190.08 x 97.20 um, 20 x 10 = 200 windows of 9.504 x 9.720 um. A window's index is row x 20 + column, counted from the lower left corner.

Draws
-----

===============================  =========  =======  ==========  =============  ====
folder                           seed       windows  violations  stock markers  drc
===============================  =========  =======  ==========  =============  ====
build/signoff/zanzibar_prml_eco  not known  40       0           40872          pass
build/signoff/eco_drc_seed1      1          40       0           41048          pass
build/signoff/eco_drc_seed2      2          40       0           41771          pass
build/signoff/eco_drc_seed3      3          40       0           40974          pass
build/signoff/eco_drc_seed4      4          40       0           41179          pass
build/signoff/eco_drc_seed5      5          40       0           42736          pass
build/signoff/eco_drc_seed6      6          40       0           40473          pass
build/signoff/eco_drc_seed7      7          40       0           40626          pass
build/signoff/eco_drc_seed8      8          40       0           41992          pass
build/signoff/eco_drc_seed9      9          40       0           39999          pass
build/signoff/eco_drc_seed10     10         40       0           41339          pass
build/signoff/eco_drc_seed11     11         40       0           42600          pass
build/signoff/eco_drc_seed12     12         40       0           38928          pass
===============================  =========  =======  ==========  =============  ====

Windows of each draw
--------------------

=================  =========================================================================================================================================================================  =======================
draw               windows                                                                                                                                                                    windows with violations
=================  =========================================================================================================================================================================  =======================
zanzibar_prml_eco  8, 24-25, 27, 35, 43-44, 46-47, 58-59, 67-69, 71, 82, 90, 96-98, 100, 107, 112-113, 116, 122, 126, 131, 137, 141-143, 149-152, 163, 166, 182-183                           none
eco_drc_seed1      3, 17, 24, 28-30, 38, 45, 52, 57, 66, 75, 80, 83-85, 87, 89-90, 93, 96, 100, 107-108, 112-113, 117, 119, 122, 125, 127, 131, 136, 141-142, 145-146, 153, 158, 183          none
eco_drc_seed2      2, 21, 24-25, 27, 30, 37, 48-49, 52, 65-67, 71, 76, 78, 81, 86, 92-93, 97-99, 104-105, 107-108, 112, 118, 123, 126, 132, 138, 140, 145, 158, 162, 165-166, 183             none
eco_drc_seed3      4, 25, 28, 31, 37, 43, 46, 51, 63, 67, 69-70, 79, 82, 84-85, 89, 97, 100-102, 104-105, 113, 117, 119-120, 125, 131-132, 139, 151, 153, 160, 162, 165-166, 177-178, 182     none
eco_drc_seed4      8, 23, 25, 28, 32, 37-38, 46, 49-52, 66, 72, 74-75, 78, 84-86, 90, 97, 99-101, 105-106, 108, 111, 116, 124, 128, 132-134, 151, 158, 173-174, 187                           none
eco_drc_seed5      6, 10, 23, 25, 28-29, 44, 47-50, 57, 61, 64-66, 69, 73-74, 76, 85-86, 88-91, 100, 103-105, 122, 125-126, 133, 147, 149, 152, 164, 174, 185                                 none
eco_drc_seed6      7, 24, 28, 32, 39, 42-43, 49-50, 52, 63-65, 67, 76, 78, 80, 86-87, 90, 94-96, 103, 105-106, 113, 115-116, 119-120, 127, 145-146, 148, 152, 162, 166, 185, 198              none
eco_drc_seed7      4, 6, 29-30, 32, 35, 44, 46, 49, 51, 58, 63, 66, 68, 79, 81, 86, 92-93, 96, 99, 103-104, 106, 108-109, 112, 114, 121-122, 126, 131, 133, 146, 150, 153, 165-166, 186, 188  none
eco_drc_seed8      7, 11, 22, 28, 31, 37, 49, 57, 62, 65, 69-70, 72, 77, 81, 83-85, 89, 92, 96, 101-103, 105-106, 117, 124-125, 127-128, 135, 138, 145, 151-152, 160, 166, 182, 195           none
eco_drc_seed9      3, 5, 23-24, 27-29, 31, 37-38, 42, 45-46, 49, 52, 60, 62, 78, 84-85, 88-89, 91, 101-103, 106, 112, 116, 127, 133, 135, 138, 140, 148, 152, 160, 163, 167, 172              none
eco_drc_seed10     8-9, 25-27, 29-30, 58, 63, 66, 70-71, 82, 84, 87-90, 93, 95-97, 100-101, 103, 105, 107-108, 111, 120, 125, 131, 133, 139, 141, 147, 153, 162-163, 183                      none
eco_drc_seed11     22, 24, 37, 41, 45, 49, 53, 61, 71, 73, 77, 81, 83-84, 86, 100-102, 104, 106-107, 111-112, 118, 120, 123-124, 126-128, 138, 141, 145-147, 162, 164-165, 167, 178           none
eco_drc_seed12     7-9, 26-28, 63, 72, 84-87, 89, 100, 108, 110-111, 114, 118-119, 124-125, 128, 130, 132, 136-137, 140, 143, 145-146, 148, 152-153, 160, 171, 173, 183, 186, 190             none
=================  =========================================================================================================================================================================  =======================

Coverage
--------

158 of 200 windows were checked at least once (79.0%) in 13 draws. The map gives how often each window was checked, top row first, with ``.`` for none.

::

    9  . . 3 5 . 2 2 1 1 . 1 . . . . 1 . . 1 .
    8  4 . 5 3 2 4 6 2 . . . 1 1 2 2 . . 1 2 .
    7  3 4 2 2 . 6 5 3 3 2 2 4 6 5 . . . . 3 .
    6  4 1 4 2 4 6 5 5 4 . 1 5 4 5 1 2 2 2 4 2
    5  8 6 4 6 5 7 6 5 6 1 1 4 6 4 2 1 4 3 3 4
    4  2 4 3 3 8 7 7 4 3 7 6 2 3 4 1 2 6 5 2 3
    3  1 2 2 5 2 4 6 4 2 4 3 4 3 2 2 2 3 2 4 2
    2  . 1 2 3 3 3 5 2 2 8 3 3 5 1 . . . 3 3 1
    1  . 1 2 3 6 6 2 5 8 5 4 3 3 . . 2 . 6 3 1
    0  . . 1 2 2 1 2 3 4 2 1 1 . . . . . 1 . .
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9

Windows not yet checked (42): 0-1, 12-16, 18-20, 33-34, 36, 40, 54-56, 129, 144, 154-157, 159, 161, 168-170, 175-176, 179-181, 184, 189, 191-194, 196-197, 199.

Needed windows (12, from build/eco/flow/reports/changed_wiring_boxes.txt): 49-50, 68-70, 88-91, 109-110, 178; not checked by any draw (0): none.
