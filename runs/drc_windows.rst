DRC windows of release 1.1
==========================

The sign-off command checks the GDS with the kit flow's KLayout deck on 40 of
the die's 200 windows a run, and ``--seed N`` draws other windows. The draw is
weighted by the cells in a window, so the sparse windows between and beside
the register files come up rarely: on release 1.0 the default draw and
seeds 1 to 16 reached 172 windows, and the same weighting gave about 180
draws for all 200. The release 1.1 layout (GDS ``c03387488fd4``, the same in
``signoff-11`` and ``signoff-12``) was therefore drawn 21 times, and the
windows that no draw reached were checked by the project's own run of the
same deck (``make drc-rest``). That part is the project's check, not the
sign-off command's, and signoff/pending keeps it open under a ``tool:``
reason.

- Draws: the default draw of ``signoff-11`` and
  ``signoff run signoff/zanzibar_prml.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN``
  for N = 1 to 20, on ``signoff-11``'s build. Every draw passed with no
  violation.
- Union: 167 of 200 windows (``make drc-windows``).
- The other 33 windows: ``make drc-rest`` clipped each with a margin of 1 um
  (and the tap cells within 30 um, which the latch-up rule reads), ran the
  deck on it and found markers only in the 15 rules that the passing draws
  show and sign-off does not judge. No window has a marker of a judged rule.
  It took 4 min 8 s at 4 threads.

The two records below were written by ``make drc-windows`` and
``make drc-rest`` (``scripts/drc_windows.py``, ``scripts/drc_rest.py``) and
are copied here unchanged.

Coverage record
---------------

Layout ``c03387488fd4`` (SHA-256 of 6_final.gds), die 190.08 x 97.20 um, 20 x 10 = 200 windows of 9.504 x 9.720 um. A window's index is row x 20 + column, counted from the lower left corner.

Draws
~~~~~

===========================  =========  =======  ==========  =============  ====
folder                       seed       windows  violations  stock markers  drc
===========================  =========  =======  ==========  =============  ====
build/signoff/zanzibar_prml  not known  40       0           40872          pass
build/signoff/drc_seed1      1          40       0           41047          pass
build/signoff/drc_seed2      2          40       0           41771          pass
build/signoff/drc_seed3      3          40       0           40973          pass
build/signoff/drc_seed4      4          40       0           41177          pass
build/signoff/drc_seed5      5          40       0           42733          pass
build/signoff/drc_seed6      6          40       0           40471          pass
build/signoff/drc_seed7      7          40       0           40626          pass
build/signoff/drc_seed8      8          40       0           41991          pass
build/signoff/drc_seed9      9          40       0           39830          pass
build/signoff/drc_seed10     10         40       0           41338          pass
build/signoff/drc_seed11     11         40       0           42600          pass
build/signoff/drc_seed12     12         40       0           38927          pass
build/signoff/drc_seed13     13         40       0           42229          pass
build/signoff/drc_seed14     14         40       0           39847          pass
build/signoff/drc_seed15     15         40       0           39921          pass
build/signoff/drc_seed16     16         40       0           41703          pass
build/signoff/drc_seed17     17         40       0           40666          pass
build/signoff/drc_seed18     18         40       0           40942          pass
build/signoff/drc_seed19     19         40       0           39246          pass
build/signoff/drc_seed20     20         40       0           41089          pass
===========================  =========  =======  ==========  =============  ====

Windows of each draw
~~~~~~~~~~~~~~~~~~~~

