DRC windows of release 3.0
==========================

The release 3.0 layout (GDS ``da9ec22551f5``, the same in ``signoff-30-fast``,
``signoff-30-block`` and ``signoff-31``) was drawn as release 2.0's was: the
default draw of ``signoff-30-block`` and
``signoff run signoff/zanzibar_prml.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN``
for N = 1 to 20 (run drc-30, 6 to 8 minutes a draw).

- Every draw passed with no violation.
- Union: 171 of 200 windows (``make drc-windows``), against 167 on release
  2.0. Windows 19, 40, 157, 188 and 193 are reached on release 3.0, and
  window 2 is not.
- The other 29 windows: ``make drc-rest`` found markers only in rules that
  the passing draws show and sign-off does not judge, and none of a judged
  rule (4 min 28 s at 4 threads). That part is the project's check, not the
  sign-off command's, and signoff/pending keeps it open under a ``tool:``
  reason.

The two records below were written by ``make drc-windows`` and
``make drc-rest`` and are copied here unchanged.

Coverage record
---------------
Layout ``da9ec22551f5`` (SHA-256 of 6_final.gds), die 190.08 x 97.20 um, 20 x 10 = 200 windows of 9.504 x 9.720 um. A window's index is row x 20 + column, counted from the lower left corner.

Draws
~~~~~

===========================  =========  =======  ==========  =============  ====
folder                       seed       windows  violations  stock markers  drc
===========================  =========  =======  ==========  =============  ====
build/signoff/zanzibar_prml  not known  40       0           40192          pass
build/signoff/drc_seed1      1          40       0           41284          pass
build/signoff/drc_seed2      2          40       0           42343          pass
build/signoff/drc_seed3      3          40       0           40366          pass
build/signoff/drc_seed4      4          40       0           40961          pass
build/signoff/drc_seed5      5          40       0           42456          pass
build/signoff/drc_seed6      6          40       0           40615          pass
build/signoff/drc_seed7      7          40       0           40552          pass
build/signoff/drc_seed8      8          40       0           42463          pass
build/signoff/drc_seed9      9          40       0           40552          pass
build/signoff/drc_seed10     10         40       0           41171          pass
build/signoff/drc_seed11     11         40       0           42964          pass
build/signoff/drc_seed12     12         40       0           40042          pass
build/signoff/drc_seed13     13         40       0           42391          pass
build/signoff/drc_seed14     14         40       0           40701          pass
build/signoff/drc_seed15     15         40       0           40809          pass
build/signoff/drc_seed16     16         40       0           41906          pass
build/signoff/drc_seed17     17         40       0           40031          pass
build/signoff/drc_seed18     18         40       0           42262          pass
build/signoff/drc_seed19     19         40       0           39232          pass
build/signoff/drc_seed20     20         40       0           41415          pass
===========================  =========  =======  ==========  =============  ====

Windows of each draw
~~~~~~~~~~~~~~~~~~~~

