DRC windows of release 2.0
==========================

The release 2.0 layout (GDS ``f14570e9ee46``, the same in ``signoff-20`` and
``signoff-21``) was drawn as release 1.1's was: the default draw of
``signoff-20`` and
``signoff run signoff/zanzibar_prml.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN``
for N = 1 to 20, on signoff-20's build (run drc-20, 6 to 7 minutes a draw).

- Every draw passed with no violation.
- Union: 167 of 200 windows (``make drc-windows``), as many as on release
  1.1. The unreached sets differ in four windows: 56 and 129 are reached on
  release 2.0, and 187 and 188 are not.
- The other 33 windows: ``make drc-rest`` found markers only in the 11 rules
  that the passing draws show and sign-off does not judge, and none of a
  judged rule (4 min 6 s at 4 threads). That part is the project's check,
  not the sign-off command's, and signoff/pending keeps it open under a
  ``tool:`` reason.

The two records below were written by ``make drc-windows`` and
``make drc-rest`` and are copied here unchanged.

Coverage record
---------------

Layout ``f14570e9ee46`` (SHA-256 of 6_final.gds), die 190.08 x 97.20 um, 20 x 10 = 200 windows of 9.504 x 9.720 um. A window's index is row x 20 + column, counted from the lower left corner.

Draws
~~~~~

===========================  =========  =======  ==========  =============  ====
folder                       seed       windows  violations  stock markers  drc
===========================  =========  =======  ==========  =============  ====
build/signoff/zanzibar_prml  not known  40       0           39888          pass
build/signoff/drc_seed1      1          40       0           39973          pass
build/signoff/drc_seed2      2          40       0           41735          pass
build/signoff/drc_seed3      3          40       0           40774          pass
build/signoff/drc_seed4      4          40       0           40103          pass
build/signoff/drc_seed5      5          40       0           41941          pass
build/signoff/drc_seed6      6          40       0           40138          pass
build/signoff/drc_seed7      7          40       0           41685          pass
build/signoff/drc_seed8      8          40       0           41899          pass
build/signoff/drc_seed9      9          40       0           40196          pass
build/signoff/drc_seed10     10         40       0           40254          pass
build/signoff/drc_seed11     11         40       0           41804          pass
build/signoff/drc_seed12     12         40       0           39431          pass
build/signoff/drc_seed13     13         40       0           41559          pass
build/signoff/drc_seed14     14         40       0           39005          pass
build/signoff/drc_seed15     15         40       0           39923          pass
build/signoff/drc_seed16     16         40       0           41459          pass
build/signoff/drc_seed17     17         40       0           39450          pass
build/signoff/drc_seed18     18         40       0           39849          pass
build/signoff/drc_seed19     19         40       0           39004          pass
build/signoff/drc_seed20     20         40       0           40754          pass
===========================  =========  =======  ==========  =============  ====

Windows of each draw
~~~~~~~~~~~~~~~~~~~~