=============  =========================================================================================================================================================================  =======================
draw           windows                                                                                                                                                                    windows with violations
=============  =========================================================================================================================================================================  =======================
zanzibar_prml  8, 24-25, 27, 35, 43-44, 46-47, 58-59, 67-69, 71, 82, 90, 96-98, 100, 107, 112-113, 116, 122, 126, 131, 137, 141-143, 149-152, 163, 166, 182-183                           none
drc_seed1      3, 17, 24, 28-30, 38, 45, 52, 57, 66, 75, 80, 83-85, 87, 89-90, 93, 96, 100, 107-108, 112-113, 117, 119, 122, 125, 127, 131, 136, 141-142, 145-146, 153, 158, 183          none
drc_seed2      2, 21, 24-25, 27, 30, 37, 48-49, 52, 65-67, 71, 76, 78, 81, 86, 92-93, 97-99, 104-105, 107-108, 112, 118, 123, 126, 132, 138, 140, 145, 158, 162, 165-166, 183             none
drc_seed3      4, 25, 28, 31, 37, 43, 46, 51, 63, 67, 69-70, 79, 82, 84-85, 89, 97, 100-102, 104-105, 113, 117, 119-120, 125, 131-132, 139, 151, 153, 160, 162, 165-166, 177-178, 182     none
drc_seed4      8, 23, 25, 28, 32, 37-38, 46, 49-52, 66, 72, 74-75, 78, 84-86, 90, 97, 99-101, 105-106, 108, 111, 116, 124, 128, 132-134, 151, 158, 173-174, 187                           none
drc_seed5      6, 10, 23, 25, 28-29, 44, 47-50, 57, 61, 64-66, 69, 73-74, 76, 85-86, 88-91, 100, 103-105, 122, 125-126, 133, 147, 149, 152, 164, 174, 185                                 none
drc_seed6      7, 24, 28, 32, 39, 42-43, 49-50, 52, 63-65, 67, 76, 78, 80, 86-87, 90, 94-96, 103, 105-106, 113, 115-116, 119-120, 127, 145-146, 148, 152, 162, 166, 185, 198              none
drc_seed7      4, 6, 29-30, 32, 35, 44, 46, 49, 51, 58, 63, 66, 68, 79, 81, 86, 92-93, 96, 99, 103-104, 106, 108-109, 112, 114, 121-122, 126, 131, 133, 146, 150, 153, 165-166, 186, 188  none
drc_seed8      7, 11, 22, 28, 31, 37, 49, 57, 62, 65, 69-70, 72, 77, 81, 83-85, 89, 92, 96, 101-103, 105-106, 117, 124-125, 127-128, 135, 138, 145, 151-152, 160, 166, 182, 195           none
drc_seed9      3, 5, 23-24, 27-29, 31, 37-38, 42, 45-46, 49, 52, 60, 62, 78, 84-85, 88, 91, 101-103, 106, 112, 116, 121, 127, 133, 135, 138, 140, 148, 152, 160, 163, 167, 172            none
drc_seed10     8-9, 25-27, 29-30, 58, 63, 66, 70-71, 82, 84, 87-90, 93, 95-97, 100-101, 103, 105, 107-108, 111, 120, 125, 131, 133, 139, 141, 147, 153, 162-163, 183                      none
drc_seed11     22, 24, 37, 41, 45, 49, 53, 61, 71, 73, 77, 81, 83-84, 86, 100-102, 104, 106-107, 111-112, 118, 120, 123-124, 126-128, 138, 141, 145-147, 162, 164-165, 167, 178           none
drc_seed12     7-9, 26-28, 63, 72, 84-87, 89, 100, 108, 110-111, 114, 118-119, 124-125, 128, 130, 132, 136-137, 140, 143, 145-146, 148, 152-153, 160, 171, 173, 183, 186, 190             none
drc_seed13     3, 7, 27, 29, 31, 43, 45, 52, 58, 61, 63-66, 68-69, 71, 74, 79-80, 87-88, 93, 99, 107-108, 113, 117-118, 125-126, 128, 131, 133, 141, 152, 167, 178, 182, 184              none
drc_seed14     7, 10, 23-24, 30-31, 37-39, 48-49, 68, 71, 77, 82, 84, 87, 89, 94-95, 97, 99-100, 102-105, 111, 117, 120, 122, 127, 144, 150-151, 161, 173, 177, 183, 198                  none
drc_seed15     8-9, 12, 24, 26, 37, 42-44, 51-52, 55, 59, 65-66, 71, 73, 75-76, 78, 80, 84, 87-88, 90, 93, 98, 104-105, 110, 119, 141, 143, 147, 151, 161-163, 173, 185                   none
drc_seed16     3, 9, 13, 28-31, 39, 46-47, 52, 58, 65, 67, 69, 72, 81, 83, 85, 88, 91, 98, 104-105, 107-108, 112, 117-118, 123, 126, 131, 143, 145-146, 148, 153, 162, 164, 181           none
drc_seed17     4, 22-23, 28, 30, 32, 34, 57, 69-70, 72, 78, 80, 85, 88, 92, 95, 97, 102, 104-108, 114, 116, 128, 137-138, 141, 146-147, 149, 152, 160, 162-163, 165-166, 178              none
drc_seed18     7, 9, 22, 24, 38, 46-47, 50, 52, 58, 65-67, 69, 73, 78, 82, 84-86, 91, 95-96, 99, 102, 105-106, 108, 116, 120, 122, 126, 140-141, 145, 148, 161, 164-166                   none
drc_seed19     7, 12-13, 21, 24, 26, 44-45, 48, 50, 52, 62-63, 65, 77-78, 83, 88-89, 92, 94-95, 98, 100-102, 106, 110-112, 122-123, 137, 150-151, 153, 165, 172, 177, 198                 none
drc_seed20     3-4, 11, 25, 28-30, 35, 38, 44, 47, 49-50, 54, 57, 59, 77, 81, 86-87, 92, 95, 105-107, 109, 112, 114, 123, 126, 131-132, 144, 146-147, 153, 160-161, 177, 183              none
=============  =========================================================================================================================================================================  =======================