=============  =======================================================================================================================================================================  =======================
draw           windows                                                                                                                                                                  windows with violations
=============  =======================================================================================================================================================================  =======================
zanzibar_prml  8, 24-25, 27, 35, 43, 46-47, 58-59, 67-69, 71, 82, 90, 94, 96-98, 100, 107, 112-113, 116, 122, 128, 131, 137, 141-143, 149-150, 152, 157, 166, 181, 183, 185             none
drc_seed1      3-4, 11, 17, 24, 28-30, 38, 45, 52, 57, 66-67, 75, 80, 83-85, 87, 89-90, 93, 96, 100, 107-108, 112-114, 117, 122, 125, 127, 141-142, 145-146, 158, 183                   none
drc_seed2      21, 24-25, 30, 32, 37, 48-49, 52, 65-67, 71, 76, 78, 81, 86, 92-93, 97-99, 104-105, 107-108, 112, 118, 123, 126, 132, 138, 140, 143, 145, 158, 162, 165-166, 183         none
drc_seed3      4, 25-26, 28, 31, 37, 43, 46, 51, 56, 63, 67, 69-70, 79, 82, 84-85, 89, 97, 100-102, 104-105, 110, 113, 117, 120, 125, 131-132, 139, 157, 162, 165-166, 177-178, 182     none
drc_seed4      8, 12, 23, 25, 28, 32, 38, 49-52, 66-67, 72, 74, 78, 84-86, 90, 93-94, 97, 99, 101, 105-106, 108, 111, 116, 124, 128, 132, 134, 143, 151, 158, 173-174, 181              none
drc_seed5      6, 10, 23, 25, 29, 41, 44, 48-50, 53, 57, 61, 64-66, 69, 73-74, 76, 85-86, 88-91, 100, 103-105, 125-126, 133, 147, 152, 164, 174, 181, 185, 193                          none
drc_seed6      7, 19, 24, 28, 32, 39, 42-43, 49-50, 52, 63-65, 67, 76, 78, 80, 86-87, 90, 94, 96, 103, 105-106, 113, 115, 119-120, 127-128, 137, 141, 146, 148, 162, 166, 185, 198      none
drc_seed7      4, 6, 29-30, 32, 35, 44, 46, 49, 51, 58, 66, 79, 81, 86, 92-93, 96, 99, 103-104, 106, 108-110, 112, 114, 121-122, 126, 131, 143, 146, 150, 153, 157, 165, 181, 186, 188  none
drc_seed8      7, 11, 28-29, 31, 37, 49, 57, 62, 67, 69-70, 72, 77, 81, 83-85, 89, 92, 96, 101-103, 105-106, 114, 117, 124-125, 127-128, 135, 138, 145, 151-152, 166, 182, 195          none
drc_seed9      3, 5, 23-24, 27-29, 31, 37-38, 42, 45-46, 49, 52, 60, 62, 78, 84, 88-89, 91, 93-94, 101-103, 106, 112, 116, 127, 133, 135, 138, 140, 148, 163, 167, 172, 193             none
drc_seed10     8-9, 26, 29-30, 58, 63, 66, 70-71, 82, 84, 87-90, 93, 95-97, 100-101, 103, 105, 107-108, 111, 120, 125, 128-129, 131, 133, 139, 141, 147, 153, 162-163, 183              none
drc_seed11     22, 24, 37, 41, 45, 49, 53, 57, 61, 71, 73, 77, 81-83, 86, 100-102, 104, 106-107, 111-112, 120, 123-124, 126-128, 138, 141, 145-148, 162, 164-165, 167                   none
drc_seed12     8-9, 26-28, 63, 67, 72, 78, 84-87, 89, 92, 100, 106, 108, 110-111, 114, 118, 124-125, 128, 130, 132, 136-137, 140, 143, 145-146, 148, 153, 171, 173, 183, 186, 190       none
drc_seed13     3, 7, 27, 29, 31, 43, 45, 52, 58, 61, 63-66, 68-69, 71, 74, 79-80, 87-88, 93, 99, 107-108, 113, 117-118, 125-126, 128, 131, 133, 141, 152, 167, 178, 182, 184            none
drc_seed14     10, 23-24, 30-31, 37-39, 41, 48-49, 51, 68, 71, 77, 82, 84, 87, 89, 94, 97, 99-100, 102-105, 111, 114, 117, 120, 122, 127, 144, 150-151, 161, 173, 177, 183              none
drc_seed15     8-9, 12, 24, 26, 37, 42-44, 51-52, 55, 57, 59, 65-66, 71, 73, 75-76, 78, 80, 84, 87-88, 90, 93, 98, 104-105, 110, 127, 141, 143, 147, 157, 161-162, 173, 185             none
drc_seed16     3, 13, 28-31, 39, 46-47, 51-52, 58, 65, 67, 69, 72, 81, 83, 85, 88, 91, 98, 104, 107-108, 112, 117-118, 123, 126, 131, 143, 145-146, 148, 157, 162, 164, 167, 181        none
drc_seed17     4, 21-23, 28, 30, 32, 34, 53, 57, 69-70, 72, 78, 80, 85, 88, 92, 97, 102, 104-108, 114, 116, 128, 137-138, 141, 146, 157, 160, 162-163, 165-166, 178, 181                none
drc_seed18     9, 21-22, 24, 38, 46-47, 50, 52-53, 58, 65-67, 69, 73, 78, 82, 84-86, 93, 96, 101-102, 105-106, 108, 114, 120, 122, 126, 140-141, 148, 157, 161, 164-166                 none
drc_seed19     12-13, 21, 24, 26, 29, 40, 44-45, 48, 50, 52, 62-63, 65, 77-78, 82-83, 88-89, 94-95, 98, 100-102, 106, 110-112, 122-123, 137, 150, 153, 158, 165, 172, 177               none
drc_seed20     3-4, 8, 11, 25, 28-30, 35, 38, 44, 47, 49-50, 54, 57, 59, 66, 77, 81, 86-87, 93, 95, 105-107, 109, 112, 114, 123, 126, 132, 144, 146-147, 160-161, 177, 183              none
=============  =======================================================================================================================================================================  =======================