=============  ======================================================================================================================================================================  =======================
draw           windows                                                                                                                                                                 windows with violations
=============  ======================================================================================================================================================================  =======================
zanzibar_prml  8, 24-25, 27, 29, 35, 43-44, 46-47, 52, 58-59, 67-69, 71, 82, 89-90, 96-98, 100, 112-113, 115-116, 122, 131, 141-143, 149-150, 152, 163, 166, 182, 185                  none
drc_seed1      3, 11, 17, 24, 28-30, 38, 45, 52, 57, 66, 75, 80, 83-85, 87, 89-90, 93, 95-96, 100, 107, 109, 112-113, 117, 119, 122, 125, 127, 141-142, 145-146, 153, 158, 182         none
drc_seed2      2, 24-25, 30, 32, 37, 48-49, 52, 65-67, 71, 76, 81, 86, 92-93, 97-99, 103-105, 107-108, 112, 118, 123-124, 126, 132, 138, 140, 145, 158, 162, 165-166, 183              none
drc_seed3      4, 25-26, 28, 31, 37, 43, 46, 51, 56, 63, 67, 69-70, 82, 84-85, 89, 97, 100-102, 104-105, 109-110, 113, 117, 120, 125, 131-132, 139, 153, 162, 165-166, 177-178, 182    none
drc_seed4      8, 11-12, 23, 25, 28, 32, 38, 49-52, 66, 72, 74-75, 78, 84-86, 90, 97, 99-101, 105-106, 108, 111, 116, 124, 128-129, 132-134, 151, 158, 173-174                         none
drc_seed5      6, 10, 23, 25, 29, 41, 44, 48-50, 57, 61, 64, 66, 69, 73-74, 76, 85-86, 88-91, 100, 103-105, 109, 122, 124-126, 133, 147, 152, 161, 164, 174, 185                       none
drc_seed6      7, 24, 28, 32, 39, 42-43, 49-50, 52, 63-65, 67, 76, 78, 80, 86-87, 90, 94-96, 103, 105-106, 113, 115, 119-120, 127, 130, 141, 145-146, 148, 162, 166, 185, 198          none
drc_seed7      4, 6, 29-30, 32, 35, 44, 49, 51, 58, 63, 66, 68, 81, 86, 92-93, 95-96, 99, 103-104, 106, 108-110, 112, 114, 121-122, 124, 126, 129, 131, 133, 146, 150, 153, 165, 186   none
drc_seed8      7, 11, 28, 31, 37, 49, 57, 62, 67, 69-70, 72, 77, 81, 83-85, 89, 92, 96, 101-103, 105-106, 114, 117, 124-125, 127-128, 133, 135, 138, 145, 151-152, 166, 182, 195       none
drc_seed9      3, 5, 24, 27-29, 31, 37-38, 42, 44-46, 49, 52, 60, 62, 78, 84-85, 88-89, 91, 101-103, 106, 112, 116, 127, 129, 133, 135, 138, 140, 152, 160, 163, 167, 172              none
drc_seed10     9, 25-26, 29-30, 58, 62-63, 66, 70-71, 80, 82, 84, 87-90, 93, 95-97, 100-101, 103, 105, 107-108, 120, 125, 129, 131, 133, 139, 141, 147, 153, 162-163, 183              none
drc_seed11     22, 24, 37, 41, 45, 49, 53, 57, 61, 71, 77, 81-84, 86, 100-102, 104, 106-107, 111-112, 118, 120, 123-124, 126-128, 138, 141, 145, 147, 162, 164-165, 167, 178           none
drc_seed12     8-9, 12, 26-28, 63, 67, 71-72, 84-87, 89, 92, 100, 108, 110, 114, 118-119, 124-125, 129-130, 132, 136-137, 140, 143, 145-146, 148, 152-153, 171, 173, 186, 190          none
drc_seed13     3, 10, 27, 29, 31, 45, 52, 58, 61, 63-66, 68-69, 71, 74, 79-80, 87-88, 93, 99, 107-109, 113, 117-118, 125-126, 128, 131, 133, 141, 152, 167, 178, 182, 184              none
drc_seed14     10, 12, 23-24, 30-31, 37-39, 41, 48-49, 68, 71, 77, 80, 82, 84, 87, 89, 94-95, 97, 99-100, 102-104, 117, 120, 122, 127, 129, 144, 150-151, 161, 173, 177, 183           none
drc_seed15     8-9, 12, 24, 26, 31, 37, 42, 44, 51-52, 55, 57, 59, 65-66, 71, 75-76, 78, 80, 84, 87, 90, 93, 96, 98, 104-105, 110, 119, 127, 141, 143, 147, 161-163, 173, 185          none
drc_seed16     3, 13, 28-31, 39, 46-47, 52, 58, 65, 67, 69, 80-81, 83, 85, 88, 91, 98, 104-105, 107-108, 112, 117-118, 123, 125-126, 131, 143, 145-146, 148, 153, 162, 164, 181        none
drc_seed17     4, 17, 22-23, 28, 30, 32, 34, 57, 69-70, 72, 78, 80, 85, 88, 92, 95, 97, 102, 104-106, 108, 114, 116, 128-129, 137-138, 141, 146, 149, 152, 160, 162-163, 165-166, 178  none
drc_seed18     12, 22, 24, 38, 46-47, 50, 52-53, 58, 65-67, 69, 73, 78, 82, 84-86, 90, 95-96, 99, 102, 105-106, 108, 116, 120, 122, 126, 140-141, 145, 148, 161, 164-166               none
drc_seed19     12-13, 21, 24, 26, 29, 44-45, 48, 50, 52, 62-63, 65, 77-78, 82-83, 88-89, 92, 94-95, 98, 100-102, 106, 109-110, 112, 122-123, 151, 153, 162, 165, 172, 177, 198         none
drc_seed20     3-4, 11, 25, 29-30, 35, 38, 44, 47, 49-50, 54, 57, 59, 66, 77, 80-81, 86-87, 92, 95, 105-106, 109, 112, 114, 123, 126, 132, 144, 146-147, 153, 160-162, 177, 183        none
=============  ======================================================================================================================================================================  =======================