Coverage
~~~~~~~~

167 of 200 windows were checked at least once (83.5%) in 21 draws. The map gives how often each window was checked, top row first, with ``.`` for none.

::

    9  . 1 4 7 1 3 2 1 1 . 1 . . . . 1 . . 3 .
    8  6 4 8 5 4 7 8 3 . . . 1 2 4 2 . . 4 4 .
    7  4 8 2 4 2 8 8 6 5 3 4 7 8 8 . . . . 3 .
    6  6 2 7 5 4 7 9 6 6 . 1 8 5 6 1 2 2 4 5 2
    5  + 7 8 7 9 + + 9 + 2 3 6 9 5 4 1 6 6 5 5
    4  5 6 5 5 + + 9 8 8 8 7 4 6 6 3 7 7 7 5 6
    3  1 3 3 7 3 9 9 6 4 8 4 7 5 4 3 3 4 5 8 3
    2  . 1 3 5 6 5 7 5 4 + 6 4 + 1 1 1 . 5 6 3
    1  . 2 4 5 + 7 4 6 + 8 8 6 4 . 1 3 . 8 6 3
    0  . . 1 5 4 1 2 7 5 5 2 2 2 2 . . . 1 . .
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9

Windows not yet checked (33): 0-1, 14-16, 18-20, 33, 36, 40, 56, 129, 154-157, 159, 168-170, 175-176, 179-180, 189, 191-194, 196-197, 199.


Windows that no draw reached
----------------------------

Layout ``c03387488fd4`` (SHA-256 of ``build/flow/6_final.gds``), 20 x 10 = 200 windows of 9.504 x 9.720 um, index row x 20 + column from the lower left corner. Each window was clipped flat from the GDS with a margin of 1 um and checked with the kit deck ``/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc`` (258 rules) in KLayout 0.30.8 batch mode. A marker counts for the window when its centre lies inside the window proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, so each clip also holds the whole tap cells (``TAPCELL*``) within 30 um of its window.

Stock rules
~~~~~~~~~~~

The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge them. They were learned from 21 run folders.

============  ===================
rule          markers in the runs
============  ===================
LIG.LISD.S.7  3586
LIG.S.4-5     47403
LIG.SDT.S.8   249
M1.S.2        47352
M4.S.3        281
M4.S.4        169
M4.S.5        18023
M5.S.5        3350
V0.S.1        2777
V1.S.4        505
V2.M3.AUX.2   63119
V4.M5.AUX.2   129511
V5.M6.AUX.2   75556
V6.M7.AUX.2   90912
V7.M8.AUX.2   377206
============  ===================

Windows
~~~~~~~

33 windows: 0-1, 14-16, 18-20, 33, 36, 40, 56, 129, 154-157, 159, 168-170, 175-176, 179-180, 189, 191-194, 196-197, 199. Marker counts per window and rule, with judged rules first.