Coverage
~~~~~~~~

171 of 200 windows were checked at least once (85.5%) in 21 draws. The map gives how often each window was checked, top row first, with ``.`` for none.

::

    9  . 6 3 7 1 4 2 . 1 . 1 . . 2 . 1 . . 1 .
    8  2 4 8 3 4 7 7 4 . . . 1 2 4 2 . . 4 3 .
    7  4 9 2 7 2 6 8 5 6 1 4 3 4 4 . . . 7 4 .
    6  6 1 6 5 4 7 8 7 9 1 1 6 5 4 1 2 1 5 5 2
    5  9 8 8 7 9 + + 9 + 2 5 6 9 5 8 1 4 6 4 1
    4  5 6 7 5 + 9 9 8 8 9 7 3 5 + 6 3 7 7 5 5
    3  1 3 3 6 3 8 + + 3 8 4 7 5 4 3 2 4 5 9 3
    2  1 3 3 5 5 5 6 4 4 + 6 6 + 4 1 1 1 7 6 3
    1  . 4 3 5 + 6 5 4 + + 8 6 5 . 1 3 . 7 6 3
    0  . . . 5 5 1 2 3 6 4 2 3 3 2 . . . 1 . 1
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9

Windows not yet checked (29): 0-2, 14-16, 18, 20, 33, 36, 154-156, 159, 168-170, 175-176, 179-180, 187, 189, 191-192, 194, 196-197, 199.

Deck record of the other windows
--------------------------------
Layout ``da9ec22551f5`` (SHA-256 of ``build/flow/6_final.gds``), 20 x 10 = 200 windows of 9.504 x 9.720 um, index row x 20 + column from the lower left corner. Each window was clipped flat from the GDS with a margin of 1 um and checked with the kit deck ``/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc`` (258 rules) in KLayout 0.30.8 batch mode. A marker counts for the window when its centre lies inside the window proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, so each clip also holds the whole tap cells (``TAPCELL*``) within 30 um of its window.

Stock rules
~~~~~~~~~~~

The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge them. They were learned from 21 run folders.

===============  ===================
rule             markers in the runs
===============  ===================
GATE.ACTIVE.S.4  53
GATE.S.1         11
LIG.LISD.S.7     3156
LIG.S.4-5        46242
LIG.SDT.S.8      168
M1.S.2           46211
M4.S.3           326
M4.S.4           186
M4.S.5           18479
M5.S.5           3104
V0.S.1           2597
V1.S.4           334
V2.M3.AUX.2      63334
V4.M5.AUX.2      129660
V5.M6.AUX.2      82176
V6.M7.AUX.2      91368
V7.M8.AUX.2      377303
===============  ===================

Windows
~~~~~~~

29 windows: 0-2, 14-16, 18, 20, 33, 36, 154-156, 159, 168-170, 175-176, 179-180, 187, 189, 191-192, 194, 196-197, 199. Marker counts per window and rule, with judged rules first.