Coverage
~~~~~~~~

167 of 200 windows were checked at least once (83.5%) in 21 draws. The map gives how often each window was checked, top row first, with ``.`` for none.

::

    9  . 1 5 4 1 4 2 . . . 1 . . . . 1 . . 2 .
    8  3 5 + 5 4 7 7 3 . . . 1 2 4 2 . . 4 4 .
    7  4 9 2 4 2 8 7 5 4 2 3 4 7 8 . . . . 3 .
    6  6 1 7 5 7 8 8 7 5 7 2 6 5 7 1 2 1 2 5 2
    5  + 7 8 8 9 + + 6 9 7 5 2 9 5 5 2 5 6 5 4
    4  9 6 7 5 + + 9 8 7 + 8 3 7 6 3 9 8 7 5 6
    3  1 3 4 7 3 7 + 8 4 8 4 8 4 2 3 3 4 5 7 1
    2  . 3 3 3 7 5 5 4 4 + 6 4 + 2 1 1 1 7 6 3
    1  . 1 3 4 + 7 5 4 9 + 8 7 5 . 1 3 . 7 6 3
    0  . . 1 5 4 1 2 2 4 3 3 4 6 2 . . . 2 . .
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9

Windows not yet checked (33): 0-1, 14-16, 18-20, 33, 36, 40, 154-157, 159, 168-170, 175-176, 179-180, 187-189, 191-194, 196-197, 199.


Record of the other windows
---------------------------

Layout ``f14570e9ee46`` (SHA-256 of ``build/flow/6_final.gds``), 20 x 10 = 200 windows of 9.504 x 9.720 um, index row x 20 + column from the lower left corner. Each window was clipped flat from the GDS with a margin of 1 um and checked with the kit deck ``/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc`` (258 rules) in KLayout 0.30.8 batch mode. A marker counts for the window when its centre lies inside the window proper, and on the die's outer sides also in the margin. Markers in the rest of the margin come from the cut and are dropped. The latch-up rule ACTIVE.LUP.1 looks for a tap up to 30 um away, so each clip also holds the whole tap cells (``TAPCELL*``) within 30 um of its window.

Stock rules
~~~~~~~~~~~

The rules below had markers in sign-off runs whose drc check passed, so sign-off does not judge them. They were learned from 21 run folders.

===============  ===================
rule             markers in the runs
===============  ===================
GATE.ACTIVE.S.4  16
GATE.S.1         99
LIG.LISD.S.7     3246
LIG.S.4-5        46932
LIG.SDT.S.8      180
M1.S.2           47015
M4.S.3           312
M4.S.4           190
M4.S.5           17588
M5.S.5           2614
V0.S.1           2595
V1.S.4           364
V2.M3.AUX.2      63838
V4.M5.AUX.2      130950
V5.M6.AUX.2      68400
V6.M7.AUX.2      90496
V7.M8.AUX.2      375989
===============  ===================

Windows
~~~~~~~

33 windows: 0-1, 14-16, 18-20, 33, 36, 40, 154-157, 159, 168-170, 175-176, 179-180, 187-189, 191-194, 196-197, 199. Marker counts per window and rule, with judged rules first.