======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
window  column  row  LIG.LISD.S.7  LIG.S.4-5  M1.S.2  M4.S.5  M5.S.5  V0.S.1  V2.M3.AUX.2  V4.M5.AUX.2  V5.M6.AUX.2  V6.M7.AUX.2  V7.M8.AUX.2  margin  taps  seconds
======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
0       0       0    0             0          0       0       0       0       56           116          8            56           147          477     210   17
1       1       0    0             11         11      0       0       0       56           116          8            112          294          874     210   25
14      14      0    0             0          0       0       0       0       28           98           32           84           294          426     512   12
15      15      0    0             0          0       0       0       0       56           116          29           112          294          542     529   19
16      16      0    0             15         15      0       0       0       0            80           56           88           168          709     722   10
18      18      0    0             27         27      0       0       0       56           116          14           92           294          1271    440   30
19      19      0    0             0          0       0       0       0       56           116          8            76           147          614     440   20
20      0       1    0             0          0       0       0       0       72           140          8            56           294          643     264   24
33      13      1    0             56         54      2       4       3       36           122          71           112          588          783     638   26
36      16      1    0             13         15      2       0       0       0            104          46           88           462          1108    812   14
40      0       2    0             0          0       0       0       0       72           144          9            56           294          886     318   26
56      16      2    0             5          6       0       0       1       0            104          36           88           462          1209    902   14
129     9       6    0             1          1       0       0       0       108          216          15           112          588          1201    576   35
154     14      7    0             0          0       0       2       0       36           172          33           84           441          838     755   17
155     15      7    0             0          0       0       12      0       72           144          46           112          588          780     860   27
156     16      7    0             9          11      0       2       0       0            200          49           88           462          1109    880   14
157     17      7    0             31         30      0       0       0       72           144          28           108          567          2230    679   37
159     19      7    0             0          0       0       0       0       0            187          17           76           399          283     552   6
168     8       8    40            0          0       0       8       10      36           108          75           84           357          1808    528   22
169     9       8    40            0          0       0       2       10      36           132          111          112          504          1256    503   15
170     10      8    40            0          0       0       10      10      36           144          119          84           399          1674    686   16
175     15      8    0             0          0       0       4       0       72           144          37           112          504          950     806   25
176     16      8    0             8          10      2       6       1       0            200          67           88           378          1543    790   13
179     19      8    0             0          0       0       0       0       0            188          15           76           327          433     480   5
180     0       9    0             0          0       0       0       0       58           116          8            56           189          534     211   17
189     9       9    184           0          0       0       0       46      29           108          31           112          378          624     467   11
191     11      9    184           0          0       0       8       46      29           78           26           112          378          715     694   17
192     12      9    0             10         10      0       10      0       29           98           35           84           231          1079    725   20
193     13      9    0             2          2       0       0       0       29           138          25           112          378          659     787   18
194     14      9    0             0          0       0       0       0       29           138          21           84           336          729     683   14
196     16      9    0             4          8       0       0       1       0            160          28           88           252          1034    700   12
197     17      9    0             75         71      6       0       11      58           116          26           108          357          1707    535   35
199     19      9    0             0          0       0       0       0       0            150          15           76           219          320     408   6
======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======

Rules
~~~~~

============  =====  =======  =======  ===========================================================================================================
rule          class  markers  windows  in windows
============  =====  =======  =======  ===========================================================================================================
LIG.LISD.S.7  stock  488      5        168-170, 189, 191
LIG.S.4-5     stock  267      14       1, 16, 18, 33, 36, 56, 129, 156-157, 176, 192-193, 196-197
M1.S.2        stock  271      14       1, 16, 18, 33, 36, 56, 129, 156-157, 176, 192-193, 196-197
M4.S.5        stock  12       4        33, 36, 176, 197
M5.S.5        stock  68       11       33, 154-156, 168-170, 175-176, 191-192
V0.S.1        stock  139      10       33, 56, 168-170, 176, 189, 191, 196-197
V2.M3.AUX.2   stock  1217     24       0-1, 14-15, 18-20, 33, 40, 129, 154-155, 157, 168-170, 175, 180, 189, 191-194, 197
V4.M5.AUX.2   stock  4453     33       0-1, 14-16, 18-20, 33, 36, 40, 56, 129, 154-157, 159, 168-170, 175-176, 179-180, 189, 191-194, 196-197, 199
V5.M6.AUX.2   stock  1152     33       0-1, 14-16, 18-20, 33, 36, 40, 56, 129, 154-157, 159, 168-170, 175-176, 179-180, 189, 191-194, 196-197, 199
V6.M7.AUX.2   stock  2988     33       0-1, 14-16, 18-20, 33, 36, 40, 56, 129, 154-157, 159, 168-170, 175-176, 179-180, 189, 191-194, 196-197, 199
V7.M8.AUX.2   stock  11970    33       0-1, 14-16, 18-20, 33, 36, 40, 56, 129, 154-157, 159, 168-170, 175-176, 179-180, 189, 191-194, 196-197, 199
============  =====  =======  =======  ===========================================================================================================

Verdict
~~~~~~~

**pass**: 0 markers of judged rules and 23025 stock markers in 33 windows. Clipping took 17 s and the deck 177 s with up to 4 clips at once, 194 s in all.