======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
window  column  row  LIG.LISD.S.7  LIG.S.4-5  M1.S.2  M4.S.5  M5.S.5  V0.S.1  V2.M3.AUX.2  V4.M5.AUX.2  V5.M6.AUX.2  V6.M7.AUX.2  V7.M8.AUX.2  margin  taps  seconds
======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
0       0       0    0             0          0       0       0       0       56           116          8            56           147          477     210   24
1       1       0    0             0          0       0       0       0       56           116          8            112          294          720     210   32
2       2       0    0             37         36      0       0       0       56           116          15           84           294          1169    282   38
14      14      0    0             0          0       0       4       0       28           98           34           84           294          420     512   17
15      15      0    0             0          0       2       6       0       56           116          50           112          294          552     529   26
16      16      0    0             12         13      0       2       1       0            80           74           88           168          836     722   14
18      18      0    0             13         13      0       0       0       56           116          9            92           294          1327    440   36
20      0       1    0             0          0       0       0       0       72           140          8            56           294          919     264   29
33      13      1    0             49         47      4       0       0       36           122          76           112          588          998     638   32
36      16      1    0             8          9       12      6       0       0            104          99           88           462          1175    812   18
154     14      7    0             0          0       0       0       0       36           172          24           84           441          840     755   18
155     15      7    0             0          0       0       0       0       72           144          40           112          588          775     860   33
156     16      7    0             11         12      0       0       0       0            200          43           88           462          1236    880   16
159     19      7    0             0          0       0       0       0       0            187          17           76           399          282     552   7
168     8       8    40            1          1       0       16      10      36           108          93           84           357          1846    528   29
169     9       8    40            0          0       0       8       10      36           132          139          112          504          1274    503   20
170     10      8    40            0          0       0       26      10      36           144          102          84           399          1657    686   21
175     15      8    0             0          0       2       0       0       72           144          38           112          504          951     806   33
176     16      8    0             11         15      0       0       0       0            200          57           88           378          1347    790   17
179     19      8    0             0          0       0       0       0       0            188          15           76           327          432     480   8
180     0       9    0             0          0       0       0       0       58           116          8            56           189          534     211   23
187     7       9    0             0          0       0       0       0       29           88           25           112          378          762     409   21
189     9       9    184           0          0       0       2       46      29           108          31           112          378          624     467   14
191     11      9    184           0          0       0       6       46      29           78           24           112          378          704     694   19
192     12      9    0             50         50      0       0       1       29           98           27           84           231          1323    725   22
194     14      9    0             0          0       0       0       0       29           138          20           84           336          728     683   14
196     16      9    0             0          0       0       0       0       0            160          24           88           252          917     700   11
197     17      9    0             3          3       0       0       0       58           116          9            108          357          1378    535   30
199     19      9    0             0          0       0       0       0       0            150          15           76           219          319     408   6
======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======

Rules
~~~~~

============  =====  =======  =======  =========================================================================================================
rule          class  markers  windows  in windows
============  =====  =======  =======  =========================================================================================================
LIG.LISD.S.7  stock  488      5        168-170, 189, 191
LIG.S.4-5     stock  195      10       2, 16, 18, 33, 36, 156, 168, 176, 192, 197
M1.S.2        stock  199      10       2, 16, 18, 33, 36, 156, 168, 176, 192, 197
M4.S.5        stock  20       4        15, 33, 36, 175
M5.S.5        stock  76       9        14-16, 36, 168-170, 189, 191
V0.S.1        stock  124      7        16, 168-170, 189, 191-192
V2.M3.AUX.2   stock  965      21       0-2, 14-15, 18, 20, 33, 154-155, 168-170, 175, 180, 187, 189, 191-192, 194, 197
V4.M5.AUX.2   stock  3795     29       0-2, 14-16, 18, 20, 33, 36, 154-156, 159, 168-170, 175-176, 179-180, 187, 189, 191-192, 194, 196-197, 199
V5.M6.AUX.2   stock  1132     29       0-2, 14-16, 18, 20, 33, 36, 154-156, 159, 168-170, 175-176, 179-180, 187, 189, 191-192, 194, 196-197, 199
V6.M7.AUX.2   stock  2632     29       0-2, 14-16, 18, 20, 33, 36, 154-156, 159, 168-170, 175-176, 179-180, 187, 189, 191-192, 194, 196-197, 199
V7.M8.AUX.2   stock  10206    29       0-2, 14-16, 18, 20, 33, 36, 154-156, 159, 168-170, 175-176, 179-180, 187, 189, 191-192, 194, 196-197, 199
============  =====  =======  =======  =========================================================================================================

Verdict
~~~~~~~

**pass**: 0 markers of judged rules and 19832 stock markers in 29 windows. Clipping took 20 s and the deck 174 s with up to 4 clips at once, 194 s in all.