======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
window  column  row  LIG.LISD.S.7  LIG.S.4-5  M1.S.2  M4.S.5  M5.S.5  V0.S.1  V2.M3.AUX.2  V4.M5.AUX.2  V5.M6.AUX.2  V6.M7.AUX.2  V7.M8.AUX.2  margin  taps  seconds
======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======
0       0       0    0             0          0       0       0       0       56           116          8            56           147          477     210   20
1       1       0    0             4          4       0       0       0       56           116          8            112          294          889     210   28
14      14      0    0             0          0       0       0       0       28           98           37           84           294          424     512   14
15      15      0    0             0          0       2       6       0       56           116          46           112          294          564     529   24
16      16      0    0             15         16      2       2       2       0            80           67           88           168          868     722   13
18      18      0    0             13         13      0       0       0       56           116          10           92           294          1171    440   29
19      19      0    0             0          0       0       0       0       56           116          9            76           147          434     440   20
20      0       1    0             0          0       0       0       0       72           140          8            56           294          644     264   23
33      13      1    0             57         56      4       14      2       36           122          97           112          588          1026    638   27
36      16      1    0             10         12      2       8       1       0            104          118          88           462          1099    812   14
40      0       2    0             0          0       0       0       0       72           144          12           56           294          940     318   24
154     14      7    0             0          0       2       0       0       36           172          33           84           441          833     755   17
155     15      7    0             0          0       2       2       0       72           144          38           112          588          773     860   26
156     16      7    0             5          5       0       0       0       0            200          56           88           462          1053    880   12
157     17      7    0             29         29      2       0       1       72           144          14           108          567          1747    679   37
159     19      7    0             0          0       0       0       0       0            187          15           76           399          282     552   5
168     8       8    40            1          1       0       14      10      36           108          74           84           357          1709    528   23
169     9       8    40            0          0       0       0       10      36           132          106          112          504          1273    503   16
170     10      8    40            0          0       0       2       10      36           144          100          84           399          1628    686   16
175     15      8    0             0          0       0       2       0       72           144          38           112          504          949     806   28
176     16      8    0             11         16      2       0       1       0            200          63           88           378          1439    790   14
179     19      8    0             0          0       0       0       0       0            188          15           76           327          432     480   5
180     0       9    0             0          0       0       0       0       58           116          8            56           189          536     211   19
187     7       9    0             0          0       0       0       0       29           88           15           112          378          765     409   18
188     8       9    184           0          0       0       0       46      29           88           20           84           231          1143    474   16
189     9       9    184           0          0       0       4       46      29           108          30           112          378          621     467   11
191     11      9    184           0          0       0       6       46      29           78           28           112          378          702     694   17
192     12      9    0             14         14      0       0       0       29           98           45           84           231          983     725   18
193     13      9    0             2          2       0       0       0       29           138          27           112          378          663     787   16
194     14      9    0             0          0       0       2       0       29           138          22           84           336          731     683   12
196     16      9    0             2          3       0       0       1       0            160          29           88           252          992     700   10
197     17      9    0             63         63      2       0       8       58           116          13           108          357          1665    535   34
199     19      9    0             0          0       0       0       0       0            150          15           76           219          319     408   5
======  ======  ===  ============  =========  ======  ======  ======  ======  ===========  ===========  ===========  ===========  ===========  ======  ====  =======

Rules
~~~~~

============  =====  =======  =======  ======================================================================================================
rule          class  markers  windows  in windows
============  =====  =======  =======  ======================================================================================================
LIG.LISD.S.7  stock  672      6        168-170, 188-189, 191
LIG.S.4-5     stock  226      13       1, 16, 18, 33, 36, 156-157, 168, 176, 192-193, 196-197
M1.S.2        stock  234      13       1, 16, 18, 33, 36, 156-157, 168, 176, 192-193, 196-197
M4.S.5        stock  20       9        15-16, 33, 36, 154-155, 157, 176, 197
M5.S.5        stock  62       11       15-16, 33, 36, 155, 168, 170, 175, 189, 191, 194
V0.S.1        stock  184      13       16, 33, 36, 157, 168-170, 176, 188-189, 191, 196-197
V2.M3.AUX.2   stock  1167     25       0-1, 14-15, 18-20, 33, 40, 154-155, 157, 168-170, 175, 180, 187-189, 191-194, 197
V4.M5.AUX.2   stock  4309     33       0-1, 14-16, 18-20, 33, 36, 40, 154-157, 159, 168-170, 175-176, 179-180, 187-189, 191-194, 196-197, 199
V5.M6.AUX.2   stock  1224     33       0-1, 14-16, 18-20, 33, 36, 40, 154-157, 159, 168-170, 175-176, 179-180, 187-189, 191-194, 196-197, 199
V6.M7.AUX.2   stock  2984     33       0-1, 14-16, 18-20, 33, 36, 40, 154-157, 159, 168-170, 175-176, 179-180, 187-189, 191-194, 196-197, 199
V7.M8.AUX.2   stock  11529    33       0-1, 14-16, 18-20, 33, 36, 40, 154-157, 159, 168-170, 175-176, 179-180, 187-189, 191-194, 196-197, 199
============  =====  =======  =======  ======================================================================================================

Verdict
~~~~~~~

**pass**: 0 markers of judged rules and 22611 stock markers in 33 windows. Clipping took 17 s and the deck 174 s with up to 4 clips at once, 191 s in all.

